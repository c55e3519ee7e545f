# Checks of the partition, included by its sign-off configuration

# modes
[[mode]]
name = "func"
sdc = ["constraints/psf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psf_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/psf_part_bist.sdc"]

# Port budgets of the partition, derived from the top's (the reasons stand in constraints/psf_part.sdc)
[[timing.port]]
name = "in_*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_run"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "part_id*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

# memories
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
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through psf_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the flops directly while the tester holds them"

# configuration ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring side's request enters clk through u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.core_ready"]
reason = "the core's acknowledge and ready flag enter ring_clk through u_sync_ack and u_sync_ready"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_op", "u_ring_node.held_fields"]
reason = "held operation, address and data are stable for the whole handshake and read in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "read data is held from before the acknowledge rises and copied in ring_clk only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied at the top, so the node number that the ring side compares never changes"

# Power is measured over the sustained part of the workload run, where all four engines run
# four-pass fits back to back: the bench prints the window's ends (the middle half of each
# partition's results) and fails the run if a result in it is not a four-pass fit.
[power]
from_ns = "workload_steady_start_ns"
to_ns = "workload_steady_end_ns"
