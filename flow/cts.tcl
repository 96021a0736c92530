source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/domains.tcl
source flow/scan.tcl
set stage_dir [file join $build_dir cts]
file mkdir $stage_dir

# DESIGN
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $build_dir place place.odb]
read_sdc $flow_sdc
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count
set block [ord::get_db_block]

# CLOCK NETWORK
# Nets reached from a net through buffers and inverters, and through clock gates unless
# the search stays within one gated branch; the net included.
proc clock_nets_below {net {through_gates 1}} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master] || ($through_gates && [string match ICG* $master] && $pin eq "CLK")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[clock_nets_below [$out getNet] $through_gates]
                }
            }
        }
    }
    return $found
}

# Flops only: clock gates and macros are no leaves.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            return 1
        }
    }
    return 0
}

# ROOTS
# The switched clock is the output of the always-on clock gate that drives the switched
# registers; it is found by query so that a renamed gate is still found.
set switched_gate ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_core/* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match u_core/* [[$iterm getInst] getName]] && [is_register_clock $iterm]} {
            set switched_gate $inst
            break
        }
    }
}
if {$switched_gate eq ""} {
    error "cts: no always-on clock gate drives the switched registers"
}
set switched_net [[$switched_gate findITerm GCLK] getNet]
puts "CTS switched clock [$switched_net getName] from [$switched_gate getName]"

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers around them. Their clock pins are taken off the clock nets for the build and
# put back on the register tree afterwards. The register file clocks stay behind their
# own gates, which are register-like sinks of the tree.
set macro_clocks {}
foreach port {clk hclk} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] && [drives_registers $net]} {
                lappend macro_clocks $iterm $net
            }
        }
    }
}
foreach {iterm net} $macro_clocks {
    $iterm disconnect
}
puts "CTS [expr {[llength $macro_clocks] / 2}] macro clock pins taken off for the build"

# BUILD
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter
# Clock gates are not copied. Copies split the gates' groups into ones of one to three
# flops, which cost more at their clock pins than they save, and undo the scan order.
clock_tree_synthesis -max_skew $clock_max_skew -no_gate_clones -no_inverters
assign_new_cells
release_switched_clock_cells

# ROOTS BEHIND CLOCK GATES
# The tree builder gives the tree behind each clock gate the main tree's root buffer. Behind
# a gate it drives one leaf cluster, and a smaller buffer loads the gate less, so its flops
# see the edge earlier with a slew that still fits (runs/34). A gate with a port register
# among its flops keeps its root, since the port budgets count from those registers' clock.
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk|hclk|rst_n|hresetn|scan_in.*|scan_en|test_mode)$} $name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
    }
}
puts "CTS [dict size $port_registers] port registers"
set gate_root_master [[ord::get_db] findMaster $clock_gate_root_buffer]
set gate_roots 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        continue
    }
    set sinks 0
    set registers_only 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        if {![is_register_clock $iterm] || [dict exists $port_registers [$iterm getInst]]} {
            set registers_only 0
        }
    }
    if {$registers_only && $sinks <= $clock_sink_cluster_size} {
        $inst swapMaster $gate_root_master
        incr gate_roots
    }
}
puts "CTS $gate_roots roots behind clock gates take $clock_gate_root_buffer"

# MACRO CLOCK PINS BACK
# An SRAM clock pin loads as much as fifty flops, so each takes a buffer of its own beside
# the leaf buffer, among those of its own gated branch, that stands nearest the pin. It
# shares that buffer's input and so reaches the same depth of the tree. The search stops
# at clock gates, or an always-on SRAM could end up on the switched clock.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_count 0
foreach {iterm net} $macro_clocks {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf [clock_nets_below $net 0] {
        if {![drives_registers $leaf]} {
            continue
        }
        foreach load [$leaf getITerms] {
            if {![$load isOutputSignal]} {
                continue
            }
            set driver [$load getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} {
                continue
            }
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer below [$net getName] for [[$iterm getInst] getName]"
    }
    incr macro_count
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_count]
    set buffer_net [odb::dbNet_create $block clknet_macro_$macro_count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s/%s on its own buffer beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
assign_new_cells
detailed_placement

# SCAN ORDER
scan_restitch

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean arrival at the registers.
# The reference pins of the budgets are chosen from the arrivals at the time the constraints
# are read, so they are read again once the tree's wires are estimated.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $flow_sdc
estimate_parasitics -placement

# DETECTOR CLAMP ENABLES
# The isolation enable and the reset release of the detector clamps launch into the
# detector outputs, whose 291 ps at 1.2 GHz (311 ps at 1.125 GHz) count from the mean clock
# arrival, and stand at the east end of the strip, where the always-on branch of the tree is
# deepest. Each is clocked from
# the net a few buffers nearer the root, always-on buffers only, and leaf buffers left
# without a load go. Three buffers put a long wire on the clock pin, so its edge slowed the
# register by 40 ps; two served.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "cts: no rising clock edge at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set early_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    foreach pattern $early_clock_registers {
        if {[string match $pattern $name]} {
            dict lappend early_pins $pattern $pin
        }
    }
}

foreach pattern $early_clock_registers {
    if {![dict exists $early_pins $pattern] || [llength [dict get $early_pins $pattern]] != 1} {
        error "cts: not one register matches $pattern"
    }
    set pin [dict get $early_pins $pattern]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set before [clock_arrival $pin]

    set net $leaf
    set levels 0
    while {$levels < $early_clock_levels} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![in_aon_region $driver]} {
            break
        }
        set above_net [[$driver findITerm A] getNet]
        set above ""
        foreach iterm [$above_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [$iterm getInst]
            }
        }
        if {$above eq "" || ![in_aon_region $above]} {
            break
        }
        set net $above_net
        incr levels
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    puts [format "CTS %s from %s, %d buffers nearer the root: %.1f ps, was %.1f ps" [$inst getName] \
        [$net getName] $levels [clock_arrival $pin] $before]

    # Buffers of the old path that now clock nothing.
    set old $leaf
    while {$old ne $net} {
        set loads 0
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            break
        }
        set above_net [[$driver findITerm A] getNet]
        puts "CTS [$driver getName] clocks nothing now and goes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $above_net
    }
}
estimate_parasitics -placement
report_clock_skew > [file join $stage_dir skew_before_repair.rpt]

# REPAIR
repair_design -max_utilization $max_utilization
assign_new_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
assign_new_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
assign_new_cells

# LEGALIZE
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
report_clock_skew > [file join $stage_dir skew.rpt]
report_clock_skew -hold >> [file join $stage_dir skew.rpt]
report_clock_latency > [file join $stage_dir latency.rpt]
report_worst_slack -max > [file join $stage_dir timing.rpt]
report_worst_slack -min >> [file join $stage_dir timing.rpt]
report_tns >> [file join $stage_dir timing.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> [file join $stage_dir timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.rpt]
report_design_area > [file join $stage_dir area.rpt]

# SAVE
write_db [file join $stage_dir cts.odb]
write_def [file join $stage_dir cts.def]
write_verilog [file join $stage_dir $top.v]
