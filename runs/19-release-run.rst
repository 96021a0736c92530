Release run of release 1.1
==========================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of commit
5d60e9c, which holds the record of runs/18 in runs/signoff.csv, with an empty build folder
and an empty home, from 04:04 without a stop: the whole flow 11 minutes, ``make checks`` 1,
the sign-off run 51 minutes at twelve jobs, then ``make handoff`` 11 (beside a CI run), ending at 05:18. The sign-off run
gave ``SIGNOFF PASS`` with 29 checks passed, the release bars applied, and every figure
equals the record of runs/18, so the layout was rebuilt exactly from committed files. The
flow inputs of 5d60e9c are those of runs/18's commit d9b9917. This is release 1.1, tagged
v1.1 on the commit that records this run.

Lines from the sign-off report::

    signoff run signoff/vercelli_sqrd.toml -j 12 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  slack        63 of 63 items passed, 1553 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  power        4 of 4 items passed, 1787 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  ir           3 of 3 items passed, 2207 s
    PASS  mutants      2 of 2 items passed, 2271 s
    PASS  clocks       24 of 24 items passed, 3071 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=96093 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16675 wire_length_um=6.2612e+05 power_mw=55.184 period_ns=0.889 setup_slack_ns=0.012263 hold_slack_ns=0.003556 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Items of the report (``report.json``), the worst path of each mode::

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

The two surviving mutants are those of runs/15 and runs/18: the reflector's front product
row bit 58 stuck at 0 and the AHB slave's DROP_COUNT write-back bit 14 (verification
document).

Own checks on the final views (``make checks``), all passing::

    CHECK 105533 cells: RVT 63605, LVT 30453, SLVT 11475 (10.9%, limit 35%)
    CHECK core 39893 um2, cells 16819 um2, macros 4448 um2, utilization 53.3% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2238 clock tree cells, 0 in the wrong power domain
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Hand-off (``make handoff``): ``COMPARE PASS`` in all nine views (468 arcs, the largest
difference 3.62 ps, ``det_data[0]`` late fall at the slow corner, within its 1% tolerance),
``SUPPLIES PASS``, IR maps with the run's worst points (VDD_SW 13.24 mV, VDD_AON 10.22 mV,
VSS 10.69 mV). The hand-off folder's contents list names commit 5d60e9c.

Release 1.0 and 1.1
-------------------

=======================================  =======================  =======================
figure                                   release 1.0 (runs/10)    release 1.1 (this run)
=======================================  =======================  =======================
power at the workload, TT                82.1 mW                  55.2 mW
VDD_SW, VDD_AON                          74.8, 7.3 mW             48.1, 7.1 mW
synthesized cells                        111,574                  96,093
clock gates                              9                        788
standard cell area in synthesis          15,618 um2               14,399 um2
die                                      42,396 um2               40,778 um2
utilization placed, at the end           52.9%, 53.6%             51.8%, 53.3%
setup at SS (sign-off)                   +13.8 ps                 +12.3 ps
hold at FF (sign-off)                    +6.1 ps                  +3.6 ps
setup in shift at SS                     +7.56 ns                 +7.63 ns
drop VDD_SW, VDD_AON, VSS                1.97, 1.20, 1.75%        1.89, 1.46, 1.53%
SLVT share                               5.9%                     10.9%
coverage, lines and branches             99.4%, 98.7%             99.1%, 98.6%
mutants, all and control                 28/30, 19/20             28/30, 20/20
release sign-off run                     59 min at ten jobs       51 min at twelve jobs
=======================================  =======================  =======================

Power by group (runs/15, whose logic and power equal this run's; mW, TT, the workload):
clock tree 11.07 to 7.19, register clock pins 22.45 to 5.57, registers' other power 4.30 to
3.48, combinational 15.34 to 10.03, SRAMs 28.93 to 28.92.

Open: ``det_ready`` into the detector skid, +12.3 ps against release 1.0's +13.8 ps
(``signoff/pending``; cause and attempts in runs/17).
