Second record run of release 1.1: scan enable slew
==================================================

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit
84e8ad0, empty build folder and home. A run on commit 4048530 before it was stopped at
routing, once its clock tree showed that the always-on fence still held the switched
clock's buffers (the tree builder had put them into the fence itself, which the change of
runs/13 did not undo); commit 84e8ad0 takes them out before legalization.

The flow and ``make checks`` passed: SLVT 10.8%, utilization 53.3% at the end, 746 port
registers within 30 ps of their mean, 2,238 clock tree cells and none in the wrong power
domain, switched skew 32.7 ps at SS, scan shift, reset, isolation and memory BIST. The
flow's own timing after the ECO stage was +5.9 ps setup and +2.1 ps hold. While ``make
checks`` ran, a picture command from another checkout pointed at this build folder wrote the
final views a second time from the same database and scripts; the sign-off run read them
afterwards.

Lines from the sign-off report::

    FAIL  electrical   16 of 19 items passed, 1278 s
            fail slew/func/SS: 26 pins over; worst u_aon/iso_q_det$_SDFF_PP1_/SE 0.4037 ns (at most 0.32), u_aon/iso_q$_SDFF_PP1_/SE 0.3918 ns (at most 0.32)
            fail slew/func_swoff/SS: 26 pins over; ...
            fail slew/shift/SS: 26 pins over; ...
    PASS  slack        63 of 63 items passed, 1288 s
    PASS  power        4 of 4 items passed, 1702 s
    PASS  ir           3 of 3 items passed, 2259 s

The drop was 1.46% on VDD_AON (7.09 mW on the rail), 1.89% on VDD_SW (48.1 mW) and 1.53% on
VSS, so the switched clock's tree standing outside the pocket mended the failure of runs/13.
The run was stopped after the drop analysis, once the next record run had started; its
remaining checks were not waited for.

Cause and fix
-------------

The 26 pins are the scan enables of the always-on registers on clk and the test enable of
the switched root gate, fed by one inverter from timing repair across the strip. The
functional constraints hold ``scan_en`` at 0, and the timer judges no slew on a held net, so
neither the ECO stage's check nor its design repair saw them. The last repair of routing,
which takes the held ports, saw the net on estimated wires only. The ECO stage now frees the
held test inputs for its electrical check and its design repair (commit 0b02221). On a copy
of this run's routed database the stage found the 26 pins, resized two cells, and left none
over the limit in the router's timing (0.39 ns before).
