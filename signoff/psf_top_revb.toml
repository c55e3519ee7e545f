# Revision B of the top: a metal-only change of the release 1.0 layout on its spare cells, with
# the revision B partition inside
include = ["signoff/psf_top.limits.toml", "signoff/psf_top_checks.toml"]
name = "psf_top-revb"
design = "build/revb/build/designs/psf_top.json"

[files]
synth = "build/revb/build/psf_top/synth.v"
def = "build/revb/build/psf_top/final.def"
gds = "build/revb/build/psf_top/final.gds"

# Hardened partition of revision B, with the views that its layout writes
[[macro]]
name = "psf_part"
lef = "build/revb/build/psf_part/psf_part.lef"
gds = "build/revb/build/psf_part/psf_part.gds"
lib = { slow = "build/revb/build/psf_part/psf_part_slow.lib", typical = "build/revb/build/psf_part/psf_part_typ.lib", fast = "build/revb/build/psf_part/psf_part_fast.lib" }
report = "build/signoff/psf_part-revb/report.json"

# The change list eco/psf_top_revb.eco connects one spare cluster, and its nets are routed again
# on Metal1 to Metal5 and Via1 to Via4. The VSS straps that reached past the die's south edge
# (Metal1, Metal5 and TopMetal1) are cut back to it, and the TopVia1 vias on the bottom rail,
# whose TopMetal1 pads reached 0.63 um below it, move up into it on a longer Metal5 patch.
# TopVia2 and TopMetal2 are held to 1.0.
[frozen]
start = "build/psf_top/final.def"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]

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

# Hand-off views for chip integration, as make handoff writes them for revision B
[[rebuilt]]
committed = "views/psf_top.lef"
built = "build/revb/build/handoff/psf_top.lef"

[[rebuilt]]
committed = "views/psf_top_*.lib"
built = "build/revb/build/handoff/psf_top_*.lib"

[[rebuilt]]
committed = "views/psf_top_*.csv"
built = "build/revb/build/handoff/psf_top_*.csv"
