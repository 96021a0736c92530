set netlist [lindex $argv 0]
set input [open $netlist]

# SUPPLY PINS BY INSTANCE
set counts [dict create]
set faults {}
set instance ""
while {[gets $input line] >= 0} {
    if {[regexp {^ (\S+) (\\?\S+)\s+\(} $line -> cell name]} {
        set instance [string trimleft $name \\]
        set power ""
        set ground ""
    }
    if {$instance eq ""} continue
    regexp {\.VDD\(([^)]*)\)} $line -> power
    regexp {\.VSS\(([^)]*)\)} $line -> ground
    if {![string match {*);*} $line]} continue

    # Cells outside both units (port, clock and repair buffers, taps, fillers) follow their
    # region and are only counted. The tree builder names the switched clock's buffers after
    # the always-on root gate (u_aon/clkbuf_*), so those count as clock buffers.
    if {[string match u_aon/* $instance] && ![string match u_aon/clkbuf_* $instance]} {
        set group always-on
        set expected VDD_AON
    } elseif {[string match u_core/* $instance]} {
        set group switched
        set expected VDD_SW
    } else {
        set group other
        set expected {VDD_AON VDD_SW}
    }
    set power [string trim $power]
    set ground [string trim $ground]
    dict incr counts "$group [expr {$power eq "" ? "none" : $power}]"
    if {$power ni $expected || $ground ne "VSS"} {
        lappend faults "$instance ($cell): power '$power', ground '$ground', expected [join $expected { or }] and VSS"
    }
    set instance ""
}
close $input

# RESULT
puts "instances by unit and supply in $netlist"
foreach key [lsort [dict keys $counts]] {
    puts [format "  %-10s %-8s %8d" {*}$key [dict get $counts $key]]
}
if {![dict size $counts]} {
    puts "SUPPLIES FAIL: no instance found"
    exit 1
}
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "SUPPLIES FAIL: [llength $faults] instances on the wrong supply"
    exit 1
}
puts "SUPPLIES PASS"
