# THREADS
set thread_count 4

# CORNERS
# Setup is repaired at the slow corner and hold at both.
set corners {slow fast}

# CLOCK TREE
# Buffers alone, so every leaf keeps the polarity of its root. LVT keeps the insertion delay
# short without adding to the SLVT count.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Root of the tree behind a clock gate that drives one leaf cluster. Against BUFx16f, a
# BUFx8 took the arrival 3 to 7 ps earlier with leaf slews up to 45 ps at SS, and a BUFx4 was
# 2 to 8 ps later with up to 74 ps.
set clock_gate_root_buffer BUFx8_ASAP7_75t_L
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40

# Skew bound in ps. The port registers of each clock must sit within 30 ps of their mean
# arrival at sign-off, and the tree builder would otherwise trade skew for slack.
set clock_max_skew 25
set port_register_window 30

# Clock wires are estimated on M5, which carries the trunks; the kit's default is for M1.
set clock_wire_layer M5
set clock_routing_layers M4-M7

# Registers that launch into the detector outputs from the east end of the strip, and how
# many buffers nearer the root they are clocked. Their path to the pins took about 275 ps in
# release 1.2, against 291 ps at 1.2 GHz; two buffers gave about 55 ps, which puts them
# outside the port register window, so sign-off lists them as clocked apart.
set early_clock_registers {u_aon/iso_q_det* u_aon/u_rst_det/release_q*}
set early_clock_levels 2

# SRAM CLOCK PINS
# Each pin loads 25 fF, so its buffer is strong enough to keep the edge as sharp as a leaf's.
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# REPAIR
# Hold into the SRAM pins takes about 50 ps at every corner; the margin covers the spread
# between estimated and extracted wires.
set setup_margin 0
set hold_margin 10
set max_buffer_percent 30
set max_utilization 80

# CHECKS
# Largest spread of flop latencies of one clock within one power domain, in ps.
set clock_skew_limit 50
