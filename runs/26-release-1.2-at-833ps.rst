Release 1.2 at 833 ps
=====================

The plan of the 1.2 GHz grade starts from release 1.2's routed layout (the ECO's views of the
release run, runs/25) timed with the 1.2 GHz constraints, ``constraints/func_1200.sdc``, in
the router's timer on the layout's own parasitics, setup at SS and hold at FF
(``make endpoint-slack`` with ``ENDPOINT_DB`` and ``ENDPOINT_SPEF`` on that layout). Release
1.2's RTL was also synthesized at 833 ps.

::

    worst slack max -43.33
    worst slack min 1.21
    tns max -29895.15

1,684 endpoints miss setup. Grouped by unit and register (``scripts/group_endpoints.py``),
the worst of each unit::

    u_core/u_lane: worst -43.3 ps, 993 endpoints failing
          -43.3    41 of 41    u_core/u_lane*/o_coef_ab -> u_core/u_lane*/upd_k2_low
          -43.0    49 of 49    u_core/u_lane*/b_coef_a -> u_core/u_lane*/dot_k1_high
          -42.5   112 of 112   u_core/u_lane*/upd_m_d -> u_core/u_lane*/out_im
    u_core/u_reflector: worst -43.0 ps, 548 endpoints failing
          -43.0    53 of 53    u_core/u_reflector/scale_a3 -> u_core/u_reflector/u_w_unit/rows3_q
          -41.0    56 of 56    u_core/u_reflector/front_b0 -> u_core/u_reflector/u_front_unit/rows0_q
    u_core/u_loader: worst -42.5 ps, 85 endpoints failing
          -42.5    65 of 65    u_core/u_loader/square_low -> u_core/u_loader/norm_value
    u_core/u_work: worst -32.0 ps, 11 endpoints failing
          -32.0     8 of 8     u_core/u_unloader/rd_valid -> u_core/u_work*/u_macro/raddr_in
    u_core/u_scheduler: worst -8.5 ps, 3 endpoints failing
    u_core/u_out_stream: worst -6.0 ps, 44 endpoints failing
           -6.0     9 of 10    det_ready -> u_core/u_out_stream/skid_2

The scheduler's ``loop_slot`` into the reflector's least-norm select (offset 0 of the loop)
misses by 37.6 ps on 40 endpoints and is listed under the reflector. The detector outputs
meet by +0.3 ps, with the clamp enables clocked early as in release 1.2. The 788 clock
gates' enables meet by +35.0 ps at SS and +59.8 ps of hold at FF (``make gate-timing`` on
release 1.2's final layout with the 1.2 GHz constraints).

Every datapath stage misses by 30 to 43 ps, the loop's stages as much as the others. The
worst paths show the reason: release 1.2 was repaired to just meet 889 ps, so every stage
sits at about the same depth, and the clock paths below the common part of the tree (about
200 ps on each side) cost about 20 ps of the 5% derates. The stage table and the budgets are
in the specification (1.2 GHz grade).

Synthesis of release 1.2's RTL at 833 ps::

    Note: [FLOW-040] 98357 cells, 17875 of them registers, area 18953.7; the clock of 833 ps
    is missed by 90 ps, at clk, by an estimate of the layout

At 889 ps the same estimate missed by 70 ps, and the layout then met the clock; the estimate
is pessimistic by about 75 ps against the routed layout.

Not run on this layout: sign-off's own timing, func_swoff and shift.
