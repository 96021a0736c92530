Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the testbench run or check that covers it. Bench runs
are named as in the testbench.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The update used tau where the reflector with real beta needs
       conj(tau). With x_k = 1+i, sigma = 1 and y_k = 2, R(k,j) came out as
       2(1+i)/sqrt(3) instead of 2(1-i)/sqrt(3), so nearly every tone had a
       wrong R and Q1^H.
     - high
     - Update y = y - w (v^H y) with w = conj(tau) v, formed once a step.
     - model check against double-precision QR, and every run, which
       compares each entry with the model
   * - R2
     - One cycle between dot product and update: a three-stage complex MAC
       idles about 4 cycles a job, 302 to 346 lane cycles a tone against 320.
     - high
     - Two column buffers a lane, H and E jobs interleaved, w precomputed.
     - workload (matrix_cycles x lanes at most 320)
   * - R3
     - Every job read v from the pivot column's bank, up to 28 reads a step
       on one port.
     - high
     - v and w of every slot held in reflector registers, and the bank map
       (c + c/4 + t) mod 4.
     - pivots, and the bank port assertion in every run
   * - R4
     - The loop left out abs2(x_k - beta) and needed a second reciprocal:
       31 cycles against 28.
     - high
     - Inverse square root beside SRAM trip 1, tau from 1/norm(x), loop
       tabulated at 28.
     - loop assertion in every run
   * - R5
     - A tone delayed by a bank conflict could leave after a later one and be
       paired with the wrong receive vector.
     - high
     - Static timetable: a started tone never stalls, and its output
       position is its arrival index.
     - pivots, workload
   * - R6
     - Wake-up waited for "loader idle" from the core while the clamps held
       it, so the first boot never left isolation.
     - high
     - Isolation released a fixed count after the switched reset, then
       ``core_run``. Nothing is read from the core while isolated.
     - sleep, isolation simulation
   * - R7
     - ``hresetn`` alone reset the sequencer, isolated the datapath in
       mid-tone and lost the input bank's position.
     - high
     - Sequencer reset by ``rst_n``. Bank ownership and the next tone kept
       in the input writer.
     - rst_ahb
   * - R8
     - In shift, the switched scan outputs passed clamps enabled by a scanned
       flop, so half the unload bits read 0.
     - medium
     - Clamp enable is ``iso_q AND NOT test_mode``.
     - scan shift simulation with a random isolation state
   * - R9
     - An AHB transfer in the first cycle after ``hresetn`` met a slave still
       in a reset synchronizer and was lost with OKAY.
     - medium
     - ``hresetn`` used directly as a synchronous reset.
     - rst_ahb
   * - R10
     - sigma = 0 with a zero column gave 0/0 in tau and corrupted the other
       columns. A dependent H drove a norm negative.
     - high
     - A zero pivot gives v = e_k and w = 0, norms are never negative, and
       ties take the lowest index.
     - degenerate
   * - R11
     - A lane with 32-bit products is 10,000 to 12,000 cells, 61,000 to
       75,000 in all against about 48,000.
     - high
     - Products of 20 x 18 bits on rounded operands, three real multipliers,
       32-bit storage.
     - first synthesis cell count, model accuracy check
   * - R12
     - The kit gives a register file 6.1 mW with both clocks running, not
       2 mW, so the VDD_SW and VSS bumps would be overloaded.
     - medium
     - Register file clocks gated by their enables, no macro power added,
       a power and bump table, and VSS beside VDD_AON on the south row.
     - sign-off power and IR from the first routed layout
   * - L1
     - Full-scale R reaches about 92,700 input units and Q1^H 1.0.
     - medium
     - R shifted right by 2, every output saturates.
     - fullscale
   * - L2
     - A symbol of 3,276 tones left 12 tones waiting in an output bank.
     - medium
     - The end of a symbol closes the output bank.
     - symbols
   * - L3
     - Estimator and detector port registers 170 um apart on one clock, one
       behind the switched gate.
     - medium
     - Tree balanced across the gate for port registers.
     - sign-off clock skew check
   * - L4
     - About five hold buffers an SRAM input (3,500 cells) were not counted.
     - low
     - Counted in the size and the pocket area.
     - first routed layout cell count
   * - L5
     - ``det_order`` came from a table 100 um away inside the 311 ps path.
     - medium
     - Every detector output leaves a port register.
     - sign-off port timing
   * - L6
     - A 48.6 um pocket left 6.6 um of halo beside a 42 um SRAM.
     - low
     - Pocket about 54 um deep.
     - floorplan check
   * - L7
     - Memory BIST could restart after ``rst_n`` over banks being filled, and
       poll forever on a powered-off domain.
     - medium
     - The input test is granted only with both input banks empty. The
       switched test starts only when idle and is refused at once while
       isolated.
     - bist
   * - L8
     - A toggle crossing with one side reset replays its last event.
     - medium
     - Four-phase handshakes, both ends on one reset.
     - rst_core, rst_ahb, sign-off crossing check
   * - L9
     - Stop request and idle status crossed as separate levels and could
       race.
     - medium
     - Four-phase drained handshake.
     - sleep
   * - L10
     - ``func_swoff`` keeps the switched clock running, so the switched paths
       are timed twice.
     - low
     - None: it is only pessimistic.
     - sign-off timing
   * - L11
     - beta comes from the lanes' norm rather than the five words read.
     - low
     - None. The words read would cut the sigma-0 Q1^H error but cost loop
       cycles, and the model's bound covers the error.
     - model accuracy check

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Dynamic bank arbitration stalls tones on conflicts, needs order
       recovery and leaves the loop length data-dependent.
     - high
     - Static modulo timetable: no conflict stalls, order kept by
       construction, loop fixed.
     - workload, pivots, and the bank port and loop assertions in every run
   * - D1
     - A sleep request inside an output bank strands its finished tones
       until the next tone, which never comes.
     - high
     - The partial output bank closes when ``core_run`` falls.
     - sleep
   * - D2
     - On correlated columns the downdated norm is swamped by rounding and
       picks the wrong pivot.
     - high
     - Norms are sums of squares of the updated entries.
     - model check correlated case, degenerate
   * - D3
     - After ``rst_n`` alone the input writer can start mid-tone and lose
       tone alignment for good.
     - high
     - ``est_first`` port. Beats are discarded until it.
     - rst_core
   * - D4
     - After a reset ``pwr_sleep_ack`` stays high while the datapath wakes up.
     - medium
     - The ack is lowered as the first step of wake-up.
     - sleep
   * - D5
     - Input SRAM BIST overwrites estimates waiting in the input banks.
     - high
     - Granted only with both input banks empty, and ``est_ready`` low
       during the test.
     - bist
   * - D6
     - The next reflector overwrites v and w while E jobs of the step still
       need them.
     - high
     - The timetable issues every update of step k before the loop of
       step k+1 starts, and v and w are rewritten only from S+11 of that loop.
     - RTL assertion in every run
   * - D7
     - The isolation enable or the clk reset release changes while a
       handshake through the control clamps is active, so the clamp itself
       raises or cuts a drain or BIST acknowledge, busy or a PERF acknowledge
       at its hclk synchronizer.
     - medium
     - The sequencer isolates after the drain acknowledge and releases
       isolation before ``core_run``; the release of rst_n comes only under
       isolation. Busy at a drain timeout and a PERF snapshot written while
       isolated cross the clamp edge by design, with their data.
     - assertion ``iso_reset_change_idle`` (``tb/iso_crossing_check.sv``,
       bound into the always-on part) in every bench run built with it;
       fails on ``+crossing_fault``
   * - D8
     - SLEEP_TIMEOUT 0, a PERF_CTRL write, and ``pwr_sleep_req`` taken at the
       edge that ends its data phase, with a tone in flight. The core
       acknowledges the snapshot, isolation closes with the acknowledge high,
       and the register slave takes the clamped counters: PERF_TONES and
       PERF_CYCLES read 0 while asleep, where the snapshot before read 27
       and 2,502.
     - medium
     - The register slave takes a snapshot only while the sequencer's
       isolation release is high. Once the sequencer has decided to isolate,
       the request waits for the wake-up, and the registers keep their values
       until then.
     - sleep (PERF_CTRL met by a zero timeout, request 0 to 5 hclk cycles
       after the data phase); ``iso_reset_change_idle``

Clock gating (release 1.1)
--------------------------

The clock-gating change (specification, Clock gating) was reviewed the same way, against
the trial layouts of runs/12.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Hold from ``det_ready`` to ``det_valid`` read -16.0 ps at FF and to
       ``det_data[62]`` -14.3 ps at SS after the ECO stage. The budgets'
       reference pin, chosen when the constraints were read without wires,
       stood 54 ps ahead of the registers' mean at FF, behind a gate near
       the root.
     - high
     - The flow reads the constraints again once wires are estimated or
       extracted, so the reference pin is chosen at the real mean.
     - sign-off slack in every mode and corner
   * - C2
     - The outline sized for release 1.0's growth (1.115) gave 53.0% when
       placed but 56.8% at the end with gate copies and 54.6% without,
       against the 54% of the utilization check.
     - medium
     - Growth measured again on the gated layout (1.14, runs/12).
     - floorplan check in CI, utilization check in ``make checks``
   * - C3
     - The tree builder made 2,103 copies of the 779 gates. 1,906 of the
       2,882 gates then clocked one to three flops, which cost more than
       they save, and the scan chains crossed clock branches 4,946 times
       instead of 1,662.
     - medium
     - Gates are not copied.
     - sign-off power; hold buffer count in the run record
   * - C4
     - The clock check stopped on a gate copy in the tree, which has no
       output pin named Y.
     - medium
     - A clock cell's output is found by direction.
     - ``make check-clocks``
   * - C5
     - ``est_valid`` (360 ps budget) reaches the enables of four input
       writer gates through one gate, which the specification denied.
     - low
     - None needed: they meet setup by about 140 ps at SS. The
       specification names them.
     - sign-off slack (gating checks)
   * - C6
     - Clocked three buffers ahead, the detector clamp enables stood 86 ps
       before the mean at SS, where the comment and the reason said 40.
     - low
     - Back to two buffers, where they stand about 47 ps ahead.
     - own clock check, sign-off clocks
   * - C7
     - The clock-pin energies quoted for the group size did not match the
       kit's Liberty under one convention; counted on both supply pins a
       held flop takes 1.17 fJ a cycle, a shut gate 0.35 fJ, an open one
       1.39 fJ, and two bits held half the time still save 0.3 fJ.
     - low
     - Figures restated. The floor of four bits rests on area, where a
       gate equals four multiplexers.
     - sign-off power
   * - C8
     - Setup from ``det_ready`` into the detector skid fell from +13.8 ps
       (release 1.0) to +10.3 ps at SS, and hold at FF from +6.1 to +2.6 ps.
       The gated registers, which set the mean arrival that the port budgets
       count from, pass an RVT ICGx1 whose delay grows 2.06 times from FF to
       SS, the skid's clock buffers 1.70 times, so the skid moved from 10 to
       24 ps after the mean at FF, and hold repair's buffers then cost setup
       at SS.
     - high
     - Four attempts (runs/17); the fourth, a 15 ps setup aim in the
       ECO stage at a higher price of period in area, gave +12.3 ps and is
       in the flow. Closed in release 1.2: the frozen layout with spare
       cells meets the paths by +21.2 ps (runs/20).
     - sign-off slack in every mode; ``make gate-timing``

Spare cells and the tones-lost ECO (release 1.2)
------------------------------------------------

The spare-cell and ECO plan (specification, Spare cells, and release 1.2's Tones-lost ECO, now Tones lost) was reviewed the
same way, against the requirements and release 1.2's change, before the layout work. The
reviewer placed the planned grid on release 1.1's placement and evaluated the mapping on its
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All four pocket grid points fall on the input SRAMs, so their clusters move into the
       channel between them, and 178 always-on cells in the band above the SRAMs (the west
       port buffers among them) are 20.1 to 26.5 um from any always-on cluster.
     - high
     - Cells that the grid leaves beyond 17 um of their domain's clusters after the first
       placement get a cluster of their own at the nearest free rows (two in the pocket's
       top band).
     - ``scripts/check_spares.tcl`` reach on the placed layout in CI and on the final layout
       in ``make checks``; it failed on the grid alone
   * - S2
     - The placement step connects supplies after the spares are marked dont_touch, and stops
       with ODB-0369; the ECO's reconnection would stop the same way.
     - high
     - Spares take their supplies when they are made. The ECO lifts dont_touch on the gates and
       tie nets that it rewires and sets it again.
     - the placement stage; the ECO stage
   * - S3
     - The detailed router also reroutes neighbouring nets and clock trunks after an ECO, so
       nothing holds the rerouted nets to the plan's count.
     - high
     - The ECO destroys the wires of the planned nets alone, and the count of changed nets is
       measured against the frozen layout. The router still moved one neighbour (runs/22), so
       every other net is held as fixed shapes while the changed nets are routed.
     - sign-off ``frozen`` (nets_rerouted) of the ECO's configuration
   * - S4
     - A cluster has 20 cells, not 21, so 80 clusters are 1,600 cells.
     - low
     - Counts restated in the specification.
     - ``scripts/check_spares.tcl`` counts by kind and domain
   * - S5
     - The layout restructures the read-data logic: hrdata[6] comes from a port buffer and the
       AOI21's not-read input from a repair buffer, so names of synthesis would tap wrong
       cells.
     - low
     - The script finds each tap in the frozen database by function (port buffer, AOI21,
       drained's term, the count's flops) and stops where one differs.
     - equivalence of the ECO's netlist with the patched RTL (sign-off equiv and rtl)
   * - S6
     - A flop ECO that hangs a spare flop on a leaf of the clock tree adds a sink, which a
       [frozen] clock_tree forbids.
     - low
     - The integration notes say such an ECO lists the flop under ``except`` with its reason
       and times the leaf. This ECO uses no flop.
     - none for this ECO
   * - S7
     - If the skid's own clock gate had its test enable tied low, the skid and port registers
       would get no clock in shift while the stream is idle.
     - low
     - The attempt used the ``cg_icg`` wrapper with ``scan_en`` as its test enable. It was
       not taken (runs/21), so release 1.2 has no such gate.
     - scan shift through every chain (``make checks``) had the gate been taken


1.2 GHz grade (release 2.0)
---------------------------

The plan of the 1.2 GHz grade (specification, 1.2 GHz grade) was reviewed the same way,
against the requirements and the 1.2 GHz limits, by a reviewer who had no part in it, after
the skid change was made and before the port registers' gate. The reviewer recomputed the
budgets, the throughput and the loop, ran a cycle model of the changed skid with every
12-cycle ``det_ready`` pattern and 20,000 random runs, and read the router's timing of the
plan's first routed layout (runs/28).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan budgets ``det_ready`` for setup only. With 318 loads taken off the input, its
       shortest path to ``det_last`` is 46 ps at FF, and the port register, behind clock
       buffers alone, is clocked 44 ps after the mean: hold misses by 11.3 ps, at both
       grades, since hold does not depend on the period.
     - high
     - Both sides of the window in the plan. The port registers take a clock gate of their
       own whose enable does not wait for ``det_ready``, which puts them at the tree's mean
       arrival at every corner (runs/29).
     - sign-off hold at FF and SS of both grades; the bench's backpressure run on the gate's
       enable
   * - G2
     - Cells alone leave ``u_loader/sigma`` to ``sigma_high`` (a 16 x 8 product, outside the
       loop) at -1.8 ps after the ECO stage, so the 1.2 GHz grade fails as built.
     - medium
     - Judged on the next layout (runs/29), which repairs it at placement with the port
       registers' gate; a split of the product over the cycle before the tone's start is
       the fallback.
     - sign-off setup at SS of the 1.2 GHz grade
   * - G3
     - The detector budget compared 264 ps net of uncertainty with 311 ps gross of it, and
       gave 275 ps of 311 and +0.3 ps at 291 for one path, which cannot both hold.
     - low
     - Restated: 264 ps against 284 ps, the port register's path (about 286 ps from its
       clock, 22 ps early) as the critical one, the clamp enables' separately (+41 ps).
     - sign-off setup of the detector outputs at both grades
   * - G4
     - Two free sites between clamps (0.108 um) hold no buffer; the smallest is 0.27 um.
     - low
     - The specification and the settings say the empty rows between the clamp rows take
       the buffers, and the gap eases pin access.
     - placement check of the layout (sign-off placement, DRC)
   * - G5
     - Stale figures: 110 port registers where there are 107 (113 endpoints against 431);
       311 ps in flow comments and in the reason of the clocked-apart registers; release
       1.1's outline in the Floorplan section.
     - low
     - Restated with the 1.2 GHz grade's figures; the outline from the closing layout.
     - none; documents
   * - G6
     - The clamps' reset synchronizer has its two flops 187 um apart once the release flop
       starts beside the clamp block, which shortens its settling time.
     - low
     - The first stage is placed beside the release flop as well.
     - the reset runs of the bench and the netlist reset simulation (``make checks``).
       On release 2.1's final layout (runs/36's flow), ``scripts/sync_settling.tcl``
       (extracted wires, SS, 5% OCV) gives the first stage 644 ps to settle at 833 ps and
       700 ps at 889 ps, after 85 ps from clock to output, 26 ps to the second stage and
       16 ps of setup, with the second stage clocked 63 ps earlier. The 27 ps of
       uncertainty leaves +617 and +673 ps of setup slack (release 2.0: +602 and +658 ps).


Area recovery (release 2.1)
---------------------------

The area plan (specification, Area) was reviewed the same way, against the requirements and
the locked limits, by a reviewer who had no part in it, before any change to the RTL or the
flow. Only measurements in scratch copies had been made (runs/34). The reviewer recomputed
the table's sums, the gains against the goal, the outline and the timing headroom of both
grades.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The flow items promised 210 to 390 um^2 and the RTL about 900, 1,110 to 1,290 in all,
       short of the 1,377 um^2 needed. The scan item's lower end of 60 um^2 exceeded the
       34 um^2 measured, and the spares' share went uncounted.
     - high
     - The plan gives the measured lower end, counts the spares at 1%, names the three
       attempts and states the miss if they and the RTL fall short.
     - ``make area`` on the closing layout; sign-off's ``cell_area_um2`` at both grades
   * - A2
     - A root buffer resized within the 25 ps skew bound can move a detector port register's
       clock by 3 ps, which takes the 1.125 GHz grade below +21.2 ps (1.7 ps to spare) or
       FF hold below +5.4 ps (4.6 ps to spare).
     - high
     - The roots take one size, BUFx8, whose effect was measured per gate (3 to 7 ps
       earlier), and the tree stage's setup and hold repair runs after the resize. Each
       attempt is timed at both grades, port register window included.
     - timing and clocks checks of both sign-off configurations on each attempt
   * - A3
     - Area recovery on func timing alone could remove shift-mode hold buffers and spares, and
       a setup aim of 15 ps lets paths whose period is the same at both grades (hclk, shift)
       fall below the 1.125 GHz grade's +21.2 ps.
     - high
     - The flow times shift paths with ``scan_en`` free, hold buffers and spares are left
       alone, and recovery aims at 25 ps of setup. In the event the router's recovery
       changed no cell (runs/34), so the flow has no recovery step.
     - shift-mode hold and the spare check at both grades; ``make area`` counts before and
       after
   * - A4
     - The derivation gives about 39,900 um^2 of die at 15,880 um^2 of cells, not 39,000,
       since the macros do not shrink; 39,000 needs about 15,400 um^2.
     - medium
     - The plan states the derived die. The layout ended at 52.9% with the growth kept;
       a second pass for 54% would give about 38,300 um^2, under A5's floor, so none was
       made (specification, Area).
     - sign-off's ``die_area_um2``; the floorplan check's utilization band
   * - A5
     - The grid and bumps were missing. Below about 38,400 um^2 of die at 1.5:1 the six by
       four bump array loses a row and a column, and the drop must be judged at 59.3 mW.
     - medium
     - The plan adds the grid item: straps, bump sources and IR maps redone for the outline,
       at the 1.2 GHz grade's power.
     - sign-off's drop per rail in the 1.2 GHz configuration
   * - A6
     - The detector outputs have 1.7 ps above the 1.125 GHz floor. A shorter east edge, moved
       clamps or a change in ``out_stream`` can take it while 1.2 GHz still passes.
     - medium
     - Every attempt is judged at both grades, detector outputs named.
     - timing of both configurations; the detector output paths in the record run
   * - A7
     - Merging pipeline stages cannot hold 1.2 GHz with 2.9 ps of setup, and 14% of the
       registers is implausible from other kinds without a listing.
     - medium
     - The RTL item is limited to duplicated, unread and over-long-held registers, each
       listed with its unit, bits and timetable cycle before it is made.
     - the locked bench and cases at both grades; equivalence of the netlist with the RTL
   * - A8
     - 15,880 um^2 is 7.98% below 17,257.2 um^2.
     - low
     - The plan aims at 15,876 um^2.
     - sign-off's ``cell_area_um2``
   * - A9
     - The locked ``cells`` setting of 96,000 lies below the synthesized count.
     - low
     - None needed: the size check passes a synthesized netlist up to 1.5 times that setting
       (specification, Size as built), and 105,195 is the goal for the synthesized count.
     - sign-off's design check at both grades
   * - A10
     - Spares sized before the final area stay at 1.27% of 15,880 um^2.
     - low
     - The spare grid follows the outline: 83 clusters, 1.16% of release 2.1's cell area,
       within the reach of 20 um (runs/36).
     - the spare check; the spare row of ``make area``


RTL changes (release 2.1)
-------------------------

The RTL changes of the area plan (specification, Area) were reviewed the same way before
they were made in the repository, by reviewers who had no part in them. They traced every
write and read of each kept register modulo 72 with the scheduler's offsets, ran the unit
benches, timed the touched paths on release 2.0's layout at 833 ps, and ran both designs side
by side in the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Without the scheduler's copy of the first v, the path from the reflector's v
       registers through the wire to the lane and the 21-bit negate arrives at about
       1,235 ps against 1,185 ps required at 833 ps (-50 ps).
     - high
     - That change (C, 143 flops, 25 um^2) is not made; the copy stays a register.
     - sign-off timing at 1.2 GHz
   * - B2
     - If a dot read ever met a step 1 E re-read, the lane's read request would take the
       re-read without any message, since the bank port assertion sees only one requester.
     - low
     - An assertion in the lane fails on a re-read in a dot read's cycle.
     - every bench run; the timetable check's free-cycle rule
   * - B3
     - The reflector's unit bench checks v and w by slot and fails on v and w kept by step.
     - low
     - The bench checks them by set.
     - the reflector unit bench, seen to fail on a set written wrongly
   * - B4
     - The output stream's unit bench drives orders that are no permutations, so the fourth
       pivot formed from the other three differs; the bench also lacked ``test_en``.
     - low
     - The bench drives permutations and ties ``test_en``.
     - the output stream unit bench, seen to fail on a wrong fourth pivot
   * - B5
     - In sign-off's line-coverage build of the bench, the update's w set, decoded from the
       step each cycle, kept its old value in 2,304 cycles where the step changed and m did
       not, so every coverage run failed (the same bench without coverage passed).
     - high
     - The set is registered beside the update's slot (``ahead_upd_set``); the coverage and
       mutant checks then pass with the ten uncovered points of release 2.0.
     - sign-off coverage and mutants
   * - B6
     - The re-read's path from ``rd_data`` through the 2:1 select to the update outputs is
       new, and lane 0's read data reaches its buffers only at 805 ps after four buffers.
     - medium
     - None in the RTL: the path replaces the buffer's read select and measured 404 ps from a
       buffer register; its slack is judged after layout.
     - flow and sign-off timing at 1.2 GHz on the lanes' ``out_re`` and ``out_im``
   * - B7
     - The timetable check read only the package constants, so it passed every change
       unaltered and could not see a broken one.
     - medium
     - The check reads the sets, offsets and flags from the RTL and holds norms, v and w
       sets, dot registers, re-reads and slot ages (verification, Other checks).
     - the timetable check in CI, seen to fail on each rule
   * - B8
     - Rows R3 and D6 of the plan's review rest on v and w held per slot until that slot's
       next loop; with sets by step, a set is held from its write to the last read of its
       step.
     - low
     - None needed: set 1 serves steps 1 and 3 on residues 11 to 52 and 53 to 10.
     - the timetable check's set rule

The changes named H (an age of two bits a slot in place of the position counters), I (34
bits that are always zero) and the registered w set drew no finding. Both designs gave the
same value on every output port on every clock edge in all twelve bench runs at 0.833 and
0.889 ns and from a random initial state; a copy with a wrong set failed all twelve.
