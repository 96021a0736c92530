.. include:: figures.txt

Vercelli-SQRD specification
===========================

Vercelli-SQRD computes, for every tone of a 4x4 MIMO link, the sorted MMSE QR
decomposition that the detector needs: an upper-triangular R with a real,
non-negative diagonal, the conjugate transpose of the top 4x4 block of Q
(Q1^H), and the layer order. It is one flat block in ASAP7 clocked at
1.125 GHz (889 ps), and from release 2.0 at 1.2 GHz (833 ps) as a second grade
of the same layout. The datapath sits on the switched rail VDD_SW, and a small
always-on part on VDD_AON keeps the estimator port, the input buffers, the
register file and the power sequencer alive while VDD_SW is off.

We follow the system model y = Hs + n of "Implementation of K-Best Sphere
Decoder Based on Multistage Tree Structure" (section 2.1.1) and of "Exploration
of Soft-Output MIMO Detector Implementations on Massive Parallel Processors"
(section 2.1). The detector's side of the contract is section 2.2.2 of the
latter: it searches on an upper-triangular R with the rotated receive vector
Q^H y, which the detector forms itself from our Q1^H. The Givens array of the
thesis (section 5.1.1) is not what we build, but we keep its idea of carrying
an identity block through the same rotations to obtain Q.

The ports, beat layouts and registers are specified in ``interface.rst``.


Algorithm
---------

For each tone we build the 8x8 complex working matrix [H; sigma I, E]. Its
four H columns hold H over sigma I (sigma on row 4+j of column j), and its four
E columns hold the 4x4 identity over four zero rows. Four Householder steps
k = 0..3 follow:

- Select the remaining H column of least squared norm (ties take the lowest
  column index). Its index is the pivot p_k, the layer of step k.
- Build a reflector from rows k..7 of the pivot column x.
- Apply it to every H column not yet pivoted and to the four E columns.

After step 3 the top four rows hold R in the H columns (column j of R is H
column p_j) and Q1^H in the E columns. The pivots p_0..p_3 are the layer
order, so H P = Q1 R with P the permutation of the pivots.

We use the complex reflector with a real beta:

- beta = -sign(Re x_k) norm(x), with sign(0) = +1,
- tau = (beta - x_k) / beta,
- v = x / (x_k - beta), so v_k = 1.

This reflector is not Hermitian, so every column y is updated with its
conjugate transpose, y = y - w (v^H y) with w = conj(tau) v. The reflector
unit forms v and w once a step. R(k,k) is beta. A final sign fix makes every
diagonal entry of R non-negative: where beta < 0 the unloader negates row k of
R and the same row of Q1^H.

Degenerate inputs are defined and the reference model follows the same rules:

- Squared norms are never negative. The norm of a column for step k+1 is the
  sum of squares of its entries just updated in step k, plus its own sigma
  entry. It is not a downdate of the previous norm. On correlated columns a
  downdate subtracts two nearly equal numbers, and rounding swamps the
  residual that decides the next pivot.
- Norms saturate at 2^42 - 1.
- The reflector is built from the same 20-bit operands of the pivot column
  that its norm was summed from, so that beta is the norm of the words it
  scales.
- A pivot of norm 0 (possible only with sigma = 0) gives v = 1 at row k and 0
  elsewhere, w = 0, R(k,k) = 0 and no sign fix. No reciprocal is formed,
  and the other columns are left as they are.
- Equal norms select the lowest column index.

Sparsity
~~~~~~~~

The lower four rows start as sigma I, so most of them stay zero. At step k the
nonzero rows of any column lie in rows_k = [k, .., 3, 4+p_0, .., 4+p_k], five
rows at every step, which we index by position m = 0..4. The reflector of
step k has nonzero entries only there. A column job therefore reads positions
m = 0..3 (row 4+p_k is still zero in every column other than the pivot),
forms the dot product v^H y in 4 complex MACs, and writes all five positions
in 5 complex MACs. Step-0 E jobs need no dot product, because v^H e_j is
conj(v_j), and read nothing.


Fixed-point formats
-------------------

The model and the RTL are bit-exact. Every operation is an exact integer
product or sum followed by a rounding and a saturation, so the order of a sum
does not matter.

- Rounding by s bits is round half up: add 2^(s-1), then shift right
  arithmetically. A negative s is a left shift.
- Saturation to b bits clips to [-2^(b-1), 2^(b-1) - 1], the real and
  imaginary parts apart.

================  ========  =====================================================
quantity          bits      format
================  ========  =====================================================
input entry h     16        signed, input units
sigma             16        unsigned, input units
H working word    32 + 32   h << 13 (13 fractional bits, input units)
E working word    32 + 32   1.0 = 2^30
operand r20(y)    20 + 20   y rounded by 12 bits, saturated to 20 (LSB 0.5 unit)
pivot entry xh    24 + 24   r20(x) << e, saturated to 24 (reflector)
v                 18 + 18   Q1.16, v at position 0 is exactly 2^16
w                 18 + 18   Q2.15, w at position 0 is conj(tau)
dot product       20 + 20   r20 scale
accumulator       40 + 40   exact sum of four 18 x 20 products
squared norm      42        r20 units squared, saturated at 2^42 - 1
R output          16        R_SHIFT = 15, LSB 4 input units
Q1^H output       16        Q_SHIFT = 15, Q0.15
================  ========  =====================================================

Lane job
~~~~~~~~

A job of step k takes the column's 32-bit words y_m at rows_k, with y_4 = 0 on
entry:

- dot = sat20(round16(sum over m = 0..3 of conj(v_m) r20(y_m))),
- for a step-0 E job of column j, dot = conj(v_j) << 2 instead,
- y_m = sat32(y_m - round3(w_m dot)) for m = 0..4.

An H job also returns the column's new squared norm, the sum over m = 1..4 of
abs2(r20(y_m)), where abs2(z) = (Re z)^2 + (Im z)^2. The norm that the next
step compares adds (2 sigma)^2, the column's own sigma entry in r20 units. The
initial norms formed by the loader are the sum over rows 0..3 of
abs2(r20(h << 13)) plus (2 sigma)^2.

Reflector
~~~~~~~~~

The reflector takes the five pivot words x_m and the pivot norm n (after
saturation). A zero norm gives the degenerate result above. Otherwise:

- Normalize: the smallest e with n 4^e >= 2^40 gives nn = n 4^e in
  [2^40, 2^42), and the pivot words become xh_m = sat24(r20(x_m) 2^e). They
  are the operands that n was summed from, so s below is their norm and the
  reflector is unitary even where n is at the rounding level of the operands.
- Inverse square root by table and one Newton step. The table has 192
  entries, TAB_R[i] = floor(sqrt(floor(2^31 / (2i + 1)))) for i = 64..255,
  indexed by nn >> 34. With r0 = TAB_R[nn >> 34] and xs = nn >> 22:
  z = round22(xs r0^2), r1 = round13(r0 (3 * 2^20 - z)), and
  s = round18(xs r1) is norm(x) on the xh scale.
- beta = -s when Re xh_0 >= 0, else +s, and a = xh_0 - beta.
- Reciprocal of abs2(a) by table and one Newton step. With L the index of
  the leading one of abs2(a) and am = abs2(a) >> (L - 19), the table has 128
  entries, TAB_Q[j] = (floor(2^21 / (2j + 1)) + 1) >> 1 for j = 128..255,
  indexed by am >> 12. With q0 = TAB_Q[am >> 12]: p = round11(am q0) and
  q1 = round12(q0 (2^21 - p)).
- conj(tau) = ct = +-round25(conj(a) r1) (Q2.15, negated when beta > 0),
  g = round_(L-20)(conj(a) q1) and h = round_(L-20)(round15(ct conj(a)) q1).
- v_m = sat18(round24(xh_m g)) and w_m = sat18(round25(xh_m h)) for
  m = 1..4, with v_0 = 2^16 and w_0 = sat18(ct).
- R(k,k) = sat32(round_(e-12)(s)) on the working scale, negative when
  Re xh_0 >= 0. A negative R(k,k) sets the sign-fix flag of row k.

Both tables are built by constant functions in the RTL. The reflector forms
tau from r1, so it needs no second reciprocal.

Output scaling
~~~~~~~~~~~~~~

Every output is rounded by 15 bits and saturated to 16 bits, after the sign
fix:

- R leaves with a right shift of 2 from input units, so its LSB is 4 input
  units. A full-scale H with sigma 65535 has column norms up to about 113,500
  input units, or 28,378 LSB, so R never saturates. The diagonal is real and
  non-negative.
- Q1^H leaves as Q0.15, and an entry of exactly 1.0 saturates to 32767.

Accuracy
~~~~~~~~

The model is checked against a double-precision QR of H_ext P in its own
pivot order. With F the Frobenius norm of H_ext and e = 4 + F / 2^13, both in
input units, and d_r the least double-precision R(k,k) for k <= r, it holds
these bounds:

=========  ================================================================
output     bound
=========  ================================================================
R(i,j)     1 + (e/4) max(1, norm(R(i:3, j)) / d_i) output LSB
Q1^H(r,c)  2^-16 + e / d_r
order      each pivot's remaining norm is the least within e, widened by
           1 + (largest column norm) / d_(k-1) after step 0
sigma = 0  abs(Q1^H H P - R) <= 24 + F / 2^13 input units, and
           abs(Q1^H Q1 - I)(r,c) <= 2^-12 + e / d_r + e / d_c
=========  ================================================================

Errors are moduli of complex differences. Where d_r is 0, the R and Q1^H rows
from r on are bound only by the sigma = 0 rows.

Over 10,016 tones (10,000 random, 16 designed, ``check_accuracy.py`` in
``model/``) all bounds held, at worst 0.47 of the R bound and 0.39 of the
Q1^H bound. On well-conditioned channels (least
R(k,k) at least F/16 and at least 1024 input units) R is within 1.76 LSB and
Q1^H within 46 LSB of Q0.15. The Q1^H error grows as 1/R(k,k): random
channels at sigma = 0 with an R(k,k) of a few input units reached 6,006 LSB.
A rank-deficient H at sigma = 0 whose rounded residual is not exactly zero
builds a reflector from rounding noise. That Q1^H row is unitary but its
direction is arbitrary, and Q1^H H P still meets R within the sigma = 0 bound
(a rank-3 channel of this kind is a designed case). Only an exact zero norm
takes the degenerate path. Both inverses are
within about 2^-15 relative, so each reflector is unitary to about 2^-14.3,
about one Q1^H LSB a step.

Units
-----

Every unit is one module in its own file. Clock gates, synchronizers, clamps
and SRAMs sit behind wrappers (``cg_icg``, ``sync_2ff``, ``rst_sync``,
``iso_clamp_lo``, ``sram_256x64``, ``sram_256x32``, ``sram_rf64x64``).

================  ======  =====  ====================================================
unit              domain  clock  function
================  ======  =====  ====================================================
``ahb_slave``     AON     hclk   AHB-Lite slave, registers, crossings to clk
``power_seq``     AON     hclk   power handshake, isolation, switched reset, clock enable
``in_writer``     AON     clk    estimator port, input ping-pong, sigma per bank
``mbist_aon``     AON     clk    March C- test of the two input SRAMs
``iso_clamps``    AON     none   one clamp on every net leaving VDD_SW
``loader``        SW      clk    reads an input tone, writes 20 words, initial norms
``scheduler``     SW      clk    static timetable, four tone slots, output positions
``lane`` x 4      SW      clk    complex MAC, three column buffers, dot then update
``bank_xbar``     SW      clk    crossbar between the working banks and their users
``reflector``     SW      clk    pivot select, reflector generation, v and w by step
``unloader``      SW      clk    sign fix, output rounding, writes the output banks
``out_stream``    SW      clk    order table, detector stream, port registers
``mbist_sw``      SW      clk    March C- test of the eight switched SRAMs
================  ======  =====  ====================================================

Lane L always works on column L: H column L and E column L of every slot.
A lane has two complex multipliers, one for dot products and one for updates,
each built from three real products of 20 x 18 bits, and sums the dot
product in 40-bit accumulators. Dot products and updates therefore run side
by side, for different jobs. Each column waits between its dot read and its
update in a column buffer, two for H columns by slot parity and one for E
columns. The E column of step 1 is not kept but read again from its bank for
the update (Lane work and throughput). Within a step the lane runs
[H dot][E dot][H update][E update], so one job's dot product
covers the pipeline of the other. A job for a column that is already
pivoted, or is the current pivot, is skipped: no read, no write, and the
lane idles in its reserved cycles.

Static timetable
----------------

The scheduler runs a fixed, modulo-scheduled timetable. A new tone may start
every II = |II| cycles (``TONE_CYCLES``), only on a grid of II cycles counted
from the switched reset, so every two tones in flight are a multiple of II
apart. The scheduler therefore holds a tone's position as the phase within
II plus II times the tone's age, a 2-bit count of whole periods since its
start kept for each slot, and decodes the timetable once for each age. Every
tone follows the same timeline relative to its start cycle: load,
loop 0, step-0 jobs, loop 1, and so on to the step-3 jobs, then unload. Tone n
uses slot n mod 4. A started tone never stalls, so tones leave in the order in
which they arrived.

The timeline is built so that tones in flight, offset by multiples of II,
never use one resource in the same cycle. For every residue modulo II, at most
one position of the timeline uses each port type: bank read, bank write, the
lanes' dot issue and update issue, and the reflector's loop start, and
likewise the unloader and the output-bank ports. The bank of a data-dependent
access (the pivot column, the R columns read by the unloader) then cannot
collide with another access either. All four lanes work in lock-step on the
same kind of column of one slot, so they address four different banks. An
assertion in ``bank_xbar`` checks at most one read and one write requester per
bank per cycle.

A tone starts when ``in_writer`` presents a whole tone, ``core_run`` is high,
no switched memory test is running, and the output ping-pong has a free
position, which is reserved at the start. The position is the tone's arrival
index within its output bank. ``in_writer`` presents tones only from a closed
input bank, so the first tone of a bank waits until the bank holds 32 tones or
its symbol has ended.

An output bank closes when its 32nd position is reserved, when a tone that
ends a symbol is reserved, or when ``core_run`` falls with the bank partly
filled. A closed bank is offered to ``out_stream`` once all its tones are
unloaded, and banks are streamed in the order in which they closed.

The timetable gives every step its positions from the tone start. A dot
read at t reads positions m = 0..3 at t..t+3, and an update issued at u
writes positions m = 0..4 at u+4..u+8.

=====  ============  ========  ========  ===========  ===========
step   loop start S  H dot     E dot     H update     E update
=====  ============  ========  ========  ===========  ===========
0      12            36        64 [#]_   60           65
1      72            96        100       113          121
2      125           149       153       174          179
3      186                     210                    223
=====  ============  ========  ========  ===========  ===========

.. [#] Step-0 E dot products are formed from v alone and read nothing.

The step-1 E update is the one job that reads its column twice. The lanes
keep no buffer for it, so the update issued at 121 reads positions m = 0..3
again at u+1..u+4 (122..125) and takes each word as it returns. These reads
fall on residues 50..53, which no other bank read uses. The column is not
written between its dot read at 100 and these reads, since the update's
first write, at 125, goes to row 1 while the last read goes to row 4+p_0.

The loader reads the input tone's eight beats at positions 0..7, writes the
working banks from position 2, takes the tone at 8 and hands the four initial
norms to the reflector at 11. The unloader reads the R rows from 202 (at +0,
+3, +6 and +7) and the E rows from 233 (at +0, +2, +4 and +6), and writes each
output word 4 cycles after its read. A tone's timeline ends at |TONE_LATENCY|.

Reflector loop
~~~~~~~~~~~~~~

The loop of step k runs from the last H update of step k-1 to v and w of
step k, which the first column job of step k takes. The specification allows
it 28 cycles, and an assertion in the scheduler checks it at every step. S is
the loop start, given for every step in the timetable above. The loop of
step 0 starts from the loader's norms. The pivot column read is SRAM trip 1 and
the write of R(k,k) is SRAM trip 2. Bank reads return two cycles after the
request, and a write takes effect in its request cycle.

============  ============================================================
cycle         stage
============  ============================================================
S-4           last word of the last H update of step k-1 written
S-3 .. S-1    r20 and squares of the updated entries, new squared norm at
              the reflector at S-1
S             least-norm select among the remaining H columns
S+1 .. S+5    SRAM trip 1: pivot column reads, positions m = 0..3 from
              the bank at S+1 .. S+4, words back at S+3 .. S+7 and
              normalized at S+4 .. S+8
S+1           normalized norm and root table
S+2 .. S+5    Newton step of the inverse square root
S+5 .. S+7    abs2(x_k) and the root s
S+8 .. S+9    beta, a = x_k - beta and abs2(a), R(k,k) and its sign
S+10          SRAM trip 2: R(k,k) written into the pivot column
S+9 .. S+11   conj(tau), normalized abs2(a) and reciprocal table
S+12 .. S+15  Newton step of the reciprocal, ct conj(a), w_0
S+16 .. S+18  scalars g and h
S+19 .. S+23  v and w of positions 1..4
S+24          v and w in the reflector's set for step k, first job of
              step k
============  ============================================================

The loop is thus exactly 28 cycles, from S-4 to S+24, in steps 1 to 3. The
last pivot word, at row 4+p_k, is still sigma << 13, because no earlier step
touches that row of column p_k. The core supplies it without a bank read, so
the banks are free at S+5. The pivot is known from S+1 and the sign-fix flag
from S+10. Two loop starts are at least 11 cycles apart whatever their slots,
and the reflector carries the slot through its pipeline, so several loops may
be in flight.

The reflector keeps one set of four column norms, not one for each slot,
because every loop's norms are written in the cycle before its start: the
loader's at 11 for the loop at 12, and the lanes' at 71, 124 and 185 for the
loops at 72, 125 and 186. These writes fall on residues 11, 71, 52 and 41, so
no other tone's norms arrive between a write and the select that reads it.
Only the columns still in play are written. The norm of a column already
pivoted may be left from an earlier step or tone, but that column is no
candidate.

The reflector keeps v and w in three sets by step: set 0 for step 0, set 2
for step 2, and set 1 shared by steps 1 and 3. A loop writes the set of its
step from S+11 on, and the scheduler picks the coefficients of every
operation from the set of that operation's step. It registers the update's
set as ``ahead_upd_set`` with the update's slot, and the step-0 E dot
products take v from set 0. A step uses its set from S+11 to its last
update, at most 47 cycles, which is less than II, so no two tones in flight
use one step's set at once. Steps 1 and 3 use theirs at positions 83..124
and 197..226, on residues 11..52 and 53..10, so they share set 1 without
meeting. The write at S+11 takes effect a cycle later, so each end has one
cycle to spare. E jobs do not feed the loop, so each step's E update runs
while the H norms are formed.

Lane work and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane reserves one H job at steps 0..2 and one E job at every step. A
job is 4 dot cycles and 5 update cycles, and a step-0 E job has no dot
cycles:

=====  ==========  =============  =====================
step   dot cycles  update cycles  useful jobs, 4 lanes
=====  ==========  =============  =====================
0      4           10             3 H + 4 E
1      8           10             2 H + 4 E
2      8           10             1 H + 4 E
3      4           5              0 H + 4 E
total  24          35             22 jobs, 182 cycles
=====  ==========  =============  =====================

A lane thus does 59 MAC cycles of work a tone, 24 on its dot multiplier and
35 on its update multiplier. With the two multipliers apart, the update
cycles bound II from below at 35, and the working banks' read ports at 52:
per tone they carry the lanes' 24 dot read cycles and 4 cycles of the step-1
E re-read, 16 pivot reads and 8 unloader read cycles. The write ports carry
the lanes' 35 write cycles, the loader's 20 words and 4 writes of R(k,k).
Every position of one port type falls on a residue of its own modulo II.

Each lane keeps three column buffers of four 64-bit words, 768 registers: two
for H columns, one for each slot parity, and one for E columns. An H word
waits 18 to 26 cycles between its dot read and its update. The H words of
one tone's step 1 are still waiting when those of the next tone's step 0
arrive, and likewise for steps 2 and 1, so H needs the two buffers. E words
of steps 2 and 3 never meet modulo II, step-0 E jobs take their column from
the identity, and the step-1 E update reads its column again (Static
timetable), so one E buffer serves every tone. The H columns cannot be read
again in the same way, because their re-reads would meet the step-3 pivot
reads, the unloader's R reads or the step-1 E dot reads.

A dot product waits in a dot register, one for each kind, from t+10 to its
update, which takes it once, in its first cycle (m = 0). Every value is read
before the next one of its kind is written. Taking it once matters for E:
the step-1 E dot product is written at residue 38, while the step-2 E update
runs to residue 39.

The specification requires one matrix per 320/LANES cycles, so II is at most
80 at four lanes, and matrix_cycles x lanes = 4 |II| must stay at most 320.
At II = |II| the block delivers 1125 / |II| million matrices a second against
the 14 million required. The 182 useful MAC cycles of the four lanes fill
182 / (4 x 59) = 77% of the reserved ones, and PERF_LANE_BUSY counts exactly
182 a tone whatever the pivots.

A slot is reused by tone n+4, 4 II cycles after tone n started, so a tone's
timeline must not be longer than 4 II, and at most four tones are in
flight.

Memories and bank map
---------------------

==========================  ==================  ============  ======  ==================================
instances                   macro               size (um)     domain  use
==========================  ==================  ============  ======  ==================================
``u_inbuf0``, ``u_inbuf1``  fakeram_256x64      16.72 x 42.0  AON     input ping-pong, 32 tones x 8 beats
``u_work0`` .. ``u_work3``  fakeregfile_64x64   8.36 x 28.0   SW      working banks, 1 read, 1 write port
``u_rbuf0``, ``u_rbuf1``    fakeram7_256x32     8.36 x 42.0   SW      output ping-pong for R
``u_qbuf0``, ``u_qbuf1``    fakeram_256x64      16.72 x 42.0  SW      output ping-pong for Q1^H
==========================  ==================  ============  ======  ==================================

A working word is one complex entry, {re[63:32], im[31:0]}. Column c of slot t
(c = 0..3 H, 4..7 E) lives in bank (c + c/4 + t) mod 4 at address
{t[1:0], c/4, row[2:0]}. The columns of one slot spread over all four banks,
H column j and E column j sit in different banks, and each bank holds exactly
64 words. Input and output banks are addressed {tone[4:0], beat[2:0]}.

Each register file wrapper gates its read and write clocks with their enables.
The kit's Liberty gives 2.69 pJ a clock on each SRAM clock pin, which is 6.1 mW
for a register file with both clocks always running, three times the
specification's estimate. Gated, its power follows its use. The kit's register
file model has the wrong ports, and its fakeram models OR a write into the old
word, so simulation uses our own models of the three macros: read data one
cycle after the read and held until the next, and a read and a write of one
address in one cycle return the old word. Every macro has a typical view only,
so its arcs carry a 10% derate and every figure that rests on them is an
estimate.


Clocks and resets
-----------------

==========  ======  ==========================================  ==============================
clock       source  period                                      notes
==========  ======  ==========================================  ==============================
``clk``     port    0.889 ns (func, func_swoff), 10 ns (shift)  core clock, root in the pocket
``hclk``    port    2.5 ns (func, func_swoff), 10 ns (shift)    AHB clock, asynchronous to clk
``clk_sw``  ICG     as clk                                      clock of the switched domain
==========  ======  ==========================================  ==============================

``clk_sw`` comes from one clock gate in the pocket. Its enable comes from
``power_seq`` through a two-stage synchronizer on clk, and its test enable is
``scan_en``. Only reset synchronizers have asynchronous resets. Every other
flop resets synchronously, because the ASAP7 scan flops have no reset pin.

- ``rst_n`` is asserted asynchronously and released through ``rst_sync`` on
  clk, and through a second ``rst_sync`` on hclk for ``power_seq``.
- ``hresetn`` is released synchronously by the AHB system, so the AHB slave
  uses it directly as a synchronous reset and takes a transfer in the first
  cycle after it.
- The switched reset is rst_n AND the sequencer's reset request, released on
  clk.

Crossings between hclk and clk are four-phase handshakes through
``sync_2ff``, and both ends of each handshake are reset by the same reset, so
a reset of one side alone replays no event. The AHB slave never waits on clk,
so a transfer completes while clk is stopped or its domain is in reset.

Each reset alone reaches these parts:

- ``hresetn``: the AHB slave's bus logic and the registers CTRL,
  SLEEP_TIMEOUT and DROP_COUNT. The datapath sees run enable return to 1 and
  nothing else. BIST_STATUS, the PERF registers and the handshakes behind
  them are reset by ``rst_n`` with their far ends, so ``hresetn`` never cuts
  a handshake in half.
- ``rst_n``: every flop on clk in AON (the input writer, ``mbist_aon``, the
  ``iso_q`` registers and the synchronizers), the sequencer through its own
  synchronizer on hclk, and the switched domain through the switched reset.
  The input banks are emptied, and the input writer discards beats until one
  with ``est_first``, which becomes beat 0 of tone 0. Without that port a
  writer reset in the middle of a symbol would file every later beat under
  the wrong row and column.
- The switched reset alone, asserted by the sequencer in sleep: ``u_core``
  only. Input banks and their next tone survive in the input writer.

What each reset shows at the ports is specified in ``interface.rst``.

Modes
~~~~~

- ``func``: both clocks at speed, ``scan_en`` and ``test_mode`` at 0.
- ``func_swoff``: as func with isolation held at 1 by case analysis. The AON
  paths and the clamped outputs are timed. The switched paths stay clocked,
  which only repeats their func timing.
- ``shift``: both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1.
  ``test_mode`` holds every clamp enable at 0, so the switched scan outputs
  pass in shift.

Clock gating
~~~~~~~~~~~~

Held registers do not take their clock. Synthesis turns each enable that the
RTL writes (``if (load) q <= d``) into an integrated clock gate, the kit's
ICGx1 in RVT, in place of the hold multiplexer that an ASAP7 flip-flop
without an enable pin would need. Pipeline stages that are idle on most cycles
of the timetable load only while their valid is set, so they are held too:
the lanes' dot, update and norm stages between jobs, the reflector's pivot
path, front multiplier and v and w units outside the loop offsets that use
them, the unloader's output words between writes and the output stream's
returning tag.

- A gate serves between 4 and 24 register bits that share one enable. An
  ICGx1 takes 0.262 um^2, and the multiplexer that it replaces takes 0.087 to
  0.131 um^2 a bit, so from four bits on a gate costs no more area than the
  multiplexers. Counted on both supply pins (kit Liberty, TT), a held
  flip-flop's clock pin takes about 1.2 fJ a cycle, a shut gate 0.35 fJ and
  an open one 1.4 fJ, so two bits held half the time save at most 0.3 fJ a
  cycle before the gate's enable toggles, and smaller groups keep their
  multiplexers. The upper bound is one leaf cluster of the clock tree (24
  sinks).
- The test enable of every gate is ``scan_en``, so shift opens every gate.
  The scan step joins the gates that synthesis makes to the scan enable of
  their domain.
- The detector port registers load under ``det_ready``, which arrives 65% into
  the cycle. A gate's enable has to settle before the gate's own clock edge,
  which comes earlier in the tree than the registers', so their load stays a
  multiplexer. From release 2.0 they stand behind a gate of their own in the
  RTL (``u_port_gate`` of the output stream), whose enable opens in reset or
  while a beat is held or arriving and does not wait for ``det_ready``. The
  skid's write enables no longer depend on ``det_ready`` either (RTL freeze,
  below), so the skid takes gates from synthesis like other held registers.
  ``est_valid`` (360 ps) reaches the enables of four gates of the input
  writer, each through one logic gate, and these meet their setup by about
  140 ps at SS.
- A register behind clock buffers alone stands at a different offset from the
  mean arrival at each corner, since an RVT ICGx1's delay grows 2.06 times
  from FF to SS and the LVT clock buffers' 1.70 times (kit Liberty). Releases
  1.0 to 1.2 kept the skid and port registers so, about 22 ps before the mean
  at SS and 24 ps after it at FF, which narrowed ``det_ready``'s window
  (runs/17, runs/20). In release 2.0's first layout at 833 ps the port
  registers stood 44 ps after the mean at FF and ``det_ready``'s hold missed
  by 11.3 ps (runs/28); behind their gate they stand at the mean at every
  corner (runs/29).
- The clock tree treats each gate as a sink of its parent tree and balances
  the gated branches against the others. Gates are placed by their
  registers and are not copied: copies split a group into gates of one to
  three flops, which cost more than they save, and cross the scan order.
- A scan chain takes the flops behind one gate one after the other, so the
  chain crosses between clock branches once a gate.

The always-on registers on hclk and clk are gated by the same rules.

Release 1.1 adds two goals to the sign-off configuration. Power at the workload (TT) is at
most 70 mW, 15% below release 1.0's 82.1 mW. Synthesis gives at most 105,195 cells: release
1.0's 111,574, less the 9,221 hold multiplexers that its netlist holds (runs/11), plus the
779 gates that synthesis adds, with 2% to spare.


Power intent
------------

The supplies are VDD_SW, VDD_AON and a shared VSS. The UPF has two domains:

- PD_AON, the top, with ``u_aon``: the AHB slave, the sequencer, the input
  writer with its SRAMs, ``mbist_aon``, the clock gate of ``clk_sw``, the
  ``iso_q`` registers and the clamps.
- PD_SW with ``u_core``: everything else, including eight SRAMs.

The kit has no isolation cells, so every one of the 268 nets from ``u_core``
to ``u_aon`` or to a port passes a clamp built from a kit AND2 gate
(``iso_clamp_lo``), which holds it at 0. There are 107 in the detector group
(``det_*``) and 161 in the control group: the drain and busy flags, the
loader's read port, the counters and their handshake, the BIST results and
the switched scan outputs. No net needs to be held at 1. The clamp enable is
(``iso_q`` OR the synchronized reset of rst_n) AND NOT ``test_mode``, so the
clamps close at once in a reset, without a clock edge. ``iso_q`` is a
register on clk set from ``power_seq`` through a synchronizer, with an equal
copy ``iso_q_det`` beside the detector clamps, and synthesis must keep the
two apart. Input bank ownership and the next tone to load live in
``in_writer``, so they survive power-off and a reset of the switched domain.
Nothing from ``u_core`` is read while isolation is on.

Sleep
~~~~~

Each level from the sequencer reaches clk through a two-flop synchronizer and
is echoed back to hclk through another, and the sequencer takes its next step
only when the echo arrives. The levels are release levels (0 means isolated,
in reset, clock stopped), so a synchronizer held in reset gives the safe
value. The SoC's power controller raises ``pwr_sleep_req``. Then:

#. ``power_seq`` lowers ``core_run``, and no new tone starts. The core sees
   ``drain_req`` only together with ``core_run`` low.
#. A partly filled output bank is closed when ``core_run`` falls, so its
   finished tones are sent rather than held for a next tone.
#. ``power_seq`` raises ``drain_req``. The core raises ``drain_ack`` once no
   tone is in flight and every output bank has been streamed. If the
   acknowledge has not come SLEEP_TIMEOUT + 1 hclk cycles after
   ``drain_req`` rose, the sequencer goes on without it.
#. Isolation is raised and ``drain_req`` falls.
#. The switched reset is asserted, then ``clk_sw`` is stopped.
#. ``pwr_sleep_ack`` rises, and the controller may switch VDD_SW off.

The input banks keep every tone not yet taken by the loader, and loading
resumes there after wake-up. A tone that the loader was reading but had not
taken is loaded again. The estimator keeps writing while an input bank is
free. On a timeout the tones taken by the loader but not yet fully sent are
lost: the input writer counts the tones taken minus the tones whose last beat
left the detector port, and adds that number to DROP_COUNT when isolation
closes. The detector stream may then end in the middle of a tone.

A sleep entry, once started, completes even if ``pwr_sleep_req`` falls
during it, and the wake-up follows at once.

Wake-up
~~~~~~~

The controller restores VDD_SW and lowers ``pwr_sleep_req``. Then:

#. ``pwr_sleep_ack`` is lowered, as the first step, so the ack is high only
   while the datapath is isolated, in reset and without a clock.
#. ``clk_sw`` starts with the switched reset asserted.
#. The switched reset is released.
#. Isolation is released four hclk cycles after the release of the reset is
   echoed back.
#. ``core_run`` rises, if CTRL run is 1, and tones start again.

A sleep request that arrives during wake-up is served once wake-up ends, with
the full sleep sequence.

Test
----

Scan
~~~~

Ten chains, none of which mixes a power domain or a clock: chains 0..7 on the
switched clk, chain 8 on clk in AON and chain 9 on hclk. The scan ports are in
the RTL with the outputs tied low, and the flow stitches them. Chain lengths
are |CHAIN_LENGTHS|. A shift simulation passes a pattern through every chain
with a random isolation state.

Memory BIST
~~~~~~~~~~~

A March C- test covers each of the ten macros, started and read through the
registers BIST_CTRL and BIST_STATUS:

- ``mbist_aon`` tests the two input SRAMs. After a start the input writer
  lets the estimator finish the bank that it is filling, then holds
  ``est_ready`` low. The test is granted once the loader has emptied both
  banks, and ``est_ready`` stays low until it ends. ``est_ready`` rises when
  the test ends on clk, a few cycles before BIST_STATUS shows done. During
  traffic it waits
  for the grant, and while the datapath sleeps with tones in the banks it
  waits for the wake-up.
- ``mbist_sw`` tests the eight switched SRAMs. While isolation is on the
  start is refused at once with its own status bit, and nothing is sent to
  the core. Otherwise it starts only if the datapath is idle (no tone in
  flight, output banks streamed) when the request arrives, and is refused
  otherwise. A tone that starts in the cycle of the request counts as
  traffic, so the test is refused then. No tone starts while the test runs.
  A sleep during the test resets it, and it runs again after wake-up.

The test runs the elements up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0) with solid all-zero and all-one words, on all macros of a
set at once. Each set takes 2,563 clk cycles from its grant, and the
switched set is granted at once.

Both run in simulation on the final netlist.

Isolation check
~~~~~~~~~~~~~~~

A four-state simulation of the final netlist forces every net of ``u_core``
to X while isolation is on, and checks that no port and no AON flop goes X.


Size as built
-------------

The plan estimated about 48,000 cells at four lanes. The table counts the synthesized
netlists of both releases, standard cells only, besides the ten SRAMs, with each cell's
Liberty area at the slow corner. ``scripts/unit_size.py`` prints it from a netlist.

- Release 1.0 is the release build (commit b227d85, RTL frozen at 1dfd196): 111,574 cells,
  17,863 of them registers, in 15,618 um^2. The sign-off runs before the last RTL change
  (commit 9fdcf8c, RTL frozen at a1716f1) synthesized |CELLS| cells, and that change in
  the register slave (see RTL freeze) adds 7 cells to the always-on part.
- Release 1.1 is the closing runs' synthesis (runs/15 and runs/18, commits 0b02221 and
  d9b9917, RTL frozen at 48fd1dd): 96,093 cells, 17,875 of them registers, and 779 clock gates added by
  synthesis, in 14,399 um^2.

The netlist is flat below ``u_aon`` and ``u_core``. Registers and clock gates keep their
hierarchical names and are counted by name, and a gate that synthesis adds counts with the
unit of its registers. Cells of the clamp and synchronizer modules count in their own
rows. Combinational cells have lost their names, so each is counted with the units whose
registers, ports or macros its fan-out reaches, in equal shares where it reaches several.
Each lane and each register file clock gate is a unit of its own here. An output port of
``u_core`` or ``u_aon`` belongs to the unit whose function it carries (the loader's read
port of the input banks to ``loader``, the drain request to ``power_seq``). Logic that
feeds only the working banks is counted with ``bank_xbar`` and logic that feeds only the
output banks with ``unloader``, so those two also hold the memory test's port
multiplexers, which the figure of ``mbist_sw`` leaves out. Shares are rounded.

=========================  =======  ======  ======  ======  =========  =====  ======
\                          release 1.0      release 1.1
-------------------------  ---------------  --------------------------------  ------
unit                       cells    um^2    cells   um^2    registers  gates  plan
=========================  =======  ======  ======  ======  =========  =====  ======
``lane``, four             62,274   8,652   51,863  7,876   9,784      432    22,000
``reflector``              28,694   4,165   25,972  3,889   4,468      203    10,000
``loader``                 4,923    644     4,525   614     547        12     2,500
``scheduler``              4,336    612     3,900   573     914        30     2,500
``out_stream``             3,850    553     2,749   482     993        68     1,500
``bank_xbar``              2,441    353     2,453   356     330        0      2,000
``unloader``               1,751    232     1,497   214     329        16     1,500
``mbist_sw``               580      60      559     59      28         1      1,500
register file clock gates  153      16      154     16      0          0
other switched logic       23       3       24      3       7          0
switched part              109,025  15,290  93,697  14,082  17,400     762    43,500
``in_writer``              852      114     760     107     169        11     700
``ahb_slave``              806      113     781     112     196        2      1,500
``power_seq``              238      30      212     28      42         3      200
``mbist_aon``              235      27      224     26      21         1      600
``iso_clamps``             274      24      274     24      0          0      300
synchronizers              130      18      130     18      42         0
other always-on logic      13       2       14      2       5          0
always-on part             2,549    329     2,396   317     475        17     3,300
total                      111,574  15,618  96,093  14,399  17,875     779    46,800
=========================  =======  ======  ======  ======  =========  =====  ======

Release 2.0 is synthesized at 833 ps for its 1.2 GHz grade (closing layout, runs/30; the
record run, runs/31, synthesized the same netlist): 99,777 standard cells besides the ten
SRAMs, 17,875 registers and 794 gates added by synthesis, in 14,706 um^2
(``scripts/unit_size.py`` on ``build/flow/synth/vercelli_sqrd.v``). Against release 1.1
the units change as follows (the cause named is the change in their inputs; the
mapping itself was not traced); the rest stay within 100 cells.

=========================  =======  ======  ======  ======================================
unit                       cells    um^2    gates   change from release 1.1
=========================  =======  ======  ======  ======================================
``lane``, four             54,129   8,083   432     +2,266 cells: synthesis at 833 ps
``reflector``              26,963   3,964   203     +991 cells: the same
``loader``                 4,825    639     12      +300 cells: the same
``out_stream``             2,393    449     83      -356 cells: the port registers and the
                                                    skid behind gates, not multiplexers
``mbist_sw``               852      78      1       +293 cells: the same
``mbist_aon``              340      33      1       +116 cells: the same
switched part              97,232   14,382  777     +3,535 cells
always-on part             2,545    324     17      +149 cells: ``mbist_aon`` above, the
                                                    tones-lost bit and its gate
total                      99,777   14,706  794     +3,684 cells (+3.8%), +307 um^2
=========================  =======  ======  ======  ======================================

Release 2.1 (runs/35, the same netlist in the record run, runs/36) removes 2,349 registers
that the timetable does not need (Area): 92,565 standard cells besides the ten SRAMs, 15,526
registers and 687 gates added by synthesis, in 13,532 um^2 (``scripts/unit_size.py``). Against
release 2.0:

=========================  =======  ======  =========  =====  ==============================
unit                       cells    um^2    registers  gates  change from release 2.0
=========================  =======  ======  =========  =====  ==============================
``lane``, four             50,675   7,474   8,424      372    one E buffer, dot registers
                                                              by kind: -1,360 registers
``reflector``              24,886   3,609   3,676      166    one set of norms, v and w by
                                                              step: -792 registers
``loader``                 4,387    594     521        10     constant bits: -26 registers
``scheduler``              3,095    477     881        22     slot ages, sets: -33 registers
``out_stream``             2,003    386     855        83     three pivots kept: -138
switched part              90,020   13,208  15,051     670    -7,212 cells
always-on part             2,545    324     475        17     unchanged
total                      92,565   13,532  15,526     687    -7,212 cells (-7.2%),
                                                              -1,174 um^2
=========================  =======  ======  =========  =====  ==============================

The repairs of release 2.1 (runs/37) synthesize 93,088 standard cells, 15,482 registers
and 686 gates in 13,545 um^2. The units that changed read: ``reflector`` 24,932 cells and
3,649 registers (27 fewer, with the pivot entries taken from the lanes' operands),
``scheduler`` 3,125 and 883, and the always-on
part 2,549 and 478 (the register slave's three kept starts).

The registers are those of release 1.1. Release 1.0 has three fewer in each lane (the dot
stages' valid is three stages longer in release 1.1), so 9,772 in the lanes and 17,863 in
all. The gates are those that synthesis adds. The nine gates of the RTL's wrappers (the
switched clock root and the read and write clocks of the register files) are cells of
their rows in both releases.

Each lane of release 1.0 is 15,501 to 15,690 cells with 2,443 registers, about 2.8 times
the plan's 5,500. It carries two complex multipliers (one for dot products, one for
updates), each of three 20 x 18 bit products, and four column buffers of four 64-bit
words, one for each kind of column and slot parity, which alone are 1,024 registers. The
72-cycle static timetable needs both. With a single multiplier shared by dot products and
updates and two buffers, no timetable of 72 cycles was found (runs/01); longer II values
were not searched. The ASAP7 flip-flops have no enable, so in release 1.0 every held
register, buffers included, also costs a multiplexer. Release 1.1 gates the held registers
instead. In the lanes 432 gates serve the column buffers and the dot, update and norm
stages, and a lane comes to 12,943 to 12,993 cells with 2,446 registers, about 2.4 times
the plan. Release 2.1 keeps three column buffers a lane, 768 registers, because the step-1
E update reads its column again from its bank in cycles that no other read uses, and keeps
the dot registers for each kind only, not for each kind and slot parity (Lane work and
throughput).

Across the design, the 779 gates of release 1.1 serve 15,398 register bits. Counted as in
runs/11, the cells that feed a register's own value back fall from 9,221 to 863, and 440
of those are in ``out_stream``, whose detector skid and port registers keep their
multiplexers (Clock gating, above). Release 1.1 is 15,481 cells smaller than release 1.0,
more than the multiplexers alone, and stays well under its goal of 105,195 cells.

The reflector of release 1.0 is 28,694 cells, about 2.9 times the plan's 10,000. It forms
the exact numerics of the reflector section (normalization, inverse square root and
reciprocal by table and Newton step, the scalings, each rounded and saturated as the model
does) within the 28-cycle loop at 889 ps. That takes eight Booth multipliers (about 12,000
cells), shared over the 11-cycle spacing of loop starts, and a register at nearly every
stage. It also keeps every slot's state between steps, the four column norms of 42 bits
and the v and w words, which is about 1,860 of its 4,468 registers. In release 1.1, 203
gates hold the slot state and, outside the loop offsets that use them, the pivot path, the
multipliers and the v and w units. It comes to 25,972 cells.

The loader and scheduler are under twice their estimates. ``out_stream`` is 2.6 times its
own in release 1.0 and 1.8 times in release 1.1, because it holds the layer order of both
output banks in 512 registers and a skid of three beats (318) besides its port registers.
Release 2.1 keeps p0..p2 in the table, 384 registers, and forms p3 as p0 xor p1 xor p2 in
front of the ``det_order`` port register, since the pivots of a tone are a permutation of
0..3. The always-on part is below its estimate.

The locked limits set ``cells`` = 96,000 and describe it as twice the planned 48,000. The
sign-off command reads that setting as the planned count, and its size check passes a
synthesized netlist of up to 1.5 times it (limit ``size_ratio``), 144,000 cells. |CELLS|
cells lie 16% above the 96,000 setting, so the check passes on that ratio, not on the
setting itself. Release 1.1's 96,093 cells lie 0.1% above it. Against the plan's 48,000
the design is 2.3 times as large in release 1.0 and 2.0 times in release 1.1, for the
reasons given by unit above. The design is neither reduced nor padded to meet the
estimate.


Area
----

Release 2.0's standard cells take 17,257 um^2 after the flow (sign-off's
``cell_area_um2``, taps left out), against 14,706 um^2 synthesized. Release 2.1
aims at 15,880 um^2 or less on a smaller outline, with both grades and every
other target held. Its layout has 15,612 um^2, 9.5% less (runs/35).

Where the area goes
~~~~~~~~~~~~~~~~~~~

``scripts/area_breakdown.tcl`` (``make area``) sorts every standard cell of a
layout database by its origin. A cell that the floorplan's database already
holds counts at its size there, by kind and unit; the difference to its final
size counts as resizing. A cell added later counts by its role: the clock tree
(it drives a clock net), hold buffers by the endpoints that their chain ends on,
setup and slew repair buffers, logic that setup repair rebuilt, port buffers,
tie cells and spares. The floorplan's cells are the synthesized netlist with
the scan flops swapped in, which alone adds about 1,300 um^2 (17,869 flops from
0.29 to 0.36 um^2).

Release 2.0's final database (runs/31's flow, runs/33) and release 2.1's
(runs/35):

=====================================  ========  =========  ========  =========
\                                      release 2.0          release 2.1
-------------------------------------  -------------------  -------------------
class                                  cells     um^2       cells     um^2
=====================================  ========  =========  ========  =========
synthesized logic, switched            78,008    9,022.6    73,052    8,548.3
synthesized logic, always-on           2,024     178.8      1,994     176.5
registers (scan flops)                 17,875    6,516.9    15,526    5,660.8
clock gates                            805       211.3      698       183.2
tie cells                              456       19.9       462       20.2
resizing, larger and smaller cells     3,497     +36.1      1,532     +3.9
clock tree buffers                     1,436     365.6      1,285     233.9
hold buffers at scan inputs            1,662     135.2      578       45.6
hold buffers at functional inputs      1,103     90.5       1,436     116.0
hold buffers at SRAM inputs            354       27.3       473       39.4
setup and slew repair buffers          5,570     390.1      4,835     328.2
logic rebuilt by setup repair          359       36.8       477       46.9
port buffers                           281       24.2       281       28.6
spare cells                            1,860     202.0      1,660     180.3
standard cells                         111,793   17,257.2   102,757   15,611.8
taps (not counted above)               4,971     145.0      4,842     141.2
=====================================  ========  =========  ========  =========

In release 2.0 everything that the flow adds after the floorplan comes to
1,308 um^2 (7.6%). So even a flow that added nothing would have left
15,949 um^2, above the goal: part of the gain had to come from the netlist
itself.

- Hold buffers at SRAM inputs were 354, not the five an input (about 3,500)
  that the design review table counted. The SRAM clock pins hang on the
  register tree since release 1.0.
- Hold buffers at scan inputs sit where a chain steps from one leaf clock net to
  another. Of the 17,869 scan inputs, 2,494 followed a flop on another leaf
  net, and 1,119 of those carried 1,599 hold buffers. Flops on the same leaf
  net took 29. The chains were ordered by clock gate at placement, before the
  tree exists, so the ungated flops and the tree's leaf clusters were not
  grouped.
- Of the clock tree's 365.6 um^2, 229.5 um^2 were 715 BUFx16f, each the root of
  the tree behind one clock gate and driving at most 24 flops. The tree builder
  gives every clock net's root the root buffer of the main tree.
- Setup and slew repair buffers are mostly on nets that fan out to many
  register inputs (synthesis leaves about 300 such nets to the layout, up to 140
  pins).

Registers by unit (bits; all scan flops at 0.3645 um^2):

==================  ======  ========  ======  ========
\                   release 2.0       release 2.1
------------------  ----------------  ----------------
unit                bits    um^2      bits    um^2
==================  ======  ========  ======  ========
``lane``, four      9,784   3,566.8   8,424   3,071.1
``reflector``       4,468   1,629.0   3,676   1,340.5
``out_stream``      993     362.0     855     311.7
``scheduler``       914     333.2     881     321.1
``loader``          547     199.4     521     189.9
``xbar``            330     120.4     330     120.4
``unloader``        329     120.0     329     120.0
``mbist_sw``        28      10.2      28      10.2
other switched      7       2.6       7       2.6
always-on part      475     173.3     475     173.3
==================  ======  ========  ======  ========

Plan
~~~~

Each item attacks one class at its cause. Expected gains are against release
2.0's final database and are checked with ``make area`` at the closing layout.
The aim is 15,876 um^2 (8.0% below 17,257.2), and the die follows from the
placed area by the derivation of the floorplan: at 15,880 um^2 of cells it is
about 39,900 um^2, and a die of 39,000 um^2 would need about 15,400 um^2.

- Scan order by leaf clock net. After the tree is built, each chain is
  restitched so that flops on one leaf net follow each other, with its two ends
  and its flops kept. At the tree stage this took the steps between leaf nets
  from 2,571 to 1,444 and the hold buffers at scan inputs from 650 to 236
  (runs/34), -34 um^2. The 995 buffers that routing added at scan inputs sit
  on the same steps. Expected: -34 to -90 um^2.
- Clock gates' root buffers. The 715 BUFx16f behind the gates drive 24 flops
  or fewer. A smaller root buffer for every tree measured worse (runs/34): the
  tree builder then split the leaves and added levels, insertion rose by 57 ps
  and hold buffers by 378. Instead, the roots behind gates that drive one leaf
  cluster take a BUFx8 once the tree is built. On release 2.0's tree that moved
  their flops 3 to 7 ps earlier at SS with leaf slews up to 45 ps (BUFx4: 2 to
  8 ps later, up to 74 ps), before the tree stage's repair, which then sees the
  new arrivals. Expected: -100 um^2, and less clock power.
- Area recovery on the routed database. The ECO stage gives cells on paths with
  slack back to smaller sizes, with hold buffers and spares untouched and a
  setup aim of 25 ps, so that paths whose clock has the same period at both
  grades (hclk, shift) keep the 1.125 GHz grade's +21.2 ps. Expected: -50 to
  -150 um^2.
- Spares at 1% of the new cell area: about -40 um^2.
- Registers and logic in the RTL that can go with the function bit for bit:
  duplicated registers, bits never read, and values held longer than their
  readers need. Pipeline stages stay, since 1.2 GHz setup has 2.9 ps. Each
  candidate is listed with its unit, bits and the timetable cycle that shows it
  unneeded, and is reviewed before it is made.
- Outline, grid and bumps. The outline is sized again from the new placed
  area. The bump array stays six by four above about 38,400 um^2 of die; the
  straps, bump sources and IR maps are redone for it, and the drop is judged at
  the 1.2 GHz grade's power.

Every item is judged at both grades: setup at SS and hold at FF in all three
modes, the port register window and the detector outputs, whose 1.125 GHz
floor of +21.2 ps leaves 1.7 ps below release 2.0's +22.9 ps.

The flow items together promise 220 to 380 um^2. The rest of the goal, about
1,000 to 1,150 um^2 (some 14% of the registers' area), must come from the RTL.
The three attempts of different classes are the scan order, the roots behind
the gates and the area recovery, each run through routing; the RTL items count
as a fourth where they exist. Where these leave the goal short, the miss is
listed with its figure and cause.

Settings alone are not the plan. Synthesis at high effort was measured and gave
6.7 um^2 (runs/34), so it is not used. Hold margins stay as in release 2.0,
since the hold figures of both grades must be held.


Release 2.1
~~~~~~~~~~~

The flow items were measured one at a time on release 2.0's RTL (runs/34). The
scan order took the hold buffers at scan inputs from 135.2 to 56.7 um^2, and
the smaller roots behind the gates took the clock tree from 365.6 to
265.9 um^2. The router's own area recovery changed no cell on the routed
database in six runs, and synthesis at high effort gave 6.7 um^2, so neither
is used. Setup repair varied by up to 70 um^2 between those builds, and they
came to 17,088.8 um^2 at best (-1.0%).

The RTL changes remove 2,349 registers with every port cycle for cycle as in
release 2.0 (design review, RTL changes):

===================================================  =========  ================
change                                               registers  synthesis um^2
===================================================  =========  ================
one set of column norms in the reflector (A)         -504       -366
one E column buffer a lane, step 1 E read again (E)  -1,002     -621
dot registers by kind (D)                            -357       -298
fourth pivot formed from the other three (O)         -138       -146
v and w in three sets by step (B)                    -287       -180
age of two bits a slot (H)                           -28        -34 (unit)
34 bits that are always zero (I)                     -34        -19 (unit)
all, as built                                        -2,349     -1,174
===================================================  =========  ================

Each synthesis figure is a build of that change alone on release 2.0's RTL, or
of its unit alone (unit), and synthesis moves by up to 100 um^2 in units that
did not change, so the single figures do not add up. The scheduler's copy of
the first v (C, 143 registers) stays, since without it a path from the
reflector to the lanes missed 833 ps by about 50 ps.

The layout of release 2.1 (runs/35) ends at 15,611.8 um^2 of standard cells,
9.5% below release 2.0. Two builds of nearly the same netlist (one register
apart, the registered w set of review B5) ended 374 um^2 apart, most of it in
the setup repair of placement, so the margin of 264 um^2 below the goal is
about one such spread. The outline keeps the growth of 1.147 from release 2.0:
the die is 241.54 x 161.73 um, 39,064 um^2, and the placed design ends at
52.9% of the core, inside the band of the floorplan check. Sized for 54% from
this layout's growth of 1.124, the die would be about 38,300 um^2, under the
38,400 um^2 at which the bump array of six by four loses a row and a column
(design review A5), so no second pass was made. The repairs of release 2.1
(runs/37) were laid out again from an empty build folder: 15,744.0 um^2 of
standard cells, still 8.8% below release 2.0, on a die of 241.92 x 162.00 um
(39,191 um^2) at 53.1%.

The smaller outline moved the detector stream's narrow window and the clamps'
clock. The ECO stage now buffers a register input that hold repair leaves under
its aim where setup has room, swaps the RVT and LVT cells of the worst paths
under 5 ps of setup to SLVT (setup repair passes over XOR2, XNOR2 and full
adder cells), and gives the clamp enable flops a clock buffer of their own for
their wire along the strip (runs/35 and 36).


Floorplan
---------

The outline is a rectangle of 1.5:1, east-west, at 54% utilization of the
placed design: standard cells with scan flops, taps, clock trees and buffers,
plus the macros, over the core area. Fillers and decaps are not counted. The
outline is sized from the synthesized netlist and what the flow adds to it:

- The ten macros take 4 x 702.2 + 2 x 351.1 + 4 x 234.1 = 4,447.5 um^2.
  Release 2.1's netlist with its repairs (runs/37), synthesized at 833 ps
  with scan flops swapped in, holds 17,992.5 um^2 of cells and macros at the
  floorplan.
- Built for 1.2 GHz (runs/29), scan flops, taps, spare cells and repair
  buffers added 10.6% by the end of placement, and the clock tree with its
  leaf buffers behind the gates and the hold buffers another 3.2%. We size
  for 14.7%, which leaves half a point of margin: 20,637.4 um^2.
- The core area is that over 0.54, 38,217 um^2. Its height is rounded up to
  whole 0.27 um rows and its width to whole 0.054 um sites at 1.5:1: the core
  is |CORE_W| x |CORE_H| um.
- A margin of 1.08 um on every side gives a die of |DIE_W| x |DIE_H| um,
  |DIE_AREA| um^2, within the 42,500 um^2 of the specification's limits.

Release 1.1 and 1.2 sized for 14% from release 1.1's netlist (runs/12) and ended at 53.3%
and 53.7%. Release 2.0's first layouts at 833 ps ended at 54.0%, outside the band, so the
growth was measured again on them. The closing layout (runs/30) is placed at 52.2% of its
core and ends at 53.7% (21,850 um^2). Release 2.1's flow adds less (12.4%,
mostly a smaller clock tree and fewer hold buffers at scan inputs), so its layout
(runs/35) ends at 52.9%, and that of its repairs (runs/37) at 53.1%; the growth of 1.147
is kept for the reason given in Area.
The floorplan check in CI fails a placed design above 54% or more than four
points below it, and the final layout is held to the same band.

The plan started from about 175 x 117 um for the core. The synthesized design is
about twice the planned 48,000 cells (see Size as built), so the outline grew
with it.

Regions and placement:

- AON: a strip 5.4 um high along the whole south edge, deepened at the west
  end into a pocket of 54 x 54 um. A fence of these two boxes holds every
  cell of ``u_aon`` and no other. The pocket holds the two input SRAMs, whose
  42 um height with 2 um halos over the strip fixes its depth, their hold
  buffers, the input writer, the AHB slave, the sequencer and the clock root.
  The input SRAMs face each other across the pocket, so the input writer sits
  between their pins. The strip carries the clamps, with the detector clamps
  at its east end.
- Rows beside the pocket are split at its east edge with a gap of 0.54 um,
  so no rail and no pair of abutting cells joins VDD_AON to VDD_SW. Rows of
  the strip are always-on from end to end.
- SW: everything above and east of it. Data flows west to east. The loader
  sits over the pocket, and the four working banks stand back to back in a
  2x2 cluster at the centre, pins facing the lanes, two lanes a side. The
  reflector and scheduler sit north of the cluster. The output SRAMs stand in
  two columns in the north-east, Q1^H at the east edge and R 10 um west of
  it, bank 0 on top and pins facing west. ``out_stream`` sits in the
  south-east corner over the detector clamps.
- Pins: estimator, AHB, power handshake, clocks and test on the west edge
  within the pocket's 54 um. Detector on the east edge within the lowest
  20 um. Edge pins are on M4 and M6.

The detector path has 833 - 542 = 291 ps from flop to pin at 1.2 GHz (311 ps
at 1.125 GHz), so its port registers, their clamps and the pins sit within a
few microns of one another; from release 2.0 the clamps are fixed in a block
at the east end of the strip (1.2 GHz grade, above).
Every detector output, ``det_order`` included, leaves a port register. The
estimator's port registers sit near the clock root and the detector's about
170 um east behind the switched clock gate. The clock tree is balanced across
the gate so that the registers on port paths of one clock lie within 5% of the
period or 30 ps of their mean.

The pocket's depth and width, the strip's height, the detector box (16 x 8 um
in the core's south-east corner, over the strip) and the pin spans follow from
the SRAMs, the mesh pitch and the detector path, so they keep their sizes in the
larger outline. The strip's length (the core's |CORE_W| um), the positions of
the working banks (about the core's centre) and of the output SRAMs (from the
north-east corner), the bump map and its feed points follow the outline and are
placed by query from it.

Signals route on M2 to M7. The grid has rails on M1 and M2 at the row pitch,
straps on M5 and M6 at 5.4 um, landing straps on M7, and the mesh on M8 and
M9, a 1.7 um strap of each net every 5.4 um. VDD_AON and VDD_SW rails run
only over their own regions, VSS everywhere. The pocket's 54 um width is
whole sites and five mesh pitches, so the ground straps of both grids line up
at its east edge.


Spare cells
~~~~~~~~~~~

Release 1.2 carries spare cells, so that a change found after the base layers are fixed can
be made in the metal layers alone. They change no function.

A cluster holds 20 RVT cells, the flavour of the flops and of 60% of the cells, in three
rows of 2.75 um:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - for
   * - TIELOx1, TIEHIx1
     - 1 each
     - the cluster's tie levels
   * - INVx1
     - 2
     - polarity
   * - BUFx2, BUFx4
     - 1 each
     - drive
   * - NAND2x1, NOR2x1, NAND3x1, NOR3x1
     - 1 each
     - conditions and decodes
   * - AND2x2, OR2x2
     - 1 each
     - a register field or a read multiplexer bit
   * - AND3x1, OR3x1
     - 1 each
     - enables
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - multiplexer bits and enable terms
   * - XOR2x2
     - 1
     - a counter bit
   * - DFFHQNx1
     - 1
     - a register or counter bit

The kinds follow the late changes that a block of this kind meets (a register field or a
read multiplexer bit, an enable or a condition in control logic, a counter bit) and the
cells that the design itself uses most: INVx1, the AO and OA families, AND2 and OR2, XOR2,
NAND2 and NOR2. None is on the don't-use list. The flop is the plain DFFHQNx1 that the scan
step swaps to SDFHx1 everywhere else. It is not swapped, so it stays out of every chain, and
an ECO that uses it gives up scan of that bit.

- Every input of a cluster, the flop's clock and data included, is tied low by the
  cluster's TIELO, on the net ``<cluster>_tielo``. With its clock held low the flop takes
  no clock power and is no sink of the tree builder. Its data is held low so that no input
  floats. The TIEHI's output is open. It is there for a gate that an ECO uses with fewer
  inputs. Outputs are open.
- Cells and tie nets of a cluster are marked dont_touch, so no repair resizes, buffers or
  removes them. The flop is not marked, because the tree builder stops on a dont_touch flop.
- Names give domain, place and kind: ``u_core/spare_<column>_<line>_<cell>_<n>`` in the
  switched region, ``u_aon/spare_p<column>_<line>_...`` in the pocket and
  ``u_aon/spare_s<column>_...`` in the strip. Scripts find them by these names.

An ECO that uses the spare flop connects its clock to the leaf net of the tree next to it,
which adds a sink to the clock tree. The sign-off command's frozen check counts the cells,
places and sinks of the clock tree, and an added sink is a change, so a metal-only ECO whose
[frozen] table keeps ``clock_tree`` with no exception would fail on that sink. Such an ECO is
configured with a [frozen] table that still keeps ``ports``, ``pins``, ``pin_order``,
``outline`` and ``base_layers``, and keeps ``clock_tree`` with the spare flop listed under
``except`` by the name that the failure prints (with its leaf net too, if the failure prints
it so), and a reason. Every other sink and cell of the tree stays held.

The clusters stand on a grid. Its columns divide the core's width and its lines the core
above the strip, each at a pitch of at most 24.5 um: 10 columns of 23.98 um and 7 lines of
22.06 um in the layout of runs/37. A point in the pocket takes an always-on cluster and every other point a switched
one, and each column has one more always-on cluster along the middle of the strip. A point
that falls on a macro, its halo, the detector port box or the other domain moves to the
nearest free rows within 14 um (at most 10.4 um in the layout). After the grid, a cell that
the first placement leaves more than 17 um from every cluster of its own domain gets a
cluster of its own at the nearest free rows, at most four a domain. That left the band
between the input SRAMs' tops and the pocket's edge, where the west port buffers sit, 20 to
27 um from the clusters between the SRAMs (review S1). In the layout of runs/37 it added
four: one in that band, two in the pocket's south-west corner beside the clamps of the
control group, and one at its north-west corner:

.. list-table::
   :header-rows: 1

   * - domain
     - clusters
     - where
   * - VDD_SW
     - 66
     - switched region, on the grid
   * - VDD_AON
     - 10
     - always-on strip, one a column
   * - VDD_AON
     - 8
     - pocket: four between the input SRAMs, four in its top band and corners

84 clusters of 20 cells are 1,680 cells and 182.5 um^2, 1.16% of the standard-cell area at
the end of the flow (runs/37). On an open grid a point is at most half a diagonal, about 17 um, from
its nearest cluster. In the layout of runs/37 every placed cell has a cluster of its own domain
within 16.5 um (switched) and 16.0 um (always-on); the check allows 20. The count by kind,
the reach, the ties, the supplies and that no spare is a scan flop or in use are checked on
the placed layout in CI and on the final layout by ``make checks``
(``scripts/check_spares.tcl``).

The clusters are placed right after the first global placement and the scan stitch, and
fixed. Port buffering, the second placement, repair, the clock tree, routing and fill then
place around them. Always-on clusters join the PD_AON group and take VDD_AON, switched
ones take VDD_SW, as the hand-off netlist with supplies shows.

The spares add 0.45 points of utilization, so release 1.2's layout is at 52.2% after placement
and 53.7% at the end of the flow, inside the 53 to 54% at the end, and the outline stays as
derived above.


Power and bumps
---------------

The plan estimated 50 mW on VDD_SW and 8 mW on VDD_AON. The first whole sign-off run
(runs/05) measured 83.3 mW at the typical corner on the workload, of which 7.1 mW is on
VDD_AON (6.3 mW of it in the two input SRAMs) and 76.2 mW on VDD_SW (29 mW in the ten
SRAMs). The logic is larger than planned (see Size as built), so in release 1.0 the switched
rail took half again the plan's figure. Release 1.1 gates the clocks of held registers (see
Clock gating), and its closing run (runs/15) measured 55.2 mW, 48.1 mW of it on VDD_SW and
7.1 mW on VDD_AON, so both rails are within the plan's figures.

The specification allows 3% of static drop at 1.25 times the power of back-to-back
full-rate decomposition. Static drop scales with current, so that is 2.4% at the workload's
power, the figure that sign-off holds.

SRAM power
~~~~~~~~~~

The specification takes each 256-word SRAM at 3 mW and each 64x64 register file at 2 mW,
both estimates. Sign-off takes SRAM power from the kit's Liberty with the workload's
activity (``power/instances.tsv`` of the run), and adds ``power.macro_mw`` to every instance
of a macro where that is set. The kit's views are typical only, so these figures are
estimates too. Most of each macro's power is the internal power of its clock, so the output
SRAMs, which are read and written only a few words a tone, draw nearly as much as the input
buffers. In the closing run of release 1.1 (runs/15) every instance is at or above its
estimate, within 0.005 mW of the figures of release 1.0 (runs/10):

==========================  ====================  ===========  ========  =========
instance                    macro                 Liberty, mW  estimate  shortfall
==========================  ====================  ===========  ========  =========
``u_aon/u_inbuf0``          fakeram_256x64        3.158        3         none
``u_aon/u_inbuf1``          fakeram_256x64        3.156        3         none
``u_core/u_qbuf0``          fakeram_256x64        3.152        3         none
``u_core/u_qbuf1``          fakeram_256x64        3.147        3         none
``u_core/u_rbuf0``          fakeram7_256x32       3.149        3         none
``u_core/u_rbuf1``          fakeram7_256x32       3.147        3         none
``u_core/u_work0``          fakeregfile_64x64     2.516        2         none
``u_core/u_work1``          fakeregfile_64x64     2.502        2         none
``u_core/u_work2``          fakeregfile_64x64     2.498        2         none
``u_core/u_work3``          fakeregfile_64x64     2.493        2         none
==========================  ====================  ===========  ========  =========

No macro power is added, because the largest shortfall of every macro is zero. The rails
then carry 28.9 mW of SRAM power against the 26 mW of the estimates. If a later change of
the bench or the macros takes an instance under its estimate, its macro gets the largest
shortfall among its instances as ``power.macro_mw`` in the sign-off configuration.

Bumps
~~~~~

Bumps stand at a 40 um pitch, centred on the die, as many as lie 10 um inside its edge: six
columns and four rows on the |DIE_W| x |DIE_H| um die, the first column at x = 23.39 um and
the south row at y = 22.62 um. The south row alternates VDD_AON and VSS, and the rows above
alternate VDD_SW and VSS in a checkerboard. This is an estimate until the chip's bump map is
fixed. ``scripts/bump_sources.py`` holds the map. It gives the power grid the VDD_AON bump
positions, and writes each bump's feed point into the sign-off configuration: the point of
the bump's own net on M9 nearest to its centre, which for a VDD_AON bump lies on its
landing.

======  ==========================================  ========================
row     bumps, west to east                         count
======  ==========================================  ========================
4       VSS, VDD_SW, VSS, VDD_SW, VSS, VDD_SW       3 VDD_SW, 3 VSS
3       VDD_SW, VSS, VDD_SW, VSS, VDD_SW, VSS       3 VDD_SW, 3 VSS
2       VSS, VDD_SW, VSS, VDD_SW, VSS, VDD_SW       3 VDD_SW, 3 VSS
south   VDD_AON, VSS, VDD_AON, VSS, VDD_AON, VSS    3 VDD_AON, 3 VSS
======  ==========================================  ========================

The closing run of release 1.1 (runs/15) measured 55.2 mW on the workload at the typical
corner, 48.1 mW of it on VDD_SW and 7.1 mW on VDD_AON:

=======  =====  ==============  ================  ===================
rail     bumps  mW (measured)   mW a bump 1.25x   mA a bump at 0.7 V
=======  =====  ==============  ================  ===================
VDD_SW   9      48.1            6.7               9.5
VDD_AON  3      7.1             3.0               4.2
VSS      12     55.2            5.8               8.2
=======  =====  ==============  ================  ===================

The mesh on M8 and M9 is a strap of 1.7 um every 5.4 um for each net, 31% of each layer,
because sign-off takes 0.4 ohm a square on both and the first layout, with 1.6 um every
10.8 um, dropped up to 3.8%.

VDD_AON landings
~~~~~~~~~~~~~~~~

Each VDD_AON bump lands on M9 under its pad, taken as 12 x 12 um. M9 may be at most 2 um
wide, so a landing is a ladder: every M9 strap under the pad turns VDD_AON over the pad's
height, and a 1.7 um bar joins them at each end, 12.5 um wide and 12 um tall. The
first landing lies over the pocket and joins its own VDD_AON straps. The other two lie over
the switched region, from y = 16.62 um, about 10 um above the strip: there the VDD_SW straps under the pad stay VDD_AON from the
strip's grid up to the landing, two or three straps of 1.7 um a landing. The switched grid's M9 and
its M8 to M9 vias keep the mesh spacing of 1 um from the landing and from these straps. The
VSS straps through the pad are cut around it, and the M8 straps of both other nets pass
under it without vias. ``flow/pdn.tcl`` draws the landings after the grid, from the bump
map, and draws the grid's M9 pins again from the metal that is left, so the LEF's VDD_AON
pins include the landings and the straps. A first landing drawn as one 12 um square broke
the kit's maximum width of M9 (runs/07).

In the closing run of release 1.1 (runs/15) VDD_AON dropped 1.46% (10.2 mV), at the input
SRAM ``u_aon/u_inbuf1`` in the pocket (44.7, 29.7), against 1.20% in release 1.0 (runs/10),
1.06% in runs/06, whose feed points stood on the straps, and 0.56% in runs/07, whose
landings were solid squares that the deck rejects. Along the strip, the cells under the two
landings over the switched region lie within 1.2 mV of the supply, so the strap from each
landing down to the strip adds about 0.2% there. The strip's own worst point, 5.8 mV at its
west end, is fed from the pocket. VDD_SW dropped 1.89% and VSS 1.53% in the same run, both
within the 2.4% that sign-off holds.

Tones lost
----------

From release 2.0 STATUS bit 6, tones lost, is part of the register slave's RTL. It reads 1
while DROP_COUNT is not zero (interface, Registers). The register slave forms it in the
STATUS read data as the OR of the sixteen count bits, with no register of its own. It
therefore follows the count register without delay, rising once a sleep timeout has counted
tones and falling with the write-back or the ``hresetn`` that clears the count. ``rst_n``
leaves the count, and so the bit, as it is.

Release 1.2 made the bit as a metal-only ECO on the frozen layout of commit e16d9cf, with
spare cells of the always-on strip, and ``make signoff`` on commit c39c6da rebuilds that
release.


1.2 GHz grade
-------------

Release 2.0 adds a faster grade of the block: the core clock at 1.2 GHz (833 ps) and the
detector stream at 542 ps (65%) outside the block on ``det_*``, with every other target as
for 1.125 GHz. One layout serves both grades. The flow builds it with the 1.2 GHz
constraints (``constraints/*_1200.sdc``), and sign-off times the same layout files with each
grade's constraints, which differ only in ``core_period`` and ``detector_budget``.

Release 1.2 at 833 ps
~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's layout with the 1.2 GHz constraints in the router's timer, on its own
parasitics (runs/26). Setup at SS misses by 43.3 ps at worst on 1,684 endpoints, TNS
-29.9 ns; hold at FF stays met (+1.2 ps). Synthesis at 833 ps of release 1.2's RTL misses by
90 ps by its own estimate of the layout. The misses by unit and stage:

=========================================  =========  ===========  ================
stage                                      endpoints  worst, ps    in the loop
=========================================  =========  ===========  ================
lanes: dot products (21 x 10)              197        -43.0        no
lanes: update products                     220        -43.3        no
lanes: product sums, accumulate            ~90        -40.2        no
lanes: new word (difference, saturate)     112        -42.5        no
lanes: norm squares, norm sum              153        -40.1        yes (S-3..S-1)
reflector: least-norm select (offset 0)    40         -37.6        yes
reflector: front multiplier, both stages   ~140       -41.0        yes
reflector: scale multipliers (v and w)     ~350       -43.0        yes
reflector: windows and operand registers   ~60        -32.7        yes
loader: initial norms                      85         -42.5        no
unloader to the working banks' address     8          -32.0        no
``det_ready`` into the skid                44         -6.0         no
detector outputs, flop to pin              0          +0.3         no
clock gates' enables (788)                 0          +35.0        no
=========================================  =========  ===========  ================

Every pipeline stage of the datapath misses by 30 to 43 ps, about 5% of the period. Release
1.2 was repaired to just meet 889 ps, so its slack says little about each stage's depth;
what it shows is that no stage stands out.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

A register-to-register stage has 833 ps less 27 ps of uncertainty at SS, so 806 ps. Of
that, the flop's setup takes about 37 ps (SDFHx1, SS), and the 5% derates take about 20 ps
of the clock paths below the common part of the tree (about 200 ps each side at 400 ps of
insertion, less the reconvergence credit). About 750 ps remain for clock-to-output and
logic, against about 800 ps at 889 ps.

- Reflector loop. Its 28 cycles are exactly used (Reflector loop, above): each of the 28
  stages is one period, and no stage can take a cycle from another without moving the
  schedule. Each stage must therefore meet 806 ps on its own. In release 1.2 the longest
  misses by 43.0 ps (the scale multipliers' first stage, offsets 11 to 21), the least-norm
  select by 37.6 ps and the lanes' norm stages by 40.1 ps.
- SRAM access at SS. The macros have a typical view only, taken with 10% derate at every
  corner. A read takes about 240 ps from the macro's clock to its data, and the read data's
  paths into registers have +151 ps at 833 ps. Into the macros, the address, data and
  enables need 50 ps of setup and about 100 ps of hold buffers each (50 ps of hold at every
  corner), and the unloader's read address misses by 32.0 ps.
- Detector outputs. The path from the port registers and the clamp enables through the
  clamps to the east pins has 833 - 27 - 542 = 264 ps after the clock's mean arrival, against
  889 - 27 - 578 = 284 ps at 1.125 GHz, so the grade takes 20 ps from it. In release 1.2 at
  833 ps the critical path starts at a port register, which is clocked about 22 ps before the
  mean, and takes about 286 ps from its clock, meeting by +0.3 ps. The clamp enables' paths
  take about 275 ps, but their registers are clocked about 52 ps early (flow/cts.tcl), so
  they have about +41 ps.
- ``det_ready`` into the skid and the port registers. The input arrives 542 ps after the
  mean. At SS its paths may take up to 833 - 542 - 27 - 37 = 227 ps less the registers'
  offset from the mean (about 22 ps early for registers behind buffers alone); release 1.2
  misses by 6.0 ps, because the input fans out to the pointers, the 107 port registers and
  the write enables of all 318 skid registers, 431 endpoints. At FF the same input has a
  minimum delay of 0 from the mean, so its shortest path must outlast the capturing
  register's offset after the mean plus 8 ps of uncertainty and the flop's hold: for
  registers behind buffers alone, about 24 ps after the mean at FF, that is about 57 ps.
- Clock gates' enables. A gate's enable must settle before the gate's own clock edge. The
  788 enables meet by +35.0 ps at SS and +59.8 ps of hold at FF in release 1.2 at 833 ps.

Plan
~~~~

Since every stage misses by about the same 5%, and the loop's stages cannot take more
cycles, pipelining outside the loop alone would not close the grade: the loop's stages would
still miss. A further cycle for each of the lanes' dot and update paths would also move the
timetable and every residue of it. So the RTL is pipelined nowhere, and the throughput stays
72 cycles a tone (288 lane cycles a matrix, 16.7 million matrices a second at 1.2 GHz). The
changes:

- RTL. The skid's write enables no longer depend on ``det_ready`` (RTL freeze, below): the
  input then reaches 113 endpoints (the 107 port registers and the skid's pointer and count
  bits), not 431. Function is bit for bit as before. With fewer buffers behind the input,
  its shortest paths to the port registers became too short for hold at FF (runs/28), so
  the port registers also take a clock gate of their own whose enable does not wait for
  ``det_ready`` (Clock gating, above): that puts them at the tree's mean arrival at every
  corner, which lengthens the hold window at FF and the setup window at SS.
- Floorplan and placement. The detector clamps are fixed in a block at the east end of the
  strip, below the port box and beside the pins, on every other row, so that the rows
  between take the enable's buffers and the port buffers. Placed freely at 833 ps, the clamps and
  their port buffers spread 120 um west along the strip, and the outputs missed by 160 ps
  after the tree (runs/27).
- Cells. Synthesis and every repair run at 833 ps, so that the slow stages take LVT and
  SLVT cells and larger drives, within the 35% SLVT limit (7.9% in release 1.2). The clock
  tree keeps its LVT buffers and its 25 ps skew bound.

The margin at 1.125 GHz then comes from the faster layout: every path that meets 833 ps
meets 889 ps by 56 ps more, except the detector paths, whose budget grows by 20 ps only.

RTL freeze
----------

The RTL is frozen at commit a1716f1. The first whole sign-off run called for the last
changes: registered flags ahead of every crossing between clk and hclk, the detector
clamps' own reset synchronizer, reset synchronizers without a test bypass, and the
detector skid as three named registers. From here on an RTL change needs a reason from a
report, a review or a failing test, and the review table records it.

One change has been made since, at commit 1dfd196, from a failing test: a PERF snapshot
requested just before a sleep whose drain timed out took the clamped counters (zeros). The
register slave now takes a snapshot only while the sequencer holds isolation released, so
such a request waits for the wake-up (review table, the sleep run). The RTL is frozen again
at that commit.

Release 1.1 changes the RTL for clock gating (Clock gating, above) in commits 1d5912a to
48fd1dd: the idle pipeline stages of the lanes, the reflector, the unloader and the output
stream load only while their valid is set. Each held value was checked against its readers,
none of which reads it while its valid is low, so no port sees a change. The testbench,
locked at release 1.0, passes every run on the changed RTL. The RTL is frozen again at
48fd1dd.

Release 1.2 froze the design at commit e16d9cf: release 1.1's RTL, bench and constraints
with spare cells in the layout (Spare cells, above). Its RTL, bench, constraints and flow
scripts did not change within that release, and ``make finish`` rebuilt its database. STATUS
bit 6 came by the tones-lost ECO on that database (Tones lost, above), whose RTL and bench
changes stood in a patch.

Release 2.0 is a new layout, and its RTL takes two changes. The tones-lost bit is in the
register slave (Tones lost, above), and its checks, which were release 1.2's patched bench,
are in the testbench. The detector skid's write enables no longer depend on ``det_ready``.
That input arrives 65% into the cycle, and through the enables it reached the multiplexers
of all 318 skid registers, on paths that release 1.1 met by only +12.3 ps at SS (Clock
gating, above). The output stream now writes every arriving beat into the skid entry at the
write pointer, pushed or not, so ``det_ready`` reaches only the skid pointers and the port
registers. The read launch counts every word held, the skid's included, so at most two
beats wait in the skid while a beat arrives, and that entry is always free. A beat that goes
straight to the port leaves it uncounted and unread. The skid registers therefore take clock
gates like other held registers, and only the detector port registers keep their
multiplexers.
