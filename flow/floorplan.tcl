source flow/settings/common.tcl
source flow/settings/floorplan.tcl
set stage_dir [file join $build_dir floorplan]
file mkdir $stage_dir

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog [file join $build_dir synth $top.v]
link_design $top
read_sdc $flow_sdc
source $rc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# 1.5:1 east-west; height in whole rows and width in whole sites.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * $placed_area_growth / $core_utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_height * ceil(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $core_aspect / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "FLOORPLAN cell area %.1f um2, placed area %.1f um2, core %.3f x %.3f um" \
    $cell_area [expr {$cell_area * $placed_area_growth}] $core_width $core_height]

set core_x $core_margin
set core_y $core_margin
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# ROWS
# Rows beside the pocket are split at its east edge, with a gap, so that no rail and no pair
# of abutting cells joins VDD_AON to VDD_SW. Rows of the strip are always-on end to end.
proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set pocket_right [microns [expr {$core_x + $aon_pocket_width}]]
set pocket_top [microns [expr {$core_y + $aon_pocket_height}]]
set strip_top [microns [expr {$core_y + $aon_strip_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $strip_top || [$box yMin] >= $pocket_top} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set pitch [$site getWidth]
    set orient [$row getOrient]
    set y [$box yMin]
    set x [$box xMin]
    set right_x [expr {$pocket_right + [microns $domain_gap]}]
    set left_sites [expr {($pocket_right - $x) / $pitch}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_aon $site $x $y $orient HORIZONTAL $left_sites $pitch
    odb::dbRow_create $block ${name}_sw $site $right_x $y $orient HORIZONTAL $right_sites $pitch
}

# MACROS
# Names are matched without the escapes that flattening leaves in them.
proc macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Input SRAMs face each other across the pocket, so the input writer sits between their pins.
set inbuf0 [macro u_aon/u_inbuf0/*]
set inbuf1 [macro u_aon/u_inbuf1/*]
lassign [macro_size $inbuf0] inbuf_width inbuf_height
set inbuf_y [expr {$core_y + $aon_strip_height + $macro_halo}]
place_macro -macro_name $inbuf0 -orientation MY \
    -location [list [expr {$core_x + $macro_halo}] $inbuf_y]
place_macro -macro_name $inbuf1 -orientation R0 \
    -location [list [expr {$core_x + $aon_pocket_width - $macro_halo - $inbuf_width}] $inbuf_y]

# Working banks stand back to back at the centre, pins facing the lanes on either side.
set work_width [lindex [macro_size [macro u_core/u_work0/*]] 0]
set work_height [lindex [macro_size [macro u_core/u_work0/*]] 1]
set centre_x [expr {$core_x + $core_width / 2}]
set centre_y [expr {$core_y + $core_height / 2}]
set upper_y [expr {$centre_y + $macro_halo}]
set lower_y [expr {$centre_y - $macro_halo - $work_height}]
place_macro -macro_name [macro u_core/u_work0/*] -orientation R0 -location [list [expr {$centre_x - $work_width}] $upper_y]
place_macro -macro_name [macro u_core/u_work1/*] -orientation MY -location [list $centre_x $upper_y]
place_macro -macro_name [macro u_core/u_work2/*] -orientation R0 -location [list [expr {$centre_x - $work_width}] $lower_y]
place_macro -macro_name [macro u_core/u_work3/*] -orientation MY -location [list $centre_x $lower_y]

# Output SRAMs stand in two columns in the north-east, pins facing west, bank 0 on top.
lassign [macro_size [macro u_core/u_qbuf0/*]] qbuf_width qbuf_height
set rbuf_width [lindex [macro_size [macro u_core/u_rbuf0/*]] 0]
set qbuf_x [expr {$core_right - $macro_halo - $qbuf_width}]
set rbuf_x [expr {$qbuf_x - $output_sram_channel - $rbuf_width}]
set bank0_y [expr {$core_top - $macro_halo - $qbuf_height}]
set bank1_y [expr {$bank0_y - 2 * $macro_halo - $qbuf_height}]
place_macro -macro_name [macro u_core/u_qbuf0/*] -orientation R0 -location [list $qbuf_x $bank0_y]
place_macro -macro_name [macro u_core/u_qbuf1/*] -orientation R0 -location [list $qbuf_x $bank1_y]
place_macro -macro_name [macro u_core/u_rbuf0/*] -orientation R0 -location [list $rbuf_x $bank0_y]
place_macro -macro_name [macro u_core/u_rbuf1/*] -orientation R0 -location [list $rbuf_x $bank1_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ALWAYS-ON REGION
# A fence of two boxes, pocket and strip; every cell of u_aon goes in it and no other.
set aon_region [odb::dbRegion_create $block PD_AON]
$aon_region setRegionType EXCLUSIVE
odb::dbBox_create $aon_region [microns $core_x] [microns $core_y] \
    [microns [expr {$core_x + $aon_pocket_width}]] [microns [expr {$core_y + $aon_pocket_height}]]
odb::dbBox_create $aon_region [microns [expr {$core_x + $aon_pocket_width}]] [microns $core_y] \
    [microns $core_right] [microns [expr {$core_y + $aon_strip_height}]]
set aon_group [odb::dbGroup_create $aon_region PD_AON]
set aon_count 0
foreach inst [$block getInsts] {
    if {[string match u_aon/* [$inst getName]]} {
        $aon_group addInst $inst
        incr aon_count
    }
}
puts "FLOORPLAN $aon_count instances in PD_AON"

# DETECTOR PORT REGISTERS
# The detector path has 291 ps at 1.2 GHz from flop to pin through the clamps at the east
# end of the strip, so the port registers are held in a box in the south-east corner just
# above it.
set detector_region [odb::dbRegion_create $block DETECTOR_PORTS]
$detector_region setRegionType INCLUSIVE
odb::dbBox_create $detector_region [microns [expr {$core_right - $detector_box_width}]] \
    [microns [expr {$core_y + $aon_strip_height}]] [microns $core_right] \
    [microns [expr {$core_y + $aon_strip_height + $detector_box_height}]]
set detector_group [odb::dbGroup_create $detector_region DETECTOR_PORTS]
set detector_count 0
foreach inst [$block getInsts] {
    if {[string match u_core/u_out_stream/det_* [string map {\\ {}} [$inst getName]]]} {
        $detector_group addInst $inst
        incr detector_count
    }
}
if {$detector_count < 107} {
    error "floorplan: only $detector_count detector port registers found"
}
puts "FLOORPLAN $detector_count detector port registers in the south-east box"

# ROWS AND TAPS
# Rows are cut around the macros by the halo, which keeps cells off their edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match det_* $name]} {
        lappend east_pins $name
    } else {
        lappend west_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_y}]-[expr {$core_y + $west_pin_height}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$core_y}]-[expr {$core_y + $east_pin_height}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# SCAN FLOPS
source flow/scan.tcl
scan_swap

# SAVE
write_db [file join $stage_dir floorplan.odb]
write_def [file join $stage_dir floorplan.def]
