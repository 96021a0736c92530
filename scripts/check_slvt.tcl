source flow/settings/common.tcl

# LIMIT
# At most this share of the standard cells may be SLVT.
set slvt_limit 0.35

# DESIGN
# A placed or routed DEF (DEF), or else a netlist (NETLIST).
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    read_def $::env(DEF)
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $top
} else {
    puts "CHECK FAILED: give DEF or NETLIST"
    exit 1
}

# COUNT
# Macros, taps, fillers and decaps carry no logic and are not counted.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        puts "CHECK FAILED: cell $name has no threshold flavour"
        exit 1
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "CHECK FAILED: no standard cells"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "CHECK %d cells: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    puts "CHECK FAILED: SLVT share over the limit"
    exit 1
}
puts "CHECK PASSED"
