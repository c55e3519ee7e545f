include = ["signoff/psf_part.limits.toml", "signoff/psf_part_checks.toml"]
design = "designs/psf_part.json"

[files]
synth = "build/psf_part/synth.v"
def = "build/psf_part/final.def"
gds = "build/psf_part/final.gds"

# Release 2.0's power goal: 85% of release 1.1's 51.22 mW over the same window of the workload
[[goal]]
figure = "power_mw"
max = 43.5

# Runs of the same testbench beyond those of design.json: the ring after its reset release,
# rst_n in mid-March, and memory frames while MBIST runs
[[extra_bench]]
top = "psf_tb"
files = ["rtl/psf_merger.sv", "rtl/psf_rbuf_fifo.sv", "rtl/psf_top_regs.sv", "rtl/psf_tap.sv", "rtl/psf_top.sv", "tb/psf_tb.sv"]
plusargs = ["+test=ring_release", "+test=bist_reset", "+test=bist_access"]
