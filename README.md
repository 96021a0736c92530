# Vercelli-SQRD

Vercelli-SQRD is the sorted MMSE QR preprocessor ahead of a 4x4 MIMO detector. For every
tone it takes the channel estimate H (16 complex entries) and the noise scaling sigma, and
returns an upper-triangular R with a real, non-negative diagonal, the conjugate transpose of
the top 4x4 block of Q, and the layer order, by sorted Householder reflections on
[H; sigma I]. It is one flat block in ASAP7 with two grades of the same layout: 1.2 GHz
(833 ps) and 1.125 GHz (889 ps). The datapath is on the switched supply VDD_SW and an
always-on part (AHB-Lite registers, power sequencer, input buffers, clamps) on VDD_AON. Four
lanes deliver one tone every 72 cycles. Held registers and idle pipeline stages take no
clock: 697 clock gates replace the hold multiplexers.

![Layout](doc/layout.png)

**Status: release 2.1 with three RTL repairs, laid out again and signed off at 1.2 GHz and at 1.125 GHz on one layout (runs/37), and released: the release run from a clean clone of the commit that holds the records (f18a6e3) gave SIGNOFF PASS at both grades with every figure equal to the record run's (runs/38).** Release 2.1 keeps release 2.0's ports, grades and targets on less standard-cell area (specification, Area; runs/33 to 36). Three defects of its RTL are repaired: the reflector now scales the same 20-bit operands that its norm is summed from, so that a pivot residual at the rounding level still gives a unitary step (specification, Fixed-point formats and Accuracy); a BIST_CTRL or PERF_CTRL start written while `rst_n` holds the handshakes is kept and served when the reset ends (interface, Resets); and PERF_STALL no longer counts a tone that has already started. Each has a test in the bench that failed before its repair, and the first also two designed tones in the model's accuracy check; the expected output vectors were regenerated from the repaired model. The repairs change logic in three units, so the layout is a new run of the whole flow from an empty build folder; no ECO script or patch was written. Its record run (runs/37: the flow, `make checks`, then both whole sign-off runs with `--record`) gave SIGNOFF PASS with 28 checks at 1.2 GHz (`signoff/vercelli_sqrd_1200.toml`) and at 1.125 GHz (`signoff/vercelli_sqrd.toml`), in all three modes, and every own check passes on the final views. The 1.2 GHz grade is decided by `det_ready` into the detector skid, with +1.8 ps of setup at SS; the 1.125 GHz grade has +21.8 ps there, against release 1.2's +21.2 ps, and +9.8 ps of hold at FF against +5.4 ps. `signoff/pending` is empty.

Earlier releases, each rebuilt by `make signoff` on its own commit (tags do not reach every
clone, so the commits are given):

- Release 2.1 before the three repairs is commit bdaa70c: 15,609.5 um2 of standard cells on
  a die of 39,065 um2, with the same worst slacks (runs/33 to 36); it had a record run and no
  release run.
- Release 2.0 is commit 45084d8: the same function and grades on release 2.0's RTL, 17,257.2
  um2 of standard cells on a die of 41,583 um2, signed off at 1.2 GHz (+2.9 ps) and 1.125 GHz
  (+22.9 ps, +10.0 ps of hold) (runs/26 to 32).
- Release 1.2 is commit c39c6da: release 1.1's layout with spare cells, frozen at e16d9cf,
  and STATUS bit 6 (tones lost) as a metal-only ECO on that frozen database; signed off at
  1.125 GHz with +21.2 ps of setup and +5.4 ps of hold (runs/23 to 25).
- Release 1.1 is commit 7bd7faf: clock gating, without spare cells or the status bit.
- Release 1.0 is commit 6ec66d7, without clock gating: 82.1 mW at the workload and 111,574
  cells.

## Targets and results

Figures from the record run of the repaired layout (runs/37: both whole sign-off runs on the
same layout files, and `make checks`), unless another run is named; release 2.1's before
the repairs from its record run (runs/36) in the last column.

| target | specification | 1.2 GHz grade | 1.125 GHz grade | before the repairs (runs/36) |
|---|---|---|---|---|
| standard-cell area after the flow | at most 15,880 um2 (8% below release 2.0's 17,257.2), spares included | 15,744.0 um2 (sign-off's cell area), 8.8% below release 2.0 | the same layout | 15,609.5 um2 |
| clock, setup at SS, all three modes | 833 ps and 889 ps, 27 ps uncertainty, 5% OCV | met, +1.8 ps in func and func_swoff (`det_ready` to the skid's count); shift +7.568 ns (`scan_in[4]` into lane 0) | met, +21.8 ps (the same path); shift +7.568 ns | +1.8 ps and +21.8 ps |
| hold at FF, SS and TT | 8 ps uncertainty; at least +5.4 ps at FF | met, +9.8 ps at FF (a detector port register's scan input), +12.6 ps at SS and +12.4 ps at TT (`det_ready` to the skid's count), every mode | the same: hold does not depend on the grade | +6.1 ps at FF |
| 1.125 GHz grade against release 1.2 | at least +21.2 ps setup, +5.4 ps hold | | +21.8 ps and +9.8 ps: met | +21.8 ps and +6.1 ps |
| throughput | matrix cycles x lanes at most 320 | 72 x 4 = 288, 16.7 million matrices a second (bench run workload at 833 ps) | 288, 15.6 million a second | 288 |
| reflector loop | at most 28 cycles | 28 in every step (RTL assertion, every bench run) | 28 | 28 |
| function | the bench and the vectors of the bit-exact model | all twelve runs pass at 833 ps, with the repairs' tests in the degenerate, rst_core and counters runs | pass | pass |
| accuracy of the model | specification, Accuracy | 10,016 tones within every bound, at worst 0.47 of the R bound and 0.39 of the Q1^H bound (`model/check_accuracy.py`) | the same model | 10,014 tones, 0.39 and 0.38 |
| power at the workload (TT) | at most 70 mW, and no higher than release 2.0 (59.3 and 55.7 mW) | 58.4 mW (SRAMs 31.4 mW, clock tree 7.3 mW, registers 8.7 mW, leakage 1.5 mW); func_swoff 8.0 mW and shift 10.2 to 34.0 mW, estimates (integration notes) | 54.8 mW (SRAMs 29.5 mW, clock tree 6.8 mW, leakage 1.5 mW); func_swoff 7.6 mW | 57.6 mW and 54.1 mW |
| static drop at the 1.2 GHz grade's power | 2.4% on each of VDD_SW, VDD_AON, VSS | VDD_SW 2.39%, VDD_AON 1.34%, VSS 1.75%, fed at 24 bumps | at its own power: VDD_SW 2.24%, VDD_AON 1.26%, VSS 1.65% | 2.25%, 1.04%, 1.78% |
| synthesized cells | at most 105,195 | 93,088 at 833 ps, 15,482 registers, 686 clock gates added by synthesis (specification, Size as built) | the same netlist | 92,565 |
| SLVT share | at most 35% of cells | 17.4% of 104,171 cells after the flow (own check) | the same layout | 11.7% |
| outline | 1.5:1, 54% utilization of the placed design; die at most 42,500 um2 | die 241.92 x 162.00 um = 39,191 um2, core 38,323 um2; 53.1% at the end, with the growth of release 2.0 (specification, Area) | the same layout | 39,065 um2, 52.9% |
| port registers of one clock | within 30 ps of their mean | 430 port registers, none outside; the clamps' isolation and reset registers clocked about 34 ps ahead on purpose (own clock check; sign-off clocks) | the same layout | 428, none outside |
| clock slew at the registers | at most 60 ps at TT | 30.2 ps | the same layout | 55.2 ps |
| spare cells | about 1% of the cell area, a cluster of the cell's own domain within about 20 um | 84 clusters of RVT cells, 182.5 um2, 1.16%; farthest cell 16.5 um (VDD_SW) and 16.0 um (VDD_AON) from its cluster (own spare check) | the same layout | 83 clusters, 1.16% |
| signal layers | M7 and below, M8 and M9 power | met (routing check) | met | met |
| DRC, LVS, antennas | clean | DRC and LVS clean; the kit has no antenna rules | the same layout | clean |
| isolation, reset, scan, memory BIST on the final netlist | pass | pass (`make checks`): 10 chains, 15,476 flops; control outputs known after reset; no port or always-on flop unknown; all ten macros | the same netlist | pass, 15,520 flops |
| crossings | every crossing listed with its scheme and reason | pass, 460 crossings; `tones_lost` under an entry of its own with its real qualifier, the isolation echo | pass | pass |
| bench, coverage, mutants | pass, 90% lines and branches | bench passes at 833 ps | pass, 99.1% lines, 98.5% branches, mutants 27 of 30 and 20 of 20 | 99.2%, 98.6%, 27 of 30 and 20 of 20 |
| hand-off views | SDC by mode and grade, Liberty by mode and corner, IR maps at the 1.2 GHz power | GDS, LEF, UPF, netlists with and without supplies, SPEF; SDC of each mode at each grade (6); Liberty of each mode at each corner (9), each written in a session with its corner's libraries alone, compared with the router's timing and across grades (`view_grades.txt`); IR maps of the three rails from this grade's run | | as the repaired layout |

## Open items and known weaknesses

- `det_ready` decides both grades, and its window stays narrow: +1.8 ps of setup at 1.2 GHz,
  so the 1.125 GHz grade has +21.8 ps against its floor of +21.2 ps. A change near the
  output stream must be timed again at 833 ps.
- VDD_SW drops 2.39% at the 1.2 GHz grade's power against the 2.4% share (2.25% before the
  repairs), at the east end of the always-on strip; at 1.25 times the power that leaves the
  chip 0.01% of the 3%. The cause of the rise was not analysed.
- The area goal is met by 136 um2, and two builds of nearly one netlist ended 374 um2
  apart in the flow's repair (runs/35), so a rebuild of changed RTL may land either side.
- The outline keeps release 2.0's growth of 1.147, so the placed design ends at 53.1%,
  inside the floorplan check's band. Sized for 54%, the die would fall under the 38,400 um2
  at which the bump array of six by four loses a row and a column (design review A5); no
  second pass was made.
- The router's own area recovery changed no cell on a routed database (runs/34), so the
  resizing that repair adds is not recovered.
- Three mutants survive in both grades' runs (27 of 30), the same as in release 2.0, and no
  test has been added for them yet (verification, Mutants).
- The `rtl` check rests 2,979 of 15,491 registers' next states on 64 random runs of 20,000
  cycles rather than a full proof (its note in both runs).
- Power in func_swoff and shift are estimates on assumed activity (integration notes).
- The SRAMs have typical-only timing views; every slack through an SRAM pin, their power
  and the drop rest on them (integration notes, Estimates).
- The units' own benches under `tb/unit/` are built by hand and are not part of CI. On the
  repairs all six pass: reflector (2,000 loops), core (200 tones, detector ready 70%),
  always-on part, output stream, switched BIST and SRAM models.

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
| `make area` | standard-cell area of the final layout by origin and registers by unit (`build/flow/area/`), against the floorplan's cells |
| `make bumps`, `make picture`, `make ir-pictures` | regenerate the supply feed points, the picture above and the small IR maps in `doc/` |

A stage is redone only when the content of one of its inputs changes. `build/` may be a link
to a folder elsewhere. In the release run of the repaired layout (runs/38), `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` from a clean clone on an empty build folder took 56
minutes: the flow to GDS 7, `make checks` 2, the sign-off runs 19 minutes (1.125 GHz) and 21
minutes (1.2 GHz) at twelve jobs, and `make handoff` 7. `SIGNOFF_JOBS` sets the sign-off
runs' jobs (six by default, which keeps the machine's memory). The CI run of commit 224a917, from a clean clone with an empty
home and a bare environment, took 9.6 minutes (576 s) with nothing else running: placement
140 s, then the two early runs side by side, 349 s and 350 s; sign-off's checks of the
sources 525 s beside them.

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
