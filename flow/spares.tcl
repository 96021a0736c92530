source flow/settings/spares.tcl

# SPARE CELLS
# Clusters stand on a grid over each domain and are fixed once placed, so that legalization
# and every later stage keep them. Every input is tied low by the cluster's own TIELO; the
# TIEHI stays open for an ECO that uses a gate with fewer inputs. The flop's clock and data
# are tied low as well, so it takes no clock power and the tree builder never sees it.
# Outputs stay open. The names give domain, place and kind (u_core/spare_3_2_NAND2x1_0,
# u_aon/spare_s4_..., u_aon/spare_p1_1_...), so scripts find them by query.

# Cells of one cluster, split over its rows by width, widest first.
proc spare_cluster_rows {} {
    global spare_kinds spare_flavour spare_rows
    set db [ord::get_db]
    set cells {}
    dict for {kind count} $spare_kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no cell $kind in flavour $spare_flavour"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $index $master [$master getWidth]]
        }
    }
    set rows {}
    set widths {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        lappend rows {}
        lappend widths 0
    }
    foreach cell [lsort -integer -decreasing -index 3 $cells] {
        set row 0
        for {set other 1} {$other < $spare_rows} {incr other} {
            if {[lindex $widths $other] < [lindex $widths $row]} {
                set row $other
            }
        }
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
    }
    return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Row segments by height, and the spans that fixed cells (taps, end caps, clusters) take.
proc spare_row_map {} {
    set block [ord::get_db_block]
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return [list $segments $taken]
}

proc spare_box_overlaps {box x0 y0 x1 y1} {
    return [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
}

# Whether a stack of rows starting at row height y holds the span x..x+width, free and
# wholly inside (aon 1) or outside (aon 0) the always-on fence, and off the detector box.
proc spare_fits {x y width aon} {
    global spare_map spare_rows spare_aon_boxes spare_detector_boxes
    lassign $spare_map segments taken
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $spare_rows * $row_height}]
    foreach box $spare_detector_boxes {
        if {[spare_box_overlaps $box $x $y $x1 $y1]} {
            return 0
        }
    }
    set inside 0
    foreach box $spare_aon_boxes {
        if {$x >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y1 <= [$box yMax]} {
            set inside 1
        } elseif {!$aon && [spare_box_overlaps $box $x $y $x1 $y1]} {
            return 0
        }
    }
    if {$aon && !$inside} {
        return 0
    }
    for {set row 0} {$row < $spare_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![dict exists $segments $row_y]} {
            return 0
        }
        set held 0
        foreach segment [dict get $segments $row_y] {
            lassign $segment seg_x0 seg_x1
            if {$x >= $seg_x0 && $x1 <= $seg_x1} {
                set held 1
            }
        }
        if {!$held} {
            return 0
        }
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Nearest free place to a point, searched outwards over rows and steps of four sites.
proc spare_place_near {target_x target_y width aon {search ""}} {
    global spare_search spare_rows
    if {$search eq ""} {
        set search $spare_search
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first_row [lindex [$block getRows] 0]
    set row_height [[$first_row getBBox] dy]
    set row_origin [[$first_row getBBox] yMin]
    set site [[$first_row getSite] getWidth]
    set site_origin [[$first_row getBBox] xMin]
    set reach [expr {round($search * $dbu)}]
    set step [expr {4 * $site}]

    set base_x [expr {$site_origin + round(($target_x - $width / 2.0 - $site_origin) / double($site)) * $site}]
    set base_y [expr {$row_origin + round(($target_y - $spare_rows * $row_height / 2.0 - $row_origin) / double($row_height)) * $row_height}]
    set offsets {}
    for {set dy [expr {-$reach / $row_height * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
        for {set dx [expr {-$reach / $step * $step}]} {$dx <= $reach} {incr dx $step} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $reach} {
                lappend offsets [list $distance $dx $dy]
            }
        }
    }
    foreach offset [lsort -real -index 0 $offsets] {
        lassign $offset distance dx dy
        set x [expr {$base_x + $dx}]
        set y [expr {$base_y + $dy}]
        if {[spare_fits $x $y $width $aon]} {
            return [list $x $y]
        }
    }
    return ""
}

proc spare_orient {y} {
    global spare_map
    return [lindex [dict get [lindex $spare_map 0] $y] 0 3]
}

proc spare_cluster {name x y aon} {
    global spare_map spare_layout tie_low tie_high spare_flavour
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    lassign $spare_layout rows width
    set low_net [odb::dbNet_create $block ${name}_tielo]
    set group [$block findGroup PD_AON]
    set created {}
    set row_y $y
    foreach row $rows {
        set cell_x $x
        foreach cell $row {
            lassign $cell kind index master cell_width
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            $inst setOrient [spare_orient $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$aon} {
                $group addInst $inst
            }
            lappend created $inst
            incr cell_x $cell_width
        }
        set taken [lindex $spare_map 1]
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        lset spare_map 1 $taken
        incr row_y $row_height
    }

    foreach inst $created {
        set master_name [[$inst getMaster] getName]
        if {[string match TIELO* $master_name]} {
            [$inst findITerm [lindex $tie_low 1]] connect $low_net
        }
    }
    foreach inst $created {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low_net
            }
        }
    }
    $low_net setDoNotTouch 1

    # Supplies now, since a dont_touch cell takes no new connection later.
    set power [$block findNet [expr {$aon ? "VDD_AON" : "VDD_SW"}]]
    set ground [$block findNet VSS]
    foreach inst $created {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect $power
                $iterm setSpecial
            } elseif {$type eq "GROUND"} {
                $iterm connect $ground
                $iterm setSpecial
            }
        }
    }
    foreach inst $created {
        if {![string match DFF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $created]
}

# Placed cell of a domain farthest from that domain's clusters, and its distance.
proc spare_farthest {aon {skip {}}} {
    set block [ord::get_db_block]
    set group [$block findGroup PD_AON]
    set centres {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string match *spare_*_tielo $name] && [string match u_aon/* $name] == $aon} {
            lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
            lappend centres [list $x $y]
        }
    }
    set farthest [list 0 ""]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced] || [string match */spare_* [$inst getName]] || $inst in $skip} {
            continue
        }
        if {([$inst getGroup] eq $group || [string match u_aon/* [$inst getName]]) != $aon} {
            continue
        }
        # Before legalization a cell may still stand outside its domain; it is judged once there.
        if {[in_aon_region $inst] != $aon} {
            continue
        }
        lassign [$inst getLocation] x y
        set best 1e30
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > [lindex $farthest 0]} {
            set farthest [list $best $inst]
        }
    }
    return $farthest
}

proc place_spares {} {
    global spare_map spare_layout spare_aon_boxes spare_detector_boxes spare_pitch spare_fill_reach spare_fill_limit spare_fill_search
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set spare_map [spare_row_map]
    set spare_layout [spare_cluster_rows]
    set width [lindex $spare_layout 1]
    set spare_aon_boxes [[$block findRegion PD_AON] getBoundaries]
    set spare_detector_boxes [[$block findRegion DETECTOR_PORTS] getBoundaries]

    # The fence's two boxes: the pocket starts at the core's west edge, the strip east of it.
    foreach box $spare_aon_boxes {
        if {[$box xMin] == [$core xMin]} {
            set pocket $box
        } else {
            set strip $box
        }
    }
    set strip_top [$strip yMax]

    # Columns over the whole width, rows over the core above the strip, each at most a pitch.
    set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
    set pitch_x [expr {[$core dx] / double($columns)}]
    set lines [expr {int(ceil(([$core yMax] - $strip_top) / ($spare_pitch * $dbu)))}]
    set pitch_y [expr {([$core yMax] - $strip_top) / double($lines)}]
    puts [format "SPARES grid %d x %d, pitch %.2f x %.2f um" $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

    set counts [dict create]
    set clusters 0
    set moved_most 0.0
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]

        # Strip: one cluster a column along its middle
        set points [list [list u_aon/spare_s$column $x [expr {([$core yMin] + $strip_top) / 2.0}] 1 strip]]
        for {set line 0} {$line < $lines} {incr line} {
            set y [expr {$strip_top + ($line + 0.5) * $pitch_y}]
            if {$x < [$pocket xMax] && $y < [$pocket yMax]} {
                lappend points [list u_aon/spare_p${column}_$line $x $y 1 pocket]
            } else {
                lappend points [list u_core/spare_${column}_$line $x $y 0 switched]
            }
        }
        foreach point $points {
            lassign $point name target_x target_y aon area
            set place [spare_place_near $target_x $target_y $width $aon]
            if {$place eq ""} {
                error "spares: no free rows for $name within reach of its grid point"
            }
            lassign $place x0 y0
            set moved [expr {hypot($x0 + $width / 2.0 - $target_x, $y0 - $target_y) / $dbu}]
            set moved_most [expr {max($moved_most, $moved)}]
            set cells [spare_cluster $name $x0 $y0 $aon]
            dict incr counts $area
            incr clusters
        }
    }

    # Cells that the grid leaves out of reach, such as those squeezed between a macro and the
    # fence's edge, get a cluster of their own domain at the nearest free rows, the farthest
    # first. Reach is judged here with a margin, since port and repair buffers come later. A
    # cell with no free rows near it is passed over, and the spare check judges its reach on
    # the final layout.
    foreach aon {1 0} {
        set passed {}
        for {set added 0} {$added < $spare_fill_limit} {} {
            lassign [spare_farthest $aon $passed] distance inst
            if {$distance <= $spare_fill_reach * $dbu} {
                break
            }
            lassign [$inst getLocation] target_x target_y
            set column [expr {int(($target_x - [$core xMin]) / $pitch_x)}]
            set line [expr {int(($target_y - $strip_top) / $pitch_y)}]
            set name [expr {$aon ? "u_aon/spare_p${column}_$line" : "u_core/spare_${column}_$line"}]
            foreach suffix {"" b c d} {
                if {[$block findNet $name${suffix}_tielo] eq "NULL"} {
                    break
                }
            }
            set name $name$suffix
            set place [spare_place_near $target_x $target_y $width $aon $spare_fill_search]
            if {$place eq ""} {
                puts [format "SPARES no free rows near %s, %.1f um from its nearest cluster" [$inst getName] [expr {$distance / $dbu}]]
                lappend passed $inst
                if {[llength $passed] > $spare_fill_limit * 10} {
                    break
                }
                continue
            }
            incr added
            spare_cluster $name {*}$place $aon
            dict incr counts [expr {$aon ? "pocket" : "switched"}]
            incr clusters
            puts [format "SPARES %s added for %s, %.1f um from its nearest cluster" $name [$inst getName] [expr {$distance / $dbu}]]
        }
    }
    puts "SPARES $clusters clusters of [lindex $spare_layout 1] dbu width: [join [lmap {area count} $counts {list $area $count}] {, }]"
    puts [format "SPARES largest move from a grid point %.1f um" $moved_most]
}
