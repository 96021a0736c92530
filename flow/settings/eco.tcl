# PORT REGISTER WINDOW
# Always-on registers on the reset and isolation paths of clk, at the far ends of the
# always-on branch, stood 30.2 to 31.0 ps after the mean at SS in the best closing candidate
# (runs/30), just outside the 30 ps port register window. The ECO stage clocks each one that
# stands more than 27 ps after the mean from one buffer nearer the root, about 35 ps earlier,
# which keeps it inside the window at every corner; the limit leaves sign-off's reading a
# little room.
set window_clock_registers {u_aon/u_rst_clk/stage* u_aon/u_rst_clk/release_q* u_aon/u_rst_det/stage* u_aon/iso_q$*}
set window_clock_limit 27
