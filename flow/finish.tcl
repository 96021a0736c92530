source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
set stage_dir [file join $build_dir final]
file mkdir $stage_dir
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : [file join $build_dir eco eco.odb]}]
set spef [file join $stage_dir $top.spef]

# TIMING VIEW OF ONE CORNER
# Each corner's Liberty view is written in a session that loads that corner alone, or the
# fast view would take the slow clock-to-output. The ports' driving cells are left out,
# because the block's arcs would otherwise hold the slow library's port buffer.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set kit_corner [dict get $view_kit_corners $corner]
    foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $source_db
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_timing_model -library_name ${top}_$corner [file join $stage_dir ${top}_$corner.lib]
    exit
}

# DESIGN
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $source_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# HAND-OFF
# Fillers, decaps and taps carry no logic and stay out of the netlist.
write_def [file join $stage_dir $top.def]
set physical_cells {}
foreach master [concat $fill_cells $tap_cell] {
    lappend physical_cells $master
}
write_verilog -remove_cells $physical_cells [file join $stage_dir $top.v]
write_abstract_lef -bloat_occupied_layers [file join $stage_dir $top.lef]
write_sdc [file join $stage_dir $top.sdc]

# REPORTS
report_worst_slack -max > [file join $stage_dir timing.rpt]
report_worst_slack -min >> [file join $stage_dir timing.rpt]
report_tns >> [file join $stage_dir timing.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_clock_skew > [file join $stage_dir skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.rpt]
report_design_area > [file join $stage_dir area.rpt]
