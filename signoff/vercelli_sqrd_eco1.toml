include = ["signoff/vercelli_sqrd.limits.toml", "signoff/bumps.toml", "signoff/common.toml"]

# The patched copy of the tree: its design file names the copy's RTL and bench.
design = "build/flow/eco1/design.json"

[files]
synth = "build/flow/eco1/synth/vercelli_sqrd.v"
def = "build/flow/eco1/layout/vercelli_sqrd.def"
gds = "build/flow/eco1/layout/vercelli_sqrd.gds"

# FROZEN DESIGN
# ports and pins: chip integration has placed the block from release 1.2's abstract.
# pin_order and outline: the same, for the top's routing and floorplan.
# base_layers: the change is made in the metal layers alone, on spare cells, so every cell,
# fill and tap keeps its place, master and orientation.
# clock_tree: the change is in the read data of the register slave, so no clock buffer, gate
# or sink may change.
[frozen]
start = "build/flow/final/vercelli_sqrd.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change on release 1.2's frozen layout: ports, pin shapes, pin order and outline hold for chip integration, which has the block's abstract; base layers hold because the change reconnects spare cells and reroutes only the nets that change; the clock tree holds because only the register slave's read data changes"

# ECO GOALS
# Derived in the specification (Tones-lost ECO): no cell added, removed, moved or resized, and
# no net rerouted beyond the ECO's plan.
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
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
