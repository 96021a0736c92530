source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/domains.tcl
set stage_dir [file join $build_dir eco]
file mkdir $stage_dir

# DESIGN
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $build_dir route route.odb]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count $route_threads
set block [ord::get_db_block]

# ROUTER SETTINGS
# The router's own settings for this stage stand with the tools (ECO_TOOL_SETTINGS).
if {![info exists ::env(ECO_TOOL_SETTINGS)] || ![file exists $::env(ECO_TOOL_SETTINGS)]} {
    error "eco: ECO_TOOL_SETTINGS names no file"
}
source $::env(ECO_TOOL_SETTINGS)

# PARASITICS
# Sign-off's own extraction when its folder is given (PARASITICS), else a fresh one.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    foreach {corner kit_corner} {slow SS fast FF} {
        set files [glob -nocomplain [file join $::env(PARASITICS) *${kit_corner}*.spef]]
        if {[llength $files] != 1} {
            error "eco: no single $kit_corner parasitics file in $::env(PARASITICS)"
        }
        set spef_file($corner) [lindex $files 0]
    }
} else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $stage_dir before.spef]
    foreach corner $corners {
        set spef_file($corner) [file join $stage_dir before.spef]
    }
}
foreach corner $corners {
    read_spef -corner $corner $spef_file($corner)
}

# Port budgets count from reference pins at the mean arrival, chosen when the constraints are
# read, so they are read again with these parasitics, and the parasitics after them, since
# the constraints set the port loads.
read_sdc $flow_sdc
foreach corner $corners {
    read_spef -corner $corner $spef_file($corner)
}

# WHAT FAILS
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
# The timer judges no slew on the nets that case analysis holds, but sign-off does, in every
# mode, so the held test inputs are freed for this report. Their tree (26 scan enable pins at
# 0.40 ns, runs/14) passed the last repair of routing on estimated wires.
unset_case_analysis [get_ports $held_ports]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 [get_ports $held_ports]
set electrical [string trim $electrical]
puts "ECO electrical violations: [expr {$electrical eq "" ? "none" : [llength [regexp -all -inline {\(VIOLATED\)} $electrical]]}]"
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# PORT REGISTER WINDOW
# The always-on flops of clk stand at the far ends of the always-on branch of the tree. The
# leaf cluster of each that stands later than window_clock_limit after the mean arrival of
# clk's flops at SS is clocked from one always-on buffer nearer the root.
proc rising_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

set arrivals {}
set window_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell] || [string match */spare_* $name]} {
        continue
    }
    set found [rising_arrival $pin slow]
    if {$found eq "" || [lindex $found 0] ne "clk"} {
        continue
    }
    lappend arrivals [lindex $found 1]
    foreach pattern $window_clock_registers {
        if {[string match $pattern $name]} {
            lappend window_pins [list $pin [lindex $found 1]]
        }
    }
}
set clk_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set late_pins {}
foreach entry $window_pins {
    lassign $entry pin arrival
    if {$arrival - $clk_mean > $window_clock_limit} {
        lappend late_pins $pin
    }
}
puts [format "ECO mean arrival of clk at SS %.1f ps; %d of %d always-on flops later than %.0f ps after it" \
    $clk_mean [llength $late_pins] [llength $window_pins] $window_clock_limit]

# PORTS WITHOUT A BUFFER
# Timing repair can rebuild a port buffer into the gate beside it, which leaves the port on
# logic. Each such port gets a buffer of its own again.
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in [concat clk hclk $held_ports]} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]} {
            lappend bare_ports $bterm
            break
        }
    }
}
puts "ECO [llength $bare_ports] ports without a buffer: [lmap bterm $bare_ports {$bterm getName}]"
report_checks -path_delay max -group_path_count 10 > [file join $stage_dir before.rpt]
report_checks -path_delay min -group_path_count 10 >> [file join $stage_dir before.rpt]

# CLAMP ENABLE CLOCK PINS
# The detector clamps' isolation and reset-release flops hang two buffers nearer the root
# (tree stage), at the far end of a tree net that runs along the strip. On release 2.1's
# outline their clock pins saw 62.6 ps of slew at TT in sign-off, against 60 ps (runs/36).
set clamp_clock_registers {}
foreach inst [$block getInsts] {
    foreach pattern $early_clock_registers {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *clamp_clock* [$driver getName]]} {
            lappend clamp_clock_registers $inst
        }
    }
}
puts "ECO [llength $clamp_clock_registers] clamp enable flops without a clock buffer of their own"

if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical eq "" && $bare_ports eq "" && $late_pins eq "" && $clamp_clock_registers eq ""} {
    puts "ECO nothing fails: the routed database is kept as it is"
    write_db [file join $stage_dir eco.odb]
    write_def [file join $stage_dir eco.def]
    exit
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# The leaf buffers of the late registers move first, so that the repairs see their new
# clock: each takes its input from one always-on buffer nearer the root, with every register
# of its cluster. Their old and new input nets are routed again, and a buffer left without a
# load goes.
set moved_nets [dict create]
set leaf_buffers [dict create]
foreach pin $late_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
dict for {name buffer} $leaf_buffers {
    set parent [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![in_aon_region $driver] || ![in_aon_region $buffer]} {
        puts "ECO leaf buffer $name has no always-on clock buffer above it and stays"
        continue
    }
    set above [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $above
    dict set moved_nets [$parent getName] $parent
    dict set moved_nets [$above getName] $above
    puts "ECO leaf buffer $name clocked from [$above getName], one buffer nearer the root"
    set loads 0
    foreach iterm [$parent getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        puts "ECO [$driver getName] clocks nothing now and goes"
        dict unset moved_nets [$parent getName]
        if {[$parent getWire] ne "NULL"} {
            odb::dbWire_destroy [$parent getWire]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $parent
    }
}
# One buffer beside the tree buffer that drove them takes their long wire off its net and
# drives it alone. Its input comes from that tree buffer's own input, so the flops keep their
# depth in the tree and their lead.
if {[llength $clamp_clock_registers]} {
    set old_net [[[lindex $clamp_clock_registers 0] findITerm CLK] getNet]
    set load_pins {}
    foreach inst $clamp_clock_registers {
        if {[[$inst findITerm CLK] getNet] ne $old_net} {
            error "eco: the clamp enable flops are not on one clock net"
        }
        lappend load_pins [get_pins [string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK]
    }
    set tree_buffer ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tree_buffer [$iterm getInst]
        }
    }
    if {$tree_buffer eq "" || ![regexp {^BUF} [[$tree_buffer getMaster] getName]] || ![in_aon_region $tree_buffer]} {
        error "eco: the clamp enable flops' clock net has no always-on tree buffer"
    }
    set source [[$tree_buffer findITerm A] getNet]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$tree_buffer getLocation] x y
    insert_buffer -buffer_cell $clamp_clock_buffer -load_pins $load_pins -load_pins_on_diff_nets \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clamp_clock -net_name clamp_clock
    set new_net [[[lindex $clamp_clock_registers 0] findITerm CLK] getNet]
    $new_net setSigType CLOCK
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    dict set moved_nets [$old_net getName] $old_net
    dict set moved_nets [$source getName] $source
    puts "ECO [llength $clamp_clock_registers] clamp enable flops clocked through [$buffer getName] beside [$tree_buffer getName], from [$source getName]"
}
assign_new_cells

foreach bterm $bare_ports {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name port_buffer
}
# The held test inputs are freed for the design repair too, since it passes over their tree
# below the port's own net otherwise.
unset_case_analysis [get_ports $held_ports]
repair_design -slew_margin $slew_margin -case_ports
set_case_analysis 0 [get_ports $held_ports]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
assign_new_cells

# ENDPOINTS
# Register inputs whose worst slack of one kind (max or min) lies under a limit.
proc endpoints_under {delay limit count} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -slack_max $limit -format end]
    set pins {}
    foreach line [split $text \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] < 4 || ![string match */* [lindex $fields 0]]} {
            continue
        }
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [lindex $fields 0]]]
        if {[llength $pin] == 1} {
            lappend pins $pin
        }
    }
    return $pins
}

# HOLD MENDS
# Hold repair can stop short on a few register inputs whose setup has room, as on
# det_ready's paths into the detector skid, where it leaves the window between setup and
# hold to the trade of the whole path. Each input still under the hold aim with at least
# eco_mend_setup of setup slack takes a buffer of its own in front of it.
proc mend_hold {} {
    global eco_hold_margin eco_mend_setup eco_mend_cell
    set mended 0
    foreach pin [endpoints_under min $eco_hold_margin 500] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $eco_hold_margin || $setup < $eco_mend_setup} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $eco_mend_cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts [format "ECO hold mend at %s: hold %.1f ps, setup %.1f ps" [get_full_name $pin] $hold $setup]
        incr mended
    }
    return $mended
}

# THRESHOLD MENDS
# Setup repair leaves some cells of a late path in a slower flavour, such as an XOR2 in LVT
# on det_ready's path into the skid's count (-0.4 ps, +4.0 ps in SLVT). On the worst path
# into each register input under eco_vt_mend_below of setup slack, every RVT or LVT cell
# takes its SLVT twin, which has the same footprint.
proc mend_threshold {} {
    global eco_vt_mend_below
    set db [ord::get_db]
    set swapped 0
    foreach pin [endpoints_under max $eco_vt_mend_below 200] {
        foreach path_end [find_timing_paths -to $pin -path_delay max] {
            # The pins run back from the endpoint; the launching register ends the data path.
            foreach path_pin [[$path_end path] pins] {
                if {[get_property $path_pin is_port]} {
                    break
                }
                set inst [sta::sta_to_db_inst [$path_pin instance]]
                if {[[$inst getMaster] isSequential] && [get_property $path_pin direction] eq "output"} {
                    break
                }
                if {[get_property $path_pin direction] ne "output"} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
                    continue
                }
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin eq "NULL"} {
                    continue
                }
                $inst swapMaster $twin
                puts "ECO threshold mend on [get_full_name $pin]: [$inst getName] $master to [$twin getName]"
                incr swapped
            }
        }
    }
    return $swapped
}

# ROUND
# Legalizing, routing and timing after a round of repair. Cells that repair left alone are
# locked, so that only new and resized cells move; every net on a new, resized or moved cell,
# and any net named in extra, loses its wires and is routed again.
proc legalize_and_route {before extra} {
    global fill_cells stage_dir min_routing_layer max_routing_layer route_iterations route_seed
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set touched [dict merge $touched $extra]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO [dict size $touched] nets routed again"
    global_route -end_incremental

    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc [file join $stage_dir drc.rpt] \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    check_placement -verbose
}

proc extract_and_time {name} {
    global rcx_rules stage_dir corners flow_sdc
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $stage_dir $name.spef]
    foreach corner $corners {
        read_spef -corner $corner [file join $stage_dir $name.spef]
    }
    read_sdc $flow_sdc
    foreach corner $corners {
        read_spef -corner $corner [file join $stage_dir $name.spef]
    }
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $name [worst_slack -max] [worst_slack -min]]
    report_checks -path_delay max -group_path_count 10 > [file join $stage_dir $name.rpt]
    report_checks -path_delay min -group_path_count 10 >> [file join $stage_dir $name.rpt]
}

proc cells_now {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

mend_threshold
mend_hold
assign_new_cells
legalize_and_route $before $moved_nets
extract_and_time after

# SECOND ROUND
# The first round's clock moves and routing can leave a path short on the new parasitics;
# one more round of repair, legalizing and routing then follows.
if {[worst_slack -max] < 0 || [worst_slack -min] < $eco_hold_floor} {
    set before [cells_now]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    mend_threshold
    mend_hold
    assign_new_cells
    legalize_and_route $before [dict create]
    extract_and_time second
}

# SAVE
write_db [file join $stage_dir eco.odb]
write_def [file join $stage_dir eco.def]
