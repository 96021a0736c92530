# Vercelli-SQRD

Vercelli-SQRD is the sorted MMSE QR preprocessor ahead of a 4x4 MIMO detector. For every
tone it takes the channel estimate H (16 complex entries) and the noise scaling sigma, and
returns an upper-triangular R with a real, non-negative diagonal, the conjugate transpose of
the top 4x4 block of Q, and the layer order, by sorted Householder reflections on
[H; sigma I]. It is one flat block in ASAP7 with two grades of the same layout: 1.2 GHz
(833 ps) and 1.125 GHz (889 ps). The datapath is on the switched supply VDD_SW and an
always-on part (AHB-Lite registers, power sequencer, input buffers, clamps) on VDD_AON. Four
lanes deliver one tone every 72 cycles. Held registers and idle pipeline stages take no
clock: 794 clock gates replace the hold multiplexers.

![Layout](doc/layout.png)

**Status: release 2.0, signed off at 1.2 GHz and at 1.125 GHz on one layout (tag v2.0).** The record run (runs/31: the
whole flow from an empty build folder, `make checks`, then both whole sign-off runs with
`--record`) gave SIGNOFF PASS with 28 checks at 1.2 GHz (`signoff/vercelli_sqrd_1200.toml`)
and at 1.125 GHz (`signoff/vercelli_sqrd.toml`), in all three modes, and every own check
passes on the final views. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
c5e0b92, which holds the records, on an empty build folder, gave SIGNOFF PASS again at both
grades with the release bars, every recorded figure equal to the record (runs/32); tag v2.0.
STATUS bit 6 (tones lost), an ECO in release 1.2, is
RTL function now (interface document), and the testbench checks it. The 1.2 GHz grade is
decided by `det_ready` into the detector skid, with +2.9 ps of setup at SS; the 1.125 GHz
grade has +22.9 ps there, against release 1.2's +21.2 ps, and +10.0 ps of hold against
+5.4 ps. `signoff/pending` is empty. What was changed for the grade, and what each change
gained: specification, section 1.2 GHz grade, and runs/26 to 30.

Earlier releases, each rebuilt by `make signoff` on its own commit (tags do not reach every
clone, so the commits are given):

- Release 1.2 is commit c39c6da: release 1.1's layout with spare cells, frozen at e16d9cf,
  and STATUS bit 6 (tones lost) as a metal-only ECO on that frozen database; signed off at
  1.125 GHz with +21.2 ps of setup and +5.4 ps of hold (runs/23 to 25).
- Release 1.1 is commit 7bd7faf: clock gating, without spare cells or the status bit.
- Release 1.0 is commit 6ec66d7, without clock gating: 82.1 mW at the workload and 111,574
  cells.

## Targets and results

Figures from the record run of release 2.0 (runs/31: both whole sign-off runs on the same
layout files, and `make checks`), which the release run (runs/32) gave again, unless another
run is named; release 1.2's from its record runs (runs/23 and 24) in the last column.

| target | specification | release 2.0, 1.2 GHz grade | release 2.0, 1.125 GHz grade | release 1.2 |
|---|---|---|---|---|
| clock, setup at SS, all three modes | 833 ps and 889 ps, 27 ps uncertainty, 5% OCV | met, worst slack +2.9 ps (`det_ready` to the skid's count, func and func_swoff); worst register to register +14.7 ps; shift +7.566 ns | met, +22.9 ps (the same path); register to register +70.7 ps; shift +7.566 ns | +21.2 ps (the same path); shift +7.617 ns |
| hold at FF and SS | 8 ps uncertainty | met, worst +10.0 ps at FF (a scan input in the output stream, every mode), +13.9 ps at SS (`det_ready` to a port register) | the same: hold does not depend on the grade | +5.4 ps at FF, +17.3 ps at SS |
| 1.125 GHz grade against release 1.2 | at least +21.2 ps setup, +5.4 ps hold | | +22.9 ps and +10.0 ps: met | |
| detector stream on `det_*` | 542 ps (1.2 GHz), 578 ps (1.125 GHz) outside the block | met; outputs through the clamps +62.4 ps | met; outputs +82.4 ps | met |
| throughput | matrix cycles x lanes at most 320 | 72 x 4 = 288, 16.7 million matrices a second (bench run workload at 833 ps) | 288, 15.6 million a second | 288 |
| reflector loop | at most 28 cycles | 28 in every step (RTL assertion, every bench run) | 28 | 28 |
| power at the workload (TT) | at most 70 mW | 59.3 mW (SRAMs 30.8 mW, clock tree 8.1 mW, register clock pins 5.3 mW, leakage 1.5 mW); func_swoff 8.0 mW and shift 10.9 to 36.2 mW, estimates (integration notes) | 55.7 mW (SRAMs 28.9 mW, clock tree 7.6 mW, register clock pins 5.0 mW, leakage 1.5 mW); func_swoff 7.5 mW | 55.2 mW |
| static drop at the 1.2 GHz grade's power | 2.4% on each of VDD_SW, VDD_AON, VSS | VDD_SW 1.81%, VDD_AON 1.95%, VSS 1.78%, fed at 24 bumps | at its own power: 1.70%, 1.85%, 1.67% | 1.80%, 1.46%, 1.58% |
| synthesized cells | at most 105,195 | 99,777 at 833 ps, with 794 clock gates (specification, Size as built) | the same netlist | 96,093 |
| SLVT share | at most 35% of cells | 16.2% of 111,793 cells after the flow (own check) | the same layout | 7.9% |
| outline | 1.5:1, 54% utilization of the placed design; die at most 42,500 um2 | die 249.21 x 166.86 um = 41,583 um2, core 40,689 um2; 53.7% at the end | the same layout | 40,778 um2, 53.7% |
| port registers of one clock | within 30 ps of their mean | 429 port registers, none outside; the clamps' isolation and reset registers clocked about 30 ps ahead on purpose (own clock check; sign-off clocks) | the same layout | 746, none outside |
| spare cells | about 1% of the cell area, a cluster of the cell's own domain within about 20 um | 93 clusters of RVT cells, 202.0 um2, 1.17%: 74 on VDD_SW, 11 along the always-on strip, 8 in the input buffer pocket; farthest cell 16.5 um (VDD_SW) and 15.3 um (VDD_AON) from its cluster (own spare check) | the same layout | 83 clusters, 1.07% |
| signal layers | M7 and below, M8 and M9 power | met (routing check) | met | met |
| DRC, LVS, antennas | clean | DRC and LVS clean; the kit has no antenna rules | the same layout | clean |
| isolation, reset, scan, memory BIST on the final netlist | pass | pass (`make checks`): 10 chains, 17,869 flops; control outputs known after reset; no port or always-on flop unknown; all ten macros | the same netlist | pass |
| bench, coverage, mutants | pass, 90% lines and branches | bench passes at 833 ps (its lock, design and bench checks) | pass, 99.1% lines, 98.6% branches, mutants 27 of 30 and 20 of 20 | 99.1%, 98.6%, 28 of 30 and 20 of 20 |
| hand-off views | SDC by mode and grade, Liberty by mode and corner, IR maps at the 1.2 GHz power | GDS, LEF, UPF, netlists with and without supplies, SPEF; SDC of each mode at each grade (6); Liberty of each mode at each corner (9), each written with its corner's libraries alone and within tolerance of the router's timing (largest 3.93 ps, `det_data[0]` early rise, func at the slow corner); the same nine serve both grades, since each grade's views hold the same arcs to within 0.12 fs (`view_grades.txt`); IR maps of the three rails from this grade's run | | from the ECO's views, 9 views |

## Open items and known weaknesses

- `det_ready` decides the 1.2 GHz grade, and its window is narrow: its paths must take at
  most 291 ps after the clock's mean at SS and outlast the capturing register's offset
  plus hold at FF, which left 5 to 9 ps in every build of runs/30. Builds that moved a
  cell or a buffer there missed by 5 to 11 ps; the flow is repeatable at its fixed thread
  counts, and the record run rebuilt the closing layout exactly, but a change near the
  output stream must be timed again at 833 ps.
- Three mutants survive in both grades' runs (27 of 30): two of release 1.2 and
  `det_last` inverted while no beat loads, which the handshake leaves free; the bench is
  locked, so no test was added (verification, Mutants).
- The `rtl` check rests 3,001 of 54,739 compare points on 20,000 random cycles rather than a
  full proof (its note in both runs).
- The clamps' reset synchronizer's settling time is not analysed (design review, G6).
- Power in func_swoff and shift are estimates on assumed activity (integration notes).
- The SRAMs have typical-only timing views; every slack through an SRAM pin, their power
  and the drop rest on them (integration notes, Estimates).
- CI takes 15.5 minutes alone, 31 s over the 15 aimed at (below).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants by the sign-off command at 1.125 GHz, lock, design and bench at 1.2 GHz, the bench with the isolation crossing checker, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of both grades on the placed layout side by side, and the floorplan, scan and spare-cell check, with a log each in `build/ci/` |
| `make bench` | the testbench's twelve runs in Verilator, with the isolation crossing checker bound in |
| `make sim TEST=workload` | one run in the four-state simulator |
| `make synth floorplan pdn place` | the flow stage by stage, each saving its database under `build/flow/`; the flow uses the 1.2 GHz constraints |
| `make cts route eco finish` | clock trees, routing, the ECO stage and the final layout: DEF, database, GDS, netlist, SPEF and SDC in `build/flow/final/` |
| `make early`, `make early-1200` | sign-off's early run of each grade on the placed layout |
| `make checks` | the project's own checks on the final views: SLVT share, utilization, clock skew and port registers, spare cells, and netlist simulations of scan shift, reset, isolation and memory BIST |
| `make gate-timing`, `make endpoint-slack` | slack of the clock gates' enables and of `det_ready` into the detector skid; the worst endpoints grouped by unit and stage, on the final layout at 1.2 GHz |
| `make handoff` | the hand-off folder `build/flow/handoff/`: GDS, LEF, UPF, netlist with and without supplies, SPEF, SDC for each mode at each grade, Liberty for each mode at each corner with their comparison across grades and with the router's timing, IR maps of each rail from the 1.2 GHz grade's sign-off run, and a listing with sizes and the commit |
| `make signoff` | the release from a clean checkout: the flow to GDS, `make checks`, the whole sign-off runs of `signoff/vercelli_sqrd.toml` (1.125 GHz) and `signoff/vercelli_sqrd_1200.toml` (1.2 GHz) on the same layout files, one after the other, and `make handoff`; `SIGNOFF_FLAGS=--record` or `--release` go to both runs |
| `make bumps`, `make picture`, `make ir-pictures` | regenerate the supply feed points, the picture above and the small IR maps in `doc/` |

A stage is redone only when the content of one of its inputs changes. `build/` may be a link
to a folder elsewhere. In the release run of release 2.0 (runs/32), `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` from a clean clone on an empty build folder took 113
minutes: the flow to GDS 13, `make checks` 3, the sign-off runs 42 minutes (1.125 GHz) and 41
minutes (1.2 GHz) at twelve jobs, and `make handoff` 14. `SIGNOFF_JOBS` sets the sign-off
runs' jobs (six by default, which keeps the machine's memory). The CI run of commit 45084d8 (the release's
records), from a clean clone with an empty home and a bare environment and with nothing else
running, took 15.5 minutes (931 s): placement 252 s, then the two early runs side by side,
668 s and 671 s; sign-off's checks of the sources 653 s beside them. It stays under the 20
minutes asked for and 31 s over the 15 aimed at, since the early runs alone take 11. The CI
run of commit f8d3e1e, beside the record run's flow and first sign-off run, took 16.8
minutes (1,008 s).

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
| `constraints/`, `power/` | SDC by mode and grade, UPF |
| `flow/` | one Tcl script per stage and its settings |
| `scripts/` | the project's own checks, the bump map, the grade's design file, and the power, size, endpoint and gate timing reports |
| `signoff/` | sign-off configuration of each grade, the parts they share, locked limits, feed points, pending items |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
