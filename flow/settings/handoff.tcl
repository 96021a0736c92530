# TIMING VIEWS
# One Liberty view a mode and corner, each from the kit's libraries of that corner alone.
set view_kit_corners {slow SS typical TT fast FF}

# THREADS
# Timing is mostly serial, and make runs the sessions side by side.
set handoff_thread_count 1

# VIEW COMPARISON
# A few ports of each interface, inputs and outputs, whose view arcs are held to the routed
# database's own paths.
set compared_ports {
    est_valid est_data[0] est_sigma[15] est_ready
    hsel haddr[4] hwdata[0] hrdata[0]
    pwr_sleep_req pwr_sleep_ack
    det_ready det_valid det_data[0] det_order[0]
}

# The view and the router time the same paths with the same parasitics, so they differ only by
# the view's table interpolation and the report's four digits (0.1 ps on arcs of 100 ps and
# more): 2 ps is 0.2% of the core period and a quarter of the hold uncertainty, and 1% covers
# the longer arcs of the slow corner.
set compare_tolerance 2.0
set compare_tolerance_fraction 0.01

# Paths to each output over which the router's latest and earliest arrivals are taken.
set compare_output_paths 50

# Load on every output, as in the constraints, in fF.
set compare_output_load 4.0

# Differences allowed beyond the tolerance, each with its bounds in ps (view less router).
# The view's hold for a falling est_valid stands 2.2 to 3.7 ps above the worst path that the
# router finds from that edge, at every corner and in every mode, while the rising edge agrees
# within 0.1 ps. The view is the stricter of the two there, so the chip can lose margin but
# never miss a hold violation through it.
set compare_waivers {
    {est_valid {hold fall} 0.0 4.0}
}
