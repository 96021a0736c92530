source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/scan.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION AND ASPECT
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "CHECK core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $utilization}]]
if {abs($aspect - $core_aspect) > 0.01} {
    fail "aspect $aspect, not $core_aspect"
}
# The placed design may not exceed the target; more than four points under it is an outline
# sized for another netlist.
if {$utilization > $core_utilization || $utilization < $core_utilization - 0.04} {
    fail "utilization [format %.3f $utilization] is not within 4 points below $core_utilization"
}

# THRESHOLD FLAVOURS
# SLVT cells are at most 35% of the standard cells, taps and fillers aside.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {double($slvt_cells) / $logic_cells}]
puts [format "CHECK %d cells, %.1f%% SLVT" $logic_cells [expr {100 * $slvt_share}]]
if {$slvt_share > 0.35} {
    fail "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the cells"
}

# ROUTING LAYERS
# Signals stay on M7 and below; M8 and M9 carry only the supplies.
if {$max_routing_layer ne "M7"} {
    fail "signal routing is set to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[scan $layer M%d number] == 1 && $number > 7} {
                fail "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {[scan $layer M%d number] == 1 && $number > 7} {
                fail "signal net [$net getName] on $layer"
                break
            }
        }
    }
}

# PIN SIDES
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {[string match det_* $name]} {
        if {[um [$box xMax]] < [um [[$block getDieArea] xMax]] || $y > $core_y + $east_pin_height} {
            fail "pin $name at ($x, $y) is not on the east edge within $east_pin_height um of the core's foot"
        }
    } elseif {$x > 0 || $y > $core_y + $west_pin_height} {
        fail "pin $name at ($x, $y) is not on the west edge within the pocket"
    }
}

# MACROS
# Orientation and place follow the floorplan: input SRAMs facing each other in the pocket,
# working banks back to back at the centre, output SRAMs facing west in the north-east.
set expected {
    u_aon/u_inbuf0/u_macro MY pocket
    u_aon/u_inbuf1/u_macro R0 pocket
    u_core/u_work0/u_macro R0 centre
    u_core/u_work1/u_macro MY centre
    u_core/u_work2/u_macro R0 centre
    u_core/u_work3/u_macro MY centre
    u_core/u_rbuf0/u_macro R0 north_east
    u_core/u_rbuf1/u_macro R0 north_east
    u_core/u_qbuf0/u_macro R0 north_east
    u_core/u_qbuf1/u_macro R0 north_east
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain [$inst getName]] $inst
    }
}
if {[dict size $macros] != 10} {
    fail "[dict size $macros] macros, not 10"
}
foreach {name orientation area} $expected {
    if {![dict exists $macros $name]} {
        fail "macro $name is missing"
        continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], not $orientation"
    }
    set left [expr {[um [$box xMin]] - $core_x}]
    set right [expr {[um [$box xMax]] - $core_x}]
    set bottom [expr {[um [$box yMin]] - $core_y}]
    set top [expr {[um [$box yMax]] - $core_y}]
    switch $area {
        pocket {
            set inside [expr {$right <= $aon_pocket_width && $top <= $aon_pocket_height && $bottom >= $aon_strip_height}]
        }
        centre {
            set inside [expr {abs(($left + $right) / 2 - $core_width / 2) < 10 && abs(($bottom + $top) / 2 - $core_height / 2) < 20}]
        }
        north_east {
            set inside [expr {$left > $core_width / 2 && $bottom > $aon_strip_height && ($top > $core_height - 2 * $macro_halo || [string match *buf1* $name])}]
        }
    }
    if {!$inside} {
        fail "macro $name at ($left, $bottom) is not in the $area"
    }
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
dict for {name macro} $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            fail "cell [$inst getName] inside the halo of $name"
        }
    }
}

# POWER DOMAINS
# Always-on cells inside the pocket or the strip, switched cells outside both.
set aon_boxes [list \
    [list 0 0 $aon_pocket_width $aon_pocket_height] \
    [list $aon_pocket_width 0 $core_width $aon_strip_height]]
set misplaced 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_x}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $core_y}]
    set aon 0
    foreach region $aon_boxes {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set aon 1
        }
    }
    if {([string match u_aon/* $name] && !$aon) || ([string match u_core/* $name] && $aon)} {
        if {[incr misplaced] <= 10} {
            fail "$name at ($x, $y) is outside its power domain"
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more cells outside their power domain"
}

# SCAN CHAINS
# Scan inputs read from a net, through the buffers and inverters that synthesis or repair put
# on it (a flop may reach the next one through the inverter that its function uses).
proc scan_inputs_of {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set following {}
        foreach hop $frontier {
            foreach iterm [$hop getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found $inst
                } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    return $found
}

# Each chain runs from its scan_in through scan flops alone to its scan_out, and holds
# one domain and one clock. Every scan flop is on exactly one chain.
set chained {}
for {set chain 0} {$chain < $scan_core_chains + 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_inputs_of $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain forks at net [$net getName]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} {
            fail "flop [$flop getName] is on two chains"
            break
        }
        dict set chained [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} {
        fail "chain $chain is empty"
        continue
    }
    set domains [lsort -unique [lmap flop $flops {lindex [split [plain [$flop getName]] /] 0}]]
    set clocks [lsort -unique [lmap flop $flops {scan_clock_port $flop}]]
    if {[llength $domains] != 1 || [llength $clocks] != 1} {
        fail "chain $chain mixes domains $domains or clocks $clocks"
    }
    set wanted [expr {$chain < $scan_core_chains ? "u_core clk" : ($chain == $scan_aon_chain ? "u_aon clk" : "u_aon hclk")}]
    if {"$domains $clocks" ne $wanted} {
        fail "chain $chain is on $domains $clocks, not $wanted"
    }
    # The last flop may stand across the core from its scan_out, with repeaters on the way
    # (six inverters and the clamp from the detector box in the 1.2 GHz layout), so the
    # search goes 16 cells deep.
    set reached 0
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && !$reached} {incr depth} {
        set following {}
        foreach hop $frontier {
            foreach bterm [$hop getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    set reached 1
                }
            }
            foreach iterm [$hop getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|AND2|OR2)} $master]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend following [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    if {!$reached} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    puts "CHECK chain $chain: [llength $flops] flops, $domains on $clocks"
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}

if {$failures} {
    puts "CHECK FAILED: $failures"
    exit 1
}
puts "CHECK PASSED"
