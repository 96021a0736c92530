source flow/settings/common.tcl
source flow/settings/spares.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    puts "CHECK FAILED: no DEF to read"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# An ECO may use spares: SPARES_USED gives how many, and that many must be found in use.
set allowed_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : 0}]

proc fail {text} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "FAIL $text"
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ALWAYS-ON FENCE
set region [$block findRegion PD_AON]
if {$region eq "NULL"} {
    puts "CHECK FAILED: no PD_AON region in the DEF"
    exit 1
}
set aon_boxes [$region getBoundaries]

proc in_aon {x y} {
    global aon_boxes
    foreach box $aon_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SPARES BY CLUSTER
set wanted [dict create]
dict for {kind count} $spare_kinds {
    dict set wanted ${kind}_ASAP7_75t_$spare_flavour $count
}
set clusters [dict create]
set kinds [dict create]
set used {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^(u_core|u_aon)/spare_([sp]?[0-9]+(?:_[0-9]+)?[b-d]?)_([A-Za-z0-9]+)_([0-9]+)$} $name -> unit cluster kind index]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$unit eq "u_core"} {
        set domain switched
    } elseif {[string match s* $cluster]} {
        set domain strip
    } else {
        set domain pocket
    }
    set key $unit/spare_$cluster
    dict lappend clusters $key $inst
    dict incr kinds "$domain $master"

    # Fixed, on its domain's side of the fence and on its domain's supply
    if {![$inst isFixed]} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [centre $inst] x y
    if {[in_aon $x $y] != ($unit eq "u_aon")} {
        fail "$name stands on the wrong side of the always-on fence"
    }
    set rail [expr {$unit eq "u_aon" ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {$type eq "POWER" && $net_name ne $rail} {
            fail "$name: VDD on $net_name, not $rail"
        }
        if {$type eq "GROUND" && $net_name ne "VSS"} {
            fail "$name: VSS on $net_name"
        }
    }
    if {[string match SDF* $master]} {
        fail "$name is a scan flop"
    }

    # Unused: inputs on the cluster's own tie net, outputs open
    set tie_net ${key}_tielo
    set in_use 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [plain [$net getName]] ne $tie_net} {
                set in_use 1
            }
        } elseif {[string match TIELO* $master]} {
            if {$net eq "NULL" || [plain [$net getName]] ne $tie_net} {
                fail "$name does not drive $tie_net"
            }
        } elseif {$net ne "NULL"} {
            set in_use 1
        }
    }
    if {$in_use} {
        lappend used $name
    }
}

# Every cluster holds the whole mix, its cells within a few microns of one another.
set centres [dict create switched {} aon {}]
dict for {key members} $clusters {
    set found [dict create]
    set xs {}
    set ys {}
    foreach inst $members {
        dict incr found [[$inst getMaster] getName]
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
        fail "$key holds [lsort -stride 2 $found], not [lsort -stride 2 $wanted]"
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$spread > 4.0} {
        fail "$key is spread over [format %.1f $spread] um"
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
    dict lappend centres [expr {[string match u_core/* $key] ? "switched" : "aon"}] [list $x $y]
}
if {![dict size $clusters]} {
    puts "CHECK FAILED: no spare cells in the DEF"
    exit 1
}

# COUNTS
set cluster_counts [dict create]
dict for {key members} $clusters {
    regexp {^(u_core|u_aon)/spare_([sp]?)} $key -> unit mark
    dict incr cluster_counts [expr {$unit eq "u_core" ? "switched" : ($mark eq "s" ? "strip" : "pocket")}]
}
puts "CHECK spare clusters: [join [lmap {domain count} $cluster_counts {list $domain $count}] {, }]"
set area 0.0
foreach key [lsort [dict keys $kinds]] {
    lassign $key domain master
    set count [dict get $kinds $key]
    set master_area [expr {[[[ord::get_db] findMaster $master] getWidth] * double([[[ord::get_db] findMaster $master] getHeight]) / ($dbu * $dbu)}]
    set area [expr {$area + $count * $master_area}]
    puts [format "CHECK   %-8s %-22s %4d" $domain $master $count]
}

# Share of the standard-cell area, fillers, decaps and taps aside
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "CHECK spare cells %.1f um2 of %.0f um2 of standard cells, %.2f%%" $area $cell_area [expr {100 * $area / $cell_area}]]

# IN USE
puts "CHECK spare cells in use: [llength $used] (allowed $allowed_used)"
foreach name $used {
    puts "CHECK   in use: $name"
}
if {[llength $used] != $allowed_used} {
    fail "[llength $used] spare cells in use, not $allowed_used"
}

# REACH
# Every placed cell has a cluster of its own domain within spare_reach.
set farthest [dict create switched {0 ""} aon {0 ""}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set domain [expr {[in_aon $x $y] ? "aon" : "switched"}]
    set best 1e30
    foreach point [dict get $centres $domain] {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > [lindex [dict get $farthest $domain] 0]} {
        dict set farthest $domain [list $best [plain [$inst getName]]]
    }
}
dict for {domain found} $farthest {
    lassign $found distance name
    puts [format "CHECK farthest %s cell from a %s cluster: %.1f um (%s)" $domain $domain [expr {$distance / $dbu}] $name]
    if {$distance / $dbu > $spare_reach} {
        fail [format "%s has no %s cluster within %.0f um" $name $domain $spare_reach]
    }
}

if {$failures} {
    puts "CHECK FAILED: $failures"
    exit 1
}
puts "CHECK PASSED"
