Tests for the surviving mutants, and the PERF snapshot at a sleep
=================================================================

Runs: the sign-off command's mutants check (``--only mutants``) on the bench of commit
9fdcf8c, then ``--only design,bench,coverage,mutants`` on the bench of commit d0beb8f with
the new runs, each on the frozen RTL of a1716f1. The closing run (runs/10) repeats them on
the final bench and RTL.

Seven mutants survived the old bench. Each got a test or a reason:

=====  ==========================================  ==========================================
no.    mutant                                      outcome
=====  ==========================================  ==========================================
8      ``perf_lane_busy[17]`` stuck at 0           caught by the counters run (768 tones,
                                                   PERF_LANE_BUSY must end at 139,776)
104    scheduler snapshot condition stuck at 1     caught by the counters run: each pair of
                                                   snapshots a whole number n of 72-cycle
                                                   periods apart differs by n tones
103    power sequencer WAKE_START stuck at 1       caught: every wake-up must take at least
                                                   13 hclk cycles, from the echo chain
98     input BIST fail map, request match stuck    caught by the bist_fault run, with stuck
                                                   read bits in three macros of the SRAM
                                                   models (a bench option, off by default)
17     DROP_COUNT clear, bit 14 of the write       survives: needs 16,384 dropped tones
24     reflector negate-and-join term              survives: a 2-unit error in the last bit,
                                                   masked by two roundings; 4,000 channels
                                                   against the mutant showed no difference
110    leading-zero count of alpha squared, bit 3  survives: no input reaches it, the top
                                                   bit never rises above 43 (model search
                                                   of 20,000 channels and all diagonal
                                                   cases)
=====  ==========================================  ==========================================

No vector case was added for the reflector: the model's generator found none that reaches
mutant 24 or 110.

Lines from the reports, before and after::

    PASS  mutants      2 of 2 items passed, 413 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 480 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

==========================  ==================  ==================
figure                      bench of 9fdcf8c    bench of d0beb8f
==========================  ==================  ==================
mutants, all modules        27 of 30            28 of 30
mutants, control logic      16 of 20            19 of 20
coverage, lines             99.4%               99.4% (1589 of 1599)
coverage, branches          98.7%               98.7% (629 of 637)
bench runs, time            10, 2.0 s           12, 2.7 s
==========================  ==================  ==================

Isolation crossings
-------------------

The crossing of the isolation enable and the clk reset release at the clamps had a written
reason and no check. The checker ``iso_crossing_check`` (``tb/iso_crossing_check.sv``) holds
the assertion ``iso_reset_change_idle``. Sign-off's bench may not reach inside the design,
so the checker is built by ``make bench`` and ``make sim`` alone, into every run, and CI runs
``make bench``. Its option ``+crossing_fault`` forces a wrong sequence and fails the run, as
the verification document shows.

The checker fired on a legal sequence that no run contained: SLEEP_TIMEOUT 0, a PERF_CTRL
write, and the sleep request in the next hclk cycle, with a tone in flight. Isolation closed
with the core's PERF acknowledge high, and the register slave took the clamped counters::

    PERF_TONES and PERF_CYCLES read 0 while asleep, against 5 and 443 before

The sleep run now carries that sequence. It failed on the frozen RTL (commit 0199e3d) and
passes with the change of commit 1dfd196, by which the register slave takes a snapshot only
while the sequencer holds isolation released. The review table records the change (D8).
