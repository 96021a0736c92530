.. include:: figures.txt

Integration notes
=================

Vercelli-SQRD is one hard block, ``vercelli_sqrd``, of |DIE_W| x |DIE_H| um,
that sits between the channel estimator and the MIMO detector. It needs two
clocks, two resets, two supplies besides VSS and a power switch on VDD_SW
controlled by the SoC's power controller. The ports, registers and handshakes
are in ``interface.rst``.


Placement and pins
------------------

- Estimator, AHB, power handshake, clocks, resets and test pins are on the
  west edge, within the height of the always-on pocket (about 54 um). The detector pins are on the east edge,
  within the lowest 20 um.
- The detector uses ``det_*`` and drives ``det_ready`` without registers,
  so it should sit against the east edge. The block's outputs are valid at
  the pins 311 ps after the clock edge, and ``det_ready`` may arrive up to
  578 ps after it.
- The estimator may use 360 ps of the cycle on each side of its port.
- Signals route inside the block on M2 to M7. M8 and M9 carry the block's
  power mesh, and the SoC reaches the block's supplies only through the bumps
  over it.


Clocks
------

===========  ==========================  ===================================
clock        period                      notes
===========  ==========================  ===================================
``clk``      889 ps                      estimator, detector and core
``hclk``     2.5 ns                      AHB and power handshake, asynchronous
scan shift   10 ns on both clock pins    ``scan_en`` and ``test_mode`` high
===========  ==========================  ===================================

- Both clock ports enter the west edge. ``clk`` is the same clock as the
  estimator's and the detector's, and the SoC balances it to the block's pin
  against theirs. Inside, the estimator's and detector's port registers are
  balanced to within 5% of the period or 30 ps of their mean.
- Timing holds with 27 ps setup and 8 ps hold uncertainty, setup at SS
  (0.63 V, 100 C) and hold at SS and FF.
- Both clocks must run through the sleep and wake-up sequences. The
  sequencer and the register file work on ``hclk``, and isolation, the input
  writer and the switched clock gate on ``clk``.


Resets
------

- ``rst_n`` is asynchronous in assertion and synchronized inside on both
  clocks. It must be asserted while VDD_AON comes up.
- ``hresetn`` must be released synchronously to ``hclk``, as the AHB system
  does. The slave takes a transfer in the first cycle after it.
- Either reset may be applied alone at any time. ``hresetn`` alone leaves the
  datapath and both streams running. ``rst_n`` alone drops the data in flight
  and isolates the datapath, and the estimator must then restart at a symbol
  boundary, with ``est_first``.


Power
-----

========  ==================================================================
supply    contents
========  ==================================================================
VDD_AON   AHB slave, power sequencer, input writer and input SRAMs, input
          SRAM test, the switched clock gate, isolation registers, clamps
VDD_SW    the datapath and its eight SRAMs, switched off during sleep
VSS       common ground
========  ==================================================================

The kit has no power switch or isolation cells. The switch on VDD_SW belongs
to the SoC. Isolation is built inside the block from ordinary AND2 gates on
VDD_AON, one on every net leaving the switched region, so no output of the
block floats or goes unknown while VDD_SW is off. While isolated every
``det_*`` output is 0.

The controller's sequence:

#. Raise ``pwr_sleep_req`` and wait for ``pwr_sleep_ack``. The block drains
   first, and gives up waiting for the drain SLEEP_TIMEOUT + 1 hclk cycles
   after it began (0x1000 after reset).
#. Switch VDD_SW off.
#. To wake, restore VDD_SW to its full level first: the block has no
   power-good input. Then lower ``pwr_sleep_req``.
#. ``pwr_sleep_ack`` falls at the start of wake-up, not at its end.
   STATUS bit 0 reads 1 once isolation is released, and tones start right
   after.

Each step of the sequencer waits for its echo through two synchronizers. In
the always-on unit simulation (clk at 1.0 ns) the ack rose 17 hclk cycles
after the request with an immediate drain, and ``core_run`` rose 17 hclk
cycles after the request fell. A sleep entry always completes, even if the
request is withdrawn during it.

The estimator may keep writing during sleep while an input bank is free.

Bumps are at 40 um pitch. The south row over the block alternates VDD_AON and
VSS, and the other rows alternate VDD_SW and VSS. The static drop inside the
block stays within 2.4% of each rail at the workload's power, which is 3% at
1.25 times that power. The drop of the SoC's own grid up to the bumps adds to
it, and is the SoC's share of the rail budget.


Test
----

- Ten scan chains, ``scan_in[9:0]`` to ``scan_out[9:0]``: chains 0..7 on the
  switched ``clk``, chain 8 on ``clk`` in VDD_AON and chain 9 on ``hclk``.
  No chain mixes a domain or a clock. Lengths are |CHAIN_LENGTHS|.
- Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high.
  ``test_mode`` forces isolation off, so VDD_SW must be on for scan.
- Memory BIST (March C-) covers all ten SRAMs and is started and read
  through BIST_CTRL and BIST_STATUS. The switched SRAMs can be tested only
  while the datapath is idle and powered.


Hand-off views
--------------

========================  ===================================================
view                      contents
========================  ===================================================
GDS                       merged layout
LEF                       abstract with pins and blockages
Liberty                   timing models for func, func_swoff and shift at SS
                          and FF
netlist                   final Verilog netlist with scan chains stitched
SPEF                      extracted parasitics
SDC                       constraints by mode
UPF                       power domains, supplies and isolation
IR maps                   static drop of VDD_SW, VDD_AON and VSS
========================  ===================================================


Estimates
---------

The following are estimates, not measurements:

- SRAM timing and power. Every macro has a typical view only, so its arcs
  carry a 10% derate, and its power comes from the kit's Liberty with the
  workload's activity.
- The power of each rail and the bump counts in ``specification.rst``. They
  rest on the plan's figures and on a bump grid whose alignment with the
  chip's is not yet known.
- The IR maps, which rest on the SRAM power above and on the bump map.
