Spare-cell base of release 1.2
==============================

Run: the whole flow of commits 508d426 to e16d9cf (spare cells in the placement stage; the
RTL, constraints and other stages as release 1.1) in a build folder of its own, from the
synthesis, floorplan and grid of runs/18, which these commits do not change; then
``signoff run --only slack,electrical,clocks`` on its final layout, and the project's own
checks. Flow 14 minutes at four threads.

Spare cells
-----------

Three placement runs failed before the one that holds:

#. The placement stage connected supplies after the spares were marked dont_touch and
   stopped: ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
   u_aon/spare_s0_OAI22x1_0``. Spares now take their supplies when they are made.
#. On the grid alone, 168 always-on cells in the band above the input SRAMs (the west port
   buffers among them) were 20 to 26.6 um from the pocket's clusters, which had moved off
   the SRAMs into the channel between them: ``FAIL input6039 has no aon cluster within
   20 um``. Cells left beyond 17 um after the first placement now get a cluster of their
   own. The first version took cells that global placement had not yet brought into their
   domain (``no free rows near u_aon/u_iso/g_det[28]...``), and then a name that was taken;
   both were mended.
#. The fourth run placed them::

    SPARES grid 10 x 7, pitch 24.46 x 22.53 um
    SPARES u_aon/spare_p2_2 added for u_aon/rebuffer4579, 23.6 um from its nearest cluster
    SPARES u_aon/spare_p0_2 added for u_aon/_3470_, 22.6 um from its nearest cluster
    SPARES u_aon/spare_p0_0b added for u_aon/u_iso/g_ctrl[0].u_clamp/u_gate, 17.4 um from its nearest cluster
    SPARES 83 clusters of 2754 dbu width: strip 10, pocket 7, switched 66
    SPARES largest move from a grid point 10.2 um

The spare check on the final layout::

    CHECK spare clusters: pocket 7, strip 10, switched 66
    CHECK spare cells 180.3 um2 of 16837 um2 of standard cells, 1.07%
    CHECK spare cells in use: 0 (allowed 0)
    CHECK farthest switched cell from a switched cluster: 16.6 um (u_core/_158174_)
    CHECK farthest aon cell from a aon cluster: 15.4 um (rebuffer4561)
    CHECK PASSED

It was seen to fail on release 1.1's final layout (``no spare cells in the DEF``), on the
ECO's layout with no spare allowed in use (``12 spare cells in use, not 0``), and on the
grid above (reach).

The clock check then failed on the spare-cell layout: ``1647 drivers without parasitics``
(the spares' open outputs) and ``no rising clock edge`` at the 83 spare flops, whose clock
is tied low. Both are left out since commit e16d9cf, which passes with 746 port registers,
none outside 30 ps of their mean.

Timing
------

The spares change the placement, and with it the tree and the repairs. The ECO stage read
+3.9 ps setup and +1.3 ps hold and ended at +15.2 ps and +1.2 ps (503 nets routed again).
Sign-off's timing of the final layout::

    PASS  electrical   19 of 19 items passed, 1629 s
    PASS  slack        63 of 63 items passed, 1632 s
    setup func SS  +21.2 ps  det_ready to u_core/u_out_stream/skid_count[1]
    hold  func FF   +5.4 ps  det_ready to u_core/u_out_stream/skid_0[1]
    setup shift SS  +7.60 ns

func_swoff gave the same figures. ``det_ready`` into the skid now clears release 1.0's
+13.8 ps, so the open row of release 1.1 is closed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/18)
     - spare-cell base (this run)
   * - setup at SS, sign-off
     - +12.3 ps
     - +21.2 ps
   * - hold at FF, sign-off
     - +3.6 ps
     - +5.4 ps
   * - utilization placed / final
     - 51.8% / 53.3%
     - 52.2% / 53.7%
   * - cells after the flow
     - 105,533
     - 107,108
   * - SLVT share
     - 10.9%
     - 7.9%

Not run here: the rest of sign-off, which the record run (runs/23) makes. The netlist
simulations of ``make checks`` (scan, reset, isolation, memory BIST) passed.
