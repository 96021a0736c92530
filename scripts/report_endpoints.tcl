source flow/settings/common.tcl

# DESIGN
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The budgets' reference pins are chosen when the constraints are read, so they are read
# again once the parasitics are in, and the parasitics after them.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ENDPOINTS
# The worst path to each endpoint within the window, setup at the slow corner and hold at
# the fast one: slack in ps, startpoint, endpoint.
set window $::env(WINDOW)
foreach {delay corner name} {max slow setup min fast hold} {
    set out [open [file join $::env(OUT) $name.txt] w]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
        puts $out "[get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
    close $out
}
