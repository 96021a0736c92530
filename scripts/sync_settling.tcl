source flow/settings/common.tcl

# INPUTS
# ODB, SPEF and SDC name the layout, its parasitics and one grade's functional constraints,
# and PERIOD that grade's core period in ps. FIRST_STAGE and SECOND_STAGE name the two flops.
foreach name {ODB SPEF SDC PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "settling: $name is not set"
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "settling: $name $::env($name) cannot be read"
    }
}
set first_pattern [expr {[info exists ::env(FIRST_STAGE)] ? $::env(FIRST_STAGE) : "u_aon/u_rst_det/stage*"}]
set second_pattern [expr {[info exists ::env(SECOND_STAGE)] ? $::env(SECOND_STAGE) : "u_aon/u_rst_det/release_q*"}]

# DESIGN
# Setup at the slow corner. The constraints carry the 5% derates of sign-off.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# REGISTERS
set clock_pin [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    foreach pattern [list $first_pattern $second_pattern] {
        if {[string match $pattern $name]} {
            dict lappend clock_pin $pattern $pin
        }
    }
}
foreach pattern [list $first_pattern $second_pattern] {
    if {![dict exists $clock_pin $pattern] || [llength [dict get $clock_pin $pattern]] != 1} {
        error "settling: not one register matches $pattern"
    }
}
set launch_pin [dict get $clock_pin $first_pattern]
set capture_pin [dict get $clock_pin $second_pattern]
set first [$launch_pin instance]
set second [$capture_pin instance]

# PATH
set ends [find_timing_paths -from $launch_pin -to $second -path_delay max -group_path_count 10]
if {[llength $ends] != 1} {
    error "settling: [llength $ends] timed paths from [get_full_name $first] to [get_full_name $second], one expected"
}
set end [lindex $ends 0]
set clock [get_property $end endpoint_clock]
set period [get_property $clock period]
if {abs($period - $::env(PERIOD)) > 0.5} {
    error "settling: $::env(SDC) gives [get_name $clock] [format %.1f $period] ps, PERIOD is $::env(PERIOD) ps"
}

# PARASITICS
# A SPEF whose names miss the layout's leaves nets out without an error, so the nets of both
# clock pins and of the data path must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [lrange [split $text \n] 1 end] {string trim $line}]
set points [get_property $end points]
set loads [list $launch_pin $capture_pin]
foreach point [lrange $points 1 end] {
    lappend loads [get_property $point pin]
}
foreach load $loads {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
        if {[get_full_name $driver] in $unannotated} {
            error "settling: [get_full_name $driver] has no parasitics in $::env(SPEF)"
        }
    }
}

# WINDOW
# Launch late and capture early with the derates, less the pessimism of their common clock
# path. The window is the part of the period left for the first stage to settle, and the
# clock uncertainty comes off it to give the setup slack.
set launch [get_property $launch_pin arrival_max_rise]
set capture [sta::time_sta_ui [$end target_clk_delay]]
set common [sta::time_sta_ui [$end check_crpr]]
set setup [sta::time_sta_ui [$end margin]]
set output [get_property [lindex $points 0] arrival]
set arrival [get_property [lindex $points end] arrival]
set slack [get_property $end slack]
set clock_to_output [expr {$output - $launch}]
set wire [expr {$arrival - $output}]
set skew [expr {$capture - $launch + $common}]
set window [expr {$period + $skew - $clock_to_output - $wire - $setup}]
set uncertainty [expr {$window - $slack}]

puts [format "SETTLING %s to %s, clock %s, period %.1f ps" [get_full_name $first] [get_full_name $second] [get_name $clock] $period]
puts [format "SETTLING launch clock %.1f ps, capture clock %.1f ps, common path credit %.1f ps, difference %+.1f ps" $launch $capture $common $skew]
puts [format "SETTLING clock to output %.1f ps, wire and cells %.1f ps, data path %.1f ps, setup %.1f ps" $clock_to_output $wire [expr {$clock_to_output + $wire}] $setup]
puts [format "SETTLING window %.1f ps, %.1f ps after %.1f ps of uncertainty (setup slack)" $window $slack $uncertainty]
if {$slack < 0} {
    error "settling: the second stage misses setup by [format %.1f [expr {-$slack}]] ps"
}
