# GLOBAL PLACEMENT
# The always-on pocket runs fuller than the core, so the target density sits above the
# 54% utilization.
set place_density 0.64

# REPAIR
set setup_margin 0.0
set max_buffer_percent 20
set max_utilization 80

# DETECTOR CLAMPS
# The empty rows between the clamp rows hold the port buffers and the enable's buffers; two
# free sites between clamps on a row ease pin access.
set detector_clamp_pitch_sites 2
set detector_clamp_edge 1.0
# The clamps' reset synchronizer starts beside them with both its flops, so that its second
# stage has the whole cycle to settle.
set detector_enable_registers {u_aon/iso_q_det* u_aon/u_rst_det/release_q* u_aon/u_rst_det/stage*}
