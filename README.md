# Vercelli-SQRD

Vercelli-SQRD is the sorted MMSE QR preprocessor ahead of a 4x4 MIMO detector. For every
tone it takes the channel estimate H (16 complex entries) and the noise scaling sigma, and
returns an upper-triangular R with a real, non-negative diagonal, the conjugate transpose of
the top 4x4 block of Q, and the layer order, by sorted Householder reflections on
[H; sigma I]. It is one flat block in ASAP7 at 1.125 GHz (889 ps), with the datapath on the
switched supply VDD_SW and an always-on part (AHB-Lite registers, power sequencer, input
buffers, clamps) on VDD_AON. Four lanes deliver one tone every 72 cycles.

![Layout](doc/layout.png)

**Status: signed off, release 1.0.** This commit is release 1.0 (tag v1.0). The closing run on commit b227d85 (a clean
clone, the whole flow from an empty build folder, `make checks`, then the whole sign-off
run) gave SIGNOFF PASS with 28 checks passed, and every one of the project's own checks
passed on the same final views (`runs/10-closing-and-release.rst`). Nothing stands in
`signoff/pending` or `tb/pending`. The release run with the release bars (`--release`) on
the same build at commit 86f7f03 gave SIGNOFF PASS vercelli_sqrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults. The hand-off folder (`make handoff`) was
built from the closing run. RTL
freeze: commit 1dfd196 (one change since a1716f1, from a failing test; see the
specification).

## Targets and results

Figures from the closing run `runs/10-closing-and-release.rst` on commit b227d85, unless
another run is named.

| target | specification | result |
|---|---|---|
| clock, setup at SS, all three modes | 889 ps, 27 ps uncertainty, 5% OCV | met, worst slack +13.8 ps |
| hold at FF and SS | 8 ps uncertainty | met, worst slack +6.1 ps |
| throughput | matrix cycles x lanes at most 320 | 72 x 4 = 288 (bench run workload) |
| reflector loop | at most 28 cycles | 28 in every step (RTL assertion, every bench run) |
| detector outputs | 311 ps from flop to pin | met in the slack above |
| port registers of one clock | within 30 ps of their mean | 746 port registers, none outside; the 2 detector clamp enables clocked about 27 ps ahead on purpose, listed as clocked apart (own clock check, sign-off clocks) |
| static drop, 2.4% at the workload's power | each of VDD_SW, VDD_AON, VSS | VDD_SW 1.97%, VDD_AON 1.20%, VSS 1.75%, fed at 24 bumps, every VDD_AON bump on its own M9 landing |
| power at the workload (TT) | estimate 58 mW; SRAMs 3 mW a 256-word macro, 2 mW a register file | 82.1 mW; SRAMs 28.9 mW, every instance above its estimate, so no macro power is added |
| SLVT share | at most 35% of cells | 5.9% (own check) |
| outline | 1.5:1, 54% utilization of the placed design | core 249.48 x 166.32 um (1.500:1), die 251.64 x 168.48 um = 42,396 um2 (goal at most 42,500); 52.9% placed, 53.6% after clock trees and routing |
| signal layers | M7 and below, M8 and M9 power | met (routing check) |
| size | about 48,000 cells (estimate) | 111,574 cells in synthesis, by unit in the specification (Size as built) |
| DRC, LVS, antennas | clean | DRC and LVS clean; the kit has no antenna rules |
| isolation, reset, scan, memory BIST on the final netlist | pass | pass (`make checks`) |
| bench, coverage, mutants | pass, 90% lines and branches | pass, 99.4% lines, 98.7% branches, mutants 28 of 30 and 19 of 20 |
| hand-off views | Liberty by mode and corner, SDC, IR maps | 9 views within 0.92 ps of the router's timing; IR maps of each rail below |

IR maps of the closing run (static drop at the workload's power; circles are the bumps):

| VDD_SW | VDD_AON | VSS |
|---|---|---|
| ![VDD_SW](doc/ir_vdd_sw.png) | ![VDD_AON](doc/ir_vdd_aon.png) | ![VSS](doc/ir_vss.png) |

The layout picture colours the placed cells by unit; most combinational cells of the
datapath have no unit in their name after synthesis, and take the unit of most of their
neighbours.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants by the sign-off command, the bench with the isolation crossing checker, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan and scan check |
| `make bench` | the testbench's twelve runs in Verilator, with the isolation crossing checker bound in |
| `make sim TEST=workload` | one run in the four-state simulator |
| `make synth floorplan pdn place` | the flow stage by stage, each saving its database under `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the ECO stage and the final layout: DEF, database, GDS, netlist, SPEF and SDC in `build/flow/final/` |
| `make checks` | the project's own checks on the final views: SLVT share, utilization, clock skew and insertion delay, and netlist simulations of scan shift, reset, isolation and memory BIST |
| `make handoff` | the hand-off folder `build/flow/handoff/`: GDS, LEF, UPF, netlist with and without supplies, SPEF, Liberty and SDC for each mode at each corner, IR maps of each rail from the last whole sign-off run, the views' comparison with the router's timing, and a listing with sizes and the commit |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the hand-off folder; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make bumps`, `make picture`, `make ir-pictures` | regenerate the supply feed points, the picture above and the small IR maps in `doc/` |

A stage is redone only when the content of one of its inputs changes. `build/` may be a link
to a folder elsewhere. The whole flow takes about 15 minutes and the sign-off run about 50
on six cores.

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
| `scripts/` | the project's own checks and the bump map |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
