source flow/settings/common.tcl
source flow/settings/handoff.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view $::env(VIEW)
set work_dir [file join $build_dir handoff-work]
set_thread_count $handoff_thread_count

# VIEW ARCS
# Each pin's arcs by check: setup and hold of the inputs, and the late and early
# clock-to-output delays of the outputs. The view keeps early delays in the groups with an
# sdf_cond.
proc read_view {file} {
    set input [open $file]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    set templates [dict create]
    foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        set axes {}
        foreach axis {1 2} {
            if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] && [regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> index]} {
                lappend axes [list $variable [split $index ,]]
            }
        }
        dict set templates $name $axes
    }
    set arcs [dict create]
    set pin ""
    set timing ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set timing ""
            continue
        }
        if {$pin ne "" && $timing eq "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
            dict set arcs $pin capacitance $capacitance
        }
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set timing [dict create related "" type "" early 0]
            continue
        }
        if {$timing eq ""} continue
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            dict set timing related $related
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            dict set timing type $type
        } elseif {[regexp {sdf_cond\s*:} $line]} {
            dict set timing early 1
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
            dict set timing table $table
            dict set timing axes [expr {[dict exists $templates $template] ? [dict get $templates $template] : {}}]
        } elseif {[regexp {values\((.*)\);} $line -> values] && [dict exists $timing table]} {
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row {"}] ,}]
            set type [dict get $timing type]
            set edge [expr {[string match rise_* [dict get $timing table]] || [dict get $timing table] eq "cell_rise" ? "rise" : "fall"}]
            set check ""
            if {$type eq "setup_rising"} {
                set check "setup $edge"
            } elseif {$type eq "hold_rising"} {
                set check "hold $edge"
            } elseif {$type eq "rising_edge" && [dict get $timing table] in {cell_rise cell_fall}} {
                set check "[expr {[dict get $timing early] ? "early" : "late"}] $edge"
            }
            if {$check ne ""} {
                set tables [expr {[dict exists $arcs $pin $check] ? [dict get $arcs $pin $check] : {}}]
                dict set arcs $pin $check [linsert $tables end [list [dict get $timing axes] $rows]]
            }
            dict unset timing table
        }
    }
    return $arcs
}

# Linear between the table's points, and beyond its ends along the outer segment.
proc interpolate {index values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Transitions are 0, as in the router's session without driving cells; the load is the
# output's total capacitance.
proc lookup {axes rows load} {
    set points [lmap axis $axes {expr {[string match *capacitance [lindex $axis 0]] ? $load : 0.0}}]
    if {[llength $axes] < 2} {
        return [interpolate [lindex $axes 0 1] [lindex $rows 0] [lindex $points 0]]
    }
    set column [lmap row $rows {interpolate [lindex $axes 1 1] $row [lindex $points 1]}]
    return [interpolate [lindex $axes 0 1] $column [lindex $points 0]]
}

proc view_value {arcs port check load} {
    if {![dict exists $arcs $port $check]} {
        return ""
    }
    set total [expr {[dict get $arcs $port capacitance] + $load}]
    set found [lmap arc [dict get $arcs $port $check] {lookup {*}$arc $total}]
    return [expr {[string match early* $check] ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
}

# ROUTER PATHS
# The same arcs from the worst path through each port, in ps: an input's data delay to the
# register against the capture clock's latency, with the library's setup or hold (the report
# gives a hold time as a negative margin); an output's arrival after the launching edge.
proc json_number {text key} {
    regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> value
    return [expr {$value * 1e12}]
}

proc json_arrivals {text key} {
    set start [string first "\"$key\": \[" $text]
    if {$start < 0} {
        return {}
    }
    set end [string first "\n  \]" $text $start]
    set arrivals {}
    foreach {all value} [regexp -all -inline {"arrival": ([-0-9.eE+]+)} [string range $text $start $end]] {
        lappend arrivals [expr {$value * 1e12}]
    }
    return $arrivals
}

proc router_value {port check} {
    lassign $check kind edge
    set delay [expr {$kind in {setup late} ? "max" : "min"}]
    if {$kind in {setup hold}} {
        with_output_to_variable text {report_checks -${edge}_from [get_ports $port] -path_delay $delay -format json}
    } else {
        # An output's worst-slack path need not be its latest arrival, since the credit for the
        # common clock path differs between launching registers, and the view holds the latest
        # (or earliest) arrival. So the arrival is taken over many paths to the port.
        with_output_to_variable text {report_checks -${edge}_to [get_ports $port] -path_delay $delay -group_path_count $::compare_output_paths -endpoint_path_count $::compare_output_paths -unique_paths_to_endpoint -format json}
    }
    if {![string match {*"data_arrival_time"*} $text]} {
        return ""
    }
    set arrival [json_number $text data_arrival_time]
    set margin [json_number $text margin]
    if {$kind in {setup hold}} {
        set port_arrival [lindex [json_arrivals $text source_path] 0]
        set clock [json_arrivals $text target_clock_path]
        set latency [expr {[lindex $clock end] - [lindex $clock 0]}]
        set data [expr {$arrival - $port_arrival}]
        return [expr {$kind eq "setup" ? $data + $margin - $latency : $latency - $margin - $data}]
    }
    set arrivals {}
    foreach path [lrange [split [string map [list "\n\{\n  \"type\"" "\x01"] $text] "\x01"] 1 end] {
        set edge [lindex [json_arrivals $path source_clock_path] 0]
        lappend arrivals [expr {[json_number $path data_arrival_time] - $edge}]
    }
    return [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
}

# DESIGN
# The view's own session: the corner alone, the mode's constraints without driving cells, the
# final parasitics.
foreach lib [concat [corner_libs [dict get $view_kit_corners $corner]] $macro_libs] {
    read_liberty $lib
}
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file join $build_dir final]}]
read_db [file join $layout_dir $top.odb]
set ::clock_tree_built 1
read_sdc [file join $work_dir $mode.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $layout_dir $top.spef]

# COMPARISON
# The views hold the OCV derate in their setup and hold values, but not in their clock-to-output
# delays, which the chip derates as it does its own cells. The outputs are therefore timed here
# with the derate taken off.
set arcs [read_view $view]
set directions [dict create]
foreach port $compared_ports {
    if {![llength [get_ports -quiet $port]]} {
        error "compare_views: no port $port"
    }
    dict set directions $port [get_property [get_ports $port] direction]
}
set router [dict create]
foreach port $compared_ports {
    if {[dict get $directions $port] eq "input"} {
        foreach check {{setup rise} {setup fall} {hold rise} {hold fall}} {
            dict set router $port $check [router_value $port $check]
        }
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $compared_ports {
    if {[dict get $directions $port] ne "input"} {
        foreach check {{late rise} {late fall} {early rise} {early fall}} {
            dict set router $port $check [router_value $port $check]
        }
    }
}

set worst 0.0
set worst_at "none"
set failed 0
set lines [list [format "%-16s %-11s %10s %10s %8s  %s" port check view_ps router_ps diff_ps result]]
dict for {port checks} $router {
    dict for {check from_router} $checks {
        set from_view [view_value $arcs $port $check $compare_output_load]
        if {$from_view eq "" && $from_router eq ""} {
            lappend lines [format "%-16s %-11s %10s %10s %8s  %s" $port $check none none - "no arc, no path"]
            continue
        }
        if {$from_view eq "" || $from_router eq ""} {
            set failed 1
            set shown_view [expr {$from_view eq "" ? "none" : [format %.2f $from_view]}]
            set shown_router [expr {$from_router eq "" ? "none" : [format %.2f $from_router]}]
            lappend lines [format "%-16s %-11s %10s %10s %8s  %s" $port $check $shown_view $shown_router - FAIL]
            continue
        }
        set difference [expr {$from_view - $from_router}]
        set allowed [expr {max($compare_tolerance, $compare_tolerance_fraction * abs($from_router))}]
        set result [expr {abs($difference) <= $allowed ? "ok" : "FAIL"}]
        foreach waiver $compare_waivers {
            lassign $waiver waived_port waived_check low high
            if {$result eq "FAIL" && $waived_port eq $port && $waived_check eq $check && $difference >= $low && $difference <= $high} {
                set result "waived"
            }
        }
        if {$result eq "FAIL"} {
            set failed 1
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_at "$port $check"
        }
        lappend lines [format "%-16s %-11s %10.2f %10.2f %8.2f  %s" $port $check $from_view $from_router $difference $result]
    }
}

# RESULT
puts "VIEW [file tail $view] against the routed database, mode $mode, corner $corner"
puts "tolerance: $compare_tolerance ps or [expr {100 * $compare_tolerance_fraction}]% of the router's arc, whichever is larger"
puts [join $lines \n]
puts [format "largest difference: %.2f ps (%s)" $worst $worst_at]
if {$failed} {
    puts "COMPARE FAIL $mode $corner"
    exit 1
}
puts "COMPARE PASS $mode $corner"
