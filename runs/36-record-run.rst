Record run of release 2.1
=========================

Run: ``make finish`` from an empty build folder at commit 0c0677d (release 2.1's RTL), with
the ECO stage redone at each later commit of its script (b623e89, 9087afd and 4bfb8ae), then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` at commit 4bfb8ae. A stage is redone
whenever the content of one of its inputs changes, so the layout is the one that the
committed files give from an empty folder. Times: the flow to GDS 16 minutes (23:45 to
00:01), the ECO stage and the final views about 6 minutes each time, ``make checks`` 4, the
whole sign-off run of ``signoff/vercelli_sqrd.toml`` (1.125 GHz) 43 minutes, that of
``signoff/vercelli_sqrd_1200.toml`` (1.2 GHz) 44 minutes, and ``make handoff`` about 15.

A first record run at commit 1bd2097 failed the clock check at 1.125 GHz and was stopped::

    FAIL  clocks       21 of 24 items passed, 2591 s
            fail slew/func/TT: 62.616 ps (at most 60), u_aon/u_rst_det/release_q$_DFF_PN0_/CLK; 2 of 15526 pins over

The detector clamps' isolation and reset-release flops hang two buffers nearer the clock
root, on a tree net whose driver stands at x = 85 um and whose loads run along the strip to
x = 232 um, where the two flops stand at its far end. On release 2.0's longer outline the
same net had passed. The ECO stage now gives the two flops a BUFx12f of their own beside
that tree buffer, fed from its input, so the long wire leaves the tree net and keeps its
depth. A buffer beside the flops fed from the same net cost the detector outputs their
margin (-0.8 ps in the router), and one fed a level higher loaded that level's net with
the wire, which moved the always-on branch (-18.6 ps on ``est_valid`` in the first round,
hold +2.0 ps after the second). The own reading at TT fell from 58.5 to 48.8 ps; sign-off's
clock slew is 55.2 ps.

The ECO stage of the record run::

    ECO before: setup -0.7 ps, hold 4.1 ps
    ECO 2 clamp enable flops clocked through u_aon/clamp_clock18861 beside u_aon/clkbuf_10_0_0_clk, from clknet_9_5_0_clk
    ECO hold mend at u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D: hold 4.1 ps, setup 28.1 ps
    ECO after: setup 1.9 ps, hold 6.3 ps

Own checks (``make checks``)::

    CHECK 102726 cells: RVT 53158, LVT 37534, SLVT 12034 (11.7%, limit 35%)
    CHECK core 38198 um2, cells 15751 um2, macros 4448 um2, utilization 52.9% (target 54%)
    CHECK 428 port registers, 0 outside 30 ps of their clock's mean
    CHECK spare cells 180.3 um2 of 15610 um2 of standard cells, 1.16%
    SCAN SHIFT PASS: 10 chains, 15520 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Sign-off::

    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vercelli_sqrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========  ===========  ===========  ===========
figure                                 2.0, 1.2     2.0, 1.125   2.1, 1.2     2.1, 1.125
=====================================  ===========  ===========  ===========  ===========
standard-cell area, um^2               17,257.2     17,257.2     15,609.5     15,609.5
die, um^2                              41,583.2     41,583.2     39,064.6     39,064.6
setup at SS                            +2.9 ps      +22.9 ps     +1.8 ps      +21.8 ps
hold, worst corner                     +10.0 ps     +10.0 ps     +6.1 ps      +6.1 ps
power at the workload                  59.34 mW     55.73 mW     57.60 mW     54.10 mW
static drop, worst rail                1.95%        1.85%        2.25%        2.11%
synthesized cells                      99,777       99,777       92,565       92,565
timed endpoints                        111,480      111,480      97,047       97,047
wire length, um                        662,849      662,849      598,345      598,345
clock slew at TT                                                 55.2 ps      55.2 ps
=====================================  ===========  ===========  ===========  ===========

At 1.2 GHz the drop is VDD_SW 2.25%, VDD_AON 1.04% and VSS 1.78%; VDD_SW rose from 1.81%;
its worst point lies at the east end of the strip, and the cause was not analysed further.
Coverage 99.2% of lines and 98.6% of branches; mutants 27 of 30 and 20 of 20, the same three
survivors as release 2.0. The ``rtl`` check rests 2,981 of 47,692 compare points on 20,000
random cycles.

The release run from a clean clone of the commit that holds these records has not run in
this record's session.
