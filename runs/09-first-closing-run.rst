First closing run: own clock check and scan enable slew
=======================================================

Run: the whole flow from a clean build folder on commit 7e2fe43 (flow inputs as at 9737085),
``make checks``, then the sign-off command with ``--record`` on commit 9737085. The run was
stopped after 57 minutes, with 21 checks reported, once the two failures below had decided
the next flow change. The flow's own timing after routing was +6.0 ps setup and +3.2 ps
hold, and the ECO stage had nothing to repair.

Lines from the report::

    PASS  equiv        6 of 6 items passed, 1322 s
    FAIL  electrical   16 of 19 items passed, 1627 s
            fail slew/func/SS: 48 pins over; worst rebuffer533/A 0.3608 ns (at most 0.32), rebuffer549/A 0.3607 ns (at most 0.32)
    PASS  slack        63 of 63 items passed, 1636 s
            pass setup/func/SS: 0.009119 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
            pass hold/func/SS: 0.025895 ns (at least 0), ...
    PASS  power        4 of 4 items passed, 2850 s
            pass total: 81.3 mW on the run test=workload, mode func, corner TT
    PASS  ir           3 of 3 items passed, 3387 s
            pass drop/VDD_AON: 1.2071 % (at most 2.4), 8.45 mV at clkbuf_macro_2 (22.41, 50.49)
            pass drop/VDD_SW: 1.9557 % (at most 2.4), 13.7 mV at u_core/u_work2/u_macro (121.64, 68.16)
            pass drop/VSS: 1.7447 % (at most 2.4), 12.2 mV at clkbuf_macro_3 (210.87, 119.34)

Lock, placement, size, structure, design, grid, crossings, LVS, equivalence, parasitics,
corners, coverage, RTL, bench, power and drop passed. DRC, routing, gate simulation and
mutants had not reported when the run was stopped.

Slew misses
-----------

The 48 pins over the slew limit were all on the scan enable's tree (the SE pins of scan
flops and the buffers that feed them). The functional constraints hold ``scan_en`` at 0, and
repair leaves the nets of such ports alone unless told otherwise, so the tree kept the loads
that placement gave it. The last slew repair of routing and of the ECO stage now takes the
held ports too (commit 52faf7f).

Own clock check
---------------

``make checks`` stopped at the clock check::

    FAIL clk always-on skew 59.1 ps at slow, over 50 ps
    FAIL port register u_aon/iso_q_det$_SDFF_PP1_ is -40.2 ps from the mean of clk at slow
    FAIL port register u_aon/u_rst_det/release_q$_DFF_PN0_ is -41.1 ps from the mean of clk at slow
    FAIL clock cell clkbuf_10_3__f_clk (switched) stands in the wrong power domain
    FAIL clock cell clkbuf_leaf_10_clk (switched) stands in the wrong power domain

The two registers that drive the detector clamps' enable had been clocked two buffers nearer
the root (runs/07), as their path to the detector pins needs, and that took them out of the
port register window, and left the two buffers of their old branch clocking nothing. The
sign-off command allows registers clocked apart for pin timing when they are listed, so they
are listed under ``[[timing.offset]]`` with the reason, the clock check leaves them out of the
window and the skew and requires them ahead of the mean instead, and the clock tree step
removes buffers left without a load (commit 52faf7f). The netlist simulations (scan shift,
reset, isolation, memory BIST) passed on this layout when run on their own.

An attempt to choose the number of buffers from the estimated arrivals instead was tried on
a side build and dropped: three buffers up put a long wire on the register's clock pin, whose
slow edge added 40 ps to the register's own delay.
