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
