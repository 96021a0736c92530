Release run of release 1.2
==========================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of commit
fd8ab88, which holds the records of runs/23 and runs/24 in runs/signoff.csv, with an empty
build folder and an empty home, from 11:02:56 to 12:23:24 without a stop and with nothing
else running (80 minutes): the frozen design's flow to GDS 14 minutes, the ECO (patched tree,
its synthesis, the ECO's layout and GDS) 4, ``make checks`` on the ECO's views 5, the whole
sign-off run of ``signoff/vercelli_sqrd_eco1.toml`` 45 at twelve jobs, and ``make handoff``
from the ECO's views 12. The flow inputs of fd8ab88 are those of the frozen design e16d9cf.
``SIGNOFF PASS`` with 30 checks passed, the release bars applied, and every recorded figure
equals the record of runs/24, so the frozen layout and the ECO were rebuilt exactly from
committed files. This is release 1.2, tagged v1.2 on the commit that records this run.

The ECO's steps (``build/flow/eco1/layout``)::

    splice: 32 nets rewired into build/flow/eco1/layout/spliced.def

Lines from the sign-off report::

    signoff run signoff/vercelli_sqrd_eco1.toml -j 12 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  design       14 of 14 items passed, 205 s
    PASS  bench        16 of 16 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 694 s
    PASS  frozen       6 of 6 items passed, 765 s
    PASS  slack        63 of 63 items passed, 1050 s
    PASS  lvs          7 of 7 items passed, 1107 s
    PASS  gatesim      24 of 24 items passed, 1660 s
    PASS  power        4 of 4 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2486 s
    PASS  routing      6 of 6 items passed, 2508 s
    PASS  mutants      2 of 2 items passed, 2564 s
    PASS  ir           3 of 3 items passed, 2612 s
    PASS  rtl          7 of 7 items passed, 2695 s
    PASS  clocks       24 of 24 items passed, 2718 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_matrix_cycles=72 bench_lanes=4 synth_cells=95986 die_area_um2=40778 core_area_um2=39893 cell_area_um2=16837 wire_length_um=6.1561e+05 power_mw=55.184 period_ns=0.889 setup_slack_ns=0.021166 hold_slack_ns=0.005415 timed_endpoints=1.1143e+05 exceptions=13 excepted_endpoints=756 max_delays_ns=10.889 lane_cycles_per_matrix=288
    SIGNOFF PASS vercelli_sqrd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (size, grid, structure, crossings, electrical, parasitics, corners,
macros, exceptions, constrained, sdc) passed as well. The ``rtl`` check notes that 2,997 of
54,739 compare points rest on 20,000 random cycles rather than a full proof.

The frozen check and the ECO's goals (``report.json``)::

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
    goals power_mw | 55.184 (at most 70)
    goals synth_cells | 95986 (at most 1.052e+05)
    goals die_area_um2 | 40778 (at most 42500)
    goals lane_cycles_per_matrix | 288 (at most 320)

Worst path of each mode (func_swoff gives the func figures)::

    slack setup/func/SS | 0.021166 ns, det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D
    slack hold/func/FF | 0.005415 ns, det_ready to u_core/u_out_stream/skid_0[1]$_DFFE_PP_/D
    slack hold/func/SS | 0.017344 ns, det_ready to u_core/u_out_stream/skid_2[7]$_DFFE_PP_/D
    slack setup/shift/SS | 7.6165 ns, scan_in[4] to u_core/u_lane0/upd_k2_high[12]$_DFFE_PP_/SI
    slack hold/shift/FF | 0.005415 ns, det_ready to u_core/u_out_stream/skid_0[1]$_DFFE_PP_/D
    power total | 55.18 mW on the run test=workload, mode func, corner TT
    ir drop/VDD_AON | 1.459 % (at most 2.4), 10.2 mV at clkbuf_0_clk (2.97, 54.81)
    ir drop/VDD_SW | 1.7971 % (at most 2.4), 12.6 mV at u_aon/clkbuf_leaf_54__0005_ (215.082, 6.75)
    ir drop/VSS | 1.5849 % (at most 2.4), 11.1 mV at u_aon/clkbuf_leaf_10__0005_ (47.358, 55.08)
    coverage lines | 99.139 % (at least 90), 1612 of 1626 covered
    coverage branches | 98.553 % (at least 90), 681 of 691 covered
    mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control | 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

Of the 55.18 mW, the SRAMs take 28.92 mW, the clock network 7.29 mW and leakage 1.41 mW.
The two surviving mutants are those of the frozen design: the reflector's front product row
bit 58 stuck at 0 and the AHB slave's DROP_COUNT write-back ``hwdata[14]`` inverted.

Own checks on the ECO's views (``make checks LAYOUT=build/flow/eco1/layout
SPARES_USED=12``), all passing::

    CHECK 107108 cells: RVT 62261, LVT 36428, SLVT 8419 (7.9%, limit 35%)
    CHECK core 39893 um2, cells 16981 um2, macros 4448 um2, utilization 53.7% (target 54%)
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 2169 clock tree cells, 0 in the wrong power domain
    CHECK spare clusters: pocket 7, strip 10, switched 66
    CHECK spare cells in use: 12 (allowed 12)
    SCAN SHIFT PASS: 10 chains, 17869 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Hand-off from the ECO's views (``make handoff``): ``COMPARE PASS`` in all nine views, the
largest difference 3.85 ps (``det_data[0]`` late fall, func at the typical corner), each view
written in a session with its corner's libraries alone; ``SUPPLIES PASS`` (always-on unit
3,574 instances and 8,748 others on VDD_AON, switched unit 97,070 and 129,386 others on
VDD_SW, counting the supply netlist's physical instances); IR maps with the run's worst
points (VDD_SW 12.58 mV, VDD_AON 10.21 mV, VSS 11.09 mV). The listing
(``contents.txt``) names commit fd8ab88.

The router's timing of the frozen layout after the run (``make gate-timing``, 48 s): 788
clock gate enables, worst +91.0 ps setup at SS (``u_core/u_work0/u_read_gate``) and +59.8 ps
hold at FF (``u_aon/u_writer``); ``det_ready`` into the skid +15.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/19)
     - release 1.2 (this run)
   * - sign-off
     - PASS, 29 checks, ``signoff/vercelli_sqrd.toml``
     - PASS, 30 checks, ``signoff/vercelli_sqrd_eco1.toml`` with the frozen check
   * - setup at SS, hold at FF
     - +12.3 ps, +3.6 ps
     - +21.2 ps, +5.4 ps
   * - power at the workload, TT
     - 55.18 mW
     - 55.18 mW
   * - drop VDD_SW, VDD_AON, VSS
     - 1.89, 1.46, 1.53%
     - 1.80, 1.46, 1.58%
   * - synthesized cells
     - 96,093
     - 96,093 frozen design, 95,986 patched RTL
   * - cells after the flow, SLVT share
     - 105,533, 10.9%
     - 107,108 (1,660 spares, 12 in use), 7.9%
   * - die, utilization at the end
     - 40,778 um2, 53.3%
     - 40,778 um2, 53.7%
   * - wire length
     - 626,122 um
     - 615,611 um
   * - STATUS bit 6 (tones lost)
     - not defined
     - follows DROP_COUNT, by the ECO
   * - time of the release run
     - 74 minutes (flow 11, checks 1, sign-off 51, hand-off 11)
     - 80 minutes (flow 14, ECO 4, checks 5, sign-off 45, hand-off 12)
