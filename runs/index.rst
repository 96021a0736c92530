Runs
====

One row a run that decided something; the record of each is beside this table. Slacks are
at the slow corner for setup and the worst corner for hold, from the flow's own timing of
the stage reached, or from the sign-off command where the stage is sign-off. Areas are the
placed cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC markers
     - area, utilization
   * - 01 first synthesis
     - 1560858
     - synthesis
     - -329 ps (estimate)
     -
     -
     -
     -
     - 20,520 um2 with macros, 115,632 cells
   * - 02 first placement
     - 1560858
     - placement
     - -85.2 ps
     - -14.3 ns
     -
     -
     -
     - 59%
   * - 03 first route
     - 1560858
     - ECO and GDS
     - -52.8 ps
     - -39.5 ns (route)
     - +2.6 ps
     - 50 edges, cleared by reroute
     - 2
     - 60.3%
   * - 04 reflector area
     - 297e549
     - synthesis of the unit
     - +3 ps (estimate)
     -
     -
     -
     -
     - 29,807 cells, was 37,103
   * - 05 first sign-off
     - 6269f5e
     - sign-off
     - +17.3 ps
     - 0
     - +7.2 ps
     - 1 edge by 1 track
     - 0 (sign-off)
     - 60.0%
   * - 06 second sign-off
     - 69807f1
     - sign-off
     - +13.6 ps
     - 0
     - +7.6 ps
     - 1 edge by 1 track
     - 0 (sign-off)
     - 59.9%
   * - 07 outline and landings
     - 2cdb34b
     - sign-off, layout groups
     - +8.5 ps
     - 0
     - +6.6 ps
     - 1 edge by 1 track
     - M9.W.5 at the landings
     - 53.5%
   * - 08 mutant tests
     - d0beb8f
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30, 19 of 20
   * - 09 first closing run
     - 9737085
     - sign-off, stopped
     - +9.1 ps
     - 0
     - +7.8 ps
     - 2 edges by 2 tracks
     - not reached
     - 53.6%
   * - 10 closing run
     - b227d85
     - sign-off and release, both PASS
     - +13.8 ps
     - 0
     - +6.1 ps
     - 2 edges by 2 tracks
     - 0 (sign-off)
     - 53.6%
   * - 11 power breakdown of 1.0
     - 6ec66d7
     - power analysis of the 1.0 layout
     - +13.8 ps (sign-off)
     - 0
     - +6.1 ps (sign-off)
     - 0
     - 0
     - 82.1 mW, 9,221 hold multiplexers in 1,132 um2
   * - 12 first gated layouts
     - 39ca68c
     - six trial layouts, power on three
     - +5.4 ps (flow, build 6)
     - 0
     - +3.3 ps (flow, build 6)
     - 6 edges by 6 tracks
     - 0
     - 51.8% placed, 53.2% final
   * - 13 first record run of 1.1
     - 133fc5e
     - sign-off, FAIL (VDD_AON drop 2.85%)
     - +8.4 ps
     - 0
     - +2.3 ps
     - 6 edges by 6 tracks
     - 0 (sign-off)
     - 53.2%
   * - 14 second record run of 1.1
     - 84e8ad0
     - sign-off, FAIL (scan enable slew), stopped after the drop analysis
     - +5.9 ps (flow)
     - 0
     - +2.1 ps (flow)
     -
     -
     - 53.3%
   * - 15 closing run of 1.1
     - 0b02221
     - sign-off PASS (record written); its release run is runs/16
     - +10.3 ps
     - 0
     - +2.6 ps
     - 6 edges by 6 tracks
     - 0 (sign-off)
     - 53.3%
   * - 16 release run of e75c095
     - e75c095
     - sign-off PASS with the release bars, 29 checks; figures equal runs/15
     - +10.3 ps
     - 0
     - +2.6 ps
     - 6 edges by 6 tracks
     - 0 (sign-off)
     - 53.3%
   * - 17 det_ready attempts (best: 4)
     - e75c095 with changes
     - sign-off timing only (attempts 2 and 4); router (1 and 3)
     - +12.3 ps (attempt 4)
     - 0
     - +3.6 ps (attempt 4)
     -
     -
     -
   * - 18 second closing run of 1.1
     - d9b9917
     - sign-off PASS (record written)
     - +12.3 ps
     - 0
     - +3.6 ps
     - 6 edges by 6 tracks
     - 0 (sign-off)
     - 53.3%
   * - 19 release run of 1.1
     - 5d60e9c
     - sign-off PASS with the release bars, 29 checks; figures equal runs/18
     - +12.3 ps
     - 0
     - +3.6 ps
     - 6 edges by 6 tracks
     - 0 (sign-off)
     - 53.3%
   * - 20 spare-cell base (dev build)
     - 508d426 to e16d9cf
     - final layout; sign-off timing only
     - +21.2 ps
     - 0
     - +5.4 ps
     - 12 edges by 12 tracks
     - 0 (router)
     - 53.7%
   * - 21 skid behind its own gate
     - 7bd7faf with changes
     - final layout; sign-off timing only
     - +2.0 ps
     - 0
     - +9.4 ps
     - not read
     - 0 (router)
     - 53.2%
   * - 22 tones-lost ECO, two attempts
     - 949ae98 to e16d9cf
     - ECO layout; sign-off frozen, equiv, structure, layout checks
     - +12.7 ps (router)
     - 0
     - +1.2 ps (router)
     - 12 edges by 12 tracks (base)
     - 0 (router)
     - 53.7%
   * - 23 record run of the frozen design
     - e16d9cf
     - sign-off PASS (record written), 28 checks
     - +21.2 ps
     - 0
     - +5.4 ps
     - 12 edges by 12 tracks
     - 0 (sign-off)
     - 53.7%
   * - 24 record run of the tones-lost ECO
     - e16d9cf, ECO of eco/
     - sign-off PASS of the ECO's configuration (record written), 29 checks
     - +21.2 ps
     - 0
     - +5.4 ps
     - 12 edges by 12 tracks (base)
     - 0 (sign-off)
     - 53.7%
   * - 25 release run of 1.2
     - fd8ab88
     - sign-off PASS of the ECO's configuration with the release bars, 30 checks; figures equal runs/24
     - +21.2 ps
     - 0
     - +5.4 ps
     - 12 edges by 12 tracks (base)
     - 0 (sign-off)
     - 53.7%
   * - 26 release 1.2 at 833 ps
     - c39c6da (layout), 3c78e24 (constraints)
     - router's timing of release 1.2's layout at 1.2 GHz
     - -43.3 ps
     - -29.9 ns
     - +1.2 ps
     - as runs/25
     - 0 (as runs/25)
     - 53.7%
   * - 27 free placement at 833 ps
     - 3c78e24
     - clock tree
     - -163.7 ps
     - -105.8 ns
     -
     -
     -
     - 53.3%
   * - 28 clamp block and skid enables
     - 9118b73
     - GDS; sign-off slack of the 1.2 GHz grade
     - -1.8 ps (router), met (sign-off)
     - -1.8 ps
     - -12.4 ps (sign-off)
     - 1 edge by 1 track
     - 0 (router)
     - 54%
   * - 29 port registers behind a gate
     - 791ef6c
     - GDS; sign-off slack of the 1.2 GHz grade
     - +5.5 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 1 edge by 1 track
     - 0 (router)
     - 54.0%
   * - 30 closing layout
     - 7f374d6 to 9f2918a
     - GDS of eight builds; router's timing at 1.2 GHz after the ECO stage
     - +0.04 ps (a11, router)
     - 0
     - +9.2 ps (a11, router)
     - 9 edges by 9 tracks, each with free tracks (a11's global route)
     - 0 (router)
     - 53.7%
   * - 31 record run of release 2.0
     - 6906e8f
     - both whole sign-off runs with --record, on one layout
     - +2.9 ps (1.2 GHz), +22.9 ps (1.125 GHz)
     - 0
     - +10.0 ps (both grades)
     - 9 edges by 9 tracks, each with free tracks
     - 0 (sign-off)
     - 53.7%
   * - 32 release run of release 2.0
     - c5e0b92
     - make signoff --release from a clean clone: both grades, hand-off
     - +2.9 ps (1.2 GHz), +22.9 ps (1.125 GHz), equal to the record
     - 0
     - +10.0 ps (both grades)
     - as runs/31
     - 0 (sign-off)
     - 53.7%
   * - 33 area breakdown of release 2.0
     - 1caf3c6, 8b92ea7
     - query of runs/31's final database
     - +2.9 ps (as runs/31)
     - 0
     - +10.0 ps (as runs/31)
     - as runs/31
     - 0 (sign-off)
     - 17,257.2 um2 of standard cells, 53.7%
   * - 34 flow attempts on area
     - 2f709f5, 953ab85
     - final database of each build; router's timing at 1.2 GHz after the ECO stage
     - +1.0 ps (scan order), -6.2 ps (and roots behind gates)
     -
     - +10.2 ps, +10.3 ps
     -
     - 0 (router)
     - 17,262.8 and 17,088.8 um2 of standard cells
   * - 35 RTL changes and the layout of release 2.1
     - 0c0677d to 9087afd
     - final database; router's timing at 1.2 GHz; sign-off slack at 1.2 GHz
     - +1.8 ps (router), +1.5 ps (sign-off, at SS)
     - 0
     - +6.2 ps (router), +6.4 ps (sign-off, at FF)
     -
     - 0 (router)
     - 15,611.8 um2 of standard cells, 52.9%
   * - 36 record run of release 2.1
     - 4bfb8ae
     - both whole sign-off runs with --record, on one layout
     - +1.8 ps (1.2 GHz), +21.8 ps (1.125 GHz)
     - 0
     - +6.1 ps (both grades)
     - 9 edges by 9 tracks, each with free tracks
     - 0 (sign-off)
     - 15,609.5 um2 of standard cells, 52.9%
   * - 37 repairs of release 2.1, record run
     - d02437f
     - both whole sign-off runs with --record, on one new layout
     - +1.8 ps (1.2 GHz), +21.8 ps (1.125 GHz)
     - 0
     - +9.8 ps (both grades)
     - 1 edge by 1 track, with free tracks
     - 0 (sign-off)
     - 15,744.0 um2 of standard cells, 53.1%
   * - 38 release run of the repaired layout
     - f18a6e3
     - make signoff --release from a clean clone, both grades
     - +1.8 ps (1.2 GHz), +21.8 ps (1.125 GHz)
     - 0
     - +9.8 ps (both grades)
     - as run 37
     - 0 (sign-off)
     - 15,744.0 um2 of standard cells, 53.1%
