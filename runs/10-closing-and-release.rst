Closing run and release run
===========================

Runs, all in a clean clone of commit b227d85 with an empty build folder (31 minutes for the
flow and the own checks, 93 for the sign-off run at six jobs):

- ``make signoff SIGNOFF_FLAGS="--release --record"``: the whole flow (28 minutes), the
  project's own checks (``make checks``, all passing), then the sign-off step, which the
  command refused at once, since a release compares its figures with the record and may not
  write it (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
  run of your own``).
- ``signoff run signoff/vercelli_sqrd.toml -j 6 --record`` on that build, the closing run:
  ``SIGNOFF PASS vercelli_sqrd: 28 passed``, 93 minutes. It wrote runs/signoff.csv,
  committed in 86f7f03.
- ``make handoff``: every hand-off view, the views' comparison with the router's timing and
  the IR maps from the closing run.
- ``signoff run signoff/vercelli_sqrd.toml -j 10 --release --out build/signoff/release`` on
  the same build after ``git pull`` to 86f7f03, which changed only the record:
  ``SIGNOFF PASS vercelli_sqrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, 59 minutes. The commit that records it is release 1.0, tagged
  v1.0; its design and flow files are those of b227d85.

The flow inputs of b227d85 are those of every later commit in this series; the content
stamps of the build show it.

Figures
-------

==================================  ==================  ==================================
figure                              runs/06             this run
==================================  ==================  ==================================
setup slack, SS, all modes          +13.6 ps            +13.8 ps (func/SS)
hold slack, FF and SS               +7.6 ps             +6.1 ps (func/FF)
core, die                           236.14 x 157.41,    249.48 x 166.32 um, 251.64 x 168.48
                                    238.30 x 159.57 um  um (42,396 um2)
utilization, placed / final         59.3% / 59.9%       52.9% / 53.6%
power at the workload (TT)          82.3 mW             82.1 mW (VDD_SW 74.8, VDD_AON 7.3)
drop VDD_SW                         1.93%               1.97%, 13.8 mV
drop VDD_AON                        1.06%               1.20%, 8.4 mV
drop VSS                            1.89%               1.75%, 12.2 mV
SRAM power                          29.0 mW             28.9 mW, every instance above its
                                                        estimate
SLVT share (own check)              9.8%                5.9%
port registers in 30 ps (own)       749                 746, and 2 clocked apart
coverage, lines / branches          99.4% / 98.7%       99.4% / 98.7%
mutants, all / control              27 of 30, 16 of 20  28 of 30, 19 of 20
==================================  ==================  ==================================

Lines from the closing run's report::

    PASS  lvs          7 of 7 items passed, 990 s
    PASS  electrical   19 of 19 items passed, 2386 s
    PASS  slack        63 of 63 items passed, 2396 s
    PASS  power        4 of 4 items passed, 2861 s
    PASS  coverage     3 of 3 items passed, 3184 s
    PASS  ir           3 of 3 items passed, 3897 s
    PASS  gatesim      24 of 24 items passed, 3957 s
    PASS  drc          3 of 3 items passed, 4644 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 91438 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4875 s
            note: survivor 17 (all): rtl/ahb_slave.sv:104: u_aon.u_ahb.hwdata[14] inverted in '~hwdata[15:0]' ...
            note: survivor 24 (all): rtl/refl_mac.sv:73: 'negate1 && join1' inverted ...
            note: survivor 110 (control): rtl/reflector.sv:91: bit 3 of a constant inverted ...
    PASS  clocks       24 of 24 items passed, 5551 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop analysis (ir/NET.log of the run) and the power table::

    VDD_SW  Total power : 7.48e-02 W  Worstcase IR drop: 1.38e-02 V  Percentage drop : 1.97 %
    VDD_AON Total power : 7.31e-03 W  Worstcase IR drop: 8.41e-03 V  Percentage drop : 1.20 %
    VSS     Total power : 8.21e-02 W  Worstcase IR drop: 1.22e-02 V  Percentage drop : 1.75 %

Lines from the release run's report::

    PASS  electrical   19 of 19 items passed, 1834 s
    PASS  slack        63 of 63 items passed, 1860 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 3308 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vercelli_sqrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

The worst path of each mode, from the run's timing reports (setup at SS, hold at FF)::

    func       setup   +13.8 ps  det_ready (input port clocked by clk) -> u_core/u_out_stream/skid_2[16]$_DFFE_PP_
    func       hold     +6.1 ps  scan_in[9] (input port clocked by hclk) -> u_aon/u_ahb/sleep_timeout[11]$_SDFFE_PP0P_
    func_swoff setup   +13.8 ps  det_ready (input port clocked by clk) -> u_core/u_out_stream/skid_2[16]$_DFFE_PP_
    func_swoff hold     +6.1 ps  scan_in[9] (input port clocked by hclk) -> u_aon/u_ahb/sleep_timeout[11]$_SDFFE_PP0P_
    shift      setup +7562.6 ps  u_core/u_lane2/upd_k2_high[25]$_DFF_P_ -> scan_out[6]
    shift      hold     +6.1 ps  scan_in[9] (input port clocked by hclk) -> u_aon/u_ahb/sleep_timeout[11]$_SDFFE_PP0P_

The detector's ready input still binds setup: it reaches over 300 skid registers in the 311
ps after its input delay. The detector clamp enables, clocked ahead, no longer appear among
the worst paths.

Own checks
----------

From ``make checks`` on the same build::

    CHECK 119917 cells: RVT 79999, LVT 32828, SLVT 7090 (5.9%, limit 35%)
    CHECK core 41494 um2, cells 17802 um2, macros 4448 um2, utilization 53.6% (target 54%)
    CHECK u_aon/iso_q_det$_SDFF_PP1_ clocked -26.3 ps from the mean of clk at slow, ahead on purpose
    CHECK u_aon/u_rst_det/release_q$_DFF_PN0_ clocked -27.1 ps from the mean of clk at slow, ahead on purpose
    CHECK 746 port registers, 0 outside 30 ps of their clock's mean
    CHECK 891 clock tree cells, 0 in the wrong power domain
    SCAN SHIFT PASS: 10 chains, 17857 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

The floorplan check on the placed design of the same build::

    CHECK core 249.48 x 166.32 um, aspect 1.500, utilization 52.9%
    CHECK PASSED

The equivalence check of the placed netlist with the RTL passed in the same build (82 s);
its log line is in tools/README.rst.

Hand-off
--------

``make handoff`` on the same build wrote ``build/flow/handoff/``: GDS, LEF (the grid's M9
pins, VDD_AON landings included), UPF, the netlist and the netlist with supplies (3,067
always-on cells of ``u_aon`` and 8,944 other cells on VDD_AON, 111,211 of ``u_core`` and
145,303 other cells on VDD_SW, by region; ``SUPPLIES PASS``), SPEF, a Liberty view and an
SDC for each of func, func_swoff and shift at slow, typical and fast, the IR maps of the
three rails with their worst ten points from this run, and ``contents.txt`` with sizes,
hashes and the commit. Every view passed its comparison with the router's own timing on 14
ports, within 2 ps or 1%; the largest difference was 0.92 ps (``est_ready``, late fall).

Not checked or open
-------------------

- The clock check's new rule for registers clocked ahead (they must stand ahead of the mean)
  was not seen to fail on a layout; its count of those registers was.
- The views' comparison allows the falling ``est_valid`` hold arc to be up to 4 ps stricter
  than the router's paths, a difference whose cause was not found; in this build it stayed
  under 1 ps, inside the plain tolerance.
- Three mutants survive, each with its reason in the verification document.
- Power in func_swoff and shift was not measured.
