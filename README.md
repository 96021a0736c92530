# Vercelli-SQRD

Vercelli-SQRD is the sorted MMSE QR preprocessor ahead of a 4x4 MIMO detector. For every
tone it takes the channel estimate H (16 complex entries) and the noise scaling sigma, and
returns an upper-triangular R with a real, non-negative diagonal, the conjugate transpose of
the top 4x4 block of Q, and the layer order, by sorted Householder reflections on
[H; sigma I]. It is one flat block in ASAP7 at 1.125 GHz (889 ps), with the datapath on the
switched supply VDD_SW and an always-on part (AHB-Lite registers, power sequencer, input
buffers, clamps) on VDD_AON. Four lanes deliver one tone every 72 cycles. Held registers and
idle pipeline stages take no clock: 779 clock gates replace the hold multiplexers.

![Layout](doc/layout.png)

**Status: release 1.2, signed off (tag v1.2).** Release 1.2 is release 1.1 with 83 clusters of spare cells in its layout, frozen at commit e16d9cf (the frozen design: its RTL and flow scripts have not changed since, and `make` rebuilds its database), and the tones-lost status bit (STATUS bit 6, interface document) made as a metal-only ECO on that frozen database: `eco/` patches a copy of the RTL and bench in the build folder, and its layout script rewires 12 spare cells of the always-on strip and reroutes 32 nets, with no cell added, removed, moved or resized. The hand-off views are the ECO's. Runs: the record run of the frozen design (`runs/23-base-record-run.rst`) gave SIGNOFF PASS with 28 checks of `signoff/vercelli_sqrd.toml`; the record run of the ECO (`runs/24-eco-record-run.rst`) gave SIGNOFF PASS with 29 checks of `signoff/vercelli_sqrd_eco1.toml`, its frozen check 0 changes in ports, pins, pin order, outline, base layers and clock tree; the release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit fd8ab88, which holds both records, on an empty build folder, gave SIGNOFF PASS with 30 checks passed, the frozen check and the release bars included, with every recorded figure equal to the record (`runs/25-release-run.rst`). Every own check passes on the frozen design's views and on the ECO's. `det_ready` into the detector skid, open since release 1.1, has +21.2 ps of setup (release 1.0: +13.8 ps), and `signoff/pending` is empty.

Release 1.1 is commit 7bd7faf (tag v1.1): the same design without spare cells or the status bit. `make signoff` on that commit rebuilds it. Release 1.0 is commit 6ec66d7 (tag v1.0), without clock gating: 82.1 mW at the workload and 111,574 cells.

## Targets and results

Figures from the record runs of release 1.2 (runs/23 for the frozen design, runs/24 for the
ECO, the same where both are given), which the release run (runs/25) gave again, unless another
run is named; release 1.1's (runs/18 and 19) in the last column.

| target | specification | release 1.2 | release 1.1 |
|---|---|---|---|
| clock, setup at SS, all three modes | 889 ps, 27 ps uncertainty, 5% OCV | met, worst slack +21.2 ps (det_ready to the skid counter, func and func_swoff); shift +7.617 ns | +12.3 ps |
| hold at FF and SS | 8 ps uncertainty | met, worst slack +5.4 ps at FF (det_ready to the skid's first entry, every mode), +17.3 ps at SS | +3.6 ps |
| the ECO's new logic (hclk, STATUS bit 6 to `hrdata[6]`) | timed at SS and FF in every mode | within sign-off's slacks above; in the router's timing +573.3 ps setup at SS and +100.0 ps hold at FF | no such logic |
| clock gates' enables (setup at SS, hold at FF) | met in every mode | within sign-off's slack; in the router's timing of the frozen layout, 788 enables, worst +91.0 ps setup and +59.8 ps hold (`make gate-timing`, after runs/25) | +70.0 ps and +65.5 ps (router) |
| throughput | matrix cycles x lanes at most 320 | 72 x 4 = 288 (bench run workload) | 288 |
| reflector loop | at most 28 cycles | 28 in every step (RTL assertion, every bench run) | 28 |
| detector outputs | 311 ps from flop to pin | met in the slack above | met |
| det_ready into the skid registers | not worse than release 1.0 (+13.8 ps) | +21.2 ps at SS (sign-off), +15.2 ps in the router's timing (`make gate-timing`): met, row closed | +12.3 ps, open |
| port registers of one clock | within 30 ps of their mean | 746 port registers, none outside; the 2 detector clamp enables clocked about 52 ps ahead on purpose, listed as clocked apart (own clock check, sign-off clocks) | none outside |
| static drop, 2.4% at the workload's power | each of VDD_SW, VDD_AON, VSS | VDD_SW 1.80%, VDD_AON 1.46%, VSS 1.58%, fed at 24 bumps | 1.89%, 1.46%, 1.53% |
| power at the workload (TT) | at most 70 mW (release 1.1 goal) | 55.2 mW (SRAMs 28.9 mW, clock network 7.3 mW, leakage 1.4 mW); func_swoff about 7.4 mW and shift 10 to 34 mW, estimates (integration notes) | 55.2 mW |
| synthesized cells | at most 105,195 (release 1.1 goal) | 96,093 (frozen design), with 779 clock gates; the patched RTL synthesizes to 95,986, a figure for the ECO's equivalence only | 96,093 |
| spare cells | about 1% of the cell area, a cluster of the cell's own domain within about 20 um | 83 clusters of 20 RVT cells (1,660 cells, 180.3 um2, 1.07%): 66 on VDD_SW, 10 along the always-on strip and 7 in the input buffer pocket on VDD_AON; farthest cell 16.6 um (VDD_SW) and 15.4 um (VDD_AON) from its cluster; 12 in use after the ECO (own spare check) | none |
| the ECO | no cell added, removed, moved or resized; base layers, clock tree, ports kept | frozen check 0 changes each; 32 nets rerouted (the plan's 32); equivalent to the patched RTL | none |
| SLVT share | at most 35% of cells | 7.9% of 107,108 cells after the flow (own check) | 10.9% |
| outline | 1.5:1, 54% utilization of the placed design | core 244.62 x 163.08 um, die 246.78 x 165.24 um = 40,778 um2 (goal at most 42,500); 52.2% placed, 53.7% at the end | 51.8%, 53.3% |
| signal layers | M7 and below, M8 and M9 power | met (routing check) | met |
| DRC, LVS, antennas | clean | DRC and LVS clean, the ECO's too; the kit has no antenna rules | clean |
| isolation, reset, scan, memory BIST on the final netlist | pass | pass on the frozen design's and the ECO's netlists (`make checks`) | pass |
| bench, coverage, mutants | pass, 90% lines and branches | pass, 99.1% lines, 98.6% branches, mutants 28 of 30 and 20 of 20, on the frozen and on the patched RTL | 99.1%, 98.6%, 28 of 30 and 20 of 20 |
| hand-off views | Liberty by mode and corner, SDC, IR maps | from the ECO's views: 9 views, each written with its corner's libraries alone and within its tolerance of the router's timing (largest 3.85 ps, `det_data[0]` late fall, func at the typical corner), every instance on its supply in the netlist with supplies; hand-off folder of the release run (runs/25) | 9 views, largest difference 3.6 ps |

Placement reaches 52.2%, under the 54% that the outline is drawn for, because the outline
counts the clock trees and hold buffers that come after placement (1.5 points here) and keeps
a little margin (specification, Floorplan).

IR maps of the ECO's record run (static drop at the workload's power; circles are the bumps):

| VDD_SW | VDD_AON | VSS |
|---|---|---|
| ![VDD_SW](doc/ir_vdd_sw.png) | ![VDD_AON](doc/ir_vdd_aon.png) | ![VSS](doc/ir_vss.png) |

The layout picture colours the placed cells by unit, and the spare-cell clusters in magenta;
most combinational cells of the datapath have no unit in their name after synthesis, and take
the unit of most of their neighbours. The ECO's region, with the spares in use and the
rerouted nets: `doc/eco_region.png`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants by the sign-off command, the bench with the isolation crossing checker, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan and scan check, side by side with a log each in `build/ci/` |
| `make bench` | the testbench's twelve runs in Verilator, with the isolation crossing checker bound in |
| `make sim TEST=workload` | one run in the four-state simulator |
| `make synth floorplan pdn place` | the flow stage by stage, each saving its database under `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the ECO stage and the final layout: DEF, database, GDS, netlist, SPEF and SDC in `build/flow/final/` |
| `make checks` | the project's own checks on the final views: SLVT share, utilization, clock skew and insertion delay, and netlist simulations of scan shift, reset, isolation and memory BIST |
| `make gate-timing` | slack of the clock gates' enables and of `det_ready` into the detector skid on the final layout |
| `make handoff` | the hand-off folder `build/flow/handoff/`: GDS, LEF, UPF, netlist with and without supplies, SPEF, Liberty and SDC for each mode at each corner, IR maps of each rail from the last whole sign-off run, the views' comparison with the router's timing, and a listing with sizes and the commit |
| `make eco1` | the tones-lost ECO: the patch of `eco/` on a copy of `rtl/` and `tb/` in `build/flow/eco1/tree/`, that copy's synthesis (for equivalence only), and the ECO's layout script on the frozen database, with its views in `build/flow/eco1/layout/` |
| `make eco1-equiv`, `make eco1-bench`, `make eco1-picture` | equivalence of the ECO's netlist with the patched RTL, the patched bench, the picture of the ECO's region |
| `make checks LAYOUT=build/flow/eco1/layout SPARES_USED=12` | the own checks on the ECO's views, with the spares that it uses |
| `make signoff` | release 1.2 from a clean checkout: the frozen design's flow, the ECO, `make checks` on the ECO's views, the whole sign-off run of `signoff/vercelli_sqrd_eco1.toml` and the hand-off folder from the ECO's views; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make signoff-base` | the frozen design alone: its flow, `make checks` and the whole sign-off run of `signoff/vercelli_sqrd.toml`, as made once for its record |
| `make bumps`, `make picture`, `make ir-pictures` | regenerate the supply feed points, the picture above and the small IR maps in `doc/` |

A stage is redone only when the content of one of its inputs changes. `build/` may be a link
to a folder elsewhere. In the release run of release 1.2 (runs/25) the frozen design's flow to GDS took 14 minutes, the ECO 4, `make checks` on the ECO's views 5, the sign-off run 45 minutes at twelve jobs and `make handoff` 12, 80 minutes in all with nothing else running. The sign-off
run takes `SIGNOFF_JOBS=12` on the command line there; the default stays at six. The CI run of commit fbc22d4, from a clean clone on this machine with nothing else running,
took 19.9 minutes (1,191 s), over the 15 minutes aimed at: its longest part is sign-off's
early run on the placed design (855 s, after placement's 320 s), which audits the shift
mode's constraints only after those of the two functional modes; with six jobs in place of
five it kept that order, so CI stays at five.

Needed tools: the machine's sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU make,
and the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. The ASAP7
platform is taken from the installed flow (`$FLOW_HOME`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models used in simulation |
| `tb/` | the top-level testbench; `tb/unit/` the units' own benches; `tb/gate/` the netlist simulations |
| `model/` | bit-exact reference model, double-precision accuracy check, vector generator |
| `tests/cases/` | vectors generated by `model/make_cases.py` |
| `constraints/`, `power/` | SDC by mode, UPF |
| `flow/` | one Tcl script per stage and its settings |
| `scripts/` | the project's own checks, the bump map, and the power, size and gate timing reports |
| `signoff/` | sign-off configuration of the frozen design and of the ECO, the parts they share, locked limits, feed points, pending items |
| `eco/` | the tones-lost ECO: the RTL and bench patch, the layout script on the frozen database and its helpers |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
