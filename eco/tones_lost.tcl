source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/domains.tcl
set stage_dir [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : [file join $build_dir eco1 layout]}]
file mkdir $stage_dir

# DESIGN
# The frozen design's final database, as the flow leaves it.
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $build_dir final $top.odb]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_flop {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flops match $pattern"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# READ DATA OF STATUS BIT 6
# Mapping, from the synthesized netlist: hrdata[6] = !(X & Y | not_read), with X and Y the
# active-low sums of the other registers' bit 6, behind the port buffer. The change ANDs
# (not_status | all_zero) into Y, where not_status is the STATUS select (low for a STATUS
# address) and all_zero is DROP_COUNT == 0, the AND of its flops' QN outputs. A STATUS read
# with a count then reads 1; every other read is unchanged.
set port_buffer [driver [[$block findBTerm "hrdata\[6\]"] getNet]]
if {![string match BUF* [master_of $port_buffer]]} {
    error "eco: hrdata\[6\] is driven by [master_of $port_buffer], not its port buffer"
}
set read_gate [driver [[$port_buffer findITerm A] getNet]]
if {![string match AOI21* [master_of $read_gate]]} {
    error "eco: hrdata\[6\] comes from [master_of $read_gate], not the AOI21 of the mapping"
}
set term_net [[$read_gate findITerm A2] getNet]

# The STATUS select is the partner of drained's QN in the term that reads bit 5.
set drained [[[find_flop u_aon/u_power/drained*] findITerm QN] getNet]
set not_status ""
foreach iterm [$drained getITerms] {
    set inst [$iterm getInst]
    if {[string match OA332* [master_of $inst]] && [[$iterm getMTerm] getName] eq "C2"} {
        set not_status [[$inst findITerm C1] getNet]
    }
}
if {$not_status eq ""} {
    error "eco: no read-data term takes drained's QN"
}

set count_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_flop "u_aon/u_ahb/drop_count\\\[$bit\\\]*"]
    lappend count_nets [[$flop findITerm QN] getNet]
}
puts "ECO read gate [$read_gate getName], term [$term_net getName], STATUS select [$not_status getName]"

# SPARE CLUSTERS
# The two clusters of the always-on strip nearest the read gate, by query on their names.
lassign [$read_gate getLocation] gate_x gate_y
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_aon/spare_s[0-9]+)_} [plain [$inst getName]] -> cluster]} {
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [expr {hypot($x - $gate_x, $y - $gate_y)}]
    }
}
set ranked {}
dict for {cluster distances} $clusters {
    lappend ranked [list $cluster [tcl::mathfunc::min {*}$distances]]
}
set ranked [lsort -real -index 1 $ranked]
lassign [lmap entry [lrange $ranked 0 1] {lindex $entry 0}] near far
puts [format "ECO spare clusters %s at %.1f um and %s at %.1f um" $near [expr {[lindex $ranked 0 1] / $dbu}] $far [expr {[lindex $ranked 1 1] / $dbu}]]

# Each spare must be unused: inputs on its cluster's tie net, output open.
proc spare {cluster kind} {
    set inst [[ord::get_db_block] findInst ${cluster}_${kind}_0]
    if {$inst eq "NULL"} {
        error "eco: no spare ${cluster}_${kind}_0"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_tielo")} {
            error "eco: spare [$inst getName] is in use"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco: spare [$inst getName] drives [$net getName]"
        }
    }
    return $inst
}

# PLAN
# Each gate: spare, its inputs by pin, and the new net on its output. Inputs not named stay on
# the tie (AOI21's B at 0 makes it a NAND2).
lassign $count_nets q0 q1 q2 q3 q4 q5 q6 q7 q8 q9 q10 q11 q12 q13 q14 q15
set plan [list \
    [list $near NAND3x1 [list A $q0 B $q1 C $q2] eco1_zero_0] \
    [list $near NAND2x1 [list A $q3 B $q4] eco1_zero_1] \
    [list $near AOI21x1 [list A1 $q5 A2 $q6] eco1_zero_2] \
    [list $near NOR3x1 [list A eco1_zero_0 B eco1_zero_1 C eco1_zero_2] eco1_zero_low] \
    [list $far NAND3x1 [list A $q7 B $q8 C $q9] eco1_zero_3] \
    [list $far NAND2x1 [list A $q10 B $q11] eco1_zero_4] \
    [list $far AOI21x1 [list A1 $q12 A2 $q13] eco1_zero_5] \
    [list $far NOR3x1 [list A eco1_zero_3 B eco1_zero_4 C eco1_zero_5] eco1_zero_high] \
    [list $near AND3x1 [list A $q14 B $q15 C eco1_zero_low] eco1_zero_top] \
    [list $near AND2x2 [list A eco1_zero_high B eco1_zero_top] eco1_all_zero] \
    [list $near OR2x2 [list A $not_status B eco1_all_zero] eco1_keep] \
    [list $far AND2x2 [list A $term_net B eco1_keep] eco1_term] \
]

# REWIRING
set changed [dict create]
foreach net [concat $count_nets $not_status $term_net] {
    dict set changed [$net getName] $net
}
foreach cluster [list $near $far] {
    dict set changed ${cluster}_tielo [$block findNet ${cluster}_tielo]
}
set tie_nets [lmap cluster [list $near $far] {$block findNet ${cluster}_tielo}]
set used {}
foreach step $plan {
    lassign $step cluster kind inputs output
    lappend used [spare $cluster $kind]
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst $used step $plan {
    lassign $step cluster kind inputs output
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block $output]
    [$inst findITerm Y] connect $net
    dict set changed $output $net
}
foreach inst $used step $plan {
    lassign $step cluster kind inputs output
    foreach {pin net} $inputs {
        if {[string match eco1_* $net]} {
            set net [$block findNet $net]
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
set a2 [$read_gate findITerm A2]
$a2 disconnect
$a2 connect [$block findNet eco1_term]

# Every changed net loses its wires and is routed again; no other net is touched.
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO [llength $plan] spare cells rewired, [dict size $changed] nets to route"
set list_file [open [file join $stage_dir changed_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    puts $list_file $name
}
close $list_file

# ROUTE
# The router also moves wires of nets next to the ones that it routes, so the changed nets are
# routed with every other net held: the patched layout is written first, then each other net
# with wires becomes a special net whose shapes are fixed, and only the changed nets are
# routed. Their new wiring then goes into the patched layout (eco/splice_nets.py).
write_def [file join $stage_dir patched.def]
set held 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO $held nets held as fixed shapes"
global_route
detailed_route -output_drc [file join $stage_dir drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
write_def [file join $stage_dir routed.def]

