Closing layout of the 1.2 GHz grade
===================================

After runs/29 the grade met in sign-off's timing, but the outline ended at 54.0% and
``det_ready``'s hold had +2.2 ps, under the +5.4 ps that the 1.125 GHz grade keeps from
release 1.2. Eight builds followed, each whole to GDS in a build folder of its own, or, where
only the ECO stage changed, from the routed database of build a5. The router's timing at
1.2 GHz (setup at SS, hold at FF, extracted parasitics) after each build's ECO stage:

.. list-table::
   :header-rows: 1

   * - build
     - change (commit)
     - setup
     - hold
     - what decided
   * - a4
     - outline growth 1.147, the clamps' reset synchronizer beside the clamp block (a77d6cc)
     - +13.8 ps
     - -11.0 ps
     - ``det_ready`` to the skid's count and pointers and to the always-on ``tone_out``,
       flops behind clock buffers alone, 47 to 50 ps after the mean at FF
   * - a5
     - those flops behind the port gate and a gate of their own (def7a4f); ECO hold aim
       8 ps (a7341b9)
     - +0.2 ps
     - +9.0 ps
     - four always-on reset and isolation flops 30.2 to 31.0 ps after the mean at SS: the
       clock check failed
   * - a6
     - those four clocked one buffer nearer the root in the tree stage (3cc9778)
     - -11.2 ps
     - +7.4 ps
     - the tree stage's repair took another course; ``det_ready`` to ``det_eos``
   * - a7
     - the port gate and the skid's pointers in the detector box (776849a)
     - -5.2 ps
     - +10.2 ps
     - ``det_ready`` through the count's adder, five gates
   * - a8
     - both next states of the count and pointers formed without ``det_ready`` (ede7f47)
     - -5.7 ps
     - +10.2 ps
     - synthesis built the five gates again; a hold buffer on ``det_ready``'s trunk after
       routing (-28.1 ps), and the clamp enable's outputs
   * - a9
     - a5's route; the ECO stage moves each late reset or isolation flop (9e30502)
     - +0.2 ps
     - +9.0 ps
     - four flops of the input writer then stood 30.0 to 30.4 ps after the mean
   * - a10
     - a5's route; the ECO stage moves the leaf clusters of late always-on flops
     - -2.8 ps
     - +9.2 ps
     - ``u_writer/fill_tone`` to ``ready_q``, whose ends the moves had split
   * - a11
     - a10 with a second round of repair and routing (9f2918a)
     - +0.04 ps
     - +9.2 ps
     - closing layout

``det_ready`` decides the grade. Its paths take at most the 291 ps after the clock's mean
less uncertainty, setup and the derates' clock pessimism at SS, and at least the capturing
flop's offset from the mean plus uncertainty and hold at FF. Every build left a window of 5
to 9 ps between the two in the router, and the ECO stage, which aims at +15 ps of setup and
+8 ps of hold, ends where hold is met. The three changes of a6 to a8 each moved those few
picoseconds from one end to the other, so commit 7f374d6 took them out again, and a9 to a11
start from a5's routed database.

a11's ECO stage::

    ECO before: setup -11.3 ps, hold 9.1 ps
    ECO mean arrival of clk at SS 394.3 ps; 59 of 214 always-on flops later than 27 ps after it
    ECO leaf buffer clkbuf_leaf_16_clk clocked from clknet_8_0_0_clk, one buffer nearer the root
    ...
    ECO after: setup -2.8 ps, hold 9.2 ps
    ECO second: setup 0.0 ps, hold 9.2 ps

The own checks on a11 (``make checks BUILD=build/a11``)::

    CHECK 111793 cells: RVT 56489, LVT 37249, SLVT 18055 (16.2%, limit 35%)
    CHECK core 40689 um2, cells 17402 um2, macros 4448 um2, utilization 53.7% (target 54%)
    CHECK 429 port registers, 0 outside 30 ps of their clock's mean
    CHECK spare cells 202.0 um2 of 17257 um2 of standard cells, 1.17%
    CHECK farthest switched cell from a switched cluster: 16.5 um (u_core/u_work3/u_macro_8656)
    CHECK farthest aon cell from a aon cluster: 15.3 um (u_aon/rebuffer2659)

The die is 249.21 x 166.86 um (41,583 um2), the core 247.05 x 164.70 um, with 93 spare
clusters (11 in the strip, 8 in the pocket, 74 switched). Synthesis gave 99,787 cells and
missed 833 ps by 68 ps by its own estimate.
