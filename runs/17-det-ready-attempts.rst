Detector ready into the skid: cause and three attempts
=====================================================

Release 1.0 met setup from ``det_ready`` into the detector skid registers by +13.8 ps at SS
(sign-off, runs/10); release 1.1's closing run meets it by +10.3 ps (runs/15), and the
release bars require that this path gets no worse. This record gives the cause, found on the
final layouts of both releases, and four attempts to mend it. None reached +13.8 ps. The
fourth reached +12.3 ps at sign-off and was taken into the flow (commits 3c7846e and d9b9917);
the path stays open in ``signoff/pending`` with the figure of the run that closes the
release.

Cause
-----

Port budgets count from the mean clock arrival at the registers (constraints, PORT
BUDGETS). With clock gating, most registers, and so the mean, sit behind an inferred gate,
an RVT ICGx1, while the skid and port registers keep their multiplexers and sit behind
clock buffers only (specification, Clock gating). From the kit's Liberty (2.88 fF load,
10 ps input slew), an RVT ICGx1's delay grows 2.06 times from FF to SS and an LVT BUFx12f's,
the clock buffers' flavour, 1.70 times (23 fF). The skid registers therefore move against
the mean from one corner to the other, more than in release 1.0.

Clock arrivals at ``skid_1[50]`` against the budgets' reference pin, in the router's timer
on each release's final layout and parasitics (derates taken out)::

    release   SS (setup)                 FF (hold)
    1.0       25 ps before the mean      10 ps after the mean
    1.1       22 ps before the mean      24 ps after the mean

At FF the skid now closes 14 ps later against ``det_ready``'s zero minimum input delay, so
hold repair pads its paths with buffers that cost about twice their FF delay at SS. The
path to ``skid_1[50]`` takes 197.6 ps at SS from the port to D (release 1.0: 181.5 ps to its
worst skid register), with a 23.8 ps hold buffer at D and an inverter driving 37 loads at
83 ps slew. Hold at FF fell from +6.1 to +2.6 ps on the same paths, so setup and hold share
one window, and the window is smaller. The 1.1 tree is also about 70 ps longer (424.2 to 444.9
ps after the tree step, against 360.3 to 371.0 in 1.0), and the 5% derates act on that
length.

Attempts
--------

Each started from runs/15's inputs (commit e75c095) in a build folder of its own and changed
only what is named. Router figures are the ECO stage's, on its own extraction.

1. Setup margin of routing and the ECO stage from 5 to 15 ps (``flow/settings/route.tcl``),
   on runs/15's placement and tree, so that repair splits ``det_ready``'s far fanout. The
   setup repair on global routes was taken back by the repair itself (worst -32.5 ps on the
   estimated wires, "ended worse than it began"), and hold repair added 876 buffers. After
   detailed routing: setup -10.1 ps, hold +1.6 ps. After the ECO stage: setup +6.0 ps, hold
   +4.4 ps. The sign-off timing was not run: the router's figure is that of runs/15 (+5.3).
2. The clock gates that synthesis infers on LVT ICGx1 (the clock buffers' flavour) in place
   of RVT, aimed at the cause above; the whole flow from an empty build. The tree came out
   shorter and tighter (latency 411.8 to 426.3 ps, skew 14.5 ps, against 424.2 to 444.9 and
   20.7 ps), and the router's hold rose to +5.0 ps (+1.8 in runs/15) with setup +5.0 ps. The
   sign-off timing (``signoff run --only timing``) gave setup +3.2 ps at SS (``det_ready`` to
   ``skid_2[1]``, which carries two hold buffers of 31.1 and 33.5 ps) and hold +2.0 ps at FF
   (``det_ready`` to ``det_last``): worse than runs/15.
3. Hold repair that keeps the setup margin (``repair_timing -hold -setup_margin``) in the
   routing and ECO stages, with that margin at 10 ps, on runs/15's placement and tree, so
   that hold buffers go where they cost no setup. The setup repair on global routes was again
   taken back (worst -29.6 ps on the estimated wires), with 926 hold buffers. After detailed
   routing: setup -1.6 ps, hold +2.3 ps. The ECO's setup repair reached +10.1 ps in its own
   steps (15 cells resized) and took it back when timed in full (-4.7 ps), so the layout
   ended at -1.6 ps setup: it fails.

4. The ECO stage alone aims setup at 15 ps (routing keeps 5), and the router's setup repair
   prices period higher against area (``set_opt_config -area_per_period 20``, a setting of
   the router's own, kept with the tools). The ECO's repair had stopped at the default price
   where further steps "gained less than they cost". On runs/15's routed layout, rebuilt
   from the same inputs: before the ECO setup -1.5 ps, hold +2.1 ps; after it setup +9.3 ps
   and hold +2.4 ps in the router, with 148 cells resized (119 of them to another threshold
   flavour) and no area added. The sign-off timing (``signoff run --only slack``) gave setup
   +12.3 ps at SS (``det_ready`` to ``skid_count[1]``, through the skid counter's adder) and
   hold +3.6 ps at FF (``det_ready`` to ``skid_write[0]``), in func and func_swoff alike; shift
   setup +7.58 ns. A price of 30 gave the same ECO (+9.3 ps, 147 cells resized).

In attempts 1 to 3 the timing repair did not hold a margin above about 5 ps on these paths:
attempts 1 and 3 lost it to the repair's own roll-back on global routes and to the hold
buffers that followed, attempt 2 to hold buffers on the shared part of ``det_ready``'s
fanout. Attempt 4 leaves the routing stage as it was and spends the margin in the ECO, where
the repair times extracted wires; it gains 2.0 ps at sign-off over runs/15 and stays 1.5 ps
short of release 1.0. Its two changes went into the flow for the closing run of runs/18.

Not tried: a hand-built, balanced buffer tree for ``det_ready`` in a scripted ECO stage, or
gating the skid registers behind a gate of their own that ``det_ready`` does not drive,
which would put them behind an ICG like the mean without moving the enable's timing. Neither
was tried for this release.
