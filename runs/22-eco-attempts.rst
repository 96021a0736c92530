Tones-lost ECO: two ways of routing it
======================================

The ECO (specification, Tones-lost ECO) on the dev build of the spare-cell base (runs/20):
``eco/tones_lost.tcl`` found the read-data term and the taps by function, and the two
strip clusters nearest the read gate::

    ECO read gate u_aon/_2297_, term u_aon/_0856_, STATUS select u_aon/_0765_
    ECO spare clusters u_aon/spare_s1 at 13.4 um and u_aon/spare_s0 at 16.1 um
    ECO 12 spare cells rewired, 32 nets to route

Attempt 1: incremental routing of the whole layout
--------------------------------------------------

The 32 nets lost their wires between ``global_route -start_incremental`` and
``-end_incremental``, and ``detailed_route`` ran on the layout as it stood. It met one
violation in its first pass and cleared it by moving a neighbour: ``net5923``, the net of the
input buffer ``input6067`` beside cluster ``spare_s0``, got a new jog on M2 and M3. Sign-off's
frozen check counted 33 nets rerouted, with no cell added, removed, moved or resized; the
plan gives 32, so the ECO's goal would fail. Router timing after it: +15.2 ps setup, +1.1 ps
hold.

Attempt 2: the changed nets alone, every other net held
-------------------------------------------------------

The script writes the patched layout, then turns every other net that has wires into a
special net whose shapes are fixed (each wire shape and via copied as a special shape), and
routes only the 32 nets: global routing sees only them, and the detailed router treats the
rest as obstacles. It cleared 3 violations in its passes and ended with none.
``eco/splice_nets.py`` put the 32 nets' wiring into the patched layout, and
``eco/tones_lost_finish.tcl`` wrote the views from it. A comparison of the two DEFs net by
net found exactly the 32 planned nets changed, and sign-off's checks on it::

    PASS  frozen       6 of 6 items passed, 470 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 571 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  grid         9 of 9 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 506 s
    N/A   antenna      the kit has no antenna rules

The project's own checks on the ECO's views (``make checks LAYOUT=... SPARES_USED=12``) all
passed, the spare check with the 12 spares in use, and the equivalence checker proved the
ECO's netlist equal to the patched RTL (``make eco1-equiv``: ``Verdict: EQUIVALENT``).
Router timing through the new logic: +574 ps setup at SS (``data_addr[0]`` to
``hrdata[6]``) and +101 ps hold (``refused_busy`` to ``hrdata[6]``).

Attempt 2 is the ECO; the record run (runs/24) gives its sign-off figures.
