Release run of release 2.0
==========================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of commit
c5e0b92, which holds the records of runs/31 in runs/signoff.csv, with an empty build folder
and an empty home, from 19:44:54 to 21:37:52 without a stop (113 minutes): the flow to GDS 13
minutes (to 19:58:03), ``make checks`` 3, the whole sign-off run of
``signoff/vercelli_sqrd.toml`` (1.125 GHz) 42 minutes at twelve jobs (20:01:30 to 20:43:07),
that of ``signoff/vercelli_sqrd_1200.toml`` (1.2 GHz) 41 minutes (20:43:07 to 21:24:20), and ``make handoff``
14 (to 21:37:52). While it ran, single-threaded analyses of the record run's layout in another
folder (the power estimates of other modes with ``scripts/mode_power.tcl``, and their
checks) took one to three of the machine's 15 cores for about 25 minutes of the flow and the
first sign-off run.

Both runs gave ``SIGNOFF PASS`` with the release bars applied, and the record check of each
found every recorded figure equal to runs/31, so the layout was rebuilt exactly from
committed files. The ``lock`` check is not applicable in the clone, which has no lock beside
it; the record run checked it (3 of 3 items). This is release 2.0, tagged v2.0.

Own checks (``make checks``)::

    CHECK 111793 cells: RVT 56489, LVT 37249, SLVT 18055 (16.2%, limit 35%)
    CHECK core 40689 um2, cells 17402 um2, macros 4448 um2, utilization 53.7% (target 54%)
    CHECK 429 port registers, 0 outside 30 ps of their clock's mean
    CHECK spare cells 202.0 um2 of 17257 um2 of standard cells, 1.17%
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Sign-off at 1.125 GHz::

    signoff run signoff/vercelli_sqrd.toml -j 12 --release
    PASS  bench        16 of 16 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 698 s
    PASS  slack        63 of 63 items passed, 972 s
    PASS  power        4 of 4 items passed, 1428 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  routing      6 of 6 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 2039 s
    PASS  ir           3 of 3 items passed, 2072 s
    PASS  mutants      2 of 2 items passed, 2108 s
    PASS  rtl          7 of 7 items passed, 2397 s
    PASS  clocks       24 of 24 items passed, 2497 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=99777 die_area_um2=41583 core_area_um2=40689 cell_area_um2=17257 wire_length_um=6.6285e+05 power_mw=55.733 period_ns=0.889 setup_slack_ns=0.022921 hold_slack_ns=0.010042 timed_endpoints=1.1148e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks (placement, size, structure, design, grid, crossings, parasitics,
electrical, corners, macros, exceptions, constrained, sdc) passed as well.

Sign-off at 1.2 GHz::

    signoff run signoff/vercelli_sqrd_1200.toml -j 12 --release
    PASS  bench        16 of 16 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 761 s
    PASS  slack        63 of 63 items passed, 1099 s
    PASS  power        4 of 4 items passed, 1654 s
    PASS  rtl          7 of 7 items passed, 1958 s
    PASS  routing      6 of 6 items passed, 2006 s
    PASS  gatesim      24 of 24 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 2138 s
    PASS  ir           3 of 3 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  clocks       24 of 24 items passed, 2456 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=99777 die_area_um2=41583 core_area_um2=40689 cell_area_um2=17257 wire_length_um=6.6285e+05 power_mw=59.339 period_ns=0.833 setup_slack_ns=0.002922 hold_slack_ns=0.010042 timed_endpoints=1.1148e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.833 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks passed as well.

Hand-off (``make handoff IR_DIR=build/signoff/vercelli_sqrd_1200/ir``)::

    same arcs: vercelli_sqrd_func_slow.lib and vercelli_sqrd_func_1200_slow.lib (1.2 GHz grade), largest difference 0.000 fs (at most 1 fs)
    same arcs: vercelli_sqrd_func_typical.lib and vercelli_sqrd_func_1200_typical.lib (1.2 GHz grade), largest difference 0.120 fs (at most 1 fs)
    same arcs: vercelli_sqrd_func_fast.lib and vercelli_sqrd_func_1200_fast.lib (1.2 GHz grade), largest difference 0.060 fs (at most 1 fs)
    ...
    COMPARE PASS for each of the nine views (mode and corner) against the router's timing;
    largest difference 3.93 ps (det_data[0] early rise, func, slow corner)

The folder's listing (``contents.txt``) names commit c5e0b92 with no uncommitted change.
Against the hand-off folder of the record run, every file has the same bytes (SHA-256 in
both listings) except the GDS, of the same size, whose header holds the time it was written,
and the three IR pictures; the IR maps' worst-point tables are equal, and the pictures were
not compared further.
