Runs
====

Each row is one run that decided something. Setup and hold are the worst slack at the slow corner in the func
mode, with scan flops, clock gates, 5% derate and 0.25 ns setup uncertainty. Before the clock tree, clocks are
ideal and hold is not judged. Area is the standard-cell area after the stage. The records beside this file give
cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-w
     - cae99a5
     - synthesis, W = 5 to 10
     - 
     - 
     - 
     - 
     - 
     - 37,278 cells at W = 5
     - synth-w
   * - place-1
     - cae99a5 (netlist), be8f783 (constraints)
     - detailed placement
     - -1.79
     - -33.65
     - not judged
     - not routed
     - not routed
     - 1,228,004 um2, 38.7%
     - place-1
   * - place-2
     - b2d2393
     - detailed placement
     - -0.42
     - -1.53
     - not judged
     - not routed
     - not routed
     - 1,228,004 um2, 38.7%
     - place-1
   * - place-3
     - e50d491
     - detailed placement
     - +0.91
     - 0.00
     - not judged
     - not routed
     - not routed
     - 1,228,004 um2, 38.7%
     - place-1
   * - place-4
     - 0ff0a49
     - detailed placement, 18 chains stitched
     - +0.63
     - 0.00
     - not judged
     - not routed
     - not routed
     - 38.7%
     - place-1
   * - route-1
     - 9442ead
     - routed, extracted by the flow
     - +0.931
     - 0.00
     - +0.093 fast
     - 0
     - 0
     - 39.9%
     - signoff-2
   * - power-2
     - cb6bd56, fe8deef (bench)
     - routed netlist, three workloads
     -
     -
     -
     -
     -
     - partial 62.0%, idle 15.3% of full load
     - power-2
   * - signoff-1
     - 4075ce4
     - whole sign-off run, stopped in the extra DRC rules
     - func passed
     - 
     - shift -1.80
     - 
     - not ended
     - 
     - signoff-1
   * - signoff-2
     - 9442ead
     - whole sign-off run, FAIL (slack, mutants)
     - +0.599
     - 0.00
     - shift -0.126 fast
     - 0
     - pass
     - 853,156 um2, 39.9%
     - signoff-2
   * - signoff-3
     - cb6bd56
     - whole sign-off run, SIGNOFF PASS
     - +0.599
     - 0.00
     - +0.065 fast
     - 0
     - pass
     - 853,955 um2, 39.9%
     - signoff-3
   * - power-3
     - cb6bd56 against e87ef72 to 85c2d0e
     - placed with the tree, three workloads
     -
     -
     -
     -
     -
     - partial 62.7% to 57.9%, idle 16.2% to 16.4% (placed estimate)
     - power-3
   * - power-4
     - c2c37e3
     - routed netlist, three workloads
     -
     -
     -
     -
     -
     - partial 56.5%, idle 14.2% of 15.45 mW
     - power-4
   * - signoff-4
     - c2c37e3
     - whole sign-off run, stopped after crossings failed
     -
     -
     -
     -
     -
     -
     - signoff-4
   * - power-5
     - a9b66df, 6ab8758 (bench)
     - routed netlist, three workloads
     -
     -
     -
     -
     -
     - partial 56.6%, idle 14.8% of 15.80 mW
     - power-5
   * - signoff-5
     - a9b66df, 6ab8758 (bench)
     - whole sign-off run, SIGNOFF PASS, outline goal in
     - +0.825
     - 0.00
     - +0.074 fast
     - 0
     - pass
     - 850,357 um2, 39.8%
     - signoff-5
   * - release-1.0
     - 2d27881
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, partial-load ratio open
     - +0.825
     - 0.00
     - +0.074 fast
     - 0
     - pass
     - 850,357 um2, 39.8%
     - release-1.0
   * - mutants-2
     - 7c8e45a (function run), 0cda229 (enable rules)
     - function checks, enable rules asserted on the RTL
     -
     -
     -
     -
     -
     -
     - mutants-2
   * - drc-extra-1
     - 7c8e45a (layout of 2d27881)
     - the kit's extra DRC rules on the release GDS, passed
     -
     -
     -
     -
     - pass, 4 h 46 min
     -
     - drc-extra-1
   * - power-6
     - 2d27881 (layout), account scripts of this record's commit
     - routed netlist, three workloads, power by unit, register and repair buffer
     -
     -
     -
     -
     -
     - partial 56.6%, idle 14.8% of 15.80 mW
     - power-6
   * - power-7
     - 6c1d60a to 2535264 (RTL), each on 597d52e
     - placed estimates of the power changes after power-6
     -
     -
     -
     -
     -
     - partial 53.2% to 53.9%, idle 9.8% to 11.0%, placed
     - power-7
   * - power-8
     - 8ab2e0f and 3f91fa3
     - routed netlists of the release 1.1 changes, without and with the stage gates
     - +0.81, +0.30
     -
     -
     -
     - 0
     - partial 55.7% of 15.48 mW and 54.7% of 15.17 mW, idle 13.9% and 13.7%
     - power-8
   * - power-9
     - c46e4ed with the patches in ``runs/power-9/``
     - where partial load's excess lies; smaller tree buffers, masked FIFO slot flags (neither taken)
     - +0.77, +0.71
     -
     -
     -
     - 0
     - partial 56.0% of 15.70 mW and 53.9% of 15.06 mW, idle 15.0% and 13.8%
     - power-9
   * - signoff-6
     - c46e4ed, 6ab8758 (bench)
     - whole sign-off run of the release 1.1 changes, SIGNOFF FAIL on setup
     - -0.094
     - -0.18
     - +0.059 fast
     - 0
     - pass
     - 844,230 um2
     - signoff-6
   * - signoff-7
     - cd2b330, 6ab8758 (bench)
     - whole sign-off run with setup repaired to 0.4 ns, SIGNOFF PASS, partial-load ratio open
     - +0.261
     - 0.00
     - +0.058 fast
     - 0
     - pass
     - 842,248 um2
     - signoff-7
   * - release-1.1
     - bb9d502
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, partial-load ratio open
     - +0.261
     - 0.00
     - +0.058 fast
     - 0
     - pass
     - 842,248 um2
     - release-1.1
   * - eco-1
     - 9272607, 01d04f4 (configuration)
     - ECO of release 1.2 on the database of signoff-7, whole sign-off run, SIGNOFF PASS, full load 0.086 mW above release 1.1
     - +0.257
     - 0.00
     - +0.059 fast
     - 0
     - pass
     - 846,147 um2
     - eco-1
   * - eco-2
     - 2656f83
     - ECO with the buffered routes of release 1.1 kept, whole sign-off run, SIGNOFF PASS, full load 0.062 mW above
     - +0.260
     - 0.00
     - +0.059 fast
     - 0
     - pass
     - 843,359 um2
     - eco-2
   * - eco-3
     - 02dcbe5, 8033b71 (configuration)
     - ECO with complementary twins, sign-off of slack, electrical, equiv and frozen, own checks; full load 0.033 mW above
     - +0.261
     - 0.00
     - +0.059 fast
     - 0
     - not run here (release-1.2)
     - 843,099 um2
     - eco-3
   * - release-1.2
     - c9cb4d8 (tag ``v1.2``), ECO layout of 02dcbe5
     - ``make signoff`` from a clean checkout, SIGNOFF PASS for release 1.1 and for the ECO, both ratios open
     - +0.261
     - 0.00
     - +0.059 fast
     - 0
     - pass
     - 843,099 um2
     - release-1.2
   * - drc-extra-2
     - 9272607 (eco-1 GDS)
     - the kit's extra DRC rules apart, on the GDS of eco-1, passed in 4 h 23 min
     - 
     - 
     - 
     - 
     - pass
     - 
     - drc-extra-2
   * - signoff-8
     - 234889a
     - release 1.3 with 99 spare clusters, whole run in the main checkout, SIGNOFF PASS, partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - signoff-8
   * - metal-1
     - 9ebe613, on the layout of signoff-8
     - metal-only trial, five gates onto spares, frozen 6 of 6 and goals 7 of 7
     - 
     - 
     - 
     - 
     - 0
     - 861,677 um2
     - metal-1
   * - release-1.3
     - bcfa05f (tag ``v1.3``)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, the same DEF, netlist and GDS as signoff-8's layout, partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - release-1.3
   * - drc-extra-3
     - 234889a (GDS with time stamps)
     - the kit's extra DRC rules apart, passed in 4 h 14 min; the released GDS differs only in its time stamps
     - 
     - 
     - 
     - 
     - pass
     - 
     - drc-extra-3
   * - eco-4
     - cb22db2, on the layout of signoff-8
     - release 1.4 metal-only ECO, two spares, whole run SIGNOFF PASS, frozen 10 of 10, goals 8 of 8, partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - eco-4
   * - release-1.4
     - cb22db2 (tag ``v1.4``)
     - ``make signoff`` from a clean checkout, release 1.3 and its ECO, SIGNOFF PASS for both, the same files as the main checkout's, partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - release-1.4
   * - drc-extra-4
     - bcfa05f (released GDS ``857acc21``)
     - the kit's extra DRC rules apart on the released GDS of release 1.3, passed in 4 h 9 min
     - 
     - 
     - 
     - 
     - pass
     - 
     - drc-extra-4
   * - drc-extra-5
     - e0397c3, the GDS of eco-4 and release-1.4 (``a1954e1c``)
     - the kit's extra DRC rules apart on the final GDS of release 1.4, passed in 4 h 21 min
     - 
     - 
     - 
     - 
     - pass
     - 
     - drc-extra-5
   * - atpg-1
     - c08e294, the final netlist of eco-4
     - stuck-at patterns of release 1.5: 5,507 patterns, 96.60% test coverage, 657 of 657 redundant faults proved
     - 
     - 
     - 
     - 
     - 
     - 
     - atpg-1
   * - release-1.5
     - 2e7cd70 (tag ``v1.5``), clean checkout
     - release 1.3, its ECO and the stuck-at patterns: SIGNOFF PASS for both, every pattern passed through the pads, 657 of 657 redundant faults proved, 76 min
     - 
     - 
     - 
     - 
     - pass
     - 
     - release-1.5
   * - eco-5
     - 70caf9b, on the layout of eco-4
     - release 1.6 metal-only ECO, one more spare, whole run SIGNOFF PASS, frozen 10 of 10, goals 8 of 8, 96.59% stuck-at test coverage, partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - eco-5
   * - release-1.6
     - acc6358 (tag ``v1.6``), clean checkout
     - release 1.3 and the ECO of releases 1.4 and 1.6 with its stuck-at patterns: SIGNOFF PASS for both, the same files as eco-5, every pattern passed through the pads, 657 of 657 redundant faults proved, 86 min
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - release-1.6
   * - signoff-9
     - 7355c40, the layouts of release-1.6 with the ring step
     - release 1.7: the outer TopMetal2 ring lines moved 3 um out on the routed database, TopMetal2 alone changed, SIGNOFF PASS for both layouts, TM2.bR own check clean (two markers on releases 1.3 and 1.6), partial-load ratio open
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - signoff-9
   * - release-1.7
     - 075c9bf (tag ``v1.7``), clean checkout
     - release 1.3 with the ring of release 1.7, then the ECO of releases 1.4 and 1.6 with its stuck-at patterns: SIGNOFF PASS for both, the same files as signoff-9, TM2.bR own check clean, 78 min
     - +0.191
     - 0.00
     - +0.062 fast
     - 0
     - pass
     - 861,677 um2
     - release-1.7
