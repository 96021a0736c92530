Detector port registers behind a gate
=====================================

The third attempt attacked the clock: the 107 detector port registers behind a clock gate of
their own (commit 791ef6c), ``u_port_gate`` of the output stream, whose enable
``!rst_n || det_valid || skid_count != 0 || arrive_valid`` opens in every cycle in which
the registers may load and does not wait for ``det_ready``; the registers keep
``det_ready``'s select as a multiplexer. With the gate shut ``det_valid`` is low and no beat
is held or arriving, so the registers would hold anyway: the gate is exact, and the bench
passes every run. Otherwise the tree of runs/28. Whole flow to GDS, in a build of its own.

Synthesis missed by 82 ps by its estimate, 98,835 cells. In the router's timing::

    place   setup +16.8 ps (ideal clocks)
    route   setup  +4.0 ps, hold +3.8 ps (extracted)
    eco     setup  +4.1 ps, hold +3.7 ps
    final   setup +4.14 ps, hold +3.72 ps

Sign-off's timing of the 1.2 GHz grade (``signoff run signoff/vercelli_sqrd_1200.toml -D
flow=build/a3 --only slack,clocks,electrical``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed

    func SS setup  +5.5 ps  det_ready to u_core/u_out_stream/skid_count[1]
    func FF hold   +2.2 ps  det_ready to u_core/u_out_stream/skid_count[0]
    shift SS setup +7.617 ns

func_swoff gave the same figures as func. The port registers now meet ``det_ready``'s hold
by +3.3 ps and more at FF; the worst hold path ends at the skid's count, which is still
behind clock buffers alone. The own checks on this layout: SLVT 13.7% of 111,207 cells,
427 port registers within 30 ps of their clock's mean (clock check), spare cells 94 clusters,
1.19% of the cell area, farthest cell 16.2 um (switched) and 15.5 um (always-on) from its
cluster; the utilization check failed, at 54.0% (the check allows 50 to 54%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 833 ps (runs/26)
     - free placement (runs/27)
     - clamp block (runs/28)
     - port gate (this run)
   * - setup at SS, 1.2 GHz
     - -43.3 ps (router)
     - -163.7 ps (router, after the tree)
     - -1.8 ps (router); met in sign-off
     - +4.1 ps (router), +5.5 ps (sign-off)
   * - hold at FF
     - +1.2 ps (router)
     - not routed
     - -11.3 ps (router), -12.4 ps (sign-off)
     - +3.7 ps (router), +2.2 ps (sign-off)
   * - cells after the flow
     - 107,108
     - not routed
     - 109,445
     - 111,207

The grade closes here in sign-off's timing, and the three attacks of the plan each did their
part: the cells at 833 ps closed the datapath, the clamp block the detector outputs, and the
gate ``det_ready``'s hold. Two things remained for the closing layout: the outline, whose
growth factor the next build takes from this run (19,057 to 21,766 um2, 54.0% at the end),
and hold. The 1.125 GHz grade must keep release 1.2's +5.4 ps of hold, and hold does not
depend on the period. In the next build (same tree with the new outline, build a4) the skid's
pointers and count and the always-on ``tone_out`` flop, the other endpoints of ``det_ready``
behind clock buffers alone, stood 47 to 50 ps after the mean at FF and missed hold by up to
11.0 ps in the router. So they take the port gate's clock and a gate of their own (commit
def7a4f), and the ECO stage aims hold at 8 ps (commit a7341b9), since sign-off read
``det_ready``'s hold 1.5 ps below the router here.

Not run on this layout: the 1.125 GHz grade, the netlist simulations, the rest of sign-off.
