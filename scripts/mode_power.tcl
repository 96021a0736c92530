source flow/settings/common.tcl

proc fail {text} {
    puts "POWER FAIL $text"
    exit 1
}

# INPUTS
# BUILD names the build folder, whose final/ folder holds the routed layout.
set final_dir [file join $build_dir final]
set def_file [file join $final_dir $top.def]
set spef_file [file join $final_dir $top.spef]
set libs [concat [corner_libs TT] $macro_libs]
foreach file [concat $def_file $spef_file $tech_lef $cell_lefs $macro_lefs $libs] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# LAYOUT AND LIBRARIES
# Power is taken at the typical corner, as sign-off takes it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# RAILS
# Every instance belongs to the rail that its VDD pin is joined to in the layout.
set rail_of [dict create]
foreach rail {VDD_SW VDD_AON} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        fail "the layout has no $rail net"
    }
    foreach iterm [$net getITerms] {
        dict set rail_of [$iterm getInst] $rail
    }
}

# PARASITICS
# The layout's flat names hold a bare '/', which the SPEF reader takes as the hierarchy
# divider, so it finds no instance and leaves the nets without parasitics. The divider is
# escaped in the database's names and in a copy of the SPEF while the SPEF is read, and the
# names are restored afterwards.
proc escape_divider {text} {
    return [regsub -all {(^|[^\\])/} $text {\1\\/}]
}

set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [escape_divider $name]
        lappend renamed $object $name
    }
}

set input [open $spef_file]
set output [file tempfile spef_copy]
while {[gets $input line] >= 0} {
    puts $output $line
    if {$line eq "*NAME_MAP"} {
        break
    }
}
while {[gets $input line] >= 0} {
    puts $output [escape_divider $line]
    if {[string match {\*D_NET *} $line] || [string match {\*PORTS*} $line]} {
        break
    }
}
set rest [read $input]
close $input
if {[string first / $rest] >= 0} {
    set rest [escape_divider $rest]
}
puts -nonewline $output $rest
close $output
unset rest

read_spef $spef_copy
file delete $spef_copy
foreach {object name} $renamed {
    $object rename $name
}

sta::with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
# Outputs without a net (the spare cells' and some adders' unused outputs) count as drivers
# without parasitics too; they drive nothing, so they are left out of the count.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
            incr unconnected
        }
    }
}
set nets [llength [get_nets *]]
set missing [expr {$unannotated - $unconnected}]
puts "POWER parasitics: $missing of $nets nets without them ($unannotated drivers, $unconnected of them outputs without a net)"
if {$missing > 0.01 * $nets} {
    fail "$missing nets have no parasitics, so the names still do not match"
}

# INSTANCES
set cells [get_cells *]
set cell_rails {}
set cell_kinds {}
set rail_counts [dict create]
foreach cell $cells {
    set db_inst [sta::sta_to_db_inst $cell]
    set rail [expr {[dict exists $rail_of $db_inst] ? [dict get $rail_of $db_inst] : "none"}]
    lappend cell_rails $rail
    lappend cell_kinds [expr {[[$db_inst getMaster] isBlock] ? "macros" : "cells"}]
    set on_rail($cell) $rail
    dict incr rail_counts "$rail [string match u_core/* [get_full_name $cell]]"
}
dict for {key count} $rail_counts {
    lassign $key rail in_core
    puts "POWER $count instances [expr {$in_core ? "of" : "outside"}] u_core on $rail"
}
set flops [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set logic [get_cells -filter "ref_name !~ SDF* && ref_name !~ DFF* && ref_name !~ ICG* && ref_name !~ fake*" *]
set scene [sta::cmd_scene]
puts "POWER [llength $cells] instances, [llength $scan_flops] scan flops, [llength $clock_gates] clock gates"

proc density {toggles period} {
    return [expr {$toggles / double($period)}]
}

proc outputs {cells} {
    return [get_pins -of_objects $cells -filter "direction == output"]
}

proc on {rail cells} {
    global on_rail
    return [lmap cell $cells {expr {$on_rail($cell) eq $rail ? $cell : [continue]}}]
}

# Mean toggles a cycle on the outputs of the given cells, clock and constant nets aside.
proc report_activity {mode cells period label} {
    set count 0
    set total 0.0
    foreach pin [outputs $cells] {
        lassign [get_property $pin activity] per_second duty origin
        if {$origin ni {clock constant}} {
            set total [expr {$total + $per_second * $period * 1e-12}]
            incr count
        }
    }
    puts [format "POWER %s: %s, %d outputs at %.3f toggles a cycle on average" $mode $label $count [expr {$count ? $total / $count : 0.0}]]
}

# Each instance's internal, switching and leakage power goes to its own rail, so a net's
# switching power counts on the rail of its driver.
proc report_rails {mode rails} {
    global cells cell_rails cell_kinds scene
    foreach key {VDD_SW VDD_AON none} {
        foreach kind {cells macros leakage} {
            set totals($key,$kind) 0.0
        }
    }
    foreach cell $cells rail $cell_rails kind $cell_kinds {
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        set totals($rail,$kind) [expr {$totals($rail,$kind) + $total}]
        set totals($rail,leakage) [expr {$totals($rail,leakage) + $leakage}]
    }
    set sum 0.0
    foreach rail $rails {
        set rail_mw [expr {1e3 * ($totals($rail,cells) + $totals($rail,macros))}]
        set sum [expr {$sum + $rail_mw}]
        puts [format "POWER %s %s %.2f mW (standard cells %.2f, SRAMs %.2f, leakage %.3f of the total)" \
            $mode $rail $rail_mw [expr {1e3 * $totals($rail,cells)}] [expr {1e3 * $totals($rail,macros)}] \
            [expr {1e3 * $totals($rail,leakage)}]]
    }
    puts [format "POWER %s VSS %.2f mW" $mode $sum]
    set loose [expr {1e3 * ($totals(none,cells) + $totals(none,macros))}]
    if {$loose > 0.0} {
        puts [format "POWER %s %.3f mW in instances joined to neither rail, not counted" $mode $loose]
    }
}

# CORE_PERIOD (ps) names the grade's core clock: 889 for 1.125 GHz, 833 for 1.2 GHz.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 889}]
set fabric_period 2500
set shift_period 10000

# FUNCTIONAL WITH VDD_SW OFF
# hclk runs for the AHB. clk runs in the always-on region for the input writer and the input
# SRAMs, and the clock gate of the switched domain holds its output low. Isolation is on, so
# every clamp drives its constant. Every always-on register output and every AHB input
# toggles 0.1 times an hclk cycle. The estimator is idle (both input banks full and est_ready
# low), as it is for most of a sleep, so its inputs are still. Combinational nets take the
# activity that propagates from these sources. The switched registers are held still and
# only VDD_AON is reported, because the switched cells and SRAMs have no supply.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs [all_inputs -no_clocks]

# The switched domain's clock gate is the always-on gate whose output reaches u_core, through
# the buffers of the clock tree, wherever the tree builder named them.
proc reaches_core {gate} {
    set nets [get_nets -of_objects [outputs $gate]]
    for {set level 0} {$level < 20 && [llength $nets]} {incr level} {
        set next {}
        foreach load [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match u_core/* [get_full_name $load]]} {
                return 1
            }
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
    }
    return 0
}
set aon_gates {}
foreach gate [on VDD_AON $clock_gates] {
    if {[reaches_core $gate]} {
        lappend aon_gates $gate
    }
}
if {[llength $aon_gates] != 1} {
    fail "[llength $aon_gates] always-on clock gates drive the switched domain, where it has one"
}
set iso_pins [get_pins {u_aon/iso_q*/QN}]
if {[llength $iso_pins] == 0} {
    fail "no isolation register found"
}
set_case_analysis 0 $iso_pins
# The gate is shut by its enables. Case analysis on its output, a clock pin, stopped the
# power analysis with a crash once the switched tree held other gates.
set gate_enables [get_pins -of_objects $aon_gates -filter "name == ENA || name == SE"]
set_case_analysis 0 $gate_enables

set data_density [density 0.1 $fabric_period]

# Gated clocks are given their activity, since the power analysis crashed when it derived
# them through the gates of this layout. Switched gates have no supply. The always-on gates
# are taken as open every cycle of their clock, an upper bound: those of the input writer,
# the input BIST and the tones-lost bit are on clk, those of the register slave and the
# sequencer on hclk.
foreach gate $clock_gates {
    set name [get_full_name $gate]
    if {$gate in $aon_gates || $on_rail($gate) ne "VDD_AON"} {
        set_power_activity -pins [outputs $gate] -density 0
    } elseif {[string match u_aon/u_writer/* $name] || [string match u_aon/u_mbist/* $name]
              || [string match u_aon/u_tone_gate/* $name]} {
        set_power_activity -pins [outputs $gate] -density [density 2 $core_period]
    } elseif {[string match u_aon/u_ahb/* $name] || [string match u_aon/u_power/* $name]} {
        set_power_activity -pins [outputs $gate] -density [density 2 $fabric_period]
    } else {
        fail "always-on clock gate $name on no known clock"
    }
}
set aon_flops [on VDD_AON $flops]
set_power_activity -pins [outputs $flops] -density 0
set_power_activity -pins [outputs $aon_flops] -density $data_density
set_power_activity -input_ports $inputs -density 0
set_power_activity -input_ports [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata*}] -density $data_density

puts "POWER func_swoff: clk $core_period ps in VDD_AON and stopped at [get_full_name $aon_gates], hclk $fabric_period ps, isolation on"
puts "POWER func_swoff: [llength $aon_flops] always-on register outputs and the AHB inputs at 0.1 toggles an hclk cycle, estimator inputs still"
report_activity func_swoff [on VDD_AON $logic] $fabric_period "always-on logic (per hclk cycle)"
report_rails func_swoff {VDD_AON}

set ranked [lsort -real -decreasing -index 1 [lmap cell [on VDD_AON $cells] {list $cell [lindex [sta::instance_power $cell $scene] 3]}]]
report_power -instances [lmap entry [lrange $ranked 0 5] {lindex $entry 0}]

unset_power_activity -pins [outputs $flops]
unset_power_activity -pins [outputs $clock_gates]
unset_power_activity -input_ports $inputs
unset_case_analysis [concat $iso_pins $gate_enables]
unset_case_analysis [get_ports {scan_en test_mode}]
delete_clock [all_clocks]

# SCAN SHIFT
# Both rails are up, scan_en opens every clock gate and test_mode opens the clamps. clk and
# hclk run at the 100 MHz shift clock. Every scan flop's output, D and SI toggle 0.5 times a
# cycle (random shift data), and scan_in does the same. The other inputs and the few
# registers outside the chains are still.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports {scan_en test_mode}]

set scan_density [density 0.5 $shift_period]
set_power_activity -pins [outputs $flops] -density 0
set_power_activity -pins [concat [outputs $scan_flops] [get_pins -of_objects $scan_flops -filter "name == D || name == SI"]] -density $scan_density
set_power_activity -input_ports $inputs -density 0
set_power_activity -input_ports [get_ports scan_in*] -density $scan_density

# The power analysis gates a clock by the enable pin alone and ignores the test enable, so
# every gated clock is given the full clock, as scan_en makes it.
set_power_activity -pins [outputs $clock_gates] -density [density 2 $shift_period]
puts "POWER shift: clk and hclk $shift_period ps, [llength $clock_gates] clock gates open, isolation open"
puts "POWER shift: [llength $scan_flops] scan flops with output, D and SI at 0.5 toggles a cycle, scan_in likewise, other inputs still"

# Two activities are derived for the combinational nets from the flops' random data, and
# they bound the figure. The transition density of the power analysis adds the toggles that
# each input passes through a gate, so it counts glitches as if the inputs switched apart.
# Without glitches, a net with signal probability p takes a fresh value each cycle and
# toggles 2p(1-p) times a cycle, at most 0.5.
report_activity shift $logic $shift_period "combinational logic, transition density"
report_power
report_rails shift_density {VDD_SW VDD_AON}

set classes {}
foreach pin [outputs $logic] {
    lassign [get_property $pin activity] per_second duty origin
    if {$origin eq "propagated"} {
        dict lappend classes [format %.2f $duty] $pin
    }
}
dict for {duty pins} $classes {
    set_power_activity -pins $pins -density [density [expr {2 * $duty * (1 - $duty)}] $shift_period] -duty $duty
}
report_activity shift $logic $shift_period "combinational logic, without glitches"
report_rails shift_zero_delay {VDD_SW VDD_AON}
