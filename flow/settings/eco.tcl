# PORT REGISTER WINDOW
# The always-on flops of clk stand on the long always-on branch of the tree, 23 ps after the
# mean of all clk flops at SS on average in the best closing candidate, and eight of its port
# registers between 30.0 and 31.0 ps after it (runs/30), just outside the 30 ps window. The ECO
# stage moves the leaf cluster of each always-on flop that stands more than 27 ps after the
# mean one buffer nearer the root, about 35 ps earlier at SS and 20 ps at FF. Those clusters
# then start 5 to 10 ps before the mean, inside the window at every corner; the limit leaves
# sign-off's reading a little room.
set window_clock_registers {u_aon/*}
set window_clock_limit 27

# A register input left under the hold aim takes a buffer of its own where its setup has at
# least this much room; the buffer adds about 10 ps at FF and 20 ps at SS.
set eco_mend_setup 25
set eco_mend_cell BUFx2_ASAP7_75t_R

# A second round follows when setup fails or hold is under this.
set eco_hold_floor 6

# Cells on the worst path into a register input under this setup slack take SLVT.
set eco_vt_mend_below 5

# The clamp enable flops' own clock buffer, which drives their wire along the strip.
set clamp_clock_buffer BUFx12f_ASAP7_75t_L
