Second closing run of release 1.1
=================================

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit
d9b9917, with an empty build folder and an empty home, from 03:01 to 04:06 without a stop:
the whole flow 14 minutes, ``make checks`` 1, the sign-off run 41 minutes at twelve jobs,
``make handoff`` 8. It differs from runs/15 only in the ECO stage, which aims setup at 15 ps
with the router's price of period in area raised (runs/17, attempt 4; commits 3c7846e and
d9b9917). The stages up to routing gave the same databases as runs/15 (the ECO stage read
the same -1.5 ps setup and +2.1 ps hold before its repair). ``SIGNOFF PASS`` with 28 checks
passed; the record went to runs/signoff.csv (commit 5d60e9c).

Lines from the sign-off report::

    PASS  slack        63 of 63 items passed, 948 s
    PASS  power        4 of 4 items passed, 1591 s
    PASS  ir           3 of 3 items passed, 2035 s
    PASS  mutants      2 of 2 items passed, 2264 s
    PASS  clocks       24 of 24 items passed, 2455 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=96093 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16675 wire_length_um=6.2612e+05 power_mw=55.184 period_ns=0.889 setup_slack_ns=0.012263 hold_slack_ns=0.003556 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the report (``report.json``)::

    slack setup/func/SS | 0.012263 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack hold/func/FF | 0.003556 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    slack setup/func_swoff/SS | 0.012263 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack hold/func_swoff/FF | 0.003556 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    slack setup/shift/SS | 7.6318 ns (at least 0), scan_in[5] to u_core/u_lane0/upd_k1_low[31]$_DFFE_PP_/SI
    slack hold/shift/FF | 0.003556 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    power total | 55.18 mW on the run test=workload, mode func, corner TT
    ir drop/VDD_AON | 1.46 % (at most 2.4), 10.2 mV at u_aon/u_inbuf1/u_macro (44.72, 29.664)
    ir drop/VDD_SW | 1.8914 % (at most 2.4), 13.2 mV at u_aon/clkbuf_leaf_58__0005_ (226.638, 6.75)
    ir drop/VSS | 1.5269 % (at most 2.4), 10.7 mV at u_aon/clkbuf_leaf_19__0005_ (52.326, 55.08)
    mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control | 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    goals power_mw | 55.184 (at most 70)
    goals synth_cells | 96093 (at most 1.052e+05)
    goals die_area_um2 | 40778 (at most 42500)

Own checks on the final views (``make checks``), all passing::

    CHECK 105533 cells: RVT 63605, LVT 30453, SLVT 11475 (10.9%, limit 35%)
    CHECK core 39893 um2, cells 16819 um2, macros 4448 um2, utilization 53.3% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2238 clock tree cells, 0 in the wrong power domain
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

The flow's own timing after the ECO stage was +9.3 ps setup and +2.4 ps hold; its repair
resized 148 cells.

Hand-off (``make handoff``): ``COMPARE PASS`` in all nine views (468 arcs, the largest
difference 3.62 ps, ``det_data[0]`` late fall at the slow corner, within its 1% tolerance),
``SUPPLIES PASS``, IR maps with the run's worst points (VDD_SW 13.24 mV, VDD_AON 10.22 mV,
VSS 10.69 mV). The layout picture and the IR maps in ``doc/`` are from this run.

Against runs/15
---------------

================================  ====================  ====================
figure                            runs/15               this run
================================  ====================  ====================
setup at SS (func, func_swoff)    +10.3 ps (skid_1)     +12.3 ps (skid_count)
hold at FF                        +2.6 ps               +3.6 ps
setup in shift                    +7.63 ns              +7.63 ns
power at the workload (TT)        55.18 mW              55.18 mW
drop VDD_SW, VDD_AON, VSS         1.89, 1.46, 1.53%     1.89, 1.46, 1.53%
cells after the flow              105,532               105,533
SLVT share                        10.8%                 10.9%
utilization at the end            53.3%                 53.3%
================================  ====================  ====================

Against release 1.0 (runs/10), ``det_ready`` into the skid still misses +13.8 ps by 1.5 ps,
and stays open in ``signoff/pending``; the rest of the comparison with release 1.0 is that
of runs/15.
