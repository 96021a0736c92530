First gated layouts
===================

Runs: six trial builds of the whole flow to the final layout, on side build folders, while
the clock gating of release 1.1 took shape (commits d87e519 to 39ca68c), then the power check
of the sign-off command alone (``--only power``) on two of them. Each row changed one thing
that the one before had shown.

=====  ===============================================  =======  ======  =====  ======  =======
build  change                                           gates    tree    hold   util    power
=====  ===============================================  =======  ======  =====  ======  =======
1      gates of up to 6 bits, as synthesis chose        1,647    4,378   5,623  53.2 p
2      groups of 4 to 24 bits, detector registers out   502              5,190  53.0 p
2b     flops of one gate kept together on a chain       502              1,611          75.2 mW
3      idle pipeline stages held in the RTL             788      copies  2,247  56.8 f  61.8 mW
4      constraints read again once wires are known      788      copies  2,268  57.3 f
5      gates no longer copied                           788      2,201   1,986  54.6 f
6      outline from the gated growth (1.14)             788      2,238   1,645  51.8 p  55.0 mW
=====  ===============================================  =======  ======  =====  ======  =======

Gates count the nine gates of release 1.0 (the switched root and the register files). Tree is
the count of clock tree cells, hold the hold buffers that the clock tree step inserted, util
the utilization when placed (p) or at the end (f). Power is sign-off's, TT, at the workload.

Group size
----------

Left to itself, synthesis split every enable group into gates of five or six flops, the most
that one ICGx1 drives without a tree behind it. The tree builder then put a leaf buffer
behind each of the 1,647 gates and delayed the ungated flops to match: the mean clock arrival
rose from 387 ps to 464 ps at SS, and the always-on flops on clk spread over 76 ps. Groups of
up to 24 bits, one leaf cluster, brought the gates to 502 and the mean back to 441 ps.

The detector skid and port registers load under ``det_ready``. They keep their multiplexers
(specification, Clock gating): a gate's enable has to settle before the gate's own clock,
which is earlier than the registers'.

Scan order and hold buffers
---------------------------

Chains were stitched by position alone, so neighbours on a chain were often behind different
gates, whose clocks arrive apart. Hold repair then put a buffer on 3,175 scan inputs. Taking
the flops of one gate one after the other, at the gate group's mean height, cut the hold
buffers at the tree from 5,190 to 1,611.

Gate copies
-----------

With the tree builder free to copy gates (build 3), it made 2,103 copies of the 779 gates of
synthesis, and 1,906 of the 2,882 gates then clocked one to three flops. That added 552 um2 of
gates, raised utilization at the end to 56.8%, and made the chains cross clock branches 4,946
times. Gates are no longer copied (build 5): their registers lie within one leaf cluster,
which the placer keeps together.

Reference pin of the budgets
----------------------------

Build 3 missed hold from ``det_ready`` into the detector registers by 16 ps at FF after the
ECO stage. The port budgets count from a reference pin that the constraints choose at the
mean clock arrival when they are read. The flow read them before any wire was known, and the
pin chosen then stood 54 ps ahead of the registers' real mean, so hold repair and setup
repair worked on wrong budgets. The flow now reads the constraints again once wires are
estimated (clock tree, global route) or extracted (routing, ECO, final views). In build 4 the
miss fell to 1.8 ps at the ECO stage, and in build 5 the flow's own timing after the ECO was
+6.0 ps setup and +6.6 ps hold. The same error had set the detector clamp enables three
buffers ahead in builds 2 to 4; they are two buffers ahead again.

Outline
-------

Build 5 grew from 18,846 um2 of synthesized cells and macros to 20,660 when placed (9.6%) and
21,292 at the end (3.4% more), against 9.8% and 1.0% in release 1.0: the leaf buffers behind
the gates and the hold buffers on the scan chains are new. The outline's growth figure is now
1.14, which gives a core of 244.62 x 163.08 um and a die of 246.78 x 165.24 um (40,778 um2).
The bump map and feed points follow the die, by the scripts.

Build 6 ends at 53.2% after the ECO stage. Its own checks (``make checks``) all passed,
and sign-off's size, placement, structure, crossings, electrical, slack (63 of 63), power
and routing checks passed on it before the run was stopped for the record run, which builds
the same layout from a clean folder.

Not measured
------------

Power was measured on builds 2b, 3 and 6; 3 still had the gate copies. Builds 1, 2, 4 and 5
were judged by the flow's own timing and counts only.
