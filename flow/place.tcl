source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/domains.tcl
source flow/scan.tcl
source flow/spares.tcl
set stage_dir [file join $build_dir place]
file mkdir $stage_dir

# DESIGN
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir pdn pdn.odb]

# CONSTRAINTS
# Every query of the SDC must find something: an empty one stops the stage.
set queries {get_ports get_pins get_cells get_clocks get_lib_cells}
foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {![llength $found]} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $flow_sdc
foreach query $queries {
    rename $query {}
    rename loose_$query $query
}
source $rc_file
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells

# DETECTOR CLAMPS
# The detector outputs leave the port registers' box through the clamps in the strip below
# it, and the clamps' enable fans out to all of them, in 291 ps at the 1.2 GHz grade. Left to
# the placer, the clamps and their output buffers spread 120 um west along the strip and the
# path missed by 160 ps after the tree. So the clamps are fixed in a block at the strip's
# east end, beside the pins, and kept as they are; the enable's registers start at the
# block's west side and move freely once the cells around them are placed.
set clamp_block [place_detector_clamps]
set enable_registers [lindex $clamp_block 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
scan_stitch

# Once the chains are stitched, an unconstrained endpoint or unclocked register stops the stage.
with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -loops}
if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup finds unconstrained or unclocked logic"
}

# SPARE CELLS
# After the chains, so no spare flop joins one, and before the port buffers and the second
# placement, which place around the fixed clusters.
place_spares

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin, scan outputs included.
buffer_ports
assign_new_cells

# Timing repair may rebuild a port buffer into the gate beside it, which leaves the port on
# logic. The net between a port and its buffer is kept as it is; the buffer may be resized.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk hclk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "PLACE $kept port nets kept with their buffers"

# The clamps stay as they are through repair, now that their outputs have port buffers.
foreach inst [lindex $clamp_block 0] {
    $inst setDoNotTouch 1
}
global_placement -timing_driven -routability_driven -density $place_density -incremental
foreach inst $enable_registers {
    $inst setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
assign_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
assign_new_cells

# DETAILED PLACEMENT
# Legalizing after timing repair moves cells, so slews and loads are mended once more.
detailed_placement
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
assign_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# STAGE CHECKS
# Illegal macros and unconnected supply pins stop the stage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$macro getName] is unplaced or outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            error "place: macros [$macro getName] and [$other getName] overlap"
        }
    }
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "place: $floating supply pins are unconnected"
}
foreach net {VDD_SW VDD_AON VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > [file join $stage_dir timing.rpt]
report_tns >> [file join $stage_dir timing.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.rpt]
report_design_area > [file join $stage_dir area.rpt]

# SAVE
write_db [file join $stage_dir place.odb]
write_def [file join $stage_dir place.def]
write_verilog [file join $stage_dir $top.v]
