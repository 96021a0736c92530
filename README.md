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

**Status: release 1.1, signed off (tag v1.1).** The second closing run on commit d9b9917 (a clean clone, the whole flow from an empty build folder, `make checks`, then the whole sign-off run with `--record`) gave SIGNOFF PASS with 28 checks passed, and every one of the project's own checks passed (`runs/18-second-closing-run.rst`). The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 5d60e9c, which holds that record, on an empty build folder, gave SIGNOFF PASS with 29 checks passed and the same figures (`runs/19-release-run.rst`). The first closing run (runs/15) and its release run (runs/16) passed as well, 2.0 ps of setup lower. One own target is open in `signoff/pending`: `det_ready` into the detector skid has +12.3 ps of setup against release 1.0's +13.8 ps (met, 1.5 ps short of the release 1.0 figure; cause and four attempts in `runs/17-det-ready-attempts.rst`). RTL freeze: commit 48fd1dd (the idle-stage enables of release 1.1; see the specification).

Release 1.0 is commit 6ec66d7 (tag v1.0), without clock gating: 82.1 mW at the workload and
111,574 cells. `make signoff` on that commit rebuilds it.

## Targets and results

Figures from the second closing run of release 1.1 (`runs/18-second-closing-run.rst`,
commit d9b9917), which the release run (runs/19) gave again, unless another run is named;
release 1.0's in the last column.

| target | specification | release 1.1 | release 1.0 |
|---|---|---|---|
| clock, setup at SS, all three modes | 889 ps, 27 ps uncertainty, 5% OCV | met, worst slack +12.3 ps (det_ready to the skid counter, func and func_swoff) | +13.8 ps |
| hold at FF and SS | 8 ps uncertainty | met, worst slack +3.6 ps (det_ready to the skid write pointer, FF) | +6.1 ps |
| clock gates' enables (setup at SS, hold at FF) | met in every mode | within sign-off's slack; in the router's timing +70.0 ps setup and +65.5 ps hold (`make gate-timing`) | no inferred gates |
| throughput | matrix cycles x lanes at most 320 | 72 x 4 = 288 (bench run workload) | 288 |
| reflector loop | at most 28 cycles | 28 in every step (RTL assertion, every bench run) | 28 |
| detector outputs | 311 ps from flop to pin | met in the slack above | met |
| det_ready into the skid registers | not worse than release 1.0 | +12.3 ps at SS (sign-off), +9.3 ps in the router's timing (`make gate-timing`): not held (1.5 ps short), open in `signoff/pending`; cause and four attempts in runs/17 | +13.8 ps (sign-off), +10.9 ps (router) |
| port registers of one clock | within 30 ps of their mean | 746 port registers, none outside; the 2 detector clamp enables clocked about 52 ps ahead on purpose, listed as clocked apart (own clock check, sign-off clocks) | none outside |
| static drop, 2.4% at the workload's power | each of VDD_SW, VDD_AON, VSS | VDD_SW 1.89%, VDD_AON 1.46%, VSS 1.53%, fed at 24 bumps, every VDD_AON bump on its own M9 landing | 1.97%, 1.20%, 1.75% |
| power at the workload (TT) | at most 70 mW (release 1.1 goal) | 55.2 (VDD_SW 48.1, VDD_AON 7.1); SRAMs 28.9 mW; func_swoff about 7.4 mW and shift 10 to 34 mW, estimates (integration notes) mW | 82.1 mW |
| synthesized cells | at most 105,195 (release 1.1 goal) | 96,093, with 779 clock gates | 111,574 |
| SLVT share | at most 35% of cells | 10.9% (own check) | 5.9% |
| outline | 1.5:1, 54% utilization of the placed design | core 244.62 x 163.08 um, die 246.78 x 165.24 um = 40,778 um2 (goal at most 42,500); 51.8% placed, 53.3% at the end | 42,396 um2, 52.9% and 53.6% |
| signal layers | M7 and below, M8 and M9 power | met (routing check) | met |
| DRC, LVS, antennas | clean | DRC and LVS clean; the kit has no antenna rules | clean |
| isolation, reset, scan, memory BIST on the final netlist | pass | pass (`make checks`) | pass |
| bench, coverage, mutants | pass, 90% lines and branches | pass, 99.1% lines, 98.6% branches, mutants 28 of 30 and 20 of 20 | 99.4%, 98.7%, 28 of 30 and 19 of 20 |
| hand-off views | Liberty by mode and corner, SDC, IR maps | 9 views, each within its tolerance of the router's timing (largest 3.6 ps, `det_data[0]` late fall, within 1%); hand-off folder from the release run's build | 9 views within 0.92 ps |

IR maps of the second closing run (static drop at the workload's power; circles are the bumps):

| VDD_SW | VDD_AON | VSS |
|---|---|---|
| ![VDD_SW](doc/ir_vdd_sw.png) | ![VDD_AON](doc/ir_vdd_aon.png) | ![VSS](doc/ir_vss.png) |

The layout picture colours the placed cells by unit; most combinational cells of the
datapath have no unit in their name after synthesis, and take the unit of most of their
neighbours.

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
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the hand-off folder; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make bumps`, `make picture`, `make ir-pictures` | regenerate the supply feed points, the picture above and the small IR maps in `doc/` |

A stage is redone only when the content of one of its inputs changes. `build/` may be a link
to a folder elsewhere. In the second closing run of release 1.1 (runs/18) the whole flow took
14 minutes, `make checks` 1, the sign-off run 41 minutes at twelve jobs (`SIGNOFF_JOBS=12` on
the command line; the default stays at six) and `make handoff` 8, 65 minutes in all; the
release run (runs/19) took 11, 1, 51 and 11 minutes for the same steps. The CI run of commit e75c095, from a clean clone
on this machine with nothing else running, took 14.7 minutes (880 s); earlier `make ci` runs
took 18.6 and 21.3 minutes while other runs loaded the machine.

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
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
