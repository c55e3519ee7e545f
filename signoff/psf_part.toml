include = ["signoff/psf_part.limits.toml", "signoff/psf_part_checks.toml"]
design = "designs/psf_part.json"

[files]
synth = "build/psf_part/synth.v"
def = "build/psf_part/final.def"
gds = "build/psf_part/final.gds"
