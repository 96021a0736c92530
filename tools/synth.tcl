lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source flow/settings/common.tcl
file mkdir $out_dir

# LIBRARIES
# The slow corner, all three flavours, macros last.
read_liberty $slow_libs
set_dont_use $dont_use_cells
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]
flow_source $rc_file
set_tie_cells -high $tie_high -low $tie_low -per_port

# DESIGN RULES
# Registers keep the names and polarity of the RTL, so that equivalence and sign-off pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The power domains keep their border: no gate of one is built into the other. Clamps,
# synchronizers and reset synchronizers keep theirs too, so that no other logic is merged
# into a clamp enable, a synchronizer stage or the reset's test bypass.
set_keep_hierarchy -ports sqrd_aon sqrd_core iso_clamps sync_2ff rst_sync
set_flatten_separator /

# DESIGN
read_rtl -top $top $rtl_files
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# Held registers' enables become clock gates; the gates' test enables are joined to scan
# enable by the scan step.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits -except $clock_gate_except
set_thread_count 4
synthesize -stages [file join $out_dir stages]

# RESULTS
write_netlist [file join $out_dir $top.v]
report_cell_usage > [file join $out_dir cells.rpt]
report_design_area > [file join $out_dir area.rpt]
report_results > [file join $out_dir results.rpt]
report_checks -path_count 20 -group_path_count 20 > [file join $out_dir paths.rpt]
report_wns > [file join $out_dir wns.rpt]
report_tns >> [file join $out_dir wns.rpt]
