Closing run of release 1.1
==========================

Run: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit
0b02221, with an empty build folder and an empty home. The flow took 17 minutes and ``make
checks`` 2, and every own check passed. The make command was then stopped by mistake two
minutes into the sign-off run, so the sign-off step was started again by hand on the same
build, with the same flags (``signoff run signoff/vercelli_sqrd.toml -j 12 --record``), and
the hand-off folder after it (``make handoff``). The hand-off's supply check first failed on
the 104 switched clock buffers that the tree builder names ``u_aon/clkbuf_*``, which now
stand on VDD_SW as intended; with the check judging them as clock buffers (commit b4490f2),
``SUPPLIES PASS``, and every view passed its comparison (largest 3.6 ps, ``det_data[0]``
late fall, within 1%). The sign-off run took 53 minutes and gave ``SIGNOFF PASS`` with 28 checks passed.

Lines from the sign-off report::

    PASS  electrical   19 of 19 items passed, 1281 s
    PASS  slack        63 of 63 items passed, 1300 s
            pass setup/func/SS: 0.010259 ns (at least 0), det_ready to u_core/u_out_stream/skid_1[50]$_DFFE_PP_/D
            pass hold/func/FF: 0.002631 ns (at least 0), det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    PASS  power        4 of 4 items passed, 1758 s
            pass total: 55.18 mW on the run test=workload, mode func, corner TT
    PASS  ir           3 of 3 items passed, 2287 s
            pass drop/VDD_AON: 1.46 % (at most 2.4), 10.2 mV at u_aon/u_inbuf1/u_macro (44.72, 29.664)
            pass drop/VDD_SW: 1.8911 % (at most 2.4), 13.2 mV at u_aon/clkbuf_leaf_58__0005_ (226.638, 6.75)
            pass drop/VSS: 1.5266 % (at most 2.4), 10.7 mV at u_aon/clkbuf_leaf_19__0005_ (52.326, 55.08)
    PASS  mutants      2 of 2 items passed, 2574 s
            pass all: 93.333 % (at least 85), 28 of 30 caught
            pass control: 100 % (at least 70), 20 of 20 caught
    PASS  clocks       24 of 24 items passed, 3176 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=96093 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16675 power_mw=55.183 setup_slack_ns=0.010259 hold_slack_ns=0.002631
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the final views (``make checks``)::

    CHECK 105532 cells: RVT 63630, LVT 30503, SLVT 11399 (10.8%, limit 35%)
    CHECK core 39893 um2, cells 16819 um2, macros 4448 um2, utilization 53.3% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2238 clock tree cells, 0 in the wrong power domain
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

The flow's own timing after the ECO stage was +5.3 ps setup and +1.8 ps hold. The ECO stage
found the 26 scan enable pins of runs/14 over the slew limit and repaired them.

Worst paths
-----------

Sign-off's worst path of each mode::

    setup func SS: 0.010259 ns, det_ready to u_core/u_out_stream/skid_1[50]$_DFFE_PP_/D
    hold func FF: 0.002631 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    hold func SS: 0.023039 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    setup func_swoff SS: 0.010259 ns, det_ready to u_core/u_out_stream/skid_1[50]$_DFFE_PP_/D
    hold func_swoff FF: 0.002631 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    hold func_swoff SS: 0.023039 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    setup shift SS: 7.6332 ns, scan_in[5] to u_core/u_lane0/upd_k1_low[31]$_DFFE_PP_/SI
    hold shift FF: 0.002631 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D
    hold shift SS: 0.023039 ns, det_ready to u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D

The two switched buffers named ``u_aon/clkbuf_*`` at the worst drop points stand in the
switched region on VDD_SW; the tree builder names them after the root gate.

In the router's timing (``make gate-timing``), the clock gates' enables meet setup by 70.0
ps at SS (a register file's write gate) and hold by 65.5 ps at FF (the register slave's gate
on hclk, 73.3 ps on clk). ``det_ready`` into the detector skid has +5.3 ps at SS, against
+10.9 ps on release 1.0's final layout by the same commands, so this path did get worse and
stands open in ``signoff/pending``.

Release 1.0 and 1.1
-------------------

=======================================  =======================  =======================
figure                                   release 1.0 (runs/10)    release 1.1 (runs/15)
=======================================  =======================  =======================
power at the workload, TT                82.1 mW                  55.2 mW
VDD_SW, VDD_AON                          74.8, 7.3 mW             48.1, 7.1 mW
synthesized cells                        111,574                  96,093
clock gates                              9                        788
hold multiplexers (runs/11 counting)     9,221                    863
standard cell area in synthesis          15,618 um2               14,399 um2
die                                      42,396 um2               40,778 um2
utilization placed, at the end           52.9%, 53.6%             51.8%, 53.3%
clock tree cells                         891                      2,238
setup at SS (sign-off)                   +13.8 ps                 +10.3 ps
hold at FF (sign-off)                    +6.1 ps                  +2.6 ps
drop VDD_SW, VDD_AON, VSS                1.97, 1.20, 1.75%        1.89, 1.46, 1.53%
SLVT share                               5.9%                     10.8%
coverage, lines and branches             99.4%, 98.7%             99.1%, 98.6%
mutants, all and control                 28/30, 19/20             28/30, 20/20
sign-off run                             93 min at six jobs       53 min at twelve jobs
=======================================  =======================  =======================

Power by group
--------------

``scripts/power_groups.py`` on this run, grouped as in runs/11 (mW, TT, the workload)::

    group                                      total   VDD_AON    VDD_SW     share
    clock tree (2238 cells)                    7.191     0.397     6.795     13.0%
      leaf buffers (1179)                      2.914     0.118     2.796      5.3%
      clock gates (788)                        0.594     0.012     0.582      1.1%
    register clock pins (17875)                5.567     0.212     5.355     10.1%
    registers, other                           3.476     0.018     3.457      6.3%
    combinational (85419 cells)               10.030     0.152     9.878     18.2%
    macros (10)                               28.918     6.314    22.604     52.4%
    CHECK groups 55.183 mW, sign-off total 55.183 mW, difference -0.000% (limit 0.5%): PASS

Against release 1.0 (runs/11): clock tree 11.07 to 7.19 mW, register clock pins 22.45 to
5.57 mW, registers' other power 4.30 to 3.48 mW, combinational 15.34 to 10.03 mW, SRAMs 28.93
to 28.92 mW. The gates themselves draw 0.59 mW. 867 registers keep a hold multiplexer, most of
them the detector skid and port registers and groups under four bits.

Not run
-------

The release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the commit
that holds this record) was not made: it takes about 80 minutes, and this record ended too
late in the working session to finish it.
