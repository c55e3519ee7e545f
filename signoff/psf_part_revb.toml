# Revision B of the partition: a metal-only change of the release 1.0 layout on its spare cells
include = ["signoff/psf_part.limits.toml", "signoff/psf_part_checks.toml"]
name = "psf_part-revb"
design = "build/revb/build/designs/psf_part.json"

[files]
synth = "build/revb/build/psf_part/synth.v"
def = "build/revb/build/psf_part/final.def"
gds = "build/revb/build/psf_part/final.gds"

# The change list eco/psf_part_revb.eco connects spare cells, and its nets are routed again on
# Metal1 to Metal5 and Via1 to Via4, whose fill is made again around them. Every other layer is
# held to 1.0 here. The spare register that holds STATUS[9] joins a leaf of the 1.0 clock tree,
# and the buffer that tied its clock pin low in 1.0 leaves it.
[frozen]
start = "build/psf_part/final.def"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_29_sdfrbp_1", "rebuffer8156"]
reason = "spare_29_sdfrbp_1 now holds STATUS[9] on clknet_leaf_370_clk, and rebuffer8156, which tied its clock pin low in 1.0, no longer reaches a clock pin"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
