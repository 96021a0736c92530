# POWER DOMAIN HELPERS
# PD_AON is the fence named in the floorplan; every other cell is on VDD_SW.

proc aon_region {} {
    return [[ord::get_db_block] findRegion PD_AON]
}

proc in_aon_region {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box [[aon_region] getBoundaries] {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
            return 1
        }
    }
    return 0
}

# Cells that placement and repair add join no group. A new cell joins PD_AON when it drives an
# always-on pin, so that no switched cell drives the always-on domain; the rest stay switched.
# The data pin of a clamp is the exception: it is there to take a switched signal. The name
# does not decide: the tree builder names the switched clock's buffers after the always-on
# gate that drives them, and 104 of them in the pocket drew 1.7 mW from VDD_AON.
proc assign_new_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup PD_AON]
    set added 1
    set total 0
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [string match u_core/* [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[drives_aon $inst $group]} {
                $group addInst $inst
                incr added
            }
        }
        incr total $added
    }
    puts "DOMAINS $total new cells joined PD_AON"
}

# The tree builder puts the buffers below a gate into the gate's fence, so the switched clock's
# upper tree would stand in the pocket on VDD_AON. Tree buffers that clock nothing always-on
# leave the fence, leaves first, and the next legalization moves them out.
proc release_switched_clock_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup PD_AON]
    set total 0
    set released 1
    while {$released} {
        set released 0
        foreach inst [$group getInsts] {
            if {![string match *clkbuf* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            if {![drives_aon $inst $group]} {
                $group removeInst $inst
                incr released
            }
        }
        incr total $released
    }
    puts "DOMAINS $total switched clock buffers left PD_AON"
}

proc drives_aon {inst group} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getInst] getGroup] ne $group} {
                continue
            }
            if {[string match u_aon/u_iso/* [string map {\\ {}} [[$load getInst] getName]]] && [[$load getMTerm] getName] eq "A"} {
                continue
            }
            return 1
        }
    }
    return 0
}

# Supplies are joined by script: each cell's VDD goes to the rail of the region it stands in,
# taps and fillers included, and every VSS to the common ground.
proc connect_supplies {} {
    set block [ord::get_db_block]
    foreach name {VDD_SW VDD_AON VSS} {
        if {[$block findNet $name] eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSpecial
            $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
        }
    }
    set counts [dict create VDD_SW 0 VDD_AON 0 VSS 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq [$block findGroup PD_AON]} {
            set aon 1
        } elseif {[string match u_core/* [$inst getName]] || ![$inst isPlaced]} {
            set aon 0
        } else {
            set aon [in_aon_region $inst]
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set name [expr {$aon ? "VDD_AON" : "VDD_SW"}]
            } elseif {$type eq "GROUND"} {
                set name VSS
            } else {
                continue
            }
            set net [$block findNet $name]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            $iterm setSpecial
            dict incr counts $name
        }
    }
    puts "DOMAINS supply pins: [join [lmap {name count} $counts {list $name $count}] {, }]"
}
