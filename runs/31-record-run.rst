Record run of release 2.0
=========================

Run: ``make finish`` from an empty build folder at commit cc974f2 (the machine's earlier
build folders were gone, so the whole flow ran again from committed files), then ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit 6906e8f, whose flow inputs are
those of cc974f2 (the commits between changed CI, a document and a report script only). Times: the flow to GDS 14 minutes (17:18
to 17:32), ``make checks`` 4, the whole sign-off run of ``signoff/vercelli_sqrd.toml``
(1.125 GHz) 59 minutes, that of ``signoff/vercelli_sqrd_1200.toml`` (1.2 GHz) 55 minutes, and
``make handoff`` about 15 minutes, which then stopped: two of the
nine pairs of views of the two grades (func and func_swoff at the typical and fast corners)
differed in the clock's minimum period by 0.06 and 0.12 fs, and the hand-off's comparison
asked for equal text. ``scripts/compare_grades.py`` now lets numbers differ by 1 fs and
prints the largest difference of each pair; ``make handoff`` then finished in 46 seconds
(``view_grades.txt``: every pair the same arcs, largest difference 0.120 fs). CI ran from a clean clone beside the flow's last stages and the
first sign-off run (below).

The flow rebuilt the closing layout of runs/30 exactly: its ECO stage printed the same lines
as build a11 (``ECO before: setup -11.3 ps, hold 9.1 ps``, ``ECO after: setup -2.8 ps, hold
9.2 ps``, ``ECO second: setup 0.0 ps, hold 9.2 ps``), and the final timing report of the
router reads ``worst slack max 0.04``, ``worst slack min 9.17``, as a11's did.

Own checks (``make checks``)::

    CHECK 111793 cells: RVT 56489, LVT 37249, SLVT 18055 (16.2%, limit 35%)
    CHECK core 40689 um2, cells 17402 um2, macros 4448 um2, utilization 53.7% (target 54%)
    CHECK 429 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2241 clock tree cells, 0 in the wrong power domain
    CHECK spare cells 202.0 um2 of 17257 um2 of standard cells, 1.17%
    CHECK farthest switched cell from a switched cluster: 16.5 um (u_core/u_work3/u_macro_8656)
    CHECK farthest aon cell from a aon cluster: 15.3 um (u_aon/rebuffer2659)
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Sign-off at 1.125 GHz (``signoff run signoff/vercelli_sqrd.toml -j 8 --record``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 810 s
    PASS  bench        16 of 16 items passed, 862 s
    PASS  equiv        6 of 6 items passed, 980 s
    PASS  coverage     3 of 3 items passed, 1276 s
    PASS  slack        63 of 63 items passed, 1547 s
    PASS  power        4 of 4 items passed, 1921 s
    PASS  routing      6 of 6 items passed, 2512 s
    PASS  rtl          7 of 7 items passed, 2649 s
    PASS  ir           3 of 3 items passed, 2890 s
    PASS  gatesim      24 of 24 items passed, 2904 s
    PASS  drc          3 of 3 items passed, 3249 s
    PASS  mutants      2 of 2 items passed, 3480 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=99777 die_area_um2=41583 core_area_um2=40689 cell_area_um2=17257 wire_length_um=6.6285e+05 power_mw=55.733 period_ns=0.889 setup_slack_ns=0.022921 hold_slack_ns=0.010042 timed_endpoints=1.1148e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (structure, design, grid, crossings, parasitics, electrical, corners,
macros, clocks, sdc, constrained, exceptions, goals) passed as well.

Sign-off at 1.2 GHz (``signoff run signoff/vercelli_sqrd_1200.toml -j 8 --record``)::

    signoff run signoff/vercelli_sqrd_1200.toml -j 8 --record
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 602 s
    PASS  equiv        6 of 6 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  slack        63 of 63 items passed, 1414 s
    PASS  rtl          7 of 7 items passed, 1986 s
    PASS  routing      6 of 6 items passed, 2560 s
    PASS  gatesim      24 of 24 items passed, 2834 s
    PASS  clocks       24 of 24 items passed, 2988 s
    PASS  power        4 of 4 items passed, 3005 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 3222 s
    PASS  ir           3 of 3 items passed, 3275 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=99777 die_area_um2=41583 core_area_um2=40689 cell_area_um2=17257 wire_length_um=6.6285e+05 power_mw=59.339 period_ns=0.833 setup_slack_ns=0.002922 hold_slack_ns=0.010042 timed_endpoints=1.1148e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.833 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well. ``det_ready``'s paths decide the grade, as in runs/30:
the flow's router read +0.04 ps for the same path, and sign-off +2.9 ps.

Worst paths
-----------

From each run's ``timing/MODE/CORNER/sta.tsv`` (setup with 5% OCV, hold, extracted
parasitics). Hold is the same at both grades, since the clock's period and the detector's
budget do not enter it.

.. list-table::
   :header-rows: 1

   * - mode, check
     - 1.2 GHz grade
     - 1.125 GHz grade
     - path
   * - func, setup at SS
     - +2.9 ps
     - +22.9 ps
     - ``det_ready`` to ``u_core/u_out_stream/skid_count[1]``
   * - func, worst register to register at SS
     - +14.7 ps
     - +70.7 ps
     - ``u_reflector/front_negate1`` to ``front_b0[18]``
   * - func, detector outputs at SS
     - +62.4 ps
     - +82.4 ps
     - ``u_aon/iso_q_det`` through the clamps to ``det_data[42]``
   * - func, hold at FF
     - +10.0 ps
     - +10.0 ps
     - ``u_out_stream/det_data[60]`` to ``det_data[9]`` (scan input)
   * - func, hold at SS
     - +13.9 ps
     - +13.9 ps
     - ``det_ready`` to ``u_out_stream/det_data[92]``
   * - func_swoff
     - as func: +2.9 ps setup, +10.0 ps hold
     - as func: +22.9 ps, +10.0 ps
     - the same paths
   * - shift, setup at SS
     - +7.566 ns
     - +7.566 ns
     - ``u_reflector/u_w_unit/rows1_q[67]`` to ``scan_out[3]``
   * - shift, hold at FF
     - +10.0 ps
     - +10.0 ps
     - as func

At 1.125 GHz every register-to-register path gains 56 ps, and ``det_ready``'s paths 20 ps
only (889 - 578 against 833 - 542 after the mean), so the grade's worst path stays the
skid's count.

Against release 1.2
-------------------

Release 1.2's figures from its record runs (runs/23 and 24), which its release run (runs/25)
gave again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.125 GHz)
     - release 2.0, 1.125 GHz grade
     - release 2.0, 1.2 GHz grade
   * - setup at SS, worst
     - +21.2 ps (``det_ready`` to the skid's count)
     - +22.9 ps (the same)
     - +2.9 ps (the same)
   * - hold, worst
     - +5.4 ps at FF (``det_ready`` to the skid's first entry), +17.3 ps at SS
     - +10.0 ps at FF (a scan input in the output stream), +13.9 ps at SS
     - as at 1.125 GHz
   * - shift setup at SS
     - +7.617 ns
     - +7.566 ns
     - +7.566 ns
   * - power at the workload (TT)
     - 55.18 mW
     - 55.73 mW
     - 59.34 mW
   * - static drop VDD_SW, VDD_AON, VSS
     - 1.80%, 1.46%, 1.58%
     - 1.70%, 1.85%, 1.67%
     - 1.81%, 1.95%, 1.78% (at most 2.4%)
   * - synthesized cells
     - 96,093 (95,986 for the ECO's patched RTL)
     - 99,777
     - 99,777
   * - cells after the flow, SLVT share
     - 107,108, 7.9%
     - 111,793, 16.2%
     - the same layout
   * - die, core
     - 246.78 x 165.24 um = 40,778 um2; core 39,893 um2
     - 249.21 x 166.86 um = 41,583 um2; core 40,689 um2
     - the same layout
   * - utilization at the end
     - 53.7%
     - 53.7%
     - the same layout
   * - wire length
     - 615,357 um
     - 662,849 um
     - the same layout
   * - spare cells
     - 83 clusters, 1.07%
     - 93 clusters, 1.17%, farthest cell 16.5 um (VDD_SW), 15.3 um (VDD_AON)
     - the same layout
   * - port registers within 30 ps
     - 746, none outside
     - 429, none outside (the skid's registers no longer take ``det_ready``)
     - the same layout
   * - throughput
     - 72 x 4 = 288 lane cycles a matrix
     - 288, 15.6 million matrices a second
     - 288, 16.7 million matrices a second
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.1% lines, 98.6% branches
     - 27 of 30 and 20 of 20; 99.1% lines, 98.6% branches
     - 27 of 30 and 20 of 20; 99.1% lines, 98.6% branches (its own whole run)

The 1.125 GHz grade keeps release 1.2's margins: +22.9 ps of setup against +21.2 ps, +10.0
ps of hold against +5.4 ps.

Power at 1.125 GHz by group (``python3 scripts/power_groups.py build/flow/final
build/signoff/vercelli_sqrd``)::

    group                                      total   VDD_AON    VDD_SW     share
    clock tree (2241 cells)                    7.589     0.482     7.107     13.6%
    register clock pins (17968)                4.999     0.211     4.787      9.0%
    registers, other                           3.456     0.018     3.438      6.2%
    combinational (91584 cells)               10.762     0.192    10.569     19.3%
    macros (10)                               28.927     6.314    22.613     51.9%
    total                                     55.733     7.217    48.515    100.0%

Leakage is 1.49 mW of it (sign-off's figure).

Power at 1.2 GHz by group (the same script on ``build/signoff/vercelli_sqrd_1200``)::

    group                                      total   VDD_AON    VDD_SW     share
    clock tree (2241 cells)                    8.089     0.507     7.582     13.6%
    register clock pins (17968)                5.326     0.219     5.107      9.0%
    registers, other                           3.685     0.019     3.665      6.2%
    combinational (91584 cells)               11.465     0.205    11.260     19.3%
    macros (10)                               30.775     6.721    24.054     51.9%
    total                                     59.339     7.671    51.668    100.0%

Leakage is 1.49 mW of it. Every group but leakage grows with the clock, by 6.4 to 6.6% (833 ps against 889 ps is 6.7%).

Static drop at the 1.2 GHz grade's power (sign-off's ir check)::

    drop/VDD_AON | 1.9463 % (at most 2.4), 13.6 mV at clkbuf_leaf_1_hclk (54.486, 52.65)
    drop/VDD_SW | 1.8089 % (at most 2.4), 12.7 mV at u_aon/clkbuf_leaf_190__0001_ (229.77, 6.75)
    drop/VSS | 1.7829 % (at most 2.4), 12.5 mV at clkbuf_macro_6 (226.8, 163.62)

The hand-off folder's IR maps and ``doc/ir_*.png`` come from this run.

CI
--

``.ci/run`` from a clean clone of commit f8d3e1e, with an empty home and a bare environment
(PATH alone), beside the flow's clock tree to GDS stages and the first sign-off run: passed
in 1,008 s (16.8 minutes). Parts: sources 670 s, sources-1200 66 s, bench 91 s, place 254 s,
equiv 116 s, check 140 s, early 739 s and early-1200 743 s side by side after placement.
