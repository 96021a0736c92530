.. include:: figures.txt

Vercelli-SQRD interface
=======================

The block takes a channel estimate of eight beats a tone from the estimator on
the west edge and gives the detector eight beats a tone on the east edge, both
on ``clk``. Configuration, status and memory test sit behind an AHB-Lite slave
on ``hclk``, and the SoC's power controller talks to the sequencer over a
two-wire handshake on ``hclk``. The stream and handshake outputs come
straight from registers.


Ports
-----

==================  ===  =====  ===========  ==============================================
port                dir  width  clock        function
==================  ===  =====  ===========  ==============================================
``clk``             in   1                   core clock, 889 ps
``hclk``            in   1                   AHB clock, 2.5 ns, asynchronous to clk
``rst_n``           in   1      async        core reset, active low
``hresetn``         in   1      hclk         AHB reset, active low, synchronous release
``est_valid``       in   1      clk          estimator beat valid
``est_ready``       out  1      clk          block takes a beat
``est_data``        in   64     clk          beat, layout below
``est_first``       in   1      clk          beat 0 of the first tone of a symbol
``est_last``        in   1      clk          beat 7 of the last tone of a symbol
``est_sigma``       in   16     clk          noise scaling, unsigned, constant in a symbol
``hsel``            in   1      hclk         AHB select
``haddr``           in   12     hclk         byte address
``htrans``          in   2      hclk         transfer type
``hwrite``          in   1      hclk         write
``hsize``           in   3      hclk         transfer size
``hwdata``          in   32     hclk         write data
``hready``          in   1      hclk         previous transfer done
``hreadyout``       out  1      hclk         always 1
``hrdata``          out  32     hclk         read data
``hresp``           out  1      hclk         always 0 (OKAY)
``pwr_sleep_req``   in   1      hclk         sleep request from the power controller
``pwr_sleep_ack``   out  1      hclk         datapath isolated, VDD_SW may be switched off
``scan_en``         in   1                   scan shift enable
``test_mode``       in   1                   test mode, forces isolation off
``scan_in``         in   10                  chains 0..7 switched clk, 8 AON clk, 9 hclk
``scan_out``        out  10                  chain outputs
``det_valid``       out  1      clk          detector beat valid
``det_ready``       in   1      clk          detector takes a beat
``det_data``        out  96     clk          [95:64] R word, [63:0] Q1^H word
``det_order``       out  8      clk          layer order {p3, p2, p1, p0}, p0 in [1:0]
``det_last``        out  1      clk          beat 7 of a tone
``det_eos``         out  1      clk          every beat of the last tone of a symbol
==================  ===  =====  ===========  ==============================================

Port timing is the specification's: estimator 360 ps in and out, AHB and
power handshake 1.25 ns in and out, detector 578 ps out and 578 ps on
``det_ready`` in. Inputs are timed as driven by BUFx2_ASAP7_75t_R, and
outputs with a 4 fF load.


Estimator
---------

A beat moves on a rising edge of clk with ``est_valid`` and ``est_ready``
both high. A tone is eight beats. Beat b carries row r = b >> 1 and the column
pair c0 = 2 (b & 1), c1 = c0 + 1 of H, as signed 16-bit parts:

=========  ==============
bits       field
=========  ==============
[63:48]    Re h(r, c0)
[47:32]    Im h(r, c0)
[31:16]    Re h(r, c1)
[15:0]     Im h(r, c1)
=========  ==============

Symbols and banks:

- ``est_first`` is high on beat 0 of the first tone of a symbol only, and
  ``est_last`` on beat 7 of the last tone of a symbol only. A symbol of one
  tone has both.
- ``est_sigma`` is constant through a symbol. The block takes it with the
  first beat of each input bank.
- An input bank holds 32 tones, and banks fill alternately 0, 1, 0 and so
  on. A bank closes after beat 7 of its 32nd tone or after beat 7 of a tone
  with ``est_last``, so one bank never mixes two symbols. Its tones are
  loaded only once it has closed.
- ``est_ready`` is a register. It is low while both input banks are full,
  and rises in the cycle after the loader takes the last tone of the older
  bank. It is also low during ``rst_n`` and while the input SRAM test holds
  the port. A beat offered while it is low waits, and no beat is ever lost
  or overwritten.

Alignment: after ``rst_n`` the writer takes and discards every beat until one
with ``est_first``, which it stores as beat 0 of tone 0 of bank 0. From then
on it counts beats, and every eighth beat completes a tone. ``est_first`` on
any other beat is ignored, and so is ``est_last`` on a beat other than beat 7
of a tone.


Detector
--------

A beat moves on a rising edge of clk with ``det_valid`` and ``det_ready`` both
high. ``det_valid`` never falls before its beat is taken, except when a sleep
timeout or ``rst_n`` isolates the datapath, and the data, order and flags hold
while ``det_ready`` is low. Tones leave in the order in which their estimates
arrived. Each tone is eight beats, b = 0..7:

=====  =========================  ==============================================
beat   det_data[95:64] (R word)   det_data[63:0] (Q1^H word, from bit 63 down)
=====  =========================  ==============================================
0      {R00, R11}                 Re Q(0,0), Im Q(0,0), Re Q(0,1), Im Q(0,1)
1      {R22, R33}                 Re Q(0,2), Im Q(0,2), Re Q(0,3), Im Q(0,3)
2      {Re R01, Im R01}           Re Q(1,0), Im Q(1,0), Re Q(1,1), Im Q(1,1)
3      {Re R02, Im R02}           Re Q(1,2), Im Q(1,2), Re Q(1,3), Im Q(1,3)
4      {Re R03, Im R03}           Re Q(2,0), Im Q(2,0), Re Q(2,1), Im Q(2,1)
5      {Re R12, Im R12}           Re Q(2,2), Im Q(2,2), Re Q(2,3), Im Q(2,3)
6      {Re R13, Im R13}           Re Q(3,0), Im Q(3,0), Re Q(3,1), Im Q(3,1)
7      {Re R23, Im R23}           Re Q(3,2), Im Q(3,2), Re Q(3,3), Im Q(3,3)
=====  =========================  ==============================================

Every field is 16 bits, the first named in the upper half. Q(r, c) is entry
(r, c) of Q1^H, Q0.15. R(i, j) is in pivot order: column j of R belongs to
layer p_j, the H column taken at step j. R is in units of 4 input units, with
a real non-negative diagonal. Every field saturates rather than wraps.

- ``det_order`` and ``det_eos`` are constant through the eight beats of a
  tone, and ``det_last`` is high on beat 7 only.
- While ``det_valid`` is low, ``det_data``, ``det_order``, ``det_last`` and
  ``det_eos`` carry no beat, and the detector ignores them.
- ``det_eos`` marks every beat of the last tone of a symbol. The end of a
  symbol closes the output bank, so that tone does not wait for the next
  symbol.
- Banks are streamed in the order in which they closed, tones in arrival
  order, one beat a cycle while ``det_ready`` is high, with at most two idle
  cycles between banks.
- When a sleep timeout or ``rst_n`` isolates the datapath, every ``det_*``
  output is clamped to 0, possibly in the middle of a tone and without
  ``det_last``. The detector discards the partial tone. The next beat after
  wake-up is beat 0 of a tone.


Registers
---------

The AHB-Lite slave has zero wait states: ``hreadyout`` is always 1 and
``hresp`` always 0 (OKAY), for unmapped addresses too. A transfer is taken
when ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ), and
IDLE and BUSY transfers are ignored. ``haddr[11:2]`` selects the word.
``haddr[1:0]`` and ``hsize`` are not looked at, so every access is a whole
word, and a byte or halfword write writes the whole word from ``hwdata``.
Write data is taken at the end of the data phase, and a read right after a
write to the same register returns the new value. Reads of unmapped addresses
and of write-only registers return 0. Writes to read-only registers and
unmapped addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 16 10 40

   * - addr
     - name
     - access
     - reset value
     - reset by
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5351_5244
     - constant
     -
   * - 0x004
     - CONFIG
     - RO
     - |CONFIG_RESET|
     - constant
     - [3:0] lanes, [15:8] TONE_CYCLES, [23:16] loop cycles
   * - 0x008
     - CTRL
     - RW
     - 0x0000_0001
     - ``hresetn``
     - [0] run enable
   * - 0x00C
     - STATUS
     - RO
     - live
     -
     - see below
   * - 0x010
     - SLEEP_TIMEOUT
     - RW
     - 0x0000_1000
     - ``hresetn``
     - [19:0] drain timeout in hclk cycles
   * - 0x014
     - DROP_COUNT
     - RW1C
     - 0x0000_0000
     - ``hresetn``
     - [15:0] tones discarded by sleep timeouts
   * - 0x020
     - BIST_CTRL
     - W
     - reads 0
     -
     - [0] start input SRAM test, [1] start switched SRAM test
   * - 0x024
     - BIST_STATUS
     - RO
     - 0x0000_0000
     - ``rst_n``
     - see below
   * - 0x030
     - PERF_CTRL
     - W
     - reads 0
     -
     - [0] take a snapshot of the counters
   * - 0x034
     - PERF_TONES
     - RO
     - 0x0000_0000
     - ``rst_n``
     - tones started
   * - 0x038
     - PERF_LANE_BUSY
     - RO
     - 0x0000_0000
     - ``rst_n``
     - sum over lanes of MAC issue cycles
   * - 0x03C
     - PERF_STALL
     - RO
     - 0x0000_0000
     - ``rst_n``
     - cycles a tone waited for output space
   * - 0x040
     - PERF_CYCLES
     - RO
     - 0x0000_0000
     - ``rst_n``
     - clk_sw cycles since the switched reset

Unused bits read 0. CONFIG reads lanes 4, TONE_CYCLES |II| and loop cycles 28.

- CTRL run at 0 stops new tone starts exactly as a sleep request does, and
  the core closes a partly filled output bank. Tones in flight finish.
  ``core_run`` follows two to three clk cycles after the hclk edge that ends
  the write's data phase.
- SLEEP_TIMEOUT is read live during a drain, so a write during a drain
  applies from the next cycle. At 0 the datapath is isolated at once.
- DROP_COUNT saturates at 0xFFFF. Writing 1s clears those bits. A clear and
  an increment in one cycle apply the clear first, then the increment.
- A BIST start while that test is busy is ignored. A start clears the done,
  fail and refused bits and the fail map of its test. Busy is set in the
  cycle after the write's data phase and falls a few hclk cycles after done
  rises. BIST_STATUS keeps its bits through a sleep.
- A snapshot copies the four core counters into the PERF registers when the
  core acknowledges it, a few clk cycles after the write. A snapshot while
  one is pending is ignored. While isolated, the request stays pending until
  the next wake-up and the registers keep their values.

=======  =================  ================================================
bits     STATUS field       meaning
=======  =================  ================================================
[0]      power on           isolation released
[1]      sleep ack          ``pwr_sleep_ack``
[2]      input bank 0 full  closed and not yet fully taken by the loader
[3]      input bank 1 full  closed and not yet fully taken by the loader
[4]      busy               a tone in flight or output not yet taken, 0
                            while isolated
[5]      drained            the last sleep entry ended with the core's
                            drain acknowledge, 0 after a timeout or rst_n
[6]      tones lost         DROP_COUNT is not zero (from release 1.2)
=======  =================  ================================================

STATUS reads 0x0000_0002 during and right after ``rst_n`` while DROP_COUNT is
zero, and 0x0000_0042 while it is not, because ``rst_n`` leaves DROP_COUNT as it is.

Tones lost follows DROP_COUNT in every state, so software learns from the one
STATUS read after a wake-up whether a sleep timeout discarded tones. It is 0
after ``hresetn``. A write-back of DROP_COUNT that clears every set bit clears
it, and one that leaves a count keeps it set. A STATUS read whose address phase
is in the data phase of the clearing write sees the new value, as for every
register. The bit is in the register slave's RTL from release 2.0, and release
1.2 made it by an ECO (specification, Tones lost).

=======  =================  ================================================
bits     BIST_STATUS field  meaning
=======  =================  ================================================
[0]      aon busy           input SRAM test requested or running
[1]      aon done           input SRAM test finished
[2]      aon fail           input SRAM test found a fault
[3]      sw busy            switched SRAM test requested or running
[4]      sw done            switched SRAM test finished
[5]      sw fail            switched SRAM test found a fault
[6]      refused busy       switched start refused, datapath not idle
[7]      refused power off  switched start refused, datapath isolated
[17:16]  fail map AON       inbuf0, inbuf1
[25:18]  fail map SW        work0..3, rbuf0, rbuf1, qbuf0, qbuf1
=======  =================  ================================================


Power handshake
---------------

Both signals are on hclk and follow a four-phase protocol:

#. The controller raises ``pwr_sleep_req``.
#. The block stops starting tones, drains or times out, isolates the
   datapath, and raises ``pwr_sleep_ack``. VDD_SW may then be switched off.
#. The controller restores VDD_SW and lowers ``pwr_sleep_req``.
#. The block lowers ``pwr_sleep_ack`` first, then wakes the datapath.

``pwr_sleep_req`` passes one hclk register, and ``pwr_sleep_ack`` is a
register. The ack is high only while the datapath is isolated, in its reset
and without a clock. The sleep and wake-up sequences are in
``specification.rst``.


Resets
------

A port never accepts a transfer while the logic behind it is in reset:
``est_ready`` and ``det_valid`` are low then.

``hresetn`` alone:

- CTRL (run enabled), SLEEP_TIMEOUT and DROP_COUNT return to their reset
  values, so STATUS tones lost reads 0, and the bus state machine restarts.
- BIST_STATUS, the PERF registers and the BIST and snapshot handshakes are
  reset by ``rst_n`` like their far ends, so ``hresetn`` never cuts a
  handshake in half and keeps these results.
- The power state, the input banks and both streams carry on unbroken.
- A transfer whose address phase is in the first hclk cycle after
  ``hresetn`` rises is taken.

``rst_n`` alone:

- The clamps close and ``est_ready`` falls at once, without a clock edge.
- The input banks are emptied, the input SRAM test is reset, and after the
  release beats are discarded until ``est_first``.
- The sequencer goes to its off state at the next hclk edge: datapath
  isolated, switched reset held, ``clk_sw`` stopped, ``pwr_sleep_ack`` high.
  Tones in flight and output not yet taken are lost and not counted.
- BIST_STATUS, the PERF registers and STATUS drained are cleared. AHB
  transfers complete as usual, and CTRL, SLEEP_TIMEOUT and DROP_COUNT keep
  their values, and STATUS tones lost with DROP_COUNT.
- A BIST_CTRL or PERF_CTRL start written while the reset holds the handshakes
  (during ``rst_n`` and until its release has passed two hclk edges) is kept,
  shown as busy in BIST_STATUS, and served when that reset ends as a start
  written then: the input test starts, the switched test is refused with
  BIST_STATUS[7] because the datapath is still isolated, and the snapshot
  waits for the wake-up.
- After the release, with ``pwr_sleep_req`` low, the sequencer wakes the
  datapath, lowering ``pwr_sleep_ack`` first. With ``pwr_sleep_req`` high it
  stays off with the ack high.
- A beat offered in the first clk cycle after the release waits, because
  ``est_ready`` rises only after the writer is out of reset.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AHB write to CTRL while tones flow
     - ``core_run`` follows two to three clk cycles after the write. Tones
       already started finish and are streamed, and a partial output bank
       closes.
   * - AHB write to SLEEP_TIMEOUT during a drain
     - Applies from the next hclk cycle. A value already passed ends the wait
       at once.
   * - DROP_COUNT clear in the cycle of an increment
     - The clear applies first, then the increment.
   * - PERF_CTRL write while a snapshot is pending
     - Ignored. The registers take the pending snapshot.
   * - PERF_CTRL write while isolated, or whose snapshot has not been taken
       when the sequencer starts isolation
     - Pending until the next wake-up. The registers keep their values until
       then, and then take the snapshot that the core answers at its reset
       release. A sleep request close behind the write can find the snapshot
       taken or pending, and either outcome is correct.
   * - BIST_CTRL start while that test is busy
     - Ignored.
   * - Switched BIST start during traffic
     - Refused with BIST_STATUS[6]. The traffic is untouched.
   * - Switched BIST start while isolated
     - Refused at once with BIST_STATUS[7]. Nothing reaches the core.
   * - Sleep request during a switched BIST
     - The test is reset with the datapath. The request stays up, and the test
       runs again after wake-up.
   * - Input BIST start during traffic
     - The filling bank is completed, ``est_ready`` then stays low, and the
       test starts once the loader has emptied both banks.
   * - Input BIST start during sleep
     - Starts at once if both input banks are empty, else waits for the wake-up
       and the loader.
   * - Both BIST starts in one write
     - Each is handled on its own as above.
   * - Sleep request inside an input bank
     - The writer keeps filling free banks. The loader stops at a tone
       boundary, and the banks keep their tones until wake-up. A partly filled
       bank waits for its ``est_last`` or 32nd tone.
   * - Sleep request inside an output bank
     - The partial output bank closes and is streamed in the drain.
   * - Estimator beat while both input banks are full
     - ``est_ready`` is low and the beat waits until the loader takes the last
       tone of the older bank.
   * - ``det_ready`` low during a drain
     - The drain waits. At the timeout the tones taken but not fully sent are
       counted in DROP_COUNT and ``det_*`` is clamped to 0.
   * - Sleep request during wake-up
     - Wake-up completes, then the full sleep sequence runs and the ack rises
       at its end.
   * - Sleep request withdrawn during sleep entry
     - The entry completes and the ack rises, then wake-up follows at once.
   * - Beats after ``rst_n`` before ``est_first``
     - Taken and discarded, ``est_last`` among them.
   * - ``est_first`` after alignment, on any beat
     - Ignored.
   * - ``est_last`` on a beat other than beat 7
     - Ignored.
   * - AHB transfer during ``rst_n``
     - Completes as usual. A BIST or snapshot start is kept until the reset
       ends (Resets).
