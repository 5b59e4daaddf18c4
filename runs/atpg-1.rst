atpg-1: stuck-at patterns of the release 1.4 netlist, 96.60% test coverage
==========================================================================

The project's own pattern generator (``scripts/atpg``) read the final netlist of release 1.4 (the ECO layout of
eco-4, ``build/eco/final/watton_sf.v``), its scan chain order view and the typical Liberty of the kit's cells,
pads and SRAMs, and wrote the STIL file and coverage report of release 1.5. ``make atpg`` ran in the main
checkout at commit c08e294 with seed 1, 8 threads and a backtrack limit of 1000, in 59 s for the generator and
about 30 s for the model and the STIL file. Four threads give the same pattern and class files.

.. code-block:: text

   model: 228282 nodes (505 in the second frame), 6735 scan flops, 22 outputs
   faults: 371946, 270701 after collapsing
   chain test: 63585 faults detected, 0.3 s
   random capture: 71 blocks, 1674 patterns kept, 59208 faults open, 2.0 s
   random reset: 17 patterns kept, 51260 faults open, 2.1 s
   search at 1000 backtracks: 28001 faults searched, 18854 tests, 7876 untestable, 1271 aborted, 0 tests that missed
   compaction: 5507 of 7496 patterns kept
   test coverage = (DT + DI) / (all - UU - TI - RE) = 96.60%
   fault coverage = (DT + DI) / all = 89.31%

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Collapsed
     - Uncollapsed
   * - DT
     - 178,178
     - 261,389
   * - DI
     - 63,585
     - 74,067
   * - TI
     - 587
     - 1,114
   * - UU
     - 19,204
     - 19,996
   * - AU
     - 7,240
     - 12,890
   * - RE
     - 636
     - 657
   * - AB
     - 1,271
     - 1,833
   * - ND
     - 0
     - 0

The patterns are 5,495 capture patterns and 12 reset patterns after the chain test, 2,082,399 cycles or
104.1 ms at 20 MHz. Of the untested faults, about 4,600 lie in the shadow of the SRAMs (1,190 on the macro pins,
the logic that only feeds macro inputs, and the data and scan-enable pins of the read-data flops, which take
the unknown macro outputs), about 2,300 on the clock-gate enables, whose gates the test enable holds open, 130 on
the functional ``stub_data`` path behind the test-mode multiplexers, and 1,164 of the 1,271 aborted faults on the
bend multiplexers of the stub selector, whose select is an OR of 254 rank fields.

Fixes on the way
----------------

.. list-table::
   :header-rows: 1

   * - Generator
     - Patterns
     - Test coverage
     - AB
     - RE
   * - PODEM without an X-path check, limit 100 (before 3bc5d9c)
     - 6,910
     - 94.29%
     - 8,355
     - 66
   * - with the X-path check
     - 7,822
     - 96.57%
     - 1,471
     - 95
   * - cube merging, limit 1000
     - 5,255
     - 96.58%
     - 1,334
     - 660
   * - dynamic compaction in 16 fixed lanes (9641b7c)
     - 5,490
     - 96.60%
     - 1,287
     - 660
   * - objectives in the faulty machine (dc83d12)
     - 5,507
     - 96.60%
     - 1,271
     - 636

Without the X-path check the search kept choosing gates of the D-frontier whose paths were already blocked. The
review of the model found that the dynamic compaction drew its partner faults from each thread's share, so that
2 and 8 threads gave different patterns. The lanes fixed that.

The independent proof (``make redundancy-proof REDUNDANCY_COUNT=0``) of all 697 faults then classed redundant
found 40 that an input detects, with witnesses replayed in the cut model: 35 on clock-gate enables, which the
clock pins observe with ``test_mode`` at 0, and 5 on the ``dropped_count`` counter of the latency ring. The
search had given up on a gate of the D-frontier whose inputs were known in the good machine and unknown in the
faulty one, and taken that for a dead end, so the exhausted search was no proof. Such a gate now gets its
objective in the faulty machine, and the next gate of the frontier is tried before a backtrack. The 5 counter
faults are now detected, the clock-gate faults are AU, and the proof passed 657 of 657 in 53 s:

.. code-block:: text

   657 of 657 faults proved redundant in 53 s, summary in build/redundancy_all/summary.tsv

Gate-level check
----------------

``make pattern-check`` read the STIL file of this run itself and simulated the final netlist with the kit's cell
models in 144 s, at two runs of two threads:

.. code-block:: text

   PASS serial: chain test and patterns 1 to 20, 8313 vectors, 136755 bits compared, 0 mismatches, 4 s
   PASS direct: patterns 1 to 5507, 22781 vectors, 35810550 bits compared, 0 mismatches, 9 s
   PASS faults: 200 faults (11 units, clock gate SCE 4, falling-edge flop 4, reset pin 22, spare 4), 200 detected, 0 missed; detected by the pattern of the fault list 6, by an earlier pattern 142, by a later one 0, by the chain test 52; 118 s
   PASS pattern check

The kit's flops did not race in the simulator, at zero delay as with the specify delays kept: its own case
(``tests/cases/patcheck/race_tb.v``, flops 5 to 20 buffers deeper in the clock tree than their drivers) passes,
where an open simulator let 7 of 10 bits race, and 100 random capture patterns gave the same 658,627 bits with
the kit's models, with Liberty-made ones and with delays of the typical corner. ``make pattern-check-timed`` ran
the direct part with those delays and passed on all 5,507 patterns in 640 s. Its timing checks reported 26,577 hold
violations, all at the SRAMs, whose model holds a fixed 1.0 ns hold time, and none at a flop. An earlier pattern
file of 5,419 patterns passed when every pattern was shifted through the pads (2,049,135 vectors, 0 mismatches,
757 s), which ``make signoff`` now does. No clock-gate GATE fault is detected, so none could be drawn for
injection.
