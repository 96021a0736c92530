Repairs of release 2.1 on a new layout
======================================

Run: three RTL repairs (commits cc49e34, 5902577 and 3f29b3c) through the whole flow,
``make finish`` from an empty build folder, then ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` at commit d02437f, whose later commits change no input of the flow (the
bench, the documents, the supply feed points and the crossing entry of ``tones_lost``). The
repairs change logic in the reflector, the register slave and the scheduler, so no ECO on
release 2.1's database could carry them, and no ECO script or patch was written. Times: the
flow to GDS 8 minutes, ``make checks`` 2, the whole sign-off run of
``signoff/vercelli_sqrd.toml`` (1.125 GHz) 24 minutes, that of
``signoff/vercelli_sqrd_1200.toml`` (1.2 GHz) 22, and ``make handoff`` 7 (after the fix
below).

The defects and their tests
---------------------------

Each test was run on the RTL before its repair and failed, and passes after it.

- Reflector (specification, Fixed-point formats). The norm of a step is summed from the
  20-bit operands, but the reflector scaled the pivot's 32-bit words, which kept e more
  bits. Where a pivot's residual lies at the rounding level, beta was not the norm of the
  words and the step was not unitary. The reflector now scales the operands themselves.
  Two tones at sigma 0 became the case ``rounding`` (``model/make_cases.py``), streamed in
  the degenerate run, and designed cases of the model's accuracy check. Before the repair
  the check read::

      FAIL rank 3 rounding residual sigma 0: Q1^H H P differs from R by 1601.4
      FAIL small last pivot sigma 0: R error 3.80 LSB
      check_accuracy FAIL: 10016 tones, 2 failed, ... of bound: R 1.00 Q 0.38 ... rotation 53.02

  and the bench's degenerate run, on the old RTL with the rounding case, 12 wrong beats::

      tone 0 beat 7: got eos 0 last 1 order 27 data 05530db8f0cc2d70406529ac, expected eos 0 last 1 order 27 data fc96faa2d862fb7438d006f7

  After it: ``check_accuracy PASS: 10016 tones, 0 failed``, at worst 0.47 of the R bound and
  0.39 of the Q1^H bound, and well-conditioned Q1^H within 46 LSB (29 before). Every
  expected output vector was regenerated from the repaired model; no input vector changed.
- Register slave (interface, Resets). A BIST_CTRL or PERF_CTRL start whose data phase ended
  while the hclk copy of ``rst_n`` was low was answered OKAY and lost. It is now kept and
  taken when that reset ends. The rst_core run writes BIST_CTRL 3 with its address phase
  ending at edges 0 to 4 of the release and within ``rst_n``, and PERF_CTRL likewise. On the
  old RTL::

      BIST_CTRL 3 address phase ending at edge 0: input BIST not done 20000 clk cycles after the wake-up, BIST_STATUS 00000000
      PERF_CTRL 1 address phase ending at edge 0: PERF tones 0, lane busy 0, stall 0, cycles 13 after the wake-up, the snapshot answered at the switched reset release expected

  (nine errors: edges 0 and 1 and within ``rst_n`` for each); after the repair BIST_STATUS
  reads 0x82 in every part.
- Stall counter (interface, Registers). PERF_STALL counted the cycles in which a tone that
  had already started was still offered by the input buffer, until the loader's take reached
  the scheduler: 10 cycles whenever a symbol of one to three tones followed another. The
  scheduler now leaves a started tone out of the count. The counters run sends symbols of 2
  and then 1, 2 or 3 tones between snapshots; on the old RTL::

      2 + 1 tones with the detector always ready: PERF_STALL grew by 10, expected 0

  (the same for 2 + 2 and 2 + 3); 0 after the repair.

The three tests were first added as runs of their own. Sign-off allows a bench twelve runs,
so they were folded into the degenerate, rst_core and counters runs; the bench's twelve runs
took 16.6 to 21.5 s together on a loaded machine. With the repaired vectors the old RTL
already fails those runs on their own cases, so the failing lines above come from the old
RTL with release 2.1's vectors and the rounding case.

Layout
------

Synthesis gave 93,098 cells with the macros, 15,482 of them registers (release 2.1: 92,575
and 15,526). By ``scripts/unit_size.py`` the standard cells are 93,088 in 13,545 um^2
(92,565 and 13,532): the reflector keeps 27 fewer registers, the scheduler two more and the
always-on part three more (the register slave's kept starts). The outline follows from
the netlist by the existing derivation: core 239.760 x 159.840 um, die 241.92 x 162.00 um,
39,191 um^2 (release 2.1: 39,065 um^2); the supply feed points were regenerated for it.
The ECO stage::

    ECO before: setup -1.3 ps, hold 5.7 ps
    ECO 2 clamp enable flops clocked through u_aon/u_rst_det/clamp_clock16737 beside clkbuf_12_3_0_clk, from clknet_11_2__f_clk
    ECO after: setup 1.4 ps, hold 9.8 ps

The router ended with no DRC violation and no electrical violation.

Own checks (``make checks``)::

    CHECK 104171 cells: RVT 50281, LVT 35747, SLVT 18143 (17.4%, limit 35%)
    CHECK core 38323 um2, cells 15885 um2, macros 4448 um2, utilization 53.1% (target 54%)
    CHECK 430 port registers, 0 outside 30 ps of their clock's mean
    CHECK spare cells 182.5 um2 of 15744 um2 of standard cells, 1.16%
    SCAN SHIFT PASS: 10 chains, 15476 flops
    RESET X PASS: control outputs known for 283 clk cycles after reset
    ISO PASS: no port or always-on flop went unknown
    MBIST PASS: all ten macros

Sign-off::

    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vercelli_sqrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.001761 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D   (1.2 GHz)
    setup/func/SS 0.021761 ns (at least 0), det_ready to u_core/u_out_stream/skid_count[1]$_SDFF_PP0_/D   (1.125 GHz)
    hold/func/FF 0.009793 ns (at least 0), u_core/u_out_stream/det_data[36]$_SDFFE_PP0P_/QN to u_core/u_out_stream/det_data[3]$_SDFFE_PP0P_/SI
    drop/VDD_SW 2.3899 % (at most 2.4), 16.7 mV at u_aon/clkbuf_leaf_124__0007_ (219.888, 6.75)   (1.2 GHz)

The worst paths are the same in func and func_swoff at both grades; shift has +7.568 ns of
setup (``scan_in[4]`` into lane 0) and the hold of func. The crossing check passed at both
grades (460 crossings) with ``tones_lost`` under its own entry.

=====================================  ===========  ===========  ===========  ===========
figure                                 36, 1.2      36, 1.125    37, 1.2      37, 1.125
=====================================  ===========  ===========  ===========  ===========
standard-cell area, um^2               15,609.5     15,609.5     15,744.0     15,744.0
die, um^2                              39,064.6     39,064.6     39,191.0     39,191.0
setup at SS                            +1.8 ps      +21.8 ps     +1.8 ps      +21.8 ps
hold, worst corner                     +6.1 ps      +6.1 ps      +9.8 ps      +9.8 ps
power at the workload                  57.60 mW     54.10 mW     58.37 mW     54.83 mW
static drop, worst rail                2.25%        2.11%        2.39%        2.24%
synthesized cells                      92,565       92,565       93,088       93,088
SLVT share                             11.7%        11.7%        17.4%        17.4%
coverage, lines and branches           99.2, 98.6%  99.2, 98.6%  99.1, 98.5%  99.1, 98.5%
mutants                                27 of 30     27 of 30     27 of 30     27 of 30
clock slew at TT                       55.2 ps      55.2 ps      30.2 ps      30.2 ps
=====================================  ===========  ===========  ===========  ===========

The three surviving mutants are release 2.0's. VDD_SW's drop rose from 2.25% to 2.39% at
the same spot at the east end of the strip, 0.01% under its share; the cause was not
analysed. The SLVT share rose from 11.7% to 17.4% in the flow's repair; it was not
analysed either.

The hand-off step failed its own comparison of the Liberty views with the router::

    det_valid        late rise       573.26     562.60    10.66  FAIL
    COMPARE FAIL func slow

The view holds det_valid's latest clock-to-output arrival, while the comparison took the
arrival of the router's worst-slack path. The credit for the common clock path differs
between launching registers, and here the worst-slack path (from the clamps' isolation
flop) is not the latest to arrive. The comparison now takes the latest or earliest arrival
over the 50 worst paths to each output (commit de0e93d): every view then agrees within
1.04 ps (det_order late fall at SS), and the slow view read at the fast corner still fails
every output.

Not run: the release run from a clean clone (``--release``) of the commit that holds these
records.
