# GLOBAL PLACEMENT
# The always-on pocket runs fuller than the core, so the target density sits above the
# 54% utilization.
set place_density 0.64

# REPAIR
set setup_margin 0.0
set max_buffer_percent 20
set max_utilization 80

# DETECTOR CLAMPS
# Two free sites between clamps leave room for the output buffers and the enable's buffers.
set detector_clamp_pitch_sites 2
set detector_clamp_edge 1.0
set detector_enable_registers {u_aon/iso_q_det* u_aon/u_rst_det/release_q*}
