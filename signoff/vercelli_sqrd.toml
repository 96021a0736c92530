include = ["signoff/vercelli_sqrd.limits.toml", "signoff/bumps.toml", "signoff/common.toml"]
design = "design.json"

# The flow's build folder; -D flow=FOLDER names another build of the same flow.
[vars]
flow = "build/flow"

# LAYOUT
# The 1.125 GHz grade, timed on the layout that the flow builds for the 1.2 GHz grade.
[files]
synth = "$flow/synth/vercelli_sqrd.v"
def = "$flow/final/vercelli_sqrd.def"
gds = "$flow/final/vercelli_sqrd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/func_swoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
