# Standard-cell area by origin, from a layout database against the floorplan's.
#
# Two runs. With AREA_BASE_OUT set, the script reads BASE_DB (the floorplan's database:
# synthesized cells after the scan swap, with taps) and writes each instance's name and
# cell to AREA_BASE_OUT. Otherwise it reads DB (a later database) and AREA_BASE, and prints
# to AREA_REPORT the area and count of each class:
#   - cells that the floorplan already held, at their floorplan size: synthesized logic by
#     unit, registers by unit, clock gates, tie cells, taps;
#   - the area that resizing added or took (same instance, other size);
#   - cells that later stages added, by their role: clock tree (drives a clock net),
#     hold buffers (named hold*), by the class of the endpoints that their chain ends on
#     (SRAM inputs, scan inputs, functional inputs), setup and slew repair buffers, logic
#     rebuilt by setup repair, port buffers, tie cells, spare cells.
# Fillers and decaps are physical only and leave the standard-cell area, as in sign-off's
# cell_area_um2; macros are counted apart.
# Every cell falls into exactly one class; a cell that fits none stops the script.
# Registers are also counted by unit and by the name of their register in the RTL
# (AREA_REGISTERS, one row a register name).

proc cell_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] /]
    if {[llength $parts] == 1} {
        return top
    }
    set unit [lindex $parts 0]
    if {$unit eq "u_core" && [llength $parts] > 2} {
        set unit [lindex $parts 1]
    }
    # Lanes and other arrays of one unit share a row.
    regsub {\[[0-9]+\]$|_[0-9]+$} $unit {} unit
    return $unit
}

proc write_base {} {
    read_db $::env(BASE_DB)
    set out [open $::env(AREA_BASE_OUT) w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        puts $out "[$inst getName]\t[[$inst getMaster] getName]"
        incr count
    }
    close $out
    puts "area: $count floorplan instances written to $::env(AREA_BASE_OUT)"
    if {$count == 0} {
        error "area: no instances in $::env(BASE_DB)"
    }
}

# Classes: name -> {count area}, filled by add.
proc add {class count area} {
    global classes
    if {![dict exists $classes $class]} {
        dict set classes $class {0 0.0}
    }
    lassign [dict get $classes $class] c a
    dict set classes $class [list [expr {$c + $count}] [expr {$a + $area}]]
}


# The endpoint class of a hold buffer: follow its output through further buffers to the
# pins that it feeds.
proc hold_class {inst} {
    set classes {}
    set todo [list $inst]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo cell]
        if {[dict exists $seen [$cell getName]]} {
            continue
        }
        dict set seen [$cell getName] 1
        foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                set master [$next getMaster]
                set mname [$master getName]
                if {[$master isBlock]} {
                    lappend classes sram
                } elseif {[regexp {^(hold|rebuffer|load_slew|split|wire|max_cap)} [lindex [split [$next getName] /] end]] && [regexp {^(BUF|INV)} $mname]} {
                    lappend todo $next
                } elseif {[$master isSequential] && [[$load getMTerm] getName] eq "SI"} {
                    lappend classes scan
                } else {
                    lappend classes functional
                }
            }
        }
    }
    foreach class {sram functional scan} {
        if {$class in $classes} {
            return $class
        }
    }
    # A hold buffer that feeds only output ports.
    return output
}

proc classify {} {
    global classes registers block
    set classes [dict create]
    # Registers by unit and RTL name
    set registers [dict create]

foreach var {DB AREA_BASE AREA_REPORT AREA_REGISTERS} {
        if {![info exists ::env($var)]} {
            error "area: $var is not set"
        }
    }
    set base [dict create]
    set in [open $::env(AREA_BASE)]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 2} {
            error "area: unparsed line in $::env(AREA_BASE): $line"
        }
        dict set base {*}$fields
    }
    close $in
    if {[dict size $base] == 0} {
        error "area: $::env(AREA_BASE) is empty"
    }

    read_db $::env(DB)
    set db [ord::get_db]
    set block [ord::get_db_block]

    set resized_up 0.0
    set resized_down 0.0
    set resized_count 0
    set macro_area 0.0
    set macro_count 0
    set unclassified {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set mname [$master getName]
        set name [$inst getName]
        set area [cell_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macro_count
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $mname]} {
            continue
        }
        if {[regexp {^TAPCELL} $mname]} {
            add "taps" 1 $area
            continue
        }
        if {[regexp {(^|/)spare_} $name]} {
            add "spare cells" 1 $area
            continue
        }
        set unit [unit_of $name]
        if {[dict exists $base $name]} {
            set base_master [$db findMaster [dict get $base $name]]
            if {$base_master eq "NULL"} {
                error "area: no cell [dict get $base $name] for $name"
            }
            set base_area [cell_area $base_master]
            set delta [expr {$area - $base_area}]
            if {$delta > 1e-9} {
                set resized_up [expr {$resized_up + $delta}]
                incr resized_count
            } elseif {$delta < -1e-9} {
                set resized_down [expr {$resized_down + $delta}]
                incr resized_count
            }
            set bname [$base_master getName]
            if {[string match ICG* $bname]} {
                add "clock gates" 1 $base_area
            } elseif {[string match TIE* $bname]} {
                add "tie cells" 1 $base_area
            } elseif {[$base_master isSequential]} {
                add "registers: $unit" 1 $base_area
                set leaf [lindex [split [string map {\\ {}} $name] /] end]
                regsub {\$.*$} $leaf {} reg
                regsub -all {\[[0-9]+\]} $reg {} reg
                set key "$unit\t$reg"
                if {![dict exists $registers $key]} {
                    dict set registers $key {0 0.0}
                }
                lassign [dict get $registers $key] c a
                dict set registers $key [list [expr {$c + 1}] [expr {$a + $base_area}]]
            } else {
                add "synthesized logic: $unit" 1 $base_area
            }
            continue
        }
        # Added after the floorplan.
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {$drives_clock || [string match clkbuf_* $name]} {
            add "clock tree buffers" 1 $area
        } elseif {[regexp {(^|/)(hold|hold_mend)[0-9]+$} $name]} {
            add "hold buffers: [hold_class $inst] inputs" 1 $area
        } elseif {[regexp {(^|/)(rebuffer|split|load_slew|wire|max_cap)[0-9]+$} $name]} {
            add "setup and slew repair buffers" 1 $area
        } elseif {[regexp {(^|/)remap[0-9]+$} $name]} {
            add "logic rebuilt by setup repair" 1 $area
        } elseif {[regexp {(^|/)(input|output)[0-9]+$} $name]} {
            add "port buffers" 1 $area
        } elseif {[string match TIE* $mname]} {
            add "tie cells" 1 $area
        } else {
            lappend unclassified "$name $mname"
        }
    }
    if {[llength $unclassified]} {
        error "area: [llength $unclassified] cells fit no class, such as [lrange $unclassified 0 4]"
    }
    if {$resized_count} {
        add "resizing, larger cells" 0 $resized_up
        add "resizing, smaller cells" 0 $resized_down
    }

    set total 0.0
    set total_count 0
    dict for {class figures} $classes {
        lassign $figures c a
        set total [expr {$total + $a}]
        incr total_count $c
    }
    set out [open $::env(AREA_REPORT) w]
    puts $out "# Standard-cell area by origin of [file tail $::env(DB)]; written by scripts/area_breakdown.tcl"
    puts $out [format "%-44s %8s %10s %7s" class cells area_um2 share]
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] c a
        puts $out [format "%-44s %8d %10.1f %6.2f%%" $class $c $a [expr {100.0 * $a / $total}]]
    }
    puts $out [format "%-44s %8d %10.1f %6.2f%%" "standard cells" $total_count $total 100.0]
    lassign [dict get $classes taps] tap_count tap_area
    puts $out [format "%-44s %8d %10.1f" "standard cells without taps" [expr {$total_count - $tap_count}] [expr {$total - $tap_area}]]
    puts $out [format "%-44s %8d %10.1f" "macros" $macro_count $macro_area]
    puts $out [format "%-44s %8d" "cells resized" $resized_count]
    close $out

    set out [open $::env(AREA_REGISTERS) w]
    puts $out "# Registers by unit and RTL name in [file tail $::env(DB)]; written by scripts/area_breakdown.tcl"
    puts $out "unit\tregister\tbits\tarea_um2"
    foreach key [lsort [dict keys $registers]] {
        lassign [dict get $registers $key] c a
        puts $out [format "%s\t%d\t%.1f" $key $c $a]
    }
    close $out
    puts [format "area: %d standard cells, %.1f um2, in %d classes; report %s" $total_count $total [dict size $classes] $::env(AREA_REPORT)]
}

if {[info exists ::env(AREA_BASE_OUT)]} {
    write_base
} else {
    classify
}
