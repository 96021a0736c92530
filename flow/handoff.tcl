source flow/settings/common.tcl
source flow/settings/handoff.tcl
set handoff_dir [file join $build_dir handoff]
set work_dir [file join $build_dir handoff-work]
file mkdir $handoff_dir $work_dir
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file join $build_dir final]}]
set source_db [file join $layout_dir $top.odb]
set spef [file join $layout_dir $top.spef]
set step $::env(HANDOFF_STEP)
set_thread_count $handoff_thread_count

# TIMING VIEW OF ONE MODE AND CORNER
# The corner's libraries are loaded alone, or the fast view would take the slow
# clock-to-output. The mode's constraints come without the ports' driving cells, which would
# otherwise put the slow library's port buffer into every arc.
if {$step eq "view"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    foreach lib [concat [corner_libs [dict get $view_kit_corners $corner]] $macro_libs] {
        read_liberty $lib
    }
    read_db $source_db
    set ::clock_tree_built 1
    read_sdc [file join $work_dir $mode.sdc]
    set_propagated_clock [all_clocks]
    read_spef $spef
    set view_dir [expr {[info exists ::env(HANDOFF_VIEW_DIR)] ? $::env(HANDOFF_VIEW_DIR) : $handoff_dir}]
    file mkdir $view_dir
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top \
        [file join $view_dir ${top}_${mode}_$corner.lib]
    exit
}

# CONSTRAINTS OF ONE MODE AT THE PORTS
# What the chip applies around the block: clocks, port budgets, case analysis on ports and
# the exceptions that name a port. The budgets stand against the clock edge at the block's
# registers, whose latency the views' clock-tree arcs give; derates, driving cells, loads and
# whatever names an inner pin or cell stay inside the views.
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    foreach lib [concat [corner_libs TT] $macro_libs] {
        read_liberty $lib
    }
    read_db $source_db
    set ::clock_tree_built 0
    read_sdc [file join $work_dir $mode.sdc]
    set full_sdc [file join $work_dir ${mode}_full.sdc]
    write_sdc -no_timestamp $full_sdc

    set input [open $full_sdc]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    set kept {}
    foreach line [split $text \n] {
        set command [lindex [split [string trim $line]] 0]
        if {[regexp {get_(pins|cells|lib_cells|nets)} $line]} continue
        if {$command in {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis}} {
            lappend kept [regsub -all {\s+} [string trim $line] " "]
        } elseif {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path} && [string match *get_ports* $line]} {
            lappend kept [regsub -all {\s+} [string trim $line] " "]
        }
    }
    set output [open [file join $handoff_dir ${top}_$mode.sdc] w]
    puts $output "# $top, mode $mode, at the block's ports; written by flow/handoff.tcl from constraints/$mode.sdc"
    puts $output "# Port budgets count from the clock edge at the block's registers (their mean arrival);"
    puts $output "# the clock-tree arcs of the views ${top}_${mode}_*.lib give that latency at each corner."
    puts $output [join $kept \n]
    close $output
    puts "HANDOFF $mode constraints: [llength $kept] commands kept"
    exit
}

# NETLIST WITH SUPPLIES AND ABSTRACT
# The supplies are joined again by domain, as in the flow, so that every instance, taps and
# fillers included, shows the rail of its own region.
if {$step eq "physical"} {
    source flow/domains.tcl
    foreach lib [concat [corner_libs TT] $macro_libs] {
        read_liberty $lib
    }
    read_db $source_db
    connect_supplies
    write_verilog -include_pwr_gnd [file join $handoff_dir ${top}_supplies.v]
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $top.lef]

    # PINS BY EDGE AND LAYER
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set sides [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] <= [$die xMin]} {
                    set side west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set side east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set side south
                } elseif {[$box yMax] >= [$die yMax]} {
                    set side north
                } else {
                    set side inside
                }
                dict incr sides "[$bterm getSigType] $side $layer"
            }
        }
    }
    dict for {key count} $sides {
        puts "HANDOFF pin shapes [join $key { }]: $count"
    }
    exit
}

error "handoff: unknown step $step"
