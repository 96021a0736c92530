.. include:: figures.txt

Integration notes
=================

Vercelli-SQRD is one hard block, ``vercelli_sqrd``, between the channel
estimator and the MIMO detector. It takes two clocks, two resets, and two
supplies besides VSS, and VDD_SW is switched by the SoC's power controller
through a two-wire handshake. The ports, registers and handshakes are
specified in the interface document, the behaviour in the specification.

Figures that rest on the SRAMs' typical-only views or on the bump map are
marked as estimates. Release 2.1 is a new, smaller layout of the same
function and ports, built for 1.2 GHz and signed off at 1.2 GHz and at 1.125
GHz (specification, Area). Its repairs of the reflector, the register slave
and the stall counter were laid out again from an empty build folder
(runs/37). Its outline (|DIE_W| x |DIE_H| um) and its
pins follow the same rules as before, and the hand-off LEF holds the exact pin
shapes; the pins' distances from the south edge in the table below are those of
release 1.1's layout from its closing run (runs/15, commit 0b02221). The bump
positions, bump currents, power by rail and mode, static drop and clock figures
below are those of that repaired layout, from its record run (runs/37).


Outline and pins
----------------

The die is |DIE_W| x |DIE_H| um, a core of |CORE_W| x |CORE_H| um with a
margin of 1.08 um on every side, origin at the south-west corner. The
always-on pocket (54 x 54 um) sits at the south-west corner of the core, and
the always-on strip (5.4 um) runs along the whole south edge. The block uses
every metal layer up to M9, so chip wiring stays outside the outline. The LEF
abstract in the hand-off folder holds the exact pin shapes.

Signal pins are on M4 and M6, each a shape of 0.084 x 0.024 um (M4) or
0.069 x 0.032 um (M6) at the die edge. West pins lie within the pocket's
height and east pins within the lowest 20 um of the core.

==============  =========================================  ====  =====  ======  ===============
interface       ports                                      pins  edge   layers  from south, um
==============  =========================================  ====  =====  ======  ===============
estimator       ``est_*``                                  84    west   M4, M6  26.5 to 53.9
AHB             ``h*`` except ``hclk``                     87    west   M4, M6  1.7 to 54.7
power           ``pwr_sleep_req``, ``pwr_sleep_ack``       2     west   M4      7.5 to 12.2
clocks          ``clk``                                    1     west   M4      24.8
\               ``hclk``                                   1     west   M4      26.3
reset           ``rst_n``                                  1     west   M4      5.7
test            ``scan_*``, ``test_mode``                  22    west   M4, M6  1.2 to 55.1
detector        ``det_*``                                  108   east   M4, M6  10.9 to 20.5
==============  =========================================  ====  =====  ======  ===============

The west edge holds 198 pins (120 on M4, 78 on M6) and the east edge 108 (57
on M4, 51 on M6). The detector takes 578 ps of the cycle outside the block,
so it should sit against the east edge.


Supplies and bumps
------------------

The supplies reach the block only on its M9 metal, which the LEF gives as
pins. Each net has a strap of 1.7 um every 5.4 um. VDD_SW straps cover the
switched region, VDD_AON straps the strip and the pocket, and VSS straps the
whole block.

We assume bumps at a 40 um pitch centred on the die, six columns by four
rows, with VDD_AON and VSS on the south row. The columns stand at these x
positions (um):

=====  ========  =======  =======  =======  =======  =======  =======
row    y, um     20.96    60.96    100.96   140.96   180.96   220.96
=====  ========  =======  =======  =======  =======  =======  =======
4      141.00    VSS      VDD_SW   VSS      VDD_SW   VSS      VDD_SW
3      101.00    VDD_SW   VSS      VDD_SW   VSS      VDD_SW   VSS
2      61.00     VSS      VDD_SW   VSS      VDD_SW   VSS      VDD_SW
south  21.00     VDD_AON  VSS      VDD_AON  VSS      VDD_AON  VSS
=====  ========  =======  =======  =======  =======  =======  =======

Every VDD_AON bump lands on VDD_AON metal. Each landing is a ladder of five
M9 straps of 1.7 um joined by a bar at each end, 12.5 x 12 um, from 15.0 to
27.0 um above the south edge, because M9 may be at most 2 um wide. The west
landing (x from 14.33 to 26.83 um) lies over the pocket and joins its
VDD_AON straps. The other two (x from 95.33 to 107.83 um and from 173.63 to
186.13 um) lie over the switched region, and VDD_AON straps run from each down
to the strip. The LEF's VDD_AON pins include the landings and these straps.
These positions are those of the repaired layout; the bump sources of sign-off are the strap
points nearest each bump (``signoff/bumps.toml``).

Mean current a bump at 0.7 V, at the 1.2 GHz grade's workload power
(estimate):

=======  =====  ===========  =========  =================
rail     bumps  rail, mA     mA a bump  mA a bump at 1.25x
=======  =====  ===========  =========  =================
VDD_SW   9      72.3         8.0        10.0
VDD_AON  3      11.1         3.7        4.6
VSS      12     83.4         7.0        8.7
=======  =====  ===========  =========  =================

The split between the bumps of one rail is not measured. Most of the VDD_AON
current flows in the pocket, under its one bump.


Power by rail and mode
----------------------

Power is at the typical corner (estimate). In func it is that of the
testbench's workload, back-to-back tones at full rate:

=======================  ==============  =============  ===============  ==================================
mode                     VDD_SW          VDD_AON        VSS              source
=======================  ==============  =============  ===============  ==================================
func, workload, 1.2 GHz  50.6 mW         7.7 mW         58.4 mW          record run of runs/37
func, workload, 1.125    47.5 mW         7.3 mW         54.8 mW          the same, 1.125 GHz grade
func, 1.25 x 1.2 GHz     63.3 mW         9.7 mW         73.0 mW          the specification's drop condition
func_swoff, 1.2 GHz      0               8.0 mW         8.0 mW           estimate, layout of runs/37
func_swoff, 1.125 GHz    0               7.6 mW         7.6 mW           the same
shift                    9.1 to 32.9 mW  1.1 mW         10.2 to 34.0 mW  the same, both grades
=======================  ==============  =============  ===============  ==================================

Of the 58.4 mW at 1.2 GHz, 31.4 mW is in the ten SRAMs, and 6.7 mW of that in
the two input SRAMs on VDD_AON. The block draws about 1.5 W/mm^2.

The func_swoff and shift rows come from the power analysis of the repaired
layout (``BUILD=build/flow CORE_PERIOD=833 openroad -exit -no_init
scripts/mode_power.tcl``, and 889 for the 1.125 GHz grade). In func_swoff the switched clock stops at its gate, the always-on
registers and the AHB inputs toggle 0.1 times an hclk cycle, the estimator is
idle and every always-on clock gate is taken as open, so 6.7 mW of the 8.0 mW
(6.3 of 7.6 at 1.125 GHz) is the input SRAMs, which stay clocked. In shift both clocks run at 100 MHz
with every clock gate open and every scan flop toggling 0.5 times a cycle. The
range runs from logic without glitches up to the analysis's transition
density, which counts glitches as if every gate input switched apart.

Static drop inside the block at the 1.2 GHz grade's workload power, from the
record run of runs/37 (estimate):

=======  =========  ======  ==============  ==========================
rail     drop       mV      at 1.25x power  left for the chip of 3%
=======  =========  ======  ==============  ==========================
VDD_SW   2.39%      16.7    2.99%           0.01% (0.1 mV)
VDD_AON  1.34%      9.4     1.67%           1.33% (9.3 mV)
VSS      1.75%      12.3    2.19%           0.81% (5.7 mV)
=======  =========  ======  ==============  ==========================

At the 1.125 GHz grade's power the drops are 2.11%, 0.97% and 1.67%. Release
2.0's were 1.81%, 1.95% and 1.78% at its 1.2 GHz power; the smaller die leaves the
chip 0.19% on VDD_SW at 1.25 times the power.

The specification allows 3% on each rail at 1.25 times the workload's power.
The drop of the chip's grid, bumps and power switch adds to the block's, so
the last column is the chip's share.


Power switching
---------------

The switch on VDD_SW belongs to the SoC, since the kit has no power switch or
isolation cells. The block isolates itself with AND2 clamps on VDD_AON and
reports through ``pwr_sleep_ack`` when VDD_SW may go off.

#. The controller raises ``pwr_sleep_req``. The block stops starting tones,
   drains the tones in flight and the output banks to the detector, isolates
   the datapath, resets it, stops its clock and raises ``pwr_sleep_ack``.
   The drain gives up after SLEEP_TIMEOUT + 1 hclk cycles (0x1000 after
   reset, 10.2 us), and the tones it drops are counted in DROP_COUNT.
#. Once ``pwr_sleep_ack`` is high the controller may switch VDD_SW off.
#. To wake, the controller brings VDD_SW to its full level first and then
   lowers ``pwr_sleep_req``. The block has no power-good input.
#. The block lowers ``pwr_sleep_ack`` at the start of wake-up, starts the
   clock under reset, releases the reset and then isolation, and starts
   tones.

``pwr_sleep_ack`` is also high during ``rst_n`` and after it while
``pwr_sleep_req`` is high. With ``pwr_sleep_req`` low at the release of
``rst_n``, wake-up begins at once, so VDD_SW must be up by then. A sleep
entry always completes, even if the request falls during it.

Every step waits for the echo of the one before through two synchronizers on
each clock, so a step can move by a cycle with the phase of the two clocks.
The tables count hclk rising edges from the first one after the request
changes, which is edge 1. A step at n is set by edge n where it is an hclk
register, and falls between edges n - 1 and n where it is on clk. The ranges
are those of the top-level bench's sleep run at 40 seeds for each grade (440
wake-ups, and 120 sleep entries whose drain was acknowledged at once).

===========================================  ==========  ===========
sleep entry, drain acknowledged at once      at 833 ps   at 889 ps
===========================================  ==========  ===========
``core_run`` low, drain request to the core  4           4
isolation on                                 7           7 or 8
switched reset asserted                      10          10 or 11
``clk_sw`` stopped                           13          13 or 14
``pwr_sleep_ack`` high                       15          15 or 16
===========================================  ==========  ===========

A drain that takes longer delays every step from isolation on by as many
cycles.

===========================================  ==========  ===========
wake-up                                      at 833 ps   at 889 ps
===========================================  ==========  ===========
``pwr_sleep_ack`` low                        2           2
``clk_sw`` running, reset held               4           4
switched reset released                      7           7 or 8
isolation released                           14          14 or 15
STATUS power on                              15          15 or 16
``core_run`` high, tones start               18          18 or 19
===========================================  ==========  ===========

STATUS power on is read from a register, so a read whose data phase ends at
the edge after the step is the first to show it.

While isolated, every one of the 268 nets that leave the switched domain is
held at 0 by its clamp. The clamps close at once when ``rst_n`` falls, and
``test_mode`` high opens them whatever the isolation state.

===========================  ==================================================
output                       while VDD_SW is off
===========================  ==================================================
``det_*``                    0
``scan_out[7:0]``            0
``est_ready``                live, high while an input bank is free
``hrdata``, ``hreadyout``    live, every register readable
``pwr_sleep_ack``            1
``scan_out[9:8]``            live (always-on chains)
===========================  ==================================================

Inside the block the clamped control nets (drain and busy flags, the loader's
read port into the input SRAMs, the PERF counters and the switched BIST
results) read 0 in the always-on part. The register slave takes a PERF
snapshot only while the sequencer holds isolation released, so the PERF
registers keep their values through a sleep. A snapshot still pending when
isolation starts, or requested while isolated, is taken after the wake-up from
the counters of the freshly reset core.


Clocks and timing views
-----------------------

==========  ========  ================  ======  ===============================  =====================  ======================
clock       pin       func, func_swoff  shift   drives                           insertion, skew at SS  port registers at SS
==========  ========  ================  ======  ===============================  =====================  ======================
``clk``     west, M4  833 ps (889 ps    10 ns   estimator port, input writer,    441 ps, 16.7 ps        within 27.7 ps of the
                      at 1.125 GHz)             isolation, ``clk_sw`` gate                              mean, with ``clk_sw``
``clk_sw``  inside    as ``clk``        10 ns   the datapath, stopped in sleep   422 ps, 33.4 ps        counted with ``clk``
``hclk``    west, M4  2.5 ns            10 ns   AHB slave, power sequencer       199 ps, 16.7 ps        within 9.8 ps
==========  ========  ================  ======  ===============================  =====================  ======================

``clk`` and ``hclk`` are asynchronous, and every crossing between them is
inside the block. Timing holds with 27 ps of setup and 8 ps of hold
uncertainty and 5% OCV, setup at SS (0.63 V, 100 C) and hold at SS and FF
(0.77 V, 0 C). Insertion delays (the mean arrival at the flops) and skew are
from the project's clock check on the repaired layout with its extracted
parasitics, from its record run (runs/37). The check gives the same
figures with the constraints of either grade. The isolation and reset-release
registers of the detector clamps are left out of the ``clk`` figures. They
hang two buffers nearer the clock root, through a buffer of their own for their
wire along the strip, about 34 ps ahead of the mean at SS (12 ps at FF), so
that their paths fit in the detector's 291 ps at 1.2 GHz and 311 ps at 1.125
GHz, and the sign-off configuration lists them as clocked apart.

The port registers of each clock stay near its mean arrival. The clock check
finds all 430 within 30 ps of their clock's mean at SS and FF. The table's
last column is sign-off's figure from the same run, the largest distance from
the mean among the port registers in func (218 on ``clk``, ``clk_sw``
included, and 208 on ``hclk``), and it is the same at both grades. At FF it
is 23.9 ps and 8.4 ps. Sign-off allows 5% of the period, 41.7 ps at 1.2 GHz
and 44.5 ps at 1.125 GHz.

Port budgets are the time the chip may use outside the block. They count from
the clock's mean arrival at the block's port registers, not from the clock
pin.

=============  ======  ======================================  ==========  ==========
interface      clock   ports                                   input       output
=============  ======  ======================================  ==========  ==========
estimator      clk     ``est_*``                               360 ps      360 ps
detector       clk     ``det_*``                               578 ps      578 ps
                                                               (542 ps at  (542 ps at
                                                               1.2 GHz)    1.2 GHz)
AHB            hclk    ``h*``                                  1.25 ns     1.25 ns
power          hclk    ``pwr_sleep_req``, ``pwr_sleep_ack``    1.25 ns     1.25 ns
test           clk     ``scan_in[8:0]``, ``scan_out[8:0]``,    20% of the  20% of the
                       ``scan_en``, ``test_mode``              period      period
test           hclk    ``scan_in[9]``, ``scan_out[9]``         20%         20%
reset          async   ``rst_n``                               one clk
                                                               period
=============  ======  ======================================  ==========  ==========

Every minimum delay is 0. Inputs are timed as driven by BUFx2_ASAP7_75t_R
and outputs with 4 fF. The detector outputs are therefore valid 311 ps after
the clock edge at the block's registers (291 ps at 1.2 GHz), and
``det_ready`` may arrive 578 ps after it (542 ps at 1.2 GHz). The two grades
differ only in the core period and these budgets. The Liberty views carry the insertion delay in their arcs, so the
chip times through them from its own clock at the ``clk`` pin. The estimator
and detector flops keep the stated budgets only if their clock arrives with
the block's internal one, about 404 ps after the pin at SS.

``make handoff`` builds every view in ``build/flow/handoff``. Each mode has
its own constraints and a Liberty view at each corner:

==========  ============================  ==============================================  ===========================================
mode        use                           files                                           timed
==========  ============================  ==============================================  ===========================================
func        normal operation              ``vercelli_sqrd_func.sdc``,                     every port, ``scan_en`` and ``test_mode``
                                          ``vercelli_sqrd_func_<corner>.lib``             at 0
func_swoff  VDD_SW off                    ``vercelli_sqrd_func_swoff.sdc``,               the always-on ports' arcs only, isolation
                                          ``vercelli_sqrd_func_swoff_<corner>.lib``       held on, ``det_*`` constant
shift       scan shift, VDD_SW on         ``vercelli_sqrd_shift.sdc``,                    both clocks at 10 ns, ``scan_en`` and
                                          ``vercelli_sqrd_shift_<corner>.lib``            ``test_mode`` at 1
==========  ============================  ==============================================  ===========================================

The corners are ``slow`` (SS, setup and hold), ``typical`` (TT) and ``fast``
(FF, hold). The SDC of a mode holds the block's constraints as the chip
applies them around the block, at its ports. The same folder holds the rest:

- ``vercelli_sqrd.gds``, the layout, and ``vercelli_sqrd.lef``, the abstract
- ``vercelli_sqrd.v``, the final netlist, and ``vercelli_sqrd_supplies.v``,
  the same with every instance's supplies
- ``vercelli_sqrd.spef`` and ``vercelli_sqrd.upf``
- ``ir/``, a static drop map of each rail with its ten worst points, from the
  last whole sign-off run
- ``vercelli_sqrd_<mode>_1200.sdc``, the constraints of each mode at the
  1.2 GHz grade
- ``view_comparison.txt``, the compared arcs of every view against the
  router's timing
- ``view_grades.txt``, the comparison of each view with the same mode and
  corner written from the 1.2 GHz grade's constraints: the arcs come from the
  layout and its parasitics, and the grades differ only in the period and the
  detector's port budgets, which no arc holds, so one set of views serves
  both grades, and the hand-off stops if any pair differs
- ``contents.txt``, every file with its size, checksum and the commit it was
  built from

Each Liberty view is compared with the router's own timing of the final
layout on a few ports of each interface, inputs and outputs. An arc may differ
by 2 ps or 1% of the router's figure, whichever is larger. One difference is
allowed beyond that: the hold arc of a falling ``est_valid`` stands up to 4 ps
above the router's figure, in every mode and at every corner. The view is the
stricter of the two there, so the chip can lose margin through it but never
miss a hold violation.


Resets
------

===========  ===================================  ==================  ==============================================
reset        kind                                 synchronizer        reaches
===========  ===================================  ==================  ==============================================
``rst_n``    asserted at once, released through   ``u_rst_clk``, clk  always-on logic on clk, control clamps,
             two flops on each clock                                  isolation registers
\                                                 ``u_rst_det``, clk  detector clamps
\                                                 ``u_rst_hclk``,     power sequencer, BIST and PERF handshakes
                                                  hclk
``hresetn``  synchronous, used as it comes        none                AHB bus logic, CTRL, SLEEP_TIMEOUT, DROP_COUNT
switched     from the sequencer, registered on    none                ``u_core``, with ``rst_n`` and in sleep
             clk
===========  ===================================  ==================  ==============================================

Only the reset synchronizers have asynchronous resets. Every other flop
resets synchronously, so ``rst_n`` must stay low with both clocks running for
at least 20 ns (eight hclk cycles), as in the testbench. It must also be low
while VDD_AON comes up. ``hresetn`` must be released synchronously to ``hclk``, as
an AHB system does, and a transfer may follow in the first cycle after it.
Either reset may be applied alone at any time. What each shows at the ports is
in the interface document. After ``rst_n`` the estimator must restart at a
symbol boundary, with ``est_first``.


Test
----

Ten scan chains, none of which mixes a power domain or a clock:

========  ===========================  =======================================
chains    ports                        clock and domain
========  ===========================  =======================================
0 to 7    ``scan_in[7:0]``,            clk through the switched clock gate,
          ``scan_out[7:0]``            VDD_SW
8         ``scan_in[8]``,              clk, VDD_AON
          ``scan_out[8]``
9         ``scan_in[9]``,              hclk, VDD_AON
          ``scan_out[9]``
========  ===========================  =======================================

Chain lengths are |CHAIN_LENGTHS|. Every scan flop passes its input on
inverted, so a chain of odd length returns the complement of what went in.

- Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
  high. ``scan_en`` selects every flop's scan input and opens the clock gates
  of ``clk_sw`` and the register files. ``test_mode`` opens the isolation
  clamps, so the switched chains reach their pins, and VDD_SW must be on for
  scan.
- ``scan_en`` and ``test_mode`` must be low in functional operation and
  whenever VDD_SW is off.
- Sign-off times shift only. A capture cycle at the shift clocks
  (``scan_en`` low, ``test_mode`` high) differs from func only in the clamp
  enables, at ten times the func period.

Memory BIST (March C-) covers all ten SRAMs through two AHB registers.

==========  ==========================================================
step        action
==========  ==========================================================
start       write BIST_CTRL (0x020), bit 0 for the two input SRAMs, bit
            1 for the eight switched SRAMs
wait        poll BIST_STATUS (0x024) until bit 1 (input), or bit 4, 6
            or 7 (switched), is set
result      fail bits 2 and 5, fail map bits [17:16] and [25:18]
refused     bit 6, datapath not idle, or bit 7, datapath isolated
==========  ==========================================================

The switched set runs only while the datapath is powered and idle, and takes
2,563 clk cycles (2.3 us). The input set waits until the estimator has
finished its bank and the loader has emptied both, and holds ``est_ready`` low
until it ends.


Spare cells and metal-only changes
----------------------------------

The layout carries 84 clusters of spare cells, each of 20 RVT cells in three rows of
2.75 um, fixed in place (specification, Spare cells):

=========  ========  ==================================================  =====
domain     clusters  where                                               cells
=========  ========  ==================================================  =====
VDD_SW     66        on a grid of 23.98 x 22.06 um over the switched      1,320
                     region
VDD_AON    10        along the middle of the always-on strip, one every   200
                     23.98 um
VDD_AON    8         in the pocket: four between the input SRAMs, four    160
                     in its top band and corners
=========  ========  ==================================================  =====

Each cluster holds one each of TIELOx1, TIEHIx1, BUFx2, BUFx4, NAND2x1, NOR2x1, NAND3x1,
NOR3x1, AND2x2, OR2x2, AND3x1, OR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2 and
DFFHQNx1, and two INVx1: 84 of each, 168 INVx1, 1,680 cells and 182.5 um^2 in all. Every
placed cell has a cluster of its own domain within 20 um. The names give domain and place
(``u_core/spare_<column>_<line>_<cell>_0``, ``u_aon/spare_s<column>_...`` in the strip,
``u_aon/spare_p<column>_<line>_...`` in the pocket), so a script finds them with a pattern
and their locations. Every input of a cluster, the flop's clock and data included, is on the
cluster's TIELO net ``<cluster>_tielo``; outputs and the TIEHI's output are open. The spare
flop is in no scan chain.

A change in the metal layers alone is made on the frozen final database, as the tones-lost
ECO of release 1.2 was (commit c39c6da):

#. Map the change onto spare kinds by hand from the synthesized patched RTL, and find the
   nets to tap in the frozen database by function, not by the names of synthesis.
#. Take the nearest unused spares of the right domain by query. Lift dont_touch on them and
   on their tie net, disconnect the inputs that the change needs from the tie net, connect
   them and the outputs, and set dont_touch again. Unused inputs stay on the tie, or move to
   the TIEHI where the gate needs a 1.
#. Remove the wires of every net that changed, and of no other, and route those nets. No
   cell is placed, moved or resized, and the fill stays.
#. Check the netlist by equivalence with the patched RTL, and the layout by a sign-off
   configuration with a [frozen] table (ports, pins, pin order, outline, base layers, clock
   tree) and goals of zero cells added, removed, moved or resized.

A change that needs a spare flop connects its clock to the nearest leaf net of its clock's
tree. The sign-off command's frozen check counts the cells, places and sinks of the clock
tree, so that added sink is a change. Such an ECO is configured with a [frozen] table that
still keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and ``base_layers``, and keeps
``clock_tree`` with the spare flop listed under ``except`` by the name that the failure
prints (with its leaf net too, if the failure prints it so), and a reason. Every other sink
and cell of the tree stays held, and the leaf's skew is checked. The spare flop takes no
scan; its bit is then not covered by the chains.


Estimates
---------

- Every SRAM has a typical-only Liberty view. Its arcs are used at the slow
  and fast corners with a 10% derate, so every slack through an SRAM pin and
  the SRAM arcs of the views are estimates.
- SRAM power comes from the kit's Liberty (2.69 pJ a clock on each clock pin)
  with the workload's activity. The specification's own estimates are 3 mW
  for each 256-word macro and 2 mW for each 64x64 register file. The Liberty
  figure equals the first at full rate and gives 6.1 mW for a register file
  with both clocks always running, which the wrappers' clock gates reduce to
  its use. Every power, current and drop figure above rests on this.
- The bump map is ours until the chip's is fixed. The drop and the currents
  a bump rest on it.
- Currents a bump are rail currents spread evenly.
- Power in func_swoff and shift rests on assumed activity rather than a
  simulation.


What the chip must check
------------------------

The block checks none of these:

- The power controller's sequence: VDD_SW off only while ``pwr_sleep_ack``
  is high, and at its full level before ``pwr_sleep_req`` falls or before
  ``rst_n`` is released with the request low.
- The level, ramp and in-rush of VDD_SW, and the power switch with its own
  drop.
- VDD_AON on whenever VDD_SW is on, at the same level. The switched domain's
  inputs have no clamps, and the block has no level shifters.
- ``test_mode`` and ``scan_en`` low whenever VDD_SW is off or ramping, and
  both clocks running through ``rst_n`` and every sleep and wake-up.
- The chip's own bump map against the one above, with every VDD_AON bump on
  its landing, and the drop from the bumps to the block within the share left
  above.
- Current density in the bumps and the M9 straps. Sign-off does not judge it,
  and the kit gives no limits.
- The clock arrival of the estimator's and detector's flops against the
  block's internal arrival, and the release of ``hresetn`` on ``hclk``.
- Antennas on the chip's wires into the pins, since the kit has no antenna
  rules.
