include = ["signoff/psf_top.limits.toml", "signoff/psf_top_checks.toml"]
design = "designs/psf_top.json"

[files]
synth = "build/psf_top/synth.v"
def = "build/psf_top/final.def"
gds = "build/psf_top/final.gds"

# Hardened partition, with the views that its layout writes
[[macro]]
name = "psf_part"
lef = "build/psf_part/psf_part.lef"
gds = "build/psf_part/psf_part.gds"
lib = { slow = "build/psf_part/psf_part_slow.lib", typical = "build/psf_part/psf_part_typ.lib", fast = "build/psf_part/psf_part_fast.lib" }

# Release 2.0's power goal: 85% of release 1.1's 214.55 mW over the same window of the workload
[[goal]]
figure = "power_mw"
max = 182.3

# Hand-off views for chip integration, as make handoff writes them
[[rebuilt]]
committed = "views/psf_top.lef"
built = "build/handoff/psf_top.lef"

[[rebuilt]]
committed = "views/psf_top_*.lib"
built = "build/handoff/psf_top_*.lib"

[[rebuilt]]
committed = "views/psf_top_*.csv"
built = "build/handoff/psf_top_*.csv"

# Runs of the same testbench beyond the twelve of design.json: the ring after its reset release,
# rst_n in mid-March, and memory frames while MBIST runs
[[extra_bench]]
top = "psf_tb"
files = ["tb/psf_tb.sv"]
plusargs = ["+test=ring_release", "+test=bist_reset", "+test=bist_access"]
