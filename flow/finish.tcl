source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set stage_dir [file join $build_dir final]
file mkdir $stage_dir
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : [file join $build_dir eco eco.odb]}]
set spef [file join $stage_dir $top.spef]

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
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc $flow_sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}

# FINAL VIEWS
# The hand-off views are written from this database and these parasitics. Fillers, decaps
# and taps carry no logic and stay out of the netlist.
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
set physical_cells {}
foreach master [concat $fill_cells $tap_cell] {
    lappend physical_cells $master
}
write_verilog -remove_cells $physical_cells [file join $stage_dir $top.v]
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
