RTL changes and the layout of release 2.1
=========================================

Run: the RTL changes of release 2.1 (commit 0c0677d) through the whole flow, first in
scratch folders (builds I and I2), then from an empty build folder at the commits of this
record, whose ECO stage gained the hold and threshold mends (commits b623e89 and 9087afd).
``make area`` sorted the final database. Synthesis ran from the flow's script at 833 ps.

Synthesis
---------

Synthesis gave 92,575 cells with the macros, 15,526 of them registers, in 17,889.65 um^2,
against 99,787 cells, 17,875 registers and 19,063.18 um^2 in release 2.0. The standard cells fell from 14,615.7 to 13,442.1 um^2 (-1,173.6 um^2). Build I, the same
changes before the update's w set was registered (design review B5), synthesized 92,976 cells
in 17,906.6 um^2.

Layout
------

The outline follows from the netlist by the existing derivation: core 239.382 x 159.570 um,
die 241.542 x 161.730 um (39,064 um^2), against 247.05 x 164.70 um and 41,583 um^2 in release
2.0. Build I ended at 15,986.1 um^2 with 577 um^2 of logic that placement's setup repair
rebuilt; build I2, one register apart, at 15,611.8 um^2 with 46.9 um^2 of it. Placement's
repair resized 26,227 cells in I. The two are the spread of the flow on nearly one netlist.

I2's ECO stage ended 0.4 ps short on ``det_ready`` into the skid's count, with hold at
+4.1 ps on the skid's write pointer::

    ECO before: setup -0.7 ps, hold 4.1 ps
    ECO after: setup -0.5 ps, hold 6.2 ps
    ECO second: setup -0.4 ps, hold 6.3 ps

Sign-off's timing of that layout at 1.2 GHz (``--only slack``) read -0.11 ps at SS on the
count and +6.7 ps of hold at FF on the count's other bit. Each input had room on its other
side (setup +28.1 ps on the write pointer, hold +11.7 ps on the count), and the path into the
count held one LVT XOR2 that setup repair had passed over: in SLVT it gained 4.5 ps. The ECO
stage therefore buffers an input left under the hold aim where setup has 25 ps of room, and
swaps RVT and LVT cells on the worst path into each input under 5 ps of setup to SLVT (208
cells here, most of them XOR2, XNOR2 and full adders)::

    ECO before: setup -0.7 ps, hold 4.1 ps
    ECO hold mend at u_core/u_out_stream/skid_write[0]$_SDFFE_PP0P_/D: hold 4.1 ps, setup 28.1 ps
    ECO after: setup 1.8 ps, hold 6.2 ps

=====================================  ===========  ===========  ===========
um^2                                   release 2.0  I            release 2.1
=====================================  ===========  ===========  ===========
synthesized logic                      9,201.4      8,345.5      8,724.8
registers                              6,516.9      5,660.8      5,660.8
clock gates and tie cells              231.2        203.4        203.4
clock tree buffers                     365.6        244.3        233.9
hold buffers at scan inputs            135.2        49.3         45.6
hold buffers at functional inputs      90.5         86.9         116.0
hold buffers at SRAM inputs            27.3         48.9         39.4
setup and slew repair buffers          390.1        415.8        328.2
logic rebuilt by setup repair          36.8         577.1        46.9
resizing, net                          36.1         144.3        3.9
port buffers                           24.2         27.4         28.6
spare cells                            202.0        182.5        180.3
standard cells                         17,257.2     15,986.1     15,611.8
=====================================  ===========  ===========  ===========

Not run here: the whole sign-off (runs/36).
