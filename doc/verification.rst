Verification
============

The top-level testbench, ``tb/vercelli_sqrd_tb.sv``, is written from the specification and the
interface document. The model's vectors, the accuracy check and the netlist simulations are
described at the end.


The bench drives only the ports of ``vercelli_sqrd`` (instance ``dut``), reads the vectors of
tests/cases/ with $readmemh and compares every detector beat (R word, Q1^H word, det_order,
det_last, det_eos) with the model's output, tone by tone, in arrival order. Each run is
selected by ``+test=NAME``; ``+period_ns`` sets the clk period (hclk is 2.5 ns), ``+seed=N`` the
bench's own random generators, ``+cases=DIR`` another vector folder and ``+watchdog_us`` the
watchdog (2,000 us). Two options inject faults: ``+sram_fault=NAMES`` makes the SRAM models
of the listed macros (wrapper instance names joined by colons, such as ``u_inbuf1:u_work2``)
read bit 5 of word 37 as 1, until ``+sram_fault_until_ns`` if given, and ``+crossing_fault``
forces a wrong isolation sequence in a build with the isolation checker (below). A run ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and $error.

Every run starts from both resets, checks pwr_sleep_ack high and STATUS = 0x2 while rst_n is
low, releases rst_n and waits for the wake-up (ack low, STATUS power on). Every wake-up must
show power on at least 13 hclk cycles after the ack fell: one cycle to start the clock, three
for each of the clock and reset echoes (two synchronizer flops and the sequencer's register),
the four cycles of isolation hold, and two synchronizer flops into STATUS. These assertions
are active in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - det_valid held
     - det_valid stays high until det_ready (not across rst_n or a sleep timeout)
   * - detector data stable
     - det_data, det_order, det_last, det_eos hold while det_valid and not det_ready
   * - one beat a cycle
     - inside a tone, a beat follows in the next cycle whenever det_ready is high
   * - est_ready in reset
     - est_ready low at every clk edge at which rst_n is low, and 50 ps after rst_n falls
   * - det_* in reset
     - det_valid low at every clk edge at which rst_n is low; every det_* 0 50 ps after rst_n falls
   * - ack and stream
     - det_valid low whenever pwr_sleep_ack is high
   * - ack and power
     - no STATUS read shows sleep ack with power on
   * - no X
     - no output unknown once the first reset has acted (four-state simulator)
   * - AHB
     - hreadyout high and hresp low at every hclk edge
   * - tone format
     - det_last on beat 7 only, det_order a permutation, no beat without an outstanding tone


.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review finding covered
   * - workload
     - case workload sent twice back to back, detector always ready; every beat and the order; ``FIGURE matrix_cycles`` (mean clk cycles a tone at the detector between the ends of the first and last whole output banks, at least 64 tones, first bank excluded), ``FIGURE lanes`` from CONFIG; matrix_cycles within 1% of CONFIG TONE_CYCLES; CONFIG lanes 4 and loop cycles 28, TONE_CYCLES 48..80; PERF snapshot: PERF_TONES = tones sent, PERF_LANE_BUSY = 182 a tone, PERF_STALL 0, PERF_CYCLES within the run, counters advance between snapshots
     - R1, R2 (matrix_cycles x lanes, lane busy and stall printed), R4 (loop cycles from CONFIG), R5
   * - degenerate
     - case degenerate: zero channel, sigma 0 with a zero column, dependent and correlated
       columns, equal norms; then, once it has left the detector, case rounding at sigma 0 as
       a symbol of its own: a rank-3 channel with two equal columns, and a full-rank channel
       whose R(3,3) lies close to its bound, both with a pivot residual at the rounding level
       of the 20-bit operands; every beat of both cases against the model
     - R10, accuracy at sigma 0 (specification, Accuracy)
   * - symbols
     - each symbol alone with the estimator idle behind it (its last tones must come out without a next symbol), then all symbols back to back with est_sigma random on every beat but the first of each input bank, est_first random once aligned and est_last random off beat 7 (all ignored by the block); det_eos on every beat of each symbol's last tone, a 32-tone bank boundary inside a symbol
     - symbol lengths not multiples of 32
   * - fullscale
     - +32767/-32768 patterns, identity channels, sigma 0 and 65535; saturated R and Q1^H
     - full-scale R and Q1^H of 1.0
   * - pivots
     - all 24 pivot orders, order and contents; the run fails unless all 24 orders are seen
     - R3, R5 (pivots on one bank)
   * - backpressure
     - case mixed four times with 30% estimator gaps and 50% random det_ready, an 8,000-cycle detector stop that fills every bank, then twice more with CTRL run enable turned off and on while tones flow (with run enable off no tone starts, and every started tone leaves, the partly filled output bank included); PERF_TONES = tones sent, PERF_STALL > 0 when the estimator was held off
     - R5, valid/ready protocol
   * - rst_core
     - rst_n alone in the middle of a tone with tones in flight and a slow estimator:
       est_ready and det_* fall at once, ack high, STATUS 0x2; BIST_STATUS and PERF cleared,
       CTRL, SLEEP_TIMEOUT and DROP_COUNT kept, ID readable; after the release the estimator
       goes on from mid-tone and the next symbol must decode; then rst_n while idle with a beat
       offered from the first cycle after the release (est_ready low in that cycle, the beat
       taken later and decoded); last, with no traffic, rst_n low for ten hclk edges and
       released between two of them (edge 1 is the first after the release), with a fresh
       pulse for each write: BIST_CTRL 3 with its address phase ending at edges 0 to 4, and
       once wholly within rst_n; after the wake-up BIST_STATUS, polled for at most 20,000 clk
       cycles, must read 0x82 (input test done, switched start refused while isolated);
       PERF_CTRL 1 at edges 0 to 2 and within rst_n, with a second write during the wake-up
       (below), after which the PERF registers must hold the snapshot that the core answers
       at its reset release (tones, lane busy and stall 0, cycles at most 2) and a later
       snapshot must arrive; then a stream decodes
     - est_first alignment after rst_n, reset of one domain alone, access in the first cycle
       after reset, transfer during rst_n and in the first cycles after its release
   * - rst_ahb
     - register reset values, unused bits 0, unmapped and read-only addresses, byte and halfword writes at unaligned addresses writing the whole word, IDLE, BUSY and unselected transfers ignored; three hresetn pulses in mid-traffic: CTRL run enable off before the first, which must return to 1 with SLEEP_TIMEOUT = 0x1000 (read in the first cycle after the release), while BIST_STATUS (a refused start) and the PERF snapshot are kept; a write in the first cycle and a read of the same register pipelined behind it after the second; the third in the middle of a PERF snapshot, after which a snapshot must still work; the detector stream unbroken and pwr_sleep_ack low throughout
     - R7, R9, four-phase handshakes with both ends on one reset
   * - sleep
     - sleep between symbols (estimator keeps writing while asleep, PERF_CTRL while isolated leaves the registers), twice inside banks with random ready, a request withdrawn before the ack, all drained (DROP_COUNT 0, STATUS drained, no tone cut); a sleep request during the wake-up after rst_n, polled through STATUS until the ack; rst_n while asleep with the request high (ack stays high); STATUS busy low when idle and high with the detector stalled; last, a timeout with det_ready low: SLEEP_TIMEOUT 0xFFFFF holds the drain, a write of 20 during it ends the wait at once, DROP_COUNT checked against the tones outstanding, the stream resumes at the next tone after wake-up, DROP_COUNT survives rst_n and is cleared by writing it back; then six PERF_CTRL writes met by a sleep request with SLEEP_TIMEOUT 0 and tones in flight (below)
     - R6, R7, D8, partial output bank closed before sleep, request during wake-up, drained handshake
   * - bist
     - input SRAM test when idle with the estimator offering beats (est_ready low during the test, tones decoded after it), switched test alone, both in one write; during traffic the switched start refused and the input start held until the loader empties the banks, then run, traffic untouched; while asleep the switched start refused at once, the input test run and a second start ignored; input test requested while an input bank holds tones with run enable off: est_ready low, not run while the tones wait, run once they leave, tones intact; a sleep request during the switched test, which runs again after wake-up; fail map 0 throughout
     - BIST start during traffic and during sleep, input BIST over filled banks


   * - counters
     - case workload eight times back to back (768 tones), detector always ready; about 700
       PERF snapshots through the steady state, and each pair taken a whole number n of
       TONE_CYCLES apart in PERF_CYCLES must differ by exactly n in PERF_TONES and 182 n in
       PERF_LANE_BUSY, since tones start on a grid counted from the switched reset; at the
       end PERF_LANE_BUSY = 182 x 768 = 139,776 (bit 17 set), PERF_TONES 768, PERF_STALL 0;
       then, with every earlier output bank streamed, three rounds, each a symbol of 2 tones
       with a symbol of 1, 2 or 3 tones right behind it (workload tones with est_first and
       est_last moved, det_eos expected to follow them), between two PERF snapshots:
       PERF_TONES must grow by the tones sent and PERF_STALL by 0, since no tone waited for
       output space
     - R2, coherent PERF snapshot, PERF_STALL of a short symbol behind another
   * - bist_fault
     - ``+sram_fault=u_inbuf1:u_work2:u_rbuf1 +sram_fault_until_ns=8000``: both tests in one
       write must report exactly the faulty macros (BIST_STATUS 0x0092_0036, fail map AON
       inbuf1, fail map SW work2 and rbuf1), then both again after the fault has gone must
       report none (0x0000_0012), and a stream decodes
     - memory BIST on every macro

The bist_fault entry of design.json carries its fault plusargs, and the run fails without
them, so it is started with the whole entry.

A PERF request that the rst_core run writes around the rst_n release and that is served at
the wake-up reads the same as a lost one, because rst_n clears the PERF registers and the
core answers a pending request with counters fresh from its reset. The run therefore writes
PERF_CTRL again 9 hclk cycles after pwr_sleep_ack falls, after the switched reset release
and before isolation opens (a STATUS read right behind it must show power on 0). While the
first request is pending the register slave must ignore this write. Had the first request
been lost, the write would be taken and PERF_CYCLES would count the cycles that the core has
run since its reset release.

Scan shift and isolation are simulated on the netlist instead (below). The 28-cycle loop is
checked by an assertion in the scheduler's RTL, which fails any run in which a loop is
longer; the bench itself only reads the loop length from CONFIG.

Isolation and reset crossing
----------------------------

``iso_reset_change_idle`` checks the isolation enable ``u_aon.iso_q`` and the clk reset
release ``u_aon.u_rst_clk.release_q`` against the handshakes that pass the control clamps into
hclk synchronizers. At each clk edge where either changes, other than by rst_n asserting
(which resets both ends of every handshake at once):

- the release rises only while ``iso_q`` is high, and never falls without rst_n;
- after an ``iso_q`` change the switched side of the drain acknowledge, busy, the PERF
  acknowledge and the switched BIST acknowledge is low, with the three exceptions below.

Besides, the register slave may end a PERF request (take a snapshot) only while the
sequencer's isolation release ``u_aon.iso_release`` (hclk) is high, which the second exception
relies on.

The requests into the core do not pass the clamps and are not judged: a switched BIST request
stays up through a sleep (bist run), as the interface specifies. The check samples at the
falling edge of clk. It is the checker ``iso_crossing_check`` in ``tb/iso_crossing_check.sv``,
bound into ``sqrd_aon``. The sign-off command's bench may not reach inside the design, so the
file is not in design.json's bench files, and the sign-off runs do not include the check.
``make bench`` and ``make sim`` build it with the bench instead, as one file after the bench
files, so it is active in every run of design.json. Every run passes with it, in Verilator and in the four-state simulator. The netlists have no
``sqrd_aon`` module, so a netlist build would leave the bind without a target.

Three changes with a level high are specified behaviour and allowed by name, each only as a
step of the sequencer:

- busy high when isolation closes after a drain that timed out (the sequencer has lowered
  its isolation release and STATUS drained is 0). The clamp takes busy to 0 at once, which
  STATUS specifies while isolated. The sleep run's timeout reaches this.
- the PERF acknowledge high when isolation closes, with the sequencer's hclk isolation release
  already low. The register slave takes no snapshot from then on, so the clamped counters
  are never taken, and the request waits for the wake-up. The sleep run's PERF_CTRL write
  met by a zero timeout reaches this.
- the PERF acknowledge high when isolation opens, with the PERF request up: a snapshot
  written while isolated is answered by the core as soon as its reset is released, and the
  acknowledge and the counters pass the clamps together when isolation opens. The sleep run
  reaches this.

A drained sleep lowers the drain acknowledge at the same clk edge that raises ``iso_q``
(both follow the sequencer's one hclk step through equal synchronizers), so the check takes
the levels after the edge. The crossing's written reason, that nothing changes while a
handshake is active, is therefore true only with these three exceptions.

The check was seen to fail on a wrong sequence. ``+crossing_fault`` forces ``iso_q`` high for
eight clk cycles once a tone is in flight, as a sequencer would that isolates before the
drain acknowledge. With the bench that ``make bench`` builds::

    build/flow/bench/Vvercelli_sqrd_tb +test=workload +crossing_fault +period_ns=0.889

    crossing_fault: isolation forced at 386715 ps
    [387000] %Error: iso_crossing_check.sv:70: Assertion failed in vercelli_sqrd_tb.dut.u_aon.u_iso_crossing_check.unnamedblk1.iso_reset_change_idle: iso_reset_change_idle: isolation changed with busy high, not after a drain timeout (isolation 0 to 1, release 1 to 1; drain ack 0, busy 1, PERF ack 0, switched BIST ack 0, PERF request 0, hclk release 1)
    %Error: tb/iso_crossing_check.sv:70: Verilog $stop

The four-state simulator reports the same failure (``make sim TEST="workload
+crossing_fault"``).

The same option fails the sleep, bist and rst_core runs at the first tone in flight.

PERF snapshot met by a sleep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SLEEP_TIMEOUT 0 the sequencer isolates as soon as it takes a sleep request. When its input
register takes the request at the edge that ends a PERF_CTRL write's data phase, with a tone
in flight, the core acknowledges the snapshot and isolation closes before that acknowledge
has passed the hclk synchronizer. The register slave of commit 0199e3d then took the clamped
counters, and PERF_TONES and PERF_CYCLES read 0 while asleep. Since commit 1dfd196 the
register slave takes a snapshot only while the sequencer's isolation release is high. Once
the sequencer has decided to isolate, the request waits for the wake-up, the registers keep
their values, and the core answers the request at its reset release.

The sleep run ends with this case six times, with the request taken 0 to 5 hclk cycles after
the data phase. Each time:

- a snapshot is taken while tones flow, SLEEP_TIMEOUT is written 0, and STATUS must show
  busy;
- after the ack, the PERF registers must hold that snapshot, or a later one (no counter lower
  and PERF_CYCLES higher). At gap 0 the snapshot must still be pending;
- DROP_COUNT must have grown by 1 to the number of tones outstanding;
- after wake-up a pending snapshot must arrive with PERF_TONES, PERF_LANE_BUSY and PERF_STALL
  0 and PERF_CYCLES within 10 hclk cycles of the switched reset, as the core gives it fresh
  from its reset. A snapshot taken before the sleep must be unchanged;
- one more snapshot must then arrive, so the handshake is free again.

.. list-table::
   :header-rows: 1

   * - gap (hclk)
     - PERF while asleep, commit 0199e3d
     - PERF while asleep, commit 1dfd196
     - after wake-up, commit 1dfd196
   * - 0
     - tones 0, cycles 0 (clamped)
     - tones 27, cycles 2,502 (pending)
     - tones 0, lane busy 0, stall 0, cycles 0
   * - 1 to 5
     - tones 40, cycles 3,247 to 3,253 (taken)
     - tones 40, cycles 3,247 to 3,253 (taken)
     - unchanged

With the tones-lost checks (below), which read STATUS and DROP_COUNT a few more times ahead
of this case, the gap-0 snapshot pending while asleep read cycles 2,575 in release 1.2's
patched bench; gaps 1 to 5 were unchanged.

On commit 0199e3d the sleep run fails. Built as the sign-off command builds the bench, without
the checker, it ends with::

    ERROR at 21944000 ps, clk cycle 24684: sleep request 0 hclk cycles after the PERF_CTRL data phase: PERF tones 0, lane busy 0, stall 0, cycles 0 while asleep, the snapshot before read tones 27, lane busy 4627, stall 0, cycles 2502
    ERROR at 21944000 ps, clk cycle 24684: sleep request 0 hclk cycles after the PERF_CTRL data phase: PERF tones 0, lane busy 0, stall 0, cycles 0 while asleep is no later snapshot than tones 27, lane busy 4627, stall 0, cycles 2502
    BENCH FAIL: 2 errors

With the checker, the run stops earlier, where the register slave takes the clamped
counters::

    [21902000] %Error: iso_crossing_check.sv:70: Assertion failed in vercelli_sqrd_tb.dut.u_aon.u_iso_crossing_check.unnamedblk1.iso_reset_change_idle: iso_reset_change_idle: PERF snapshot taken with the sequencer's isolation release low (isolation 1 to 1, release 1 to 1; drain ack 0, busy 1, PERF ack 1, switched BIST ack 0, PERF request 1, hclk release 0)

The four-state simulator gives both failures. On commit 1dfd196 all twelve runs pass with the
checker in Verilator (3.3 s in all, sleep 0.55 s), the sleep run passes in the four-state
simulator (``make sim TEST=sleep``), and the sign-off command's design and bench checks pass.
At gap 0 isolation closes with the PERF acknowledge high and the hclk release low, once in
the run, which is the second exception above.

Other checks
------------

- The reference model, ``model/sqrd_model.py``, defines every width, rounding and
  saturation. ``model/check_accuracy.py`` holds 10,014 random and degenerate channels to the
  accuracy bound of the specification against a double-precision QR of the extended matrix,
  and fails on a model that updates with tau instead of its conjugate
  (``--inject-conj-bug``). ``model/make_cases.py --check`` holds the committed vectors to a
  fresh run.
- ``tb/unit/core_timetable_check.py`` recomputes the port and register use of the tone
  timetable from ``rtl/sqrd_pkg.sv`` and the set counts, offsets and flags that it reads from
  ``rtl/lane.sv``, ``rtl/scheduler.sv`` and ``rtl/reflector.sv``, modulo 72 cycles times the
  number of sets of each resource, and fails on a collision or on a constant that it cannot
  read. From release 2.1 it also holds the column norms to a write one cycle before each loop,
  v and w to their set by step, the dot registers to one a kind taken at m = 0, the step 1 E
  re-reads to free bank cycles, and the slots' age to their position. Each of these rules
  was seen to fail on a timetable moved to break it. RTL assertions check at most one
  requester a bank port a cycle, every reflector loop at most 28 cycles, and that v and w
  land on the first job of a step.
- The units' own benches under ``tb/unit/`` compare the reflector and the switched datapath
  with the model on thousands of loops and tones, and the output stream with its port
  protocol. They are built from their file lists (``verilator --binary --timing -f
  tb/unit/NAME.f``) and are not part of CI. For release 2.1 the reflector bench checks v and
  w by set, and the output stream bench drives orders that are permutations; both were seen
  to fail on a broken copy of the RTL.
- Release 2.1's RTL changes were compared with release 2.0's RTL in the locked bench, both
  designs side by side, every output port on every clock edge after reset, in all twelve runs
  at 0.833 ns and 0.889 ns and once from a random initial state, with no difference
  (specification, Area).
- On the final netlist, in the four-state simulator (``make checks``): a shift through all
  ten scan chains, no control output unknown after reset, every switched net forced unknown
  under isolation with no port or always-on flop going unknown, and memory BIST of all ten
  macros through the register slave. Each was seen to fail once on a broken netlist or model.
- The sign-off command runs the bench in Verilator, on the synthesized and final netlists
  (gatesim), and for coverage and mutants.

Surviving mutants
-----------------

The sign-off command's figures with the bench before and after the counters and bist_fault
runs (``--only design,bench,coverage,mutants``; bench time is the sum of the runs in
Verilator):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants over all modules
     - 27 of 30
     - 28 of 30
   * - mutants in control logic
     - 16 of 20
     - 19 of 20
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.4% (1,589 of 1,599), 98.7% (629 of 637)
   * - bench
     - 10 runs, 2.0 s
     - 12 runs, 3.3 s

Four of the seven survivors now have a test, and each was seen to fail on its mutant:

- ``perf_lane_busy`` bit 17 held at 0 in the scheduler: the counters run takes PERF_LANE_BUSY
  to 139,776.
- The PERF snapshot condition in the scheduler held true, so PERF_LANE_BUSY follows the
  counter until the register slave takes it two or three hclk cycles later: the counters
  run's snapshot pairs differ by other than 182 lane cycles a period.
- The wake-up start of the power sequencer held, which runs the switched clock while asleep
  and saves the clock echo at wake-up: power on comes 11 or 12 hclk cycles after the ack fell
  against the 13 that every run now requires.
- The input BIST's fail map kept from the last test (its clear at a start held off): the
  bist_fault run's second test still reports inbuf1.

Three survivors have no test, each for the reason given:

- The clear of DROP_COUNT bit 14 (the inverted write bit 14): it shows only once 16,384 tones
  have been dropped by sleep timeouts, a few hundred timeouts with full output banks, far
  beyond the bench's time budget.
- Bit 3 of the leading-zero count of the squared alpha in the reflector, for a leading one
  in bit 44 or above: the magnitude of x_k is at most s, which stays below 2^21, so the
  squared alpha stays below 2^44. Every leading position that can occur (bits 39 to 43) is
  reached by the committed vectors, and a search of 20,000 channels in the model, with all
  of each column's energy in x_k among them, never went past bit 43.
- The negate-and-join term of the reflector's front multiplier (``refl_mac``), which moves an
  internal sum by two units in its last bit: it shows only where a carry from the discarded
  low 13 to 25 bits changes a rounded result and that change then survives the rounding of
  the 16-bit outputs. 4,000 random and diagonal channels run against the mutant showed no
  difference, and a directed tone needs the multiplier's internal sums, which the model does
  not compute. No vector case was added for these two.

Release 1.1
-----------

The testbench is locked at release 1.0 and did not change. The RTL of release 1.1 holds its
idle pipeline stages (specification, Clock gating), and the same sign-off groups on it
(``--only lock,design,bench,coverage,mutants`` on commit 505bf25) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - mutants over all modules
     - 28 of 30
     - 28 of 30
   * - mutants in control logic
     - 19 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.1%, 98.6%

The command draws its mutants anew from the changed RTL. Two survive:

- The clear of DROP_COUNT bit 14 (``hwdata[14]`` inverted in the register slave's write of
  the kept count), the same fault as release 1.0's survivor, for the same reason.
- Bit 58 of the second carry-save row of the reflector's front multiplier held at 0 where
  the row loads (``refl_mac``). The cause was not analysed beyond the command's line, and no
  test was added, since the bench is locked in this release.

No survivor forces a clock gate's enable on. Such a mutant would change power and no
function, and would be listed here with that reason.


Release 2.0
-----------

The locked bench is release 1.2's patched bench, with the tones-lost checks. Release 2.0's
RTL adds the tones-lost bit, writes every arriving beat into the skid, and puts the detector
port registers, the skid's pointers and the tone-out flop behind clock gates of their own
(specification, RTL freeze and Clock gating). The same sign-off groups of the 1.125 GHz
grade's configuration on commit def7a4f (``--only lock,design,bench,coverage,mutants``)
gave 27 of 30 mutants over all modules, 20 of 20 in control logic, and 99.1% of lines and
98.6% of branches. The 1.2 GHz grade's configuration runs the bench at 833 ps (lock,
design and bench, every run passing, in CI). In the record run of release 2.0 (runs/31) each
grade's whole sign-off run gave the same: every bench run passing, 27 of 30 and 20 of 20
mutants, 99.1% of lines and 98.6% of branches.

Three mutants survive:

- The two of release 1.2, for the reasons above.
- ``det_last`` inverted in the port register's hold, that is, in the cycles in which no
  beat loads (``out_stream``). The register then toggles while ``det_valid`` is low, which
  the valid and ready handshake leaves free (interface, Detector) and the bench does
  not check. No test was added, since the bench is locked.


Release 2.1
-----------

The locked bench is unchanged. Release 2.1's RTL removes registers with every port cycle
for cycle as in release 2.0 (specification, Area). Sign-off's source groups of the 1.125 GHz
grade's configuration on commit 0c0677d gave 27 of 30 mutants over all modules and 20 of 20 in
control logic, and in the record run of release 2.1 (runs/36) each grade's whole sign-off run
gave every bench run passing, 27 of 30 and 20 of 20 mutants, 99.2% of lines and 98.6% of
branches. The three survivors are release 2.0's, for the reasons above. A first form of the
v and w sets failed every run of the coverage build while the plain bench passed, which
registering the update's set cured (design review, B5).

Repairs of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The bench and the expected output vectors are no longer locked, so the repairs of the
reflector, the register slave and the stall counter each brought a test: the rounding case
in the degenerate run, the starts around the ``rst_n`` release in the rst_core run, and the
short symbols between PERF snapshots in the counters run (table above). Each failed on the
RTL before its repair and passes after it (runs/37). The expected vectors were regenerated
from the repaired model with ``model/make_cases.py``, and no input vector changed. In the
record run of the repaired layout (runs/37) each grade's whole sign-off run gave every bench
run passing, 27 of 30 and 20 of 20 mutants, 99.1% of lines and 98.5% of branches. The three
survivors are still release 2.0's; no test was added for them in this change.

Tones lost (from release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added STATUS bit 6 by an ECO, whose bench part was a patch that make applied to a
copy of the tree (specification, Tones lost). From release 2.0 those checks, release 1.2's
patched bench, are in ``tb/vercelli_sqrd_tb.sv`` itself. The sleep run is the one run with
timeouts that drop tones, so it carries the checks:

.. list-table::
   :header-rows: 1

   * - check
     - where in the sleep run
     - expected
   * - 0 after hresetn with no count
     - every run's start (existing check)
     - STATUS 0x2
   * - 1 once a timeout has dropped tones
     - the STATUS read after the timeout's ack, and the first read after its wake-up
     - bit 6 set
   * - kept in and right after rst_n
     - the existing read in rst_n (now 0x42), and a read in the first hclk cycle after the
       release
     - 0x42
   * - after the wake-up that follows rst_n
     - new read
     - 0x41
   * - a partial write-back keeps it
     - DROP_COUNT written with the count less its lowest bit, STATUS read in the next transfer
       (address phase in the write's data phase)
     - 0x41, DROP_COUNT 4
   * - a whole write-back clears it, seen at once
     - DROP_COUNT written with its value, STATUS read in the next transfer
     - 0x01
   * - it follows the count during traffic
     - the six PERF cases, at the busy read
     - 0 at gap 0 (count 0), 1 at gaps 1 to 5
   * - hresetn with a count clears it
     - a last phase
     - 0x41 before, 0x01 and DROP_COUNT 0 after

Only the existing "STATUS in rst_n" check changed its expected value (0x2 to 0x42), since it
is the only STATUS check made with a count. The new checks were seen to fail on bad copies
of release 1.2's patched tree: with the RTL change left out, 12 errors in the sleep run; with
the bit stuck at 1, every run fails at its start; with the bit registered one cycle late, the
read right after the whole write-back fails; with the bit also cleared by rst_n, the read in
rst_n fails.

