First clock tree, route and GDS
===============================

Run: clock tree, routing, ECO and hand-off views on the placement of the first RTL (before
runs 04 and 05), in a build folder of its own.

================  ===========  ===========  ===========
stage             setup WNS    hold WNS     other
================  ===========  ===========  ===========
after clock tree  -177.4 ps    +3.4 ps      TNS -65.7 ns
after route       -62.2 ps     +2.6 ps      TNS -39.5 ns, 2 DRC
after ECO         -52.8 ps     +2.6 ps
================  ===========  ===========  ===========

Clock skew at the slow corner was 9.7 ps on the switched clk, 5.1 ps on the always-on clk
and 3.4 ps on hclk, with insertion delays of 354, 370 and 161 ps; all 836 port registers
were within 30 ps of their clock's mean. SLVT was 11.3% of cells, utilization 60.3%.

The two router markers were Lef58EolKeepOut on the VSS M2 rail at the north-east corner of
the always-on pocket, from the power grid, not from signal routing. No antenna violation.

Worst paths after the ECO: ``det_ready`` to ``out_stream``'s read tag (-62 to -92 ps),
``u_aon/u_rst_clk/release_q`` through the detector clamp enable to ``det_data`` (-53 ps),
and the reflector's scaling stages (-57 to -75 ps). The first two were fixed in the RTL
(commit b0b4a12): the launch no longer depends on ``det_ready``, the skid became a ring
whose pointers alone see it, and the detector clamps got their own reset synchronizer.

The project's netlist simulations all passed on the final netlist of this run: scan shift
through ten chains (18,525 flops), no unknown control output after reset, no port or
always-on flop unknown with the switched outputs forced unknown under isolation, and memory
BIST of all ten macros.
