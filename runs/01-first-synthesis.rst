First synthesis: cells by unit and the lane count
=================================================

Run: synthesis of the whole RTL at commit 1560858, slow corner, 889 ps, each unit also
synthesized alone to count its cells.

The first synthesis gave 115,632 cells, 18,044 of them registers, and 20,520 um2 of cell
area, against the plan's estimate of about 48,000 cells at four lanes. The synthesis tool's
layout estimate missed the clock by 329 ps, most of it on ``det_ready`` paths into the
always-on part, which also made it aim the whole clock lower.

==============  ========  ===========  ==============
unit            cells     registers    plan
==============  ========  ===========  ==============
lane (each)     14,057    2,266        5,500
reflector       36,247    5,206        10,000
loader          4,759     526          2,500
scheduler       4,292     839          2,500
out_stream      3,219     883          1,500
bank_xbar       2,016     330          2,000
unloader        1,626     185          1,500
mbist_sw        699       28           1,500
sqrd_aon        2,373     (incl.)      3,300
iso_clamps      277       0            300
==============  ========  ===========  ==============

Diagnosis. The lanes carry two complex multipliers each (one for the dot product, one for
the update) and four column buffers, because the timetable could not reach 72 cycles a tone
with one shared multiplier and two buffers. The reflector has twelve wide Booth multipliers
because loop starts were only known to be 6 cycles apart. ASAP7 flip-flops have no enable,
so every held register also costs a multiplexer.

Decision. LANES stays at 4. Four lanes land nearer 48,000 cells than five would, and the
column-per-lane mapping of the timetable needs exactly four. The cell count is a miss
against the plan's estimate (it stays within the sign-off size bar of 1.5 times the locked
96,000), and it is recorded in ``signoff/pending``. The reflector was then reworked (run 04).
