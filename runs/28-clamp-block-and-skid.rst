Clamp block and skid enables at 833 ps
======================================

The second attempt attacked the floorplan and placement, with one RTL change beside it
(commit 9118b73 and d2dfc4d): the 107 detector clamps fixed in a block at the strip's east
end, on every other row from x = 240.8 to 245.5 um beside the pins, kept as they are once
the port buffers stand, and the enable's registers started beside the block; the skid's
write enables taken off ``det_ready``, so that the input reaches 113 endpoints in place of
431, and the skid gated again. Synthesis and repair at 833 ps as in runs/27. Whole flow to
GDS.

Synthesis missed by 54 ps by its estimate (90 ps in runs/27), 97,957 cells. The stages, in
the router's timing (setup at SS, hold at FF)::

    place   setup +18.2 ps (ideal clocks), utilization 52.5%
    cts     setup  -1.1 ps, hold -18.4 ps (placement parasitics)
    route   setup  -1.7 ps, hold -11.3 ps (extracted); 1 global-route edge over by 1 track,
            detailed route 0 violations
    eco     setup  -1.8 ps, hold -11.3 ps

On the final layout, grouped by unit (``make endpoint-slack``)::

    u_core/u_loader: worst -1.8 ps, 1 endpoints failing
           -1.8     1 of 2     u_core/u_loader/sigma -> u_core/u_loader/sigma_high
    u_core/u_reflector: worst 1.1 ps, 0 endpoints failing
    u_core/u_lane: worst 5.7 ps, 0 endpoints failing
    u_core/u_out_stream: worst 8.7 ps, 0 endpoints failing
           8.7     0 of 1     det_ready -> u_core/u_out_stream/skid_count
    det_valid: worst 19.7 ps, 0 endpoints failing
    hold:
    u_core/u_out_stream: worst -11.3 ps, 53 endpoints failing
          -11.3     1 of 1     det_ready -> u_core/u_out_stream/det_last

Sign-off's timing of the 1.2 GHz grade on this layout (``--only slack,clocks,electrical``)
met setup in every mode and corner and failed hold::

    fail hold/func/FF: -0.012396 ns (at least 0), det_ready to
         u_core/u_out_stream/det_last$_SDFFE_PP0P_/D; 55 of 37045 endpoints miss
    fail hold/func/SS: -0.001219 ns (at least 0), det_ready to ... det_last; 1 endpoint

The clamp block did what it was for: the detector outputs went from -159.4 ps (runs/27) to
+19.7 ps, and with them out of the way the repairs closed the datapath to within 2 ps. The
hold miss is the skid change's: with 318 loads gone, ``det_ready``'s buffers went with them,
and its shortest path to ``det_last`` is 46 ps at FF. The port registers are the one group
of the stream behind clock buffers alone, and stood 44 ps after the mean at FF (257.3 ps
against 213.4 ps), so hold needs about 57 ps. Hold repair at global route and in the ECO
stage inserted delay and took it back, since the input's paths also end at the pointers,
whose setup had no room for it. The design review (G1) found the same case.

The fix that followed (runs/29): the port registers behind a clock gate of their own.

Not run on this layout: the own checks, the 1.125 GHz grade, the rest of sign-off.
