source flow/settings/common.tcl
source flow/settings/cts.tcl

# DESIGN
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
read_def $::env(DEF)
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# PARASITICS
# Extracted ones where a SPEF is given, else estimates from the placement. A SPEF whose
# names do not match the layout leaves the wires out without an error, so the clock nets'
# drivers must all be annotated. Input ports and open outputs (the spare cells') have no
# wire to annotate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set open_outputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr open_outputs
            }
        }
    }
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no count of unannotated drivers"
    } elseif {$unannotated > [llength [get_ports *]] + $open_outputs} {
        fail "$unannotated drivers without parasitics from $::env(SPEF), $open_outputs of them open outputs"
    }
    puts "CHECK parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "CHECK parasitics estimated from the placement"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# LATENCIES
# Each flop's latency is the midpoint of its early and late arrival of the rising edge.
# Clock gates and macros are no sinks of the tree and are left out, as are the spare flops,
# whose clock is tied low.
set latency [dict create]
set group_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    set name [plain [get_full_name $inst]]
    if {[string match ICG* $cell] || [string match fake* $cell] || [string match */spare_* $name]} {
        continue
    }
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            fail "no rising clock edge at [get_full_name $pin]"
            continue
        }
        dict set latency $name $corner [expr {($early + $late) / 2.0}]
    }
    set domain [expr {[string match u_core/* $name] ? "switched" : "always-on"}]
    dict set group_of $name "$clock $domain"
}
if {![dict size $latency]} {
    fail "no clocked flops found"
}

# CLOCKED AHEAD
# The detector clamp enables are clocked ahead of the tree on purpose (flow/cts.tcl). They
# are left out of the skew and the port window, and must stand ahead of their clock's mean.
set ahead {}
dict for {name group} $group_of {
    foreach pattern $early_clock_registers {
        if {[string match $pattern $name]} {
            lappend ahead $name
        }
    }
}
if {[llength $ahead] != [llength $early_clock_registers]} {
    fail "[llength $ahead] registers clocked ahead, [llength $early_clock_registers] expected"
}
foreach name $ahead {
    dict unset group_of $name
}

# BY DOMAIN
# Insertion delay and skew of each clock in each power domain, and of each clock as a whole.
set groups [dict create]
dict for {name group} $group_of {
    dict lappend groups $group $name
    dict lappend groups "[lindex $group 0] all" $name
}
set mean [dict create]
puts [format "%-20s %-6s %6s %9s %9s %9s %7s" group corner flops min mean max skew]
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    foreach corner $corners {
        set times [lmap name $names {dict get $latency $name $corner}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-20s %-6s %6d %9.1f %9.1f %9.1f %7.1f" $group $corner [llength $names] $low $average $high [expr {$high - $low}]]
        if {[lindex $group 1] eq "all"} {
            dict set mean [lindex $group 0] $corner $average
        } elseif {$high - $low > $clock_skew_limit} {
            fail "$group skew [format %.1f [expr {$high - $low}]] ps at $corner, over $clock_skew_limit ps"
        }
    }
}

# PORT REGISTERS
# Flops on paths from or to the ports sit within the window of the mean arrival of their
# clock at every corner. Clocks and the inputs that the functional mode holds constant are
# no port paths.
set visited [dict create]
set port_flops [dict create]
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc follow {net direction} {
    global visited port_flops
    if {[dict exists $visited $direction [$net getName]]} {
        return
    }
    dict set visited $direction [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {$direction eq "forward" && [$iterm isInputSignal]} {
            set next_side isOutputSignal
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            set next_side isInputSignal
        } else {
            continue
        }
        if {[is_flop $inst]} {
            dict set port_flops [plain [$inst getName]] 1
            continue
        }
        foreach next [$inst getITerms] {
            if {[$next $next_side] && [$next getNet] ne "NULL" && ![[$next getNet] isSpecial]} {
                follow [$next getNet] $direction
            }
        }
    }
}

set held_ports {clk hclk scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $held_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    follow [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
}
set outside 0
set counted 0
foreach name $ahead {
    foreach corner $corners {
        set offset [expr {[dict get $latency $name $corner] - [dict get $mean clk $corner]}]
        puts [format "CHECK %s clocked %+.1f ps from the mean of clk at %s, ahead on purpose" $name $offset $corner]
        if {$offset > 0} {
            fail "$name is not ahead of the mean of clk at $corner"
        }
    }
}
dict for {name unused} $port_flops {
    if {![dict exists $latency $name] || $name in $ahead} {
        continue
    }
    incr counted
    set clock [lindex [dict get $group_of $name] 0]
    foreach corner $corners {
        set offset [expr {[dict get $latency $name $corner] - [dict get $mean $clock $corner]}]
        if {abs($offset) > $port_register_window} {
            if {[incr outside] <= 10} {
                fail [format "port register %s is %+.1f ps from the mean of %s at %s" $name $offset $clock $corner]
            }
        }
    }
}
if {$outside > 10} {
    fail "[expr {$outside - 10}] more port registers outside the window"
}
puts "CHECK $counted port registers, $outside outside $port_register_window ps of their clock's mean"

# TREE CELLS BY DOMAIN
# Cells of the switched tree stand outside the always-on region; those of the always-on
# trees inside it.
set region [$block findRegion PD_AON]
proc inside_region {inst} {
    global region
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area [$region getBoundaries] {
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            return 1
        }
    }
    return 0
}

proc tree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[tree_cells [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock cell [$inst getName] has no output"
}

proc reaches_aon {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            if {[reaches_aon [output_net $inst]]} {
                return 1
            }
        } elseif {[string match u_aon/* [plain [$inst getName]]]} {
            return 1
        }
    }
    return 0
}

# A clock gate belongs to the domain of its module. A buffer is always-on when it clocks
# anything always-on, whatever its name, since the tree builder names buffers after their
# driver.
set misplaced 0
set tree_count 0
foreach port {clk hclk} {
    foreach inst [tree_cells [[$block findBTerm $port] getNet]] {
        incr tree_count
        set name [plain [$inst getName]]
        if {[string match u_core/* $name]} {
            set aon 0
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set aon [string match u_aon/* $name]
        } else {
            set aon [reaches_aon [output_net $inst]]
        }
        if {$aon != [inside_region $inst]} {
            if {[incr misplaced] <= 10} {
                fail "clock cell $name ([expr {$aon ? "always-on" : "switched"}]) stands in the wrong power domain"
            }
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more clock cells in the wrong power domain"
}
puts "CHECK $tree_count clock tree cells, $misplaced in the wrong power domain"

# GATED BRANCHES
# Every sink below the switched clock gate is switched, and every sink that the clock
# reaches ahead of that gate is always-on.
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [output_net $inst]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

set switched_gate ""
set ahead [sinks_below [[$block findBTerm clk] getNet]]
foreach inst $ahead {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach sink [sinks_below [[$inst findITerm GCLK] getNet]] {
            if {[string match u_core/* [plain [$sink getName]]]} {
                set switched_gate $inst
            }
        }
    }
}
if {$switched_gate eq ""} {
    fail "no clock gate on clk drives switched cells"
} else {
    set below {}
    set pending [list [[$switched_gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach sink [sinks_below $net] {
            lappend below $sink
            if {[string match ICG* [[$sink getMaster] getName]]} {
                lappend pending [[$sink findITerm GCLK] getNet]
            }
        }
    }
    foreach sink $below {
        if {[string match u_aon/* [plain [$sink getName]]]} {
            fail "always-on [plain [$sink getName]] is clocked by the switched clock"
        }
    }
    foreach sink $ahead {
        if {[string match u_core/* [plain [$sink getName]]]} {
            fail "switched [plain [$sink getName]] is clocked ahead of [plain [$switched_gate getName]]"
        }
    }
    puts "CHECK [llength $below] sinks below [plain [$switched_gate getName]], [llength $ahead] ahead of it"
}

if {$failures} {
    puts "CHECK FAILED: $failures"
    exit 1
}
puts "CHECK PASSED"
