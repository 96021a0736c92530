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
watchdog (2,000 us). A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and $error.

Every run starts from both resets, checks pwr_sleep_ack high and STATUS = 0x2 while rst_n is
low, releases rst_n and waits for the wake-up (ack low, STATUS power on). These assertions are
active in every run:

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
     - zero channel, sigma 0 with a zero column, dependent and correlated columns, equal norms
     - R10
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
     - rst_n alone in the middle of a tone with tones in flight and a slow estimator: est_ready and det_* fall at once, ack high, STATUS 0x2; BIST_STATUS and PERF cleared, CTRL, SLEEP_TIMEOUT and DROP_COUNT kept, ID readable; after the release the estimator goes on from mid-tone and the next symbol must decode; then rst_n while idle with a beat offered from the first cycle after the release (est_ready low in that cycle, the beat taken later and decoded)
     - est_first alignment after rst_n, reset of one domain alone, access in the first cycle after reset
   * - rst_ahb
     - register reset values, unused bits 0, unmapped and read-only addresses, byte and halfword writes at unaligned addresses writing the whole word, IDLE, BUSY and unselected transfers ignored; three hresetn pulses in mid-traffic: CTRL run enable off before the first, which must return to 1 with SLEEP_TIMEOUT = 0x1000 (read in the first cycle after the release), while BIST_STATUS (a refused start) and the PERF snapshot are kept; a write in the first cycle and a read of the same register pipelined behind it after the second; the third in the middle of a PERF snapshot, after which a snapshot must still work; the detector stream unbroken and pwr_sleep_ack low throughout
     - R7, R9, four-phase handshakes with both ends on one reset
   * - sleep
     - sleep between symbols (estimator keeps writing while asleep, PERF_CTRL while isolated leaves the registers), twice inside banks with random ready, a request withdrawn before the ack, all drained (DROP_COUNT 0, STATUS drained, no tone cut); a sleep request during the wake-up after rst_n, polled through STATUS until the ack; rst_n while asleep with the request high (ack stays high); STATUS busy low when idle and high with the detector stalled; last, a timeout with det_ready low: SLEEP_TIMEOUT 0xFFFFF holds the drain, a write of 20 during it ends the wait at once, DROP_COUNT checked against the tones outstanding, the stream resumes at the next tone after wake-up, DROP_COUNT survives rst_n and is cleared by writing it back
     - R6, R7, partial output bank closed before sleep, request during wake-up, drained handshake
   * - bist
     - input SRAM test when idle with the estimator offering beats (est_ready low during the test, tones decoded after it), switched test alone, both in one write; during traffic the switched start refused and the input start held until the loader empties the banks, then run, traffic untouched; while asleep the switched start refused at once, the input test run and a second start ignored; input test requested while an input bank holds tones with run enable off: est_ready low, not run while the tones wait, run once they leave, tones intact; a sleep request during the switched test, which runs again after wake-up; fail map 0 throughout
     - BIST start during traffic and during sleep, input BIST over filled banks


Scan shift and isolation are simulated on the netlist instead (below). The 28-cycle loop is
checked by an assertion in the scheduler's RTL, which fails any run in which a loop is
longer; the bench itself only reads the loop length from CONFIG.

Other checks
------------

- The reference model, ``model/sqrd_model.py``, defines every width, rounding and
  saturation. ``model/check_accuracy.py`` holds 10,014 random and degenerate channels to the
  accuracy bound of the specification against a double-precision QR of the extended matrix,
  and fails on a model that updates with tau instead of its conjugate
  (``--inject-conj-bug``). ``model/make_cases.py --check`` holds the committed vectors to a
  fresh run.
- ``tb/unit/core_timetable_check.py`` recomputes the port use of the tone timetable modulo
  72 cycles from ``rtl/sqrd_pkg.sv`` and fails on a collision. RTL assertions check at most
  one requester a bank port a cycle, every reflector loop at most 28 cycles, and that v and w
  land on the first job of a step.
- The units' own benches under ``tb/unit/`` compare the reflector and the switched datapath
  with the model on thousands of loops and tones.
- On the final netlist, in the four-state simulator (``make checks``): a shift through all
  ten scan chains, no control output unknown after reset, every switched net forced unknown
  under isolation with no port or always-on flop going unknown, and memory BIST of all ten
  macros through the register slave. Each was seen to fail once on a broken netlist or model.
- The sign-off command runs the bench in Verilator, on the synthesized and final netlists
  (gatesim), and for coverage and mutants.

Surviving mutants
-----------------

The mutant bars are met (with this bench the sign-off command catches 27 of 30 mutants over
all modules and 16 of 20 in control logic, against 85% and 70%). These
survivors have no test yet, each for the reason given:

- ``perf_lane_busy`` bit 17 and the clear of DROP_COUNT bit 14: long counters that short runs
  do not reach (721 tones and 16,384 dropped tones).
- The PERF snapshot condition in the scheduler held true: the registers still show one
  snapshot, taken a few cycles later, which the interface does not time.
- The wake-up start of the power sequencer held: it saves about two hclk cycles of a
  wake-up whose latency the interface gives only as an order.
- The input BIST's fail map with its request condition held false: fault-free memories
  never set the map, and the bench cannot force a fault without reaching into the design.
- Two in the reflector's arithmetic (a negate-and-join term of the shared multiplier and a
  bit of the leading-zero count of the squared alpha): no tone of the committed vectors
  reaches them; a vector case from the model's generator is the test still missing.
