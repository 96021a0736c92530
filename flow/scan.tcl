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
