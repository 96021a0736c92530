Record run of the tones-lost ECO
================================

Run: the steps of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the record build
of runs/23 (commit e16d9cf, empty home), one by one: ``make eco1`` (patched tree, its
synthesis and the ECO's layout, 4 minutes, during the frozen design's sign-off run),
``make checks`` on the ECO's views with the 12 spares in use (6 minutes, all passing), the
whole sign-off run of ``signoff/vercelli_sqrd_eco1.toml`` with ``--record`` (10:06 to
10:49, 43 minutes at twelve jobs, alone), then ``make handoff`` from the ECO's views. The
ECO's database is byte for byte that of the dev build of runs/22 (attempt 2).
``SIGNOFF PASS`` with 29 checks passed; the record went to runs/signoff.csv.

The ECO
-------

::

    ECO read gate u_aon/_2297_, term u_aon/_0856_, STATUS select u_aon/_0765_
    ECO spare clusters u_aon/spare_s1 at 13.4 um and u_aon/spare_s0 at 16.1 um
    ECO 12 spare cells rewired, 32 nets to route
    ECO 117397 nets held as fixed shapes
    splice: 32 nets rewired into build/flow/eco1/layout/spliced.def

Rerouted nets: the 12 new ones (``eco1_zero_0`` to ``eco1_zero_5``, ``eco1_zero_low``,
``eco1_zero_high``, ``eco1_zero_top``, ``eco1_all_zero``, ``eco1_keep``, ``eco1_term``), the
QN nets of the 16 DROP_COUNT flops (``u_aon/_0016_`` to ``u_aon/_0031_``), the STATUS select
``u_aon/_0765_``, the term ``u_aon/_0856_``, and the tie nets ``u_aon/spare_s0_tielo`` and
``u_aon/spare_s1_tielo``. The region (``doc/eco_region.png``): spares in use in magenta,
the changed nets' wiring by layer.

.. image:: ../doc/eco_region.png

Lines from the sign-off report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 678 s
    PASS  frozen       6 of 6 items passed, 690 s
    PASS  slack        63 of 63 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 1748 s
    PASS  power        4 of 4 items passed, 1785 s
    PASS  routing      6 of 6 items passed, 2090 s
    PASS  rtl          7 of 7 items passed, 2156 s
    PASS  ir           3 of 3 items passed, 2174 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=95986 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16837 wire_length_um=6.1561e+05 power_mw=55.184 period_ns=0.889 setup_slack_ns=0.021166 hold_slack_ns=0.005415 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check and the ECO's goals::

    frozen ports | 0 changes
    frozen pins | 0 changes
    frozen pin_order | 0 changes
    frozen outline | 0 changes
    frozen base_layers | 0 changes
    frozen clock_tree | 0 changes
    goals cells_added | 0 (at most 0)
    goals cells_removed | 0 (at most 0)
    goals cells_moved | 0 (at most 0)
    goals cells_resized | 0 (at most 0)
    goals nets_rerouted | 32 (at most 32)

Worst paths, the same in func and func_swoff::

    slack setup/func/SS | 0.021166 ns, det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack hold/func/FF | 0.005415 ns, det_ready to u_core/u_out_stream/skid_0[1]$_DFFE_PP_/D
    slack hold/func/SS | 0.017344 ns, det_ready to u_core/u_out_stream/skid_2[7]$_DFFE_PP_/D
    slack setup/func/FF | 0.13705 ns, det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack setup/shift/SS | 7.6165 ns, scan_in[4] to u_core/u_lane0/upd_k2_high[12]$_DFFE_PP_/SI
    slack hold/shift/FF | 0.005415 ns, det_ready to u_core/u_out_stream/skid_0[1]$_DFFE_PP_/D
    power total | 55.18 mW on the run test=workload, mode func, corner TT
    ir drop/VDD_AON | 1.459 % (at most 2.4), 10.2 mV at clkbuf_0_clk (2.97, 54.81)
    ir drop/VDD_SW | 1.7971 % (at most 2.4), 12.6 mV at u_aon/clkbuf_leaf_54__0005_ (215.082, 6.75)
    ir drop/VSS | 1.5849 % (at most 2.4), 11.1 mV at u_aon/clkbuf_leaf_10__0005_ (47.358, 55.08)
    coverage lines | 99.139 % (at least 90), 1612 of 1626 covered
    coverage branches | 98.553 % (at least 90), 681 of 691 covered
    mutants all | 93.333 % (at least 85), 28 of 30 caught
    mutants control | 100 % (at least 70), 20 of 20 caught

Sign-off times every path of hclk through the new logic at SS and FF in all three modes and
reports the worst of each; none of them is among the worst. In the router's timing of the
ECO's layout (``new_logic.rpt``), the new logic's worst paths are::

    setup SS  +573.3 ps  u_aon/u_ahb/data_addr[0] to hrdata[6], through eco1_term
    hold  FF  +100.0 ps  u_aon/u_ahb/refused_busy to hrdata[6], through eco1_term
    setup SS  +705.0 ps  u_aon/u_ahb/data_addr[5] to hrdata[6], through eco1_keep
    hold  FF  +146.8 ps  u_aon/u_ahb/drop_count[14] to hrdata[6], through eco1_all_zero

The mutant survivors are those of the frozen design. The patched bench's run in sign-off
includes the tones-lost checks of the sleep run (verification document).

Own checks on the ECO's views (``make checks LAYOUT=build/flow/eco1/layout
SPARES_USED=12``), all passing::

    CHECK spare cells in use: 12 (allowed 12)
    CHECK farthest switched cell from a switched cluster: 16.6 um (u_core/_158174_)
    CHECK farthest aon cell from a aon cluster: 15.4 um (rebuffer4561)
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

The equivalence checker proved the ECO's netlist equal to the patched RTL
(``make eco1-equiv``, dev build, ``Verdict: EQUIVALENT``). Against the frozen RTL, a bad
input for that check, it found no proof within its 1,500 s budget and ended
``INCONCLUSIVE (exit 2)``, which fails.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/18)
     - frozen design (runs/23)
     - ECO (this run)
   * - setup at SS, hold at FF
     - +12.3 ps, +3.6 ps
     - +21.2 ps, +5.4 ps
     - +21.2 ps, +5.4 ps
   * - power at the workload, TT
     - 55.18 mW
     - 55.18 mW
     - 55.18 mW
   * - drop VDD_SW, VDD_AON, VSS
     - 1.89, 1.46, 1.53%
     - 1.80, 1.46, 1.58%
     - 1.80, 1.46, 1.58%
   * - synthesized cells
     - 96,093
     - 96,093
     - 95,986 (patched RTL)
   * - wire length
     - 626,122 um
     - 615,357 um
     - 615,611 um
   * - spare cells in use
     - none
     - 0
     - 12

The hand-off from the ECO's views did not end in this build: the machine was shut down
while it ran, and the build folder went with it. The hand-off of the ECO's views, with its
comparison and supply checks, is recorded by the release run (runs/25).
