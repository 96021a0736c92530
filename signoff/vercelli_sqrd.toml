include = ["signoff/vercelli_sqrd.limits.toml", "signoff/bumps.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/vercelli_sqrd.v"
def = "build/flow/final/vercelli_sqrd.def"
gds = "build/flow/final/vercelli_sqrd.gds"

