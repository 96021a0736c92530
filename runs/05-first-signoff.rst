First whole sign-off run
========================

Run: the whole flow from a clean build folder at commit 6269f5e (RTL of commit b8e6e26 with
the reset-synchronizer and skid changes), then the sign-off command on every check, in all
three modes at the slow and fast corners. 39 minutes at six cores.

Verdict: SIGNOFF FAIL, 25 checks passed; failed structure, crossings, ir and record.

===========================  ==============================================
item                         figure or report line
===========================  ==============================================
setup slack                  +17.3 ps, worst of all modes and corners
hold slack                   +7.2 ps, worst of all modes and corners
power at the workload (TT)   83.3 mW
drop VDD_AON                 2.86% (at most 2.4), 20 mV at u_aon/u_inbuf1
drop VDD_SW                  2.87%, 20.1 mV at clkbuf_macro_5 (216.3, 110.4)
drop VSS                     3.82%, 26.7 mV at an always-on clock buffer (26.4, 5.4)
structure                    constant outputs hreadyout, hresp; 18 unread AHB input bits
crossings                    287 unlisted: iso_q and the clk reset into hclk synchronizers through the clamps
record                       runs/signoff.csv had no row yet
===========================  ==============================================

Passed: lock, design, bench, coverage (99.4% lines, 98.6% branches), mutants, gatesim,
size, equiv, rtl, placement, macros, grid, routing, power, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals (72 x 4 = 288 lane cycles a
matrix against 320).

Diagnosis and fixes:

- ir. Sign-off takes 0.4 ohm a square on M8 and M9, and the mesh had a 1.6 um strap every
  10.8 um for each net, so most of the drop lay across the top mesh between bumps 40 um
  apart. The mesh became 1.7 um every 5.4 um (commit "Widen the top mesh"), the widest that
  the spacing table allows at that pitch. 2 um straps at 0.7 um spacing broke the M8 spacing
  table in a trial route (741 markers) and were dropped.
- structure. The two outputs are constant by design and the 18 inputs are not needed by word
  registers: listed under ``[[allow]]`` with the reason.
- crossings. The isolation enable and the clk reset gate the clamps in front of the hclk
  synchronizers. They change only while every handshake through the clamps is idle: listed
  as scheme other with that reason, which sign-off prints as not verified.
- record. The next run records its figures.

The CI run of the same commit failed at equivalence: the check ran out of its 1,500 s
budget on ``det_data`` because the skid of ``out_stream`` was one array written at a
variable index and found no partner in the reference. Three named registers written on a
push (commit "Hold the detector skid in three named registers") proved equal in about 90 s.
