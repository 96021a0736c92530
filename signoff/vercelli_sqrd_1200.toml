include = ["signoff/vercelli_sqrd_1200.limits.toml", "signoff/bumps.toml", "signoff/common.toml"]
# The design file with the 1.2 GHz core clock, which make writes from design.json.
design = "$flow/design_1200.json"

# The flow's build folder; -D flow=FOLDER names another build of the same flow.
[vars]
flow = "build/flow"

# LAYOUT
# The 1.2 GHz grade, on the same layout files as the 1.125 GHz grade.
[files]
synth = "$flow/synth/vercelli_sqrd.v"
def = "$flow/final/vercelli_sqrd.def"
gds = "$flow/final/vercelli_sqrd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/func_swoff_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]
