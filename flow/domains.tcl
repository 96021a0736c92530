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

# DETECTOR CLAMPS
# Fixes the detector clamps in a block at the east end of the strip, every other row from the
# bottom, each row filled from the east, in the order of their pins up the east edge, so that
# the rows between take the port buffers and the enable's buffers. The
# registers of the clamps' enable are put at the block's west side, fixed for global
# placement. Returns the clamps and those registers.
proc place_detector_clamps {} {
    global detector_clamp_pitch_sites detector_clamp_edge detector_enable_registers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip ""
    set core [$block getCoreArea]
    foreach box [[aon_region] getBoundaries] {
        if {[$box xMin] > [$core xMin]} {
            set strip $box
        }
    }
    if {$strip eq ""} {
        error "place: no strip box in PD_AON"
    }

    # Clamps in the order of their pins
    set clamps {}
    foreach inst [$block getInsts] {
        if {![string match {u_aon/u_iso/g_det*u_gate} [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set pin_y ""
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
            set pin_y [[$bterm getBBox] yMin]
        }
        if {$pin_y eq ""} {
            error "place: clamp [$inst getName] drives no port"
        }
        lappend clamps [list $pin_y $inst]
    }
    if {[llength $clamps] < 107} {
        error "place: only [llength $clamps] detector clamps found"
    }
    set clamps [lmap entry [lsort -integer -index 0 $clamps] {lindex $entry 1}]

    # Rows of the strip, every other one
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax] && [$box xMax] > [$strip xMin]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set used_rows {}
    for {set index 1} {$index < [llength $rows]} {incr index 2} {
        lappend used_rows [lindex $rows $index]
    }

    # Cells already in the strip's rows, such as taps and end caps
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            if {[$box yMax] <= [$strip yMax] && [$box xMax] > [$strip xMin]} {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set master [[lindex $clamps 0] getMaster]
    set width [$master getWidth]
    set site [[[lindex $rows 0] getSite] getWidth]
    set pitch [expr {$width + $detector_clamp_pitch_sites * $site}]
    set east [expr {[$strip xMax] - round($detector_clamp_edge * $dbu)}]
    set per_row [expr {int(ceil([llength $clamps] / double([llength $used_rows])))}]
    set west $east
    set next 0
    foreach row $used_rows {
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set x [expr {$origin + (($east - $width - $origin) / $site) * $site}]
        set y [$row_box yMin]
        set placed 0
        while {$placed < $per_row && $next < [llength $clamps]} {
            set free 1
            foreach box $taken {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + [$row_box dy] > $y0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set inst [lindex $clamps $next]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [$row_box dy]}]]
                set west [expr {min($west, $x)}]
                incr next
                incr placed
            }
            set x [expr {$x - (($pitch + $site - 1) / $site) * $site}]
        }
    }
    if {$next < [llength $clamps]} {
        error "place: [expr {[llength $clamps] - $next}] detector clamps found no place"
    }

    # Enable registers at the block's west side, mid-strip
    set registers {}
    set middle [lindex $rows [expr {[llength $rows] / 2}]]
    set x [expr {$west - round(2.0 * $dbu)}]
    foreach pattern $detector_enable_registers {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "place: not one register matches $pattern"
        }
        set inst [lindex $found 0]
        set origin [[$middle getBBox] xMin]
        set x [expr {$origin + (($x - [[$inst getMaster] getWidth] - $origin) / $site) * $site}]
        $inst setOrient [$middle getOrient]
        $inst setLocation $x [[$middle getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend registers $inst
        set x [expr {$x - round(1.0 * $dbu)}]
    }
    puts [format "PLACE %d detector clamps fixed in %d rows from x %.2f to %.2f um" [llength $clamps] \
        [llength $used_rows] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
    return [list $clamps $registers]
}
