# LAYERS
# Capacity held back from global routing on each layer, for the detailed router's vias and
# pin access; the lower layers are the most crowded under the lanes and the working banks.
set layer_adjustments {
    M2 0.50
    M3 0.40
    M4 0.25
    M5 0.20
    M6 0.15
    M7 0.15
}

# DETAILED ROUTING
set route_threads 4
set route_iterations 64
set route_seed 1

# EXTRACTION
# One set of rules serves every corner of the kit.
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# REPAIR
# The detector's ready input reached over 300 skid registers in the 311 ps after its input
# delay in release 1.1, and ended 1 to 3 ps short after routing with no margin.
set setup_margin 5
set hold_margin 5

# The ECO stage aims setup on extracted wires at 15 ps, so that det_ready's paths into the
# skid get back to release 1.0's +13.8 ps at sign-off, which read 3 to 5 ps better than the
# router on them (runs/15, runs/17). It reached +9.3 ps in the router and +12.3 ps at
# sign-off (runs/17, attempt 4). On global routes the same margin only had the repair taken
# back by its own full timing (runs/17, attempt 1), so routing keeps 5 ps.
set eco_setup_margin 15

# Hold in the ECO stage is aimed at 8 ps: the 1.125 GHz grade keeps release 1.2's +5.4 ps of
# hold at FF, hold does not depend on the period, and sign-off read det_ready's hold paths
# 1.5 ps below the router (runs/29).
set eco_hold_margin 8
set slew_margin 10

# FILL
# Each threshold flavour has its own implant, so its gaps take fillers of its own flavour.
set fill_cells {}
foreach flavour $flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
