# GLOBAL PLACEMENT
# The always-on pocket runs fuller than the core, so the target density sits above the
# 54% utilization.
set place_density 0.64

# REPAIR
set setup_margin 0.0
set max_buffer_percent 20
set max_utilization 80
