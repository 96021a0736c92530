Second whole sign-off run: SIGNOFF PASS
=======================================

Run: the whole flow from a clean build folder at commit 69807f1 (RTL frozen at a1716f1), then
the sign-off command on every check with ``--record``. 45 minutes at six cores, beside a CI
run.

Verdict: ``SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (record wrote its first figures to runs/signoff.csv).

==========================  =======================  =======================
figure                      run 05                   run 06
==========================  =======================  =======================
setup slack                 +17.3 ps                 +13.6 ps
hold slack                  +7.2 ps                  +7.6 ps
drop VDD_AON                2.86%                    1.06%, 7.4 mV
drop VDD_SW                 2.87%                    1.93%, 13.5 mV
drop VSS                    3.82%                    1.89%, 13.3 mV
power (TT, workload)        83.3 mW                  82.3 mW
clock skew, port skew       -                        21.0 ps, 13.2 ps
clock latency               -                        340 ps
crossings                   287 unlisted             pass, 9 of 9
structure                   4 of 6                   pass, 7 of 7
==========================  =======================  =======================

Lines from the report::

    PASS  ir           3 of 3 items passed, 2104 s
          drop/VDD_AON 1.0624 % (at most 2.4), 7.44 mV at clkbuf_macro_1 (36.882, 52.65)
          drop/VDD_SW 1.9297 % (at most 2.4), 13.5 mV at u_core/u_work2/u_macro (114.971, 63.744)
          drop/VSS 1.8947 % (at most 2.4), 13.3 mV at clkbuf_macro_6 (215.892, 156.6)
    PASS  slack        63 of 63 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 2478 s
    SIGNOFF PASS vercelli_sqrd: 28 passed

The widened top mesh took the drop under the bar on every rail; the worst points are now at
the working banks and at the output SRAMs' clock buffers. The drop analysis feeds each rail
at the bump map of scripts/bump_sources.py; the VDD_AON straps from the south bumps over the
switched region down to the strip are not drawn, so those two feed points stand at the top
of the strip's strap (the specification's power section says so).

Left as they are: eight surviving mutants (the bars are met; the long counters and the
reflector's leading-zero constant are out of reach of short runs), the cell count against
the plan, and 59.9% placed utilization against the 54% that sizes the outline. Both stand
in signoff/pending as the project's own rows.

Own checks on the same final views (``make checks``): SLVT 9.8% of cells; utilization
59.9%; clock skew 17.0 ps on the switched clk, 9.0 ps on the always-on clk and 7.0 ps on
hclk at the slow corner, insertion delay 334, 347 and 191 ps; 749 port registers within
30 ps of their clock's mean; scan shift through ten chains of 17,857 flops, no control
output unknown after reset, no port or always-on flop unknown under isolation with the
switched nets forced unknown, and memory BIST of all ten macros, all passing.

After this run the bench gained checks against surviving mutants (commit a86ee1e: PERF
snapshot stability, sleep and wake order at the ports, a second sleep cycle, a second input
BIST). With that bench the sign-off command was run again on the same views for bench,
coverage, gatesim and mutants, in runs of their own: all pass, coverage 99.4% of lines and
98.7% of branches, mutants 27 of 30 and 16 of 20, and the isolation-release mutant of the
power sequencer is now caught. The whole run was not repeated, so its power figure rests on
the earlier workload run, which the bench change left as it was apart from a longer PERF
tail.
