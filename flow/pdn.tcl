source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/domains.tcl
set stage_dir [file join $build_dir pdn]
file mkdir $stage_dir

# DESIGN
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir floorplan floorplan.odb]
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLIES
# The grid generator takes one box a region, so the fence's pocket and strip get a power
# region each. Each reaches half a row above the fence: the ground rail on the border then
# belongs to the always-on grid alone, which keeps its vias.
connect_supplies
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set aon_domains {}
foreach box [[aon_region] getBoundaries] {
    set name PD_AON_[llength $aon_domains]
    set power_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $power_region [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $half_row}]
    set_voltage_domain -name $name -region $name -power VDD_AON -ground VSS
    lappend aon_domains $name
}

# STANDARD CELL GRIDS
# Both domains get the same stack; each stays within its own region.
foreach {grid domains} [list core_grid CORE aon_grid $aon_domains] {
    define_pdn_grid -name $grid -voltage_domains $domains -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
    add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $mesh_spacing -pitch $m7_pitch -offset $m7_offset
    add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

# MACRO GRIDS
# SRAM supply pins run along M4; M5 straps cross them. The grid keeps within half the
# placement halo, so the rails of every row beside a macro stay whole.
foreach {grid domains instances} [list core_macros CORE {^u_core/.*u_macro$} aon_macros [lindex $aon_domains 0] {^u_aon/.*u_macro$}] {
    define_pdn_grid -name $grid -voltage_domains $domains -macro -instances $instances \
        -halo [lrepeat 4 [expr {$macro_halo / 2}]]
    add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# GROUND BRIDGES
# The generator leaves the always-on grid's VSS apart from the core's. Where a VSS strap of
# M8 or M9 stops at a region border and goes on beyond it in line, the gap is filled on the
# same layer, unless a wire of another net lies in it. The ground rails of M1 and M2 get the
# same across the 0.54 um gap at the pocket's east edge, where their ends otherwise break
# the end-of-line keep-out rule of M2.
set ground [$block findNet VSS]
set ground_wire [lindex [$ground getSWires] 0]
set bridges 0
foreach {layer_name direction max_gap} {M1 horizontal 1.0 M2 horizontal 1.0 M8 horizontal 12 M9 vertical 12} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set straps {}
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$net eq $ground} {
                    lappend straps $shape
                } else {
                    lappend others $shape
                }
            }
        }
    }
    # Along the strap: x for M8, y for M9.
    set along [expr {$direction eq "horizontal" ? 0 : 1}]
    set across [expr {1 - $along}]
    set straps [lsort -integer -index $along $straps]
    foreach first $straps {
        foreach second $straps {
            if {[lindex $first $across] != [lindex $second $across] || [lindex $first [expr {$across + 2}]] != [lindex $second [expr {$across + 2}]]} continue
            set gap_start [lindex $first [expr {$along + 2}]]
            set gap_end [lindex $second $along]
            if {$gap_end <= $gap_start || $gap_end - $gap_start > $max_gap * [$block getDbUnitsPerMicron]} continue
            set bridge $first
            lset bridge $along $gap_start
            lset bridge [expr {$along + 2}] $gap_end
            set clear 1
            foreach other [concat $others $straps] {
                lassign $other x1 y1 x2 y2
                lassign $bridge bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $ground_wire $layer {*}$bridge STRIPE
                incr bridges
            }
        }
    }
}
puts "PDN $bridges ground bridges"

# VDD_AON LANDINGS
# Every VDD_AON bump of the south row lands on M9 under it. M9 may be at most 2 um wide, so
# a landing is a ladder: the M9 straps of every net under the bump's pad turn VDD_AON there,
# joined by a bar at each end. Where it lies over the switched region, the VDD_SW straps
# under it stay VDD_AON down into the strip's grid. The switched grid's M9 and its M8 to M9
# vias are cut back from all of it by the mesh spacing, and the grid's M9 pins are drawn
# again from what is left.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bumps [exec python3 scripts/bump_sources.py map \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set m9 [[ord::get_db_tech] findLayer M9]
set aon_net [$block findNet VDD_AON]
set sw_net [$block findNet VDD_SW]
set aon_wire [lindex [$aon_net getSWires] 0]
set half_landing [expr {round($bump_landing * $dbu / 2)}]
set spacing [expr {round($landing_spacing * $dbu)}]
set bar [expr {round($mesh_width * $dbu)}]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc m9_shapes {net} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found $box
            }
        }
    }
    return $found
}

# Removes the part of a box inside cut, keeping the pieces above and below it.
proc cut_strap {box cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set wire [$box getSWire]
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbSBox_destroy $box
    if {$cy1 > $y1} {
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $cy1 STRIPE
    }
    if {$cy2 < $y2} {
        odb::dbSBox_create $wire $layer $x1 $cy2 $x2 $y2 STRIPE
    }
}

# Removes the M8 to M9 vias of a net within a box.
proc cut_vias {net area} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || ![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] eq "M9"} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

set landings 0
foreach {net bump_x bump_y} $bumps {
    if {$net ne "VDD_AON"} continue
    set x [expr {round($bump_x * $dbu) + [$die xMin]}]
    set y [expr {round($bump_y * $dbu) + [$die yMin]}]
    set pad [list [expr {$x - $half_landing}] [expr {$y - $half_landing}] \
        [expr {$x + $half_landing}] [expr {$y + $half_landing}]]
    lassign $pad lx1 ly1 lx2 ly2

    # Straps under the pad; the landing spans them from edge to edge.
    set straps {}
    set lx1 ""
    foreach other [list $sw_net $ground $aon_net] {
        foreach box [m9_shapes $other] {
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pad]} {
                lappend straps [list $other [$box xMin] [$box yMin] [$box xMax]]
                if {$lx1 eq ""} {
                    set lx1 [$box xMin]
                    set lx2 [$box xMax]
                }
                set lx1 [expr {min($lx1, [$box xMin])}]
                set lx2 [expr {max($lx2, [$box xMax])}]
            }
        }
    }
    if {$lx1 eq ""} {
        error "pdn: no M9 strap under the VDD_AON bump at $bump_x $bump_y"
    }
    set keep_out [list [expr {$lx1 - $spacing}] [expr {$ly1 - $spacing}] [expr {$lx2 + $spacing}] [expr {$ly2 + $spacing}]]

    # Cut the other nets' M9 and vias: ground around the landing, the switched supply from
    # the strip up to the top of the landing.
    set column [list [lindex $keep_out 0] 0 [lindex $keep_out 2] [lindex $keep_out 3]]
    foreach box [m9_shapes $sw_net] {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $column]} {
            cut_strap $box $column
        }
    }
    cut_vias $sw_net $column
    foreach box [m9_shapes $ground] {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep_out]} {
            cut_strap $box $keep_out
        }
    }
    cut_vias $ground $keep_out

    # Rungs, bars, and the always-on straps down to the strip's own.
    foreach strap $straps {
        lassign $strap other sx1 sy1 sx2
        if {$other eq $aon_net} continue
        set bottom $ly1
        if {$other eq $sw_net} {
            foreach box [m9_shapes $aon_net] {
                if {[$box xMin] == $sx1 && [$box xMax] == $sx2 && [$box yMax] < $sy1} {
                    set bottom [$box yMax]
                }
            }
            if {$bottom == $ly1} {
                error "pdn: no always-on strap below the landing at [expr {$sx1 / double($dbu)}] um"
            }
        }
        odb::dbSBox_create $aon_wire $m9 $sx1 $bottom $sx2 $ly2 STRIPE
    }
    odb::dbSBox_create $aon_wire $m9 $lx1 $ly1 $lx2 [expr {$ly1 + $bar}] STRIPE
    odb::dbSBox_create $aon_wire $m9 $lx1 [expr {$ly2 - $bar}] $lx2 $ly2 STRIPE
    incr landings
}
puts "PDN $landings VDD_AON landings"

# The grid's M9 pins, again from its M9 shapes.
foreach net [list $aon_net $sw_net $ground] {
    set bterm [lindex [$net getBTerms] 0]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach box [m9_shapes $net] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD_SW
check_power_grid -net VDD_AON
check_power_grid -net VSS

# SAVE
write_db [file join $stage_dir pdn.odb]
write_def [file join $stage_dir pdn.def]
