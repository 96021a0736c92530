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

check_power_grid -net VDD_SW
check_power_grid -net VDD_AON
check_power_grid -net VSS

# SAVE
write_db [file join $stage_dir pdn.odb]
write_def [file join $stage_dir pdn.def]
