First record run of release 1.1: always-on drop
===============================================

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of commit
133fc5e with an empty build folder and an empty home. The flow and ``make checks`` took 19
minutes together, with every own check passing (SLVT 8.1%, utilization 53.2%, 746 port registers
within 30 ps of their mean, scan shift through 10 chains of 17,869 flops, reset, isolation,
memory BIST). The sign-off run took 59 minutes at ten jobs and ended in ``SIGNOFF FAIL`` with
27 checks passed and one failed::

    PASS  slack        63 of 63 items passed, 1701 s
    PASS  power        4 of 4 items passed, 2102 s
    FAIL  ir           2 of 3 items passed, 3018 s
            fail drop/VDD_AON: 2.8503 % (at most 2.4), 20 mV at u_aon/clkbuf_5_1__f__0005_ (54.432, 54.81)
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=96093 die_area_um2=40778 power_mw=55.036 setup_slack_ns=0.008387 hold_slack_ns=0.002308
    SIGNOFF FAIL vercelli_sqrd (not signed off): 27 passed; failed: ir

Cause
-----

The worst point was a buffer of the switched clock at the north-east corner of the pocket.
The tree builder names the buffers below a gate after the gate's module, so the whole upper
tree of the switched clock, below the root gate in ``u_aon``, came out as ``u_aon/clkbuf_*``.
The flow put every new cell whose name starts with ``u_aon/`` into the always-on fence, so 104
buffers of the switched tree, levels 1 to 5 and a few leaves, stood in the pocket on
VDD_AON. They drew 1.69 mW there (VDD_AON 8.79 mW in all, against 7.31 mW in release 1.0), at
the end of the pocket farthest from the south bumps. Release 1.0's tree was named otherwise
and kept only its first buffer there. The own clock check had passed the layout, because it
judged tree cells by name too.

Fix
---

A new cell joins the always-on domain only when it drives an always-on pin, whatever its name
(commit 4048530). The clock check now judges buffers by what they clock and clock gates by
their module; run on this layout, it fails with 104 switched clock cells in the always-on
domain.

Other figures
-------------

Setup at SS was +8.4 ps (``u_core/u_loader/square_high`` to ``norm_value``), hold at FF +2.3
ps (``det_ready`` to the skid write pointer). In the router's timing of the final layout, with
the constraints read after the parasitics, ``det_ready`` into the skid registers had +11.3 ps
at SS, against +10.9 ps on release 1.0's final layout by the same commands. The clock gates'
enables met setup by 101.8 ps at SS and hold by 62.6 ps at FF in func. Power was 55.0 mW. The drop
was 2.85% on VDD_AON (failed), 1.49% on VDD_SW and 1.72% on VSS, whose worst point was also a
switched clock buffer in the pocket. The whole run took 78 minutes.

Not run
-------

The hand-off folder, which ``make signoff`` builds after a passing run.
