Release run of release 1.1
==========================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of commit
e75c095, which holds the record of runs/15 in runs/signoff.csv, with an empty build folder
and an empty home. It ran without a stop from 01:24 to 02:35: the whole flow 12 minutes, ``make
checks`` 1, the sign-off run 48 minutes at twelve jobs, then ``make handoff`` 10 minutes.
Three flow experiments of runs/17 ran beside it for part of that time, each on four
threads. The sign-off run gave ``SIGNOFF PASS`` with 29 checks passed, the release bars
applied; every figure equals the record of runs/15, so the layout was rebuilt bit for bit
from committed files. The flow inputs of e75c095 are those of the closing run's commit
0b02221.

Lines from the sign-off report::

    signoff run signoff/vercelli_sqrd.toml -j 12 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  slack        63 of 63 items passed, 984 s
    PASS  power        4 of 4 items passed, 1584 s
    PASS  gatesim      24 of 24 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 2046 s
    PASS  ir           3 of 3 items passed, 2082 s
    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  clocks       24 of 24 items passed, 2889 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=96093 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16675 wire_length_um=6.261e+05 power_mw=55.183 period_ns=0.889 setup_slack_ns=0.010259 hold_slack_ns=0.002631 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Items of the report (``report.json``)::

    slack setup/func/SS | 0.010259 ns (at least 0), det_ready to u_core/u_out_stream/skid_1[50]$_DFFE_PP_/D
    slack hold/func/FF | 0.002631 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    slack setup/func_swoff/SS | 0.010259 ns (at least 0), det_ready to u_core/u_out_stream/skid_1[50]$_DFFE_PP_/D
    slack hold/func_swoff/FF | 0.002631 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    slack setup/shift/SS | 7.6332 ns (at least 0), scan_in[5] to u_core/u_lane0/upd_k1_low[31]$_DFFE_PP_/SI
    slack hold/shift/FF | 0.002631 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    power total | 55.18 mW on the run test=workload, mode func, corner TT
    ir drop/VDD_AON | 1.46 % (at most 2.4), 10.2 mV at u_aon/u_inbuf1/u_macro (44.72, 29.664)
    ir drop/VDD_SW | 1.8911 % (at most 2.4), 13.2 mV at u_aon/clkbuf_leaf_58__0005_ (226.638, 6.75)
    ir drop/VSS | 1.5266 % (at most 2.4), 10.7 mV at u_aon/clkbuf_leaf_19__0005_ (52.326, 55.08)
    mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control | 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    goals power_mw | 55.183 (at most 70)
    goals synth_cells | 96093 (at most 1.052e+05)
    goals die_area_um2 | 40778 (at most 42500)

The two surviving mutants are those of runs/15: the reflector's front product row bit 58
stuck at 0 and the AHB slave's DROP_COUNT write-back bit 14 (verification document).

Own checks on the final views (``make checks``), all passing::

    CHECK 105532 cells: RVT 63630, LVT 30503, SLVT 11399 (10.8%, limit 35%)
    CHECK core 39893 um2, cells 16819 um2, macros 4448 um2, utilization 53.3% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2238 clock tree cells, 0 in the wrong power domain
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Hand-off (``make handoff``): nine views, each compared with the router's timing on the
routed database (``COMPARE PASS`` in all nine, 468 arcs, the largest difference 3.62 ps,
``det_data[0]`` late fall at the slow corner, within its 1% tolerance); ``SUPPLIES PASS``;
IR maps with the sign-off run's worst points (VDD_SW 13.24 mV, VDD_AON 10.22 mV, VSS 10.69
mV). The hand-off folder's contents list names commit e75c095.

Open, as in runs/15: ``det_ready`` into the detector skid at +10.3 ps against release 1.0's
+13.8 ps (``signoff/pending``; cause and attempts in runs/17).
