First placement on the designed floorplan
=========================================

Run: floorplan, power grid, scan swap and stitching, global and detailed placement of the
first synthesis, core 235.7 x 157.1 um.

================  ==========  ===========
figure            value       target
================  ==========  ===========
WNS (SS, setup)   -85.2 ps    about -45 ps
TNS               -14.3 ns
utilization       59%         54%
================  ==========  ===========

The worst paths were ``det_ready`` into ``out_stream``'s read launch and into the input
writer's tone count, the reset term of the detector clamps' enable (from the reset
synchronizer in the pocket to the east end of the strip), and lane multiplier stages.
Utilization rose above the 54% of the outline by the scan flops, taps and repair buffers
(the outline is sized from the synthesized area).
