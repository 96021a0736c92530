First layout at 833 ps, placed freely
=====================================

The first attempt of the 1.2 GHz grade attacked the cells: release 1.2's RTL with the
tones-lost bit, synthesized and repaired at 833 ps with the 1.2 GHz constraints at every
stage, and release 1.2's floorplan (the tree of commit 3c78e24, with the spare fill-in's
wider search of 9118b73). The flow was run through the clock tree, and stopped there.

Synthesis::

    Note: [FLOW-040] 98357 cells, 17875 of them registers, area 18953.7; the clock of 833 ps
    is missed by 90 ps, at clk, by an estimate of the layout

Placement repair, under ideal clocks, went by the detector outputs and gave up early::

    final |  939 | 77635 |  640 | 0 | 42 | -0.2% | -133.983 | -30024.5 | 1261 | det_data[81]
    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps
    over 10 % of the period would stay missed. Fewer steps were taken

After the tree, on placement parasitics (setup at SS, router's timer)::

    det_data: worst -159.4 ps, 96 endpoints failing
         -159.4    96 of 96    u_aon/iso_q_det -> det_data
    u_core/u_reflector: worst -125.1 ps, 825 endpoints failing
    u_core/u_lane: worst -110.1 ps, 1329 endpoints failing
    u_core/u_loader: worst -82.3 ps, 102 endpoints failing
    u_core/u_out_stream: worst -78.5 ps, 388 endpoints failing
         -78.5     2 of 2     det_ready -> u_core/u_out_stream/skid_count

WNS -163.7 ps, TNS -105.8 ns on 2,821 endpoints, against -43.3 ps and 1,684 endpoints for
release 1.2's layout at 833 ps (runs/26).

The cause is the placement of the detector clamps. In release 1.2 the 107 clamps stood
between x = 225 and 244 um, below the port box, and their output buffers between 224 and
245 um. Here the clamps spread from 121 to 243 um (median 209), the output buffers from 61
to 246 um, and the clamp enables' two registers stood at 90 and 188 um (release 1.2: 198 and
232). One output buffer at 63.7 um drove 97 ps of wire to its pin at the east edge. With
the detector outputs 100 to 160 ps short, placement and tree repair each took the worst
end as their target, found it out of reach and took fewer steps, so the datapath was left
about twice as far from 833 ps as release 1.2's layout. Repair had also rebuilt 15 of the
clamps into other gates (``remap*``).

The fix that followed (runs/28): the clamps are fixed in a block at the strip's east end
beside the pins and kept as they are through repair, the enable registers start beside the
block, and the skid's write enables leave ``det_ready``.

Not run: routing, sign-off, the own checks.
