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
