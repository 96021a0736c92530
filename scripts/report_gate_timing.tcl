source flow/settings/common.tcl
set final [file join $build_dir final]

# DESIGN
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $final $top.odb]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# The budgets' reference pins are chosen when the constraints are read, so they are read
# again once the parasitics are in, and the parasitics after them.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $final $top.spef]
}
read_sdc $flow_sdc
foreach corner {slow fast} {
    read_spef -corner $corner [file join $final $top.spef]
}

# CLOCK GATE ENABLES
set enables [get_pins -hierarchical */ENA]
if {[llength $enables] == 0} {
    error "no clock gate enable found"
}
puts "GATES [llength $enables] clock gate enables"
report_checks -to $enables -path_delay max -corner slow -format end -group_path_count 3
report_checks -to $enables -path_delay min -corner fast -format end -group_path_count 3

# DETECTOR READY INTO THE SKID
set skid [get_pins u_core/u_out_stream/skid_*/D]
if {[llength $skid] == 0} {
    error "no skid register found"
}
report_checks -from [get_ports det_ready] -to $skid -path_delay max -corner slow -format end -group_path_count 3
