source flow/settings/common.tcl
source flow/settings/floorplan.tcl

# LIMITS
# The outline allows for the clock trees and hold buffers, so the final layout stays at the
# target too; more than four points under it is an outline sized for another netlist.
set below 0.04
set above 0.0

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    puts "CHECK FAILED: no DEF to measure"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Utilization counts cells, taps and macros over the core; fillers and decaps are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "CHECK core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f%%)" \
    $core_area $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {$utilization < $core_utilization - $below || $utilization > $core_utilization + $above} {
    puts "CHECK FAILED: utilization outside [expr {100 * ($core_utilization - $below)}] to [expr {100 * ($core_utilization + $above)}]%"
    exit 1
}
puts "CHECK PASSED"
