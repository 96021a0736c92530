Power breakdown of release 1.0
==============================

Runs, on the build of release 1.0 (commit 6ec66d7, flow inputs of b227d85) and the folder of
a whole sign-off run on it (``SIGNOFF PASS``, 82.08 mW, its input hashes those of 6ec66d7), with
the RTL of 6ec66d7 exported beside it (``git archive 6ec66d7 design.json rtl``), because the
working tree now holds the RTL of 1.1::

    python3 scripts/power_groups.py build/flow/final build/signoff/vercelli_sqrd --work build/breakdown
    python3 scripts/held_registers.py build/flow/synth/vercelli_sqrd.v --source release \
        --work build/breakdown --registers build/breakdown/registers.tsv

The first splits sign-off's power table (TT, the workload's activity) by group and rail and
writes a table of every register, in 10 minutes, nine of them in the timer at four threads.
The second counts the RTL's registers with Yosys and the hold multiplexers of the synthesized
netlist, and takes the register table for the savings, in 2.5 minutes.

Power by group and rail
-----------------------

Every instance of the power table falls in one group. The clock tree is every buffer,
inverter and clock gate reached from ``clk`` and ``hclk``, so its figure includes the
switching of the clock nets, the registers' clock pin capacitance with it. A register's own
power is split between its clock pin and the rest (internal power of D and QN, leakage and
the switching of its output net). Combinational is every other standard cell. The rail of an
instance is the supply net that the DEF's special nets join to its VDD pin, the connection
that the drop analysis uses, so the rail totals are sign-off's.

=================================  =======  =======  =======  ======
group (mW)                         total    VDD_SW   VDD_AON  share
=================================  =======  =======  =======  ======
clock tree, 891 cells              11.069   10.605   0.464    13.5%
of which 756 leaf buffers          9.096    8.874    0.222    11.1%
register clock pins, 17,863        22.452   22.038   0.414    27.4%
registers, other                   4.295    4.287    0.007    5.2%
combinational, 101,163 cells       15.335   15.224   0.111    18.7%
of which buffers and inverters     4.667    4.590    0.077    5.7%
SRAMs, ten                         28.928   22.616   6.313    35.2%
total                              82.080   74.771   7.309    100%
=================================  =======  =======  =======  ======

==========================  ======  ==========================  ======
SRAM                        mW      SRAM                        mW
==========================  ======  ==========================  ======
``u_aon/u_inbuf0``          3.157   ``u_core/u_rbuf1``          3.147
``u_aon/u_inbuf1``          3.156   ``u_core/u_work0``          2.520
``u_core/u_qbuf0``          3.152   ``u_core/u_work1``          2.505
``u_core/u_qbuf1``          3.147   ``u_core/u_work2``          2.500
``u_core/u_rbuf0``          3.149   ``u_core/u_work3``          2.495
==========================  ======  ==========================  ======

The nine clock gates draw 15 uW, and the 135 tree cells above the leaves, the gates among
them, 1.97 mW. The tree figure equals sign-off's own clock figure (11.069 mW), and
combinational equals its combinational figure.

Split by name, the 12.07 mW of the top level (tree, repair and hold buffers) would count as
always-on. The supply connections put 11.81 mW of it on VDD_SW, where those cells are
placed, and 0.26 mW on VDD_AON. ``u_core`` draws 62.96 mW and ``u_aon`` 7.05 mW.

The register clock pin share comes from a second timer run on the routed layout with the TT
parasitics, in which every register pin except CLK keeps its duty from the activity but gets
a toggle rate of zero. We chose this over a lookup in the Liberty tables because the kit
gives the clock pin's internal power for each state of D, SE, SI and QN, which the timer
weights with the duties, and at the pin's slew, which here runs from 7.9 to 34.9 ps. The
same run with the whole activity gives sign-off's register figure exactly, so its setting
matches sign-off's::

    CHECK registers 26.747 mW from the timer with the workload's activity, 26.747 mW in the power table (0.00%)
    CHECK 0 registers whose clock-only internal power exceeds their internal power in the table
    CHECK clock pin slew at the registers: mean 21.2 ps, 7.9 to 34.9 ps over 17863 pins
    CHECK groups 82.080 mW, sign-off total 82.080 mW, difference +0.000% (limit 0.5%): PASS

A register's clock pin takes 1.13 fJ a cycle on average (1.10 to 1.53 fJ).

Held registers by unit
----------------------

The RTL is elaborated with its hierarchy, its arrays turned into registers, and opt_dff finds
each register's enable and synchronous reset. The design is then mapped to single-bit cells
and merged, registers aside, so that the enable of an array word, which the elaboration
builds bit by bit, becomes one net. A register is held when it has an enable (with a
synchronous reset over it, the reset is part of its load condition). An enable group is the
registers of one unit that load under one condition.

The RTL has 17,815 register bits, against 17,863 registers in the synthesized netlist, which
keeps constant and duplicated registers. Of them 9,738 are held in 334 enable groups, and
8,077 load every cycle. The 253 groups of four bits or more hold 9,614 of the held bits.

================  ======  =====  ======  ===  ===  ====  =====  ===  ===========
unit              bits    held   groups  1    2-3  4-15  16-63  64+  every cycle
================  ======  =====  ======  ===  ===  ====  =====  ===  ===========
lane, each of 4   2,438   1,314  24                2     5      17   1,124
reflector         4,474   2,361  87      17   19   7     28     16   2,113
loader            532     183    5       1         1     1      2    349
scheduler         915     382    18      4    1    8     4      1    533
bank_xbar         330                                                330
unloader          309     164    6                       6           145
out_stream        993     975    77      3    3    66    1      4    18
mbist_sw          28      24     7       3    2    2                 4
sqrd_core         7       1      1            1                      6
in_writer         169     154    13      2    2    6     2      1    15
ahb_slave         196     180    8       3         3     1      1    16
power_seq         42      40     10      6    1    2     1           2
mbist_aon         21      18     6       2    3    1                 3
synchronizers     42                                                 42
sqrd_aon          5                                                  5
total             17,815  9,738  334     42   39   96    64     93   8,077
================  ======  =====  ======  ===  ===  ====  =====  ===  ===========

The widest groups, from the script's list::

        64 x64   u_core/u_lane*         column_buffer[*]
        72 x16   u_core/u_reflector     v_im_q v_re_q w_im_q w_re_q
        42 x16   u_core/u_reflector     norm_q
         8 x64   u_core/u_out_stream    order_table[*]
        80 x4    u_core/u_lane*         acc_im acc_re (enable dot_live[*])
       128 x1    u_aon/u_ahb            snap_cycles snap_lane_busy snap_stall snap_tones (reset !rst_n)
       106 x1    u_core/u_out_stream    det_data det_eos det_last det_order (reset !rst_n)
       106 x1    u_core/u_out_stream    skid_2

Idle pipeline registers
-----------------------

Most registers that load every cycle are pipeline stages that carry data only while their
valid is set. From the RTL:

- Reflector. The front multiplier (``u_front_unit``) serves loop offsets 2 to 12 and the v
  and w units offsets 11 to 21. Loops start at least 11 cycles apart, four a tone, so each
  unit is busy 11 cycles a loop start. The valid is ``live[1]``, the loop start delayed a
  cycle.
- Lanes. The dot stages (``a_*``, ``b_*``, ``dot_k*``, ``term_*``, 419 bits a lane) follow
  ``dot_live``, the update stages (``o_*``, ``upd_k*``, ``prod_*``, ``out_*``) and the norm
  stages (``n_*``, ``sq_*``) follow ``upd_on``. The norm stages carry data only for H
  updates, so their busy figure from ``upd_on`` is an upper bound.
- Unloader. The bank read requests and the output words (142 bits) are used only while
  ``active``, 43 of the 72 cycles of a tone.
- Output stream. Only the returning tag (``arrive_tag``, 10 bits) loads every cycle, and its
  valid is ``rd_ce``. The skid, the port registers and the order table already hold.

A stage's busy fraction is the duty of its valid in the activity times the cycles it serves.

=========================================  =====  =====  =========  =======
stage (mW)                                 bits   busy   clock      saved
=========================================  =====  =====  =========  =======
reflector front multiplier, rows           192    0.548  0.352      0.159
reflector front multiplier, operands       149    0.548  0.272      0.123
reflector v and w units, rows              612    0.548  1.112      0.503
lanes, dot stages                          1,676  0.298  3.009      2.111
lanes, update stages                       1,800  0.342  3.161      2.080
lanes, norm stages                         640    0.342  1.134      0.746
unloader, requests and words               142    0.535  0.251      0.117
out_stream, returning tag                  10     0.100  0.018      0.016
total                                      5,221         9.309      5.855
=========================================  =====  =====  =========  =======

Clock is the stage's clock pin power and its share of the leaf buffers, and saved is that
times the idle fraction. The activity covers the whole workload run, power-up and tail
included (23,150 cycles for 288 tones), so a loop starts every 20 cycles on average against
18 in steady state. The reflector's entry delay line (576 bits), its read word and the g and
h windows also load every cycle and are not in the table.

What gating can save
--------------------

Gating a held register saves its clock pin power and its share of the leaf buffer that
drives it (the buffer's power over its sinks) in every cycle that it holds. The held fraction
of each register is estimated from its hold multiplexer in the layout: the probability that
the cell passes the stored value, with its other inputs, traced back through buffers and
inverters, taken as independent at their duties. A bound comes from the activity: a cycle in
which the output toggles is a load, so the held fraction is at most one minus the toggles a
cycle. The 9,203 registers of the layout with a hold multiplexer hold 96.6% of cycles on
average, and none exceeds its bound.

=================  =========  ======  ======  =======
unit (mW)          registers  clock   saved   at most
=================  =========  ======  ======  =======
lanes, four        4,912      8.616   8.329   8.486
reflector          2,176      3.830   3.744   3.794
out_stream         953        1.749   1.719   1.739
scheduler          525        0.996   0.941   0.977
loader             152        0.271   0.258   0.265
unloader           115        0.202   0.188   0.195
mbist_sw           21         0.042   0.027   0.042
in_writer          126        0.255   0.228   0.249
ahb_slave          179        0.127   0.118   0.127
power_seq          36         0.026   0.025   0.026
mbist_aon          8          0.017   0.011   0.017
total              9,203      16.130  15.587  15.916
=================  =========  ======  ======  =======

The lanes' column buffers alone are 7.09 mW of the saving (4,096 bits), the reflector's v
and w registers 1.74 mW, its slot norms 1.18 mW and the order table 0.91 mW. The detector
skid and port registers, which the specification (Clock gating) leaves on their
multiplexers, are 0.77 mW.

=========================================  ==========
gating (mW)                                estimate
=========================================  ==========
held registers                             15.59
idle pipeline stages                       5.86
clock gates, about 750 of 4 to 24 bits     -0.75
hold multiplexers removed                  0.08
net                                        20.8
=========================================  ==========

The gate count splits each group of four bits or more into gates of at most 24 bits (521
gates for the held groups, about 225 for the pipelines). Each is taken at 1 uW, the internal
power of the register file gates in the table (0.93 to 0.96 uW). About 0.4 mW of the saving
is on VDD_AON. The upper tree (1.97 mW) is not saved by gates at the leaves.

Hold multiplexers
-----------------

A hold multiplexer is a cell whose output drives a register's D, through buffers alone, and
which takes that register's own value, QN directly or through one inverter. The synthesized
netlist of 1.0 has 9,221 of them in 1,132.4 um^2, 7.3% of its 15,618 um^2 of standard
cells. 9,100 serve registers whose synthesis name carries an enable (1,116.8 um^2). The other
121 feed a register's value back through other logic, mostly the scheduler's counters. 552 of
the 9,652 registers with an enable in their name take their own value through more than one
cell and are not counted. The cells are AO32x1 (6,897), OAI22x1 (1,660) and a few others.

=================  =====  =======
unit               cells  um^2
=================  =====  =======
lanes, four        4,912  579.28
reflector          2,182  294.76
out_stream         962    114.37
scheduler          526    64.02
loader             153    18.49
unloader           115    16.96
mbist_sw           21     2.76
sqrd_core          1      0.09
in_writer          126    15.28
ahb_slave          179    21.11
power_seq          36     4.33
mbist_aon          8      0.96
total              9,221  1,132.41
=================  =====  =======

In the layout they draw 0.08 mW in all, because a multiplexer that passes a held value does
not switch.

Not measured or open
--------------------

- The held fraction assumes the multiplexer's inputs independent. The bound from the toggles
  is 2% above the estimate. The leaf share assumes that a gate stops the leaf buffers of its
  registers, which holds only if the tree is built behind the gates.
- The gate cost is one figure for every gate. The tree around the gates, the enable timing
  and the area of the gates were not evaluated.
- The kit's standard cells give internal power twice, for VDD and for VSS, and the timer adds
  both: the clock pin's 1.13 fJ a cycle is the sum of two groups of 0.5 to 0.6 fJ. The SRAM
  views give it once. We keep sign-off's figures. If only one group should count, the
  standard cells' internal power, the clock pins' included, is about half of what is shown
  here, and the SRAMs' share is larger.
- Activity comes from a simulation without cell delays, so glitch power is left out. The SRAM
  figures are estimates, from typical-only views.
- Power in func_swoff and shift was not measured.
