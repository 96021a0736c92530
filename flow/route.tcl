source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/domains.tcl
set stage_dir [file join $build_dir route]
file mkdir $stage_dir

# DESIGN
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $build_dir cts cts.odb]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count $route_threads

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $stage_dir congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# The routes of nets that repair touches are renewed at the end of the incremental session.
# Port budgets count from reference pins at the mean arrival, chosen when the constraints are
# read, so they are read again with the global routes' wires.
estimate_parasitics -global_routing
read_sdc $flow_sdc
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
assign_new_cells
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
assign_new_cells
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
assign_new_cells

# Buffers that timing repair adds can end near the slew limit, which sign-off's extraction
# then passes by a few picoseconds; a last pass keeps a margin. The held test inputs are
# repaired too, since every mode judges their slew.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -case_ports
assign_new_cells
detailed_placement
global_route -end_incremental

# ANTENNAS
# The kit has no antenna diode, so violations are repaired with metal bridges. It states
# no antenna rules either, so none are expected.
repair_antennas -jumper_only
check_antennas -report_file [file join $stage_dir antenna_global.rpt]

# FILL
# Fillers and decaps go in before the detailed route, which then keeps clear of their metal.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [file join $stage_dir drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
check_antennas -report_file [file join $stage_dir antenna.rpt]

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $stage_dir route.spef]
foreach corner $corners {
    read_spef -corner $corner [file join $stage_dir route.spef]
}
read_sdc $flow_sdc
foreach corner $corners {
    read_spef -corner $corner [file join $stage_dir route.spef]
}
report_worst_slack -max > [file join $stage_dir timing.rpt]
report_worst_slack -min >> [file join $stage_dir timing.rpt]
report_tns >> [file join $stage_dir timing.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.rpt]
report_design_area > [file join $stage_dir area.rpt]

# SAVE
write_db [file join $stage_dir route.odb]
write_def [file join $stage_dir route.def]
