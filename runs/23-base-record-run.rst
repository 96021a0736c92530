Record run of release 1.2's frozen design
=========================================

Run: ``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit
e16d9cf, the frozen design, with an empty build folder and an empty home. The whole flow
took 17 minutes (07:59 to 08:16, beside a CI run) and ``make checks`` 5, all passing. The
sign-off run that followed was killed at 08:31 when the machine ran out of memory: an ECO
sign-off of the dev build, an equivalence run and the CI run's early sign-off were running
beside it (``Out of memory: Killed process ... (python3)``; ``make: *** [Makefile:203:
signoff-base] Killed``). The same sign-off command, ``signoff run
signoff/vercelli_sqrd.toml -j 12 --record``, was run again alone on the same build from
09:19 to 10:06 (47 minutes): ``SIGNOFF PASS`` with 28 checks passed, and the record went to
runs/signoff.csv. The databases are byte for byte those of the dev build of runs/20 and of
the ECO's base.

Lines from the sign-off report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        63 of 63 items passed, 1238 s
    PASS  power        4 of 4 items passed, 1502 s
    PASS  ir           3 of 3 items passed, 2179 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  mutants      2 of 2 items passed, 2447 s
    PASS  clocks       24 of 24 items passed, 2784 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=96093 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16837 wire_length_um=6.1536e+05 power_mw=55.183 period_ns=0.889 setup_slack_ns=0.021166 hold_slack_ns=0.005415 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the report::

    slack setup/func/SS | 0.021166 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack hold/func/FF | 0.005415 ns (at least 0), det_ready to u_core/u_out_stream/skid_0[1]$_DFFE_PP_/D
    slack hold/func/SS | 0.017343 ns (at least 0), det_ready to u_core/u_out_stream/skid_2[7]$_DFFE_PP_/D
    slack setup/shift/SS | 7.6166 ns (at least 0), scan_in[4] to u_core/u_lane0/upd_k2_high[12]$_DFFE_PP_/SI
    power total | 55.18 mW on the run test=workload, mode func, corner TT
    ir drop/VDD_AON | 1.4583 % (at most 2.4), 10.2 mV at clkbuf_0_clk (2.97, 54.81)
    ir drop/VDD_SW | 1.7971 % (at most 2.4), 12.6 mV at u_aon/clkbuf_leaf_54__0005_ (215.082, 6.75)
    ir drop/VSS | 1.5849 % (at most 2.4), 11.1 mV at u_aon/clkbuf_leaf_10__0005_ (47.358, 55.08)
    coverage lines | 99.139 % (at least 90), 1612 of 1626 covered
    coverage branches | 98.553 % (at least 90), 681 of 691 covered
    mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control | 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

func_swoff gave the func figures. The survivors are release 1.1's: the reflector's front
product row bit 58 stuck at 0 and the DROP_COUNT write-back's ``hwdata[14]`` inverted.

Own checks on the final views (``make checks``), all passing::

    CHECK 107108 cells: RVT 62261, LVT 36428, SLVT 8419 (7.9%, limit 35%)
    CHECK core 39893 um2, cells 16981 um2, macros 4448 um2, utilization 53.7% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK spare cells 180.3 um2 of 16837 um2 of standard cells, 1.07%
    CHECK farthest switched cell from a switched cluster: 16.6 um (u_core/_158174_)
    CHECK farthest aon cell from a aon cluster: 15.4 um (rebuffer4561)
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

The flow's own timing: +27.9 ps after placement, +3.9 ps setup and +1.3 ps hold after
routing, +15.2 ps and +1.2 ps after the ECO stage (503 nets routed again); 12 global-route
edges over capacity by one track each, no detailed-routing violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/18)
     - release 1.2 frozen design (this run)
   * - setup at SS, hold at FF (sign-off)
     - +12.3 ps, +3.6 ps
     - +21.2 ps, +5.4 ps
   * - power at the workload, TT
     - 55.18 mW
     - 55.18 mW
   * - drop VDD_SW, VDD_AON, VSS
     - 1.89, 1.46, 1.53%
     - 1.80, 1.46, 1.58%
   * - cells after the flow, SLVT share
     - 105,533, 10.9%
     - 107,108 (1,660 spares), 7.9%
   * - utilization placed, at the end
     - 51.8%, 53.3%
     - 52.2%, 53.7%
   * - wire length
     - 626,122 um
     - 615,360 um

Not run: the hand-off of the frozen design, since release 1.2 hands off the ECO's views.
