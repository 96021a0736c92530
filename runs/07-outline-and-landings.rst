Outline at 54% of the placed design, VDD_AON landings
=====================================================

Runs: the flow on the working tree of commit 2cdb34b with the first landing script, then the
sign-off command on the layout groups alone (``--only timing,layout,decks,goals``, 61
minutes at six jobs beside other runs). Later flow runs on commits up to 4601d10 tried the
fixes that followed; the closing run (runs/10) has the figures of record.

Outline
-------

The old outline was sized at 54% of the synthesized cells and macros, and the placed design
ended at 59.9% (runs/06). The floorplan check now fails a placed design above 54%. On the
old outline's placement it failed as it should::

    CHECK core 236.14 x 157.41 um, aspect 1.500, utilization 59.1%
    FAIL utilization 0.591 is not within 4 points below 0.54

The outline is now sized from the synthesized area grown by 11.5%, the growth that run 06
measured to the end of the flow plus half a point (specification, Floorplan)::

    FLOORPLAN cell area 20066.0 um2, placed area 22373.5 um2, core 249.480 x 166.320 um
    CHECK core 249.48 x 166.32 um, aspect 1.500, utilization 52.9%
    CHECK core 41494 um2, cells 17755 um2, macros 4448 um2, utilization 53.5% (target 54%)

The last line is the final layout, after clock trees, hold buffers and routing.

VDD_AON landings
----------------

Two of the three VDD_AON bumps of the south row lay over the switched region with no
VDD_AON metal under them. The power grid now draws a landing under each VDD_AON bump, and
the VDD_SW straps under the two switched ones turn VDD_AON down to the strip. The first
script drew each landing as one 12 um square of M9, which the kit's deck rejects::

    FAIL  drc          3 of 4 items passed, 3625 s
            fail rule/M9.W.5: 2 of 'Max. width of M9 : 2000nm' at (106.53, 24.24) in vercelli_sqrd, (25.77, 24.24) in vercelli_sqrd; stock blocks have none

The landing is now a ladder of 1.7 um straps joined by bars at its ends (commit 5c11cbf).
Grid, LVS and drop passed with the square landings already::

    PASS  grid         9 of 9 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  ir           3 of 3 items passed, 2596 s
            pass drop/VDD_AON: 0.56129 % (at most 2.4), 3.93 mV at u_aon/u_inbuf1/u_macro (44.72, 29.664)
            pass drop/VDD_SW: 1.9646 % (at most 2.4), 13.8 mV at u_core/u_work2/u_macro (121.64, 68.16)
            pass drop/VSS: 1.9406 % (at most 2.4), 13.6 mV at clkbuf_leaf_396__0073_ (211.032, 118.8)

SRAM power
----------

The same run gave every SRAM instance at or above the specification's estimate (3.15 mW for
each 256-word macro, 2.50 to 2.52 mW for each register file), so no macro power is added.
The table by instance is in the specification's power section.

Timing and electrical
---------------------

Setup and hold passed (+8.5 ps and +6.6 ps), but the electrical check failed::

    FAIL  electrical   15 of 19 items passed, 1382 s
            fail slew/func/SS: 8 pins over; worst rebuffer877/A 0.3256 ns (at most 0.32), rebuffer876/A 0.3256 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: det_data[64], det_data[74], det_data[75], det_data[84]

Timing repair had rebuilt four detector port buffers into their clamps, and eight buffers
that it added after the last slew repair ended 2% over the slew limit in sign-off's
extraction. Port nets are now kept with their buffers after placement (inputs under case
analysis get one there), a last slew repair with a 10% margin follows timing repair on the
global routes, and the ECO stage buffers any port left on logic.

The next flow run (RTL at 1dfd196) then missed setup by 40 ps after routing: the isolation
enable and the reset release of the detector clamps, at the far end of the strip, were
clocked at 411 ps, about 65 ps after the detector's port registers, and launch into the
311 ps of the detector outputs. Both registers now hang two buffers nearer the clock root.
With that the flow's own timing came to -2.8 ps after routing, on ``det_ready`` into the
skid registers, and +1.0 ps after the ECO stage, so routing and the ECO stage now repair
setup with a 5 ps margin.

==================================  ================  ==================  ===============
figure                              runs/06           this run            after the fixes
==================================  ================  ==================  ===============
core, um                            236.14 x 157.41   249.48 x 166.32     same
die area, um2                       38,026            42,396              same
utilization, placed / final         59.3% / 59.9%     52.9% / 53.5%       runs/10
VDD_AON bumps on VDD_AON metal      1 of 3            3 of 3              3 of 3
drop VDD_AON / VDD_SW / VSS         1.06 / 1.93 /     0.56 / 1.96 /       runs/10
                                    1.89%             1.94%
setup, hold (sign-off)              +13.6, +7.6 ps    +8.5, +6.6 ps       runs/10
electrical                          pass              2 items fail        runs/10
drc                                 pass              M9.W.5 fails        runs/10
==================================  ================  ==================  ===============

Not run here: the function and logic groups, which the layout does not change; they ran in
the closing run.
