source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set stage_dir [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : [file join $build_dir eco1 layout]}]

# DESIGN
# The patched layout with the changed nets' new wiring spliced in.
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $stage_dir spliced.def]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count $route_threads
check_placement -verbose

# PARASITICS
set spef [file join $stage_dir $top.spef]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc constraints/func.sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}

# NEW LOGIC
# Worst paths through the new logic, setup at the slow corner and hold at the fast one, and
# the design's worst slack.
set report [file join $stage_dir new_logic.rpt]
report_checks -path_delay max -corner slow -through [get_nets eco1_term] -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -through [get_nets eco1_term] -format full_clock_expanded >> $report
report_checks -path_delay max -corner slow -through [get_nets eco1_keep] -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -through [get_nets eco1_all_zero] -format full_clock_expanded >> $report
puts [format "ECO worst slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# SAVE
write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $stage_dir $top.v]
write_sdc [file join $stage_dir $top.sdc]
