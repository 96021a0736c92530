Flow attempts on area
=====================

Run: release 2.0's RTL and outline, with the flow of release 2.0 (commit cc974f2) changed one
item at a time in scratch copies, from the placement stage on (synthesis, floorplan and
placement equal to release 2.0's). Each build went to the final database; ``make area``
sorted its cells, and the router's timing after the ECO stage is given. The measurements at
the tree stage were made before the plan's review (design review, Area recovery); the
changes landed after it, in commits 2f709f5 and 953ab85.

Scan order (build B)
--------------------

After the tree, each chain is restitched so that flops on one leaf clock net follow each
other, with its ends and flops kept::

    SCAN 17869 flops restitched: 2571 steps between leaf nets before, 1444 after; 113 unloaded buffers removed

The tree stage's hold repair inserted 971 buffers, against 1,467 on release 2.0's tree, and
after routing the hold buffers at scan inputs fell from 1,645 to 697 (133.6 to 55.7 um^2).
Setup repair took the gain back in this build: larger cells and rebuilt logic added 100 um^2,
so the total stayed at 17,262.8 um^2. The router ended at +1.0 ps of setup and +10.2 ps of
hold.

Roots behind clock gates (builds C and C2)
------------------------------------------

A smaller root buffer for every tree (``-root_buf`` BUFx4, build AB, tree stage only) made
the tree builder split the gated branches: steps between leaf nets 4,439, insertion of the
clamp registers 466 ps against 409 ps, 1,349 hold buffers at the tree stage, and the clock
buffers' area fell by only 6 um^2. It was dropped.

Instead, the BUFx16f roots behind the gates are swapped for a smaller buffer after the tree
is built. Timed on release 2.0's tree at SS, per root (40 roots, 12 to 24 flops each)::

    BUFx8:  arrival 3.2 to 7.3 ps earlier, leaf slew 22 to 45 ps
    BUFx4:  arrival 2.4 ps earlier to 8.5 ps later, leaf slew 35 to 74 ps

The BUFx16f loads the gate's output enough that a BUFx8 is faster. Build C swapped 693 roots
to BUFx8: the clock tree came to 264.6 um^2 from 365.6, but the ECO stage ended at -7.8 ps on
``det_ready`` into ``det_last``, ``det_eos`` and the skid count. Build C2 keeps BUFx16f at
the 9 roots whose flops include one of the 422 port registers, since the port budgets count
from those registers' clock; 684 roots swapped. It ended at -6.2 ps on the same three
paths (``det_ready`` into ``det_eos``, ``det_last`` and ``skid_count[1]``), which are all
behind kept roots, and within the spread of 5 to 11 ps that release 2.0's builds showed on
these paths when cells near the output stream moved (runs/30). This miss is open for the
closing layout.

Area recovery
-------------

The router's power and area recovery (``repair_timing -recover_power``, 50 and 100%, setup
aims of -5, 0, 10 and 25 ps, with the ECO stage's area price and without) changed no cell
on build B's final database in any of six runs: its table ends on its first row each time.
Recovery by the router's own command is therefore no item of this release.

Synthesis
---------

Synthesis at its highest effort but one kept the core as built at the default effort,
which it rated 0.4% better, and the netlist came out 6.7 um^2 smaller, 19,056.5 against
19,063.2 um^2 with macros (tools/README.rst, log excerpts). It is not used. Synthesis with
area as its goal built release 2.1's RTL into the same netlist as the default, cell for
cell (runs/35).

Figures
-------

=====================================  ===========  =======  =======  =======
um^2                                   release 2.0  B        C        C2
=====================================  ===========  =======  =======  =======
clock tree buffers                     365.6        365.6    264.6    265.9
hold buffers at scan inputs            133.6        55.7     57.5     55.9
hold buffers at functional inputs      103.9        104.5    123.4    106.3
hold buffers at SRAM inputs            15.5         13.4     15.1     14.2
setup and slew repair buffers          390.1        403.9    387.4    396.5
logic rebuilt by setup repair          36.8         68.8     98.3     63.4
resizing, net                          36.1         107.2    43.8     41.3
synthesized logic and the rest         16,175.6     16,143.7 16,133.4 16,145.3
standard cells                         17,257.2     17,262.8 17,123.5 17,088.8
router's setup after the ECO stage     +0.04 ps     +1.0 ps  -7.8 ps  -6.2 ps
router's hold after the ECO stage      +9.2 ps      +10.2 ps +10.2 ps +10.3 ps
=====================================  ===========  =======  =======  =======

The flow items land at -168 um^2 (1.0%) in C2, against the 1,377 um^2 goal. Repair varies by
up to 70 um^2 between builds that differ only in the tree, so gains below that are read
from their own class, not from the total.

Not run: sign-off on any of these builds, the outline change and the RTL items.
