# Checks of the top, included by its sign-off configuration

# modes
[[mode]]
name = "func"
sdc = ["constraints/psf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psf_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/psf_top_bist.sdc"]

# Port budgets in scan shift, where the functional ports keep their functional delays
[[timing.port]]
name = "dig*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trst_n"
modes = ["shift"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tdo*"
modes = ["shift"]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in every mode
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# memories, in the top and in each partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each partition releases the raw resets through its own psf_reset_sync, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through psf_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the flops directly while the tester holds them"

# Supply taps on TopMetal2 at one sixth, one half and five sixths of each long edge of the
# 4221.60 x 2109.24 um die, each on its rail's strap nearest to that edge: the supply pins of the top's layout.
# Power is measured over the sustained part of the workload run, where all four engines run
# four-pass fits back to back: the bench prints the window's ends (the middle half of each
# partition's results) and fails the run if a result in it is not a four-pass fit.
[power]
from_ns = "workload_steady_start_ns"
to_ns = "workload_steady_end_ns"
sources.VDD = [
  ["TopMetal2", 703.6, 4.0], ["TopMetal2", 2110.8, 4.0], ["TopMetal2", 3518.0, 4.0],
  ["TopMetal2", 703.6, 2094.5], ["TopMetal2", 2110.8, 2094.5], ["TopMetal2", 3518.0, 2094.5],
]
sources.VSS = [
  ["TopMetal2", 703.6, 18.0], ["TopMetal2", 2110.8, 18.0], ["TopMetal2", 3518.0, 18.0],
  ["TopMetal2", 703.6, 2106.8], ["TopMetal2", 2110.8, 2106.8], ["TopMetal2", 3518.0, 2106.8],
]

# top ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_node.request"]
reason = "the ring side's request enters clk through u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.ack", "u_node.core_ready"]
reason = "the core's acknowledge and ready flag enter ring_clk through u_sync_ack and u_sync_ready"

[[crossing]]
scheme = "qualified"
from = ["u_node.cmd_op", "u_node.held_fields"]
reason = "held operation and address are stable for the whole handshake and read in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_node.read_hold"]
reason = "read data is held from before the acknowledge rises and copied in ring_clk only behind the synchronized acknowledge"

# memory self-test control through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
reason = "RUN enters clk through u_sync_run"

[[crossing]]
scheme = "synchroniser"
from = ["done_all"]
reason = "the registered AND of every engine's done enters tck through u_sync_done"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_rbuf.fail", "u_part*.bist_fail"]
reason = "fail bits are final before done_all rises and the TAP captures them only while the synchronized done is high"
