Reflector area
==============

Run: synthesis of the reflector alone, slow corner, 889 ps with 102 ps of uncertainty.

The timetable starts the four loops of a tone at residues 0, 12, 42 and 53 of 72 cycles, so
two loop starts are always at least 11 cycles apart, not 6 as the reflector first assumed.
Sharing its multipliers over 11-cycle windows took them from twelve to eight, and moving
the least-norm compare to the start cycle removed the write-time compare state.

==========  ========  ==========  ========
version     cells     registers   slack
==========  ========  ==========  ========
before      37,103    5,206       +2 ps
after       29,807    4,360       +3 ps
==========  ========  ==========  ========

The unit stays bit-exact to the model on 40,000 loops. It is still three times the plan's
10,000 cells: about 2,000 registers are fixed by the per-slot norms, v and w, and the eight
Booth multipliers are about 12,000 cells.
