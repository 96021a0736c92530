# OUTLINE
# The 54% holds for the placed design at the end of the flow. Built for 1.2 GHz, scan flops,
# taps, spare cells and repair buffers add 10.6% to the synthesized cell and macro area by
# the end of placement, and the clock tree with its leaf buffers behind the gates and the
# hold buffers another 3.2% (19,057 to 21,082 and 21,766 um2, runs/29, which ended at 54.0%);
# half a point more allows for the longer wires of the larger outline.
set core_utilization 0.54
set placed_area_growth 1.147
set core_aspect 1.5
set core_margin 1.08

# ALWAYS-ON REGION
# The pocket holds the input SRAMs (42 um tall plus halos) and the always-on logic; the
# strip along the south edge holds the clamps. Its width is whole sites and five pitches of
# the M9 mesh, so that the ground straps of both grids line up at its edge.
set aon_pocket_width 54.0
set aon_pocket_height 54.0
set aon_strip_height 5.4

# Gap between always-on and switched rows on one line
set domain_gap 0.54

# DETECTOR PORT BOX
# 107 port registers of about 0.3 um2 each, at about a third of the box's area.
set detector_box_width 16.0
set detector_box_height 8.0

# MACROS
set macro_halo 2.0
set output_sram_channel 10.0

# PINS
# West pins stay within the pocket's height; detector pins in the lowest 20 um of the east edge.
set west_pin_height $aon_pocket_height
set east_pin_height 20.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# ROWS AND TAPS
set tap_distance 25
