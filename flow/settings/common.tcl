# DESIGN
set top vercelli_sqrd
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]

# CONSTRAINTS
# The layout is built for the 1.2 GHz grade; the 1.125 GHz grade is timed on it as it is.
set flow_sdc constraints/func_1200.sdc

# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set site asap7sc7p5t
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]

# THRESHOLD FLAVOURS
# RVT first: it sets the units and gives the registers and clock buffers.
set flavours {R L SL}
set cell_lefs [lmap flavour $flavours {file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef}]

proc corner_libs {corner} {
    global lib_dir flavours
    set libs {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        lappend libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        lappend libs [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
        lappend libs [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
        lappend libs [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    }
    return $libs
}

# MACROS
# Each macro has one, typical, Liberty view; it goes after the cells at every corner.
set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_libs [lmap name $macro_names {file join $lib_dir $name.lib}]
set macro_lefs [lmap name $macro_names {file join $lef_dir $name.lef}]

set slow_libs [concat [corner_libs SS] $macro_libs]
set fast_libs [concat [corner_libs FF] $macro_libs]

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin; the weak cells and the delay cells are kept out as
# in the kit's own flow; scan flops come only from the scan step. Clock gates are the one
# RVT ICGx1, from the RTL's wrappers and from synthesis, which turns held registers' enables
# into gates; no other gate is used.
set clock_gate_cell ICGx1_ASAP7_75t_R
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# CLOCK GATING
# Enable groups of fewer bits keep their hold multiplexers (see the specification, Clock
# gating).
set clock_gate_min_bits 4

# A gate feeds at most one leaf cluster of the clock tree (see clock_sink_cluster_size).
set clock_gate_max_bits 24

# The port registers of the detector stream load under det_ready, which arrives 65% into
# the cycle. A gate's enable would have to settle before the gate's own clock edge, which is
# earlier in the tree than the registers', so these keep their multiplexers.
set clock_gate_except {*u_out_stream*det_*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R

# Inputs that the functional mode holds by case analysis; they switch only in test.
set held_ports {scan_en test_mode}
set tap_cell TAPCELL_ASAP7_75t_R
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry the supplies.
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# WIRES
set rc_file [file join $platform_dir setRC.tcl]
