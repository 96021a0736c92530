Area breakdown of release 2.0
=============================

Run: ``make area`` on release 2.0's final database (runs/31's flow, commit cc974f2, build
folder kept from the record run), with ``scripts/area_breakdown.tcl`` at the commit of this
record. The script reads the floorplan's database for each cell's size before the later
stages, then sorts every cell of the final database by origin. It stops on a line of the
floorplan list that it cannot parse and on any cell that fits no class; both were seen to
fail (a list with a line added, and one with the repair buffers left out: 97,907 cells fit
no class).

::

    class                                           cells   area_um2   share
    clock gates                                       805      211.3   1.21%
    clock tree buffers                               1436      365.6   2.10%
    hold buffers: functional inputs                  1103       90.5   0.52%
    hold buffers: scan inputs                        1662      135.2   0.78%
    hold buffers: sram inputs                         354       27.3   0.16%
    logic rebuilt by setup repair                     359       36.8   0.21%
    port buffers                                      281       24.2   0.14%
    resizing, larger cells                              0       50.3   0.29%
    resizing, smaller cells                             0      -14.2  -0.08%
    setup and slew repair buffers                    5570      390.1   2.24%
    spare cells                                      1860      202.0   1.16%
    synthesized logic: u_aon                         2024      178.8   1.03%
    synthesized logic: u_core                       78008     9022.6  51.85%
    taps                                             4971      145.0   0.83%
    tie cells                                         456       19.9   0.11%
    standard cells                                 116764    17402.1 100.00%
    standard cells without taps                    111793    17257.2

The registers' rows (by unit, 6,516.9 um^2 in all) are in the specification (Area). The
total without taps equals sign-off's ``cell_area_um2`` of runs/31 (17,257.17 um^2).

The table is from the script as corrected for runs/35. Its first version followed a
hold buffer's chain only through buffers without a hierarchy prefix, so a chain through
``u_core/hold..`` or ``u_aon/rebuffer..`` ended on the buffer and counted as functional. It
gave 1,265, 1,645 and 209 buffers (103.9, 133.6 and 15.5 um^2) for functional, scan and SRAM
inputs, with every other row the same. Since release 2.0's synthesis and floorplan had been
built again from release 2.1's RTL in the same folder by then, the corrected run took its
floorplan list from a build of commit 45084d8 in a scratch folder, which gave the same
104,759 instances as the first run.

Two queries on the same database located the larger classes:

- Scan inputs: of 17,869, 2,494 follow a flop on another leaf clock net, and 1,119 of them
  carry 1,599 hold buffers; the 15,040 on the same leaf net carry 29, and the 335 behind a
  chain's port or a non-flop carry 41.
- Clock tree: 715 of the 722 BUFx16f are driven by a clock gate, and 682 of those drive 24
  or fewer flops and nothing else. They are the roots of the trees behind the gates, which
  the tree builder gives the main tree's root buffer.

Unchecked here: the registers' kinds against the timetable (specification, Area) come from
reading the RTL, not from this script.
