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
