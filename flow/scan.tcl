source flow/settings/scan.tcl

# FLOP SWAP
# Each plain flop becomes its scan twin, with the same clock, data and QN. Scan enable comes
# from the port in the always-on domain, and from a buffer of its own in the switched one,
# so that no switched cell drives an always-on pin.
proc scan_swap {} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [[$block findBTerm scan_en] getNet]

    set core_net [odb::dbNet_create $block u_core/scan_enable]
    set core_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] u_core/scan_enable_buffer]
    [$core_buffer findITerm A] connect $port_net
    [$core_buffer findITerm Y] connect $core_net
    foreach iterm [$port_net getITerms] {
        if {[string match u_core/* [[$iterm getInst] getName]] && [$iterm getInst] ne $core_buffer} {
            $iterm disconnect
            $iterm connect $core_net
        }
    }

    # Clock gates that synthesis made have their test enable tied low; shift must open them.
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] in [list $port_net $core_net]} {
            continue
        }
        $test_enable disconnect
        if {[string match u_core/* [$inst getName]]} {
            $test_enable connect $core_net
        } else {
            $test_enable connect $port_net
        }
        incr opened
    }
    puts "SCAN $opened clock gates opened by scan enable"

    # The twin has two more pins, so each flop is made anew under its own name.
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} {
            continue
        }
        set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
        set group [$inst getGroup]
        set pins {}
        foreach pin {CLK D QN} {
            lappend pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        if {[string match u_core/* $name]} {
            [$inst findITerm SE] connect $core_net
        } else {
            [$inst findITerm SE] connect $port_net
        }
        incr swapped
    }
    puts "SCAN $swapped flops swapped to scan flops"
}

# CLOCK OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to a port.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan: no driver on the clock net [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan: clock of [$inst getName] comes from $master"
        }
    }
}

# SCAN-OUT NET
# The RTL ties each scan output low. Walk back from the port through buffers and clamps to
# that tie cell and return the tie's net, whose readers then take the chain's last flop.
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_tie_net {net} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        return $net
    }
    if {![regexp {^(BUF|AND2|OR2)} $master]} {
        return ""
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set found [scan_tie_net [$iterm getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_out_net {port} {
    set found [scan_tie_net [[[ord::get_db_block] findBTerm $port] getNet]]
    if {$found eq ""} {
        error "scan: $port does not lead back to a tie cell"
    }
    return $found
}

# ORDER ALONG A CHAIN
# Flops behind one clock gate follow each other, placed at their mean height, so that the
# chain steps between clock branches, whose arrivals can differ, once per gate and not at
# every flop.
proc scan_order {flops direction} {
    set groups [dict create]
    foreach flop $flops {
        set inst [lindex $flop 0]
        set driver [scan_driver [[$inst findITerm CLK] getNet]]
        set key [$inst getName]
        if {$driver ne "" && [string match *clockgate* [$driver getName]]} {
            set key [$driver getName]
        }
        dict lappend groups $key $flop
    }
    return [scan_group_order $groups $direction]
}

# Groups of {instance x y} follow each other by their mean height, each group's flops by
# their own.
proc scan_group_order {groups direction} {
    set keyed {}
    dict for {key members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex $flop 2]
        }
        set mean [expr {$sum / [llength $members]}]
        foreach flop [lsort -integer $direction -index 2 $members] {
            lappend keyed [list $mean $key {*}$flop]
        }
    }
    set ordered [lsort -integer $direction -index 0 [lsort -index 1 $keyed]]
    return [lmap item $ordered {lrange $item 2 end}]
}

# STITCH
# Flops are split into the chains by domain and clock, the switched ones into vertical
# stripes of equal count. Each chain runs north through the west half of its flops and back
# south through the east half, so that both of its ends lie south, near the strip and pins.
proc scan_stitch {} {
    global scan_core_chains scan_aon_chain scan_fabric_chain
    set block [ord::get_db_block]
    set chains [dict create]
    for {set chain 0} {$chain <= $scan_fabric_chain} {incr chain} {
        dict set chains $chain {}
    }

    set core_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set clock [scan_clock_port $inst]
        if {[string match u_core/* [$inst getName]]} {
            if {$clock ne "clk"} {
                error "scan: switched flop [$inst getName] on $clock"
            }
            lappend core_flops [list $inst $x $y]
        } elseif {$clock eq "clk"} {
            dict lappend chains $scan_aon_chain [list $inst $x $y]
        } elseif {$clock eq "hclk"} {
            dict lappend chains $scan_fabric_chain [list $inst $x $y]
        } else {
            error "scan: flop [$inst getName] on $clock"
        }
    }

    set core_flops [lsort -integer -index 1 $core_flops]
    set per_chain [expr {([llength $core_flops] + $scan_core_chains - 1) / $scan_core_chains}]
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        dict set chains $chain [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    }

    dict for {chain flops} $chains {
        if {![llength $flops]} {
            error "scan: chain $chain is empty"
        }
        set flops [lsort -integer -index 1 $flops]
        set half [expr {[llength $flops] / 2}]
        set flops [concat \
            [scan_order [lrange $flops 0 [expr {$half - 1}]] -increasing] \
            [scan_order [lrange $flops $half end] -decreasing]]

        # A chain never ends on the first stage of a synchronizer.
        while {[string match */stage* [[lindex $flops end 0] getName]]} {
            set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        set tie_net [scan_out_net "scan_out\[$chain\]"]
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach bterm [$tie_net getBTerms] {
            $bterm connect $net
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        puts "SCAN chain $chain: [llength $flops] flops"
    }
}

# RESTITCH BY LEAF CLOCK NET
# Once the tree is built, flops on one leaf net follow each other in their chain, so that a
# chain steps between leaf nets, whose arrivals differ, as seldom as it can. Steps between
# leaf nets took almost every hold buffer at a scan input. Each chain keeps its flops and
# its two ends; the rest run north through the western leaf groups and back south through
# the eastern ones, as at the first stitch. Buffers left driving no scan input go.
proc scan_chain_flops {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend flops $inst
                lappend todo [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]} {
                lappend ::scan_chain_buffers $inst
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $flops
}

proc scan_leaf_order {flops direction} {
    set groups [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    return [lmap flop [scan_group_order $groups $direction] {lindex $flop 0}]
}

proc scan_leaf_steps {flops} {
    set steps 0
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr steps
        }
        set previous $leaf
    }
    return $steps
}

proc scan_restitch {} {
    global scan_fabric_chain
    set block [ord::get_db_block]
    set total_before 0
    set total_after 0
    set total_flops 0
    set ::scan_chain_buffers {}
    for {set chain 0} {$chain <= $scan_fabric_chain} {incr chain} {
        set flops [scan_chain_flops "scan_in\[$chain\]"]
        if {[llength $flops] < 3} {
            error "scan: chain $chain has [llength $flops] flops after the tree"
        }
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set inner [lrange $flops 1 end-1]

        # Leaf groups go west or east whole, by their mean x against the chain's median.
        set groups [dict create]
        foreach inst $inner {
            lassign [$inst getLocation] x y
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x]
        }
        set xs [lsort -integer [lmap inst $inner {lindex [$inst getLocation] 0}]]
        set median [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        dict for {key members} $groups {
            set sum 0
            foreach member $members {
                incr sum [lindex $member 1]
            }
            set insts [lmap member $members {lindex $member 0}]
            if {$sum / [llength $members] < $median} {
                lappend west {*}$insts
            } else {
                lappend east {*}$insts
            }
        }
        set ordered [concat [list $first] [scan_leaf_order $west -increasing] [scan_leaf_order $east -decreasing] [list $last]]
        if {[llength $ordered] != [llength $flops]} {
            error "scan: chain $chain restitch lost flops"
        }

        set previous ""
        foreach inst $ordered {
            if {$previous ne ""} {
                set si [$inst findITerm SI]
                set net [[$previous findITerm QN] getNet]
                if {[$si getNet] ne $net} {
                    $si disconnect
                    $si connect $net
                }
            }
            set previous $inst
        }
        set before [scan_leaf_steps $flops]
        set after [scan_leaf_steps $ordered]
        incr total_before $before
        incr total_after $after
        incr total_flops [llength $ordered]
        puts "SCAN chain $chain restitched: [llength $ordered] flops, $before steps between leaf nets before, $after after"
    }

    # Buffers that fed scan inputs alone now drive nothing.
    set removed 1
    set count 0
    set buffers [lsort -unique $::scan_chain_buffers]
    set gone [dict create]
    while {$removed} {
        set removed 0
        foreach inst $buffers {
            if {[dict exists $gone $inst]} {
                continue
            }
            set out [$inst findITerm Y]
            set net [$out getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                dict set gone $inst 1
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
                incr count
            }
        }
    }
    puts "SCAN $total_flops flops restitched: $total_before steps between leaf nets before, $total_after after; $count unloaded buffers removed"
}
