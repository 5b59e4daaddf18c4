release-1.5: make signoff from a clean checkout, release 1.3, its ECO and the stuck-at patterns
================================================================================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit 2e7cd70
(tag ``v1.5``), with an empty build folder and an empty HOME, on 12 of the 15 cores. It took 76 minutes
(4,566 s). It built release 1.3 and signed it off, built the release 1.4 ECO on that routed database, generated the stuck-at
patterns of release 1.5 from the ECO's final netlist and its scan chain order view, checked them on that netlist,
proved every fault classed redundant, and signed the ECO off.

.. code-block:: text

   SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   own checks failed: [power-routed]
   ECO own checks failed: [eco-power-routed]
   release exit 2 after 4566 s

Both runs kept their records (17 of 17), and the ECO's frozen check passed 10 of 10 and its goals 8 of 8. Exit
status 2 comes from the own checks alone. They pass on both layouts except for the power ratio, whose
partial-load figure (54.2%) stands in ``signoff/pending`` as in release 1.4. The final DEF, netlist and GDS of both layouts are byte for byte those of
the main checkout, which are those of release 1.4:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 8
   * - release 1.3 GDS, DEF, netlist
     - 857acc21, 18e7027e, a6c6e402
   * - release 1.4 and 1.5 GDS, DEF, netlist
     - a1954e1c, 4dc1e7f3, 9416384a

Patterns
--------

The generator ran in 61 s at 8 threads and wrote the same pattern and class files as atpg-1 in the main checkout
(sha256 1600d342 and 2bdb554b), so every figure of atpg-1 holds here: 5,495 capture and 12 reset patterns after
the chain test, 96.60% test coverage and 89.31% fault coverage.

.. code-block:: text

   PASS test coverage 96.60% (target 95.00%)
   watton_sf.stil                 pass   18 chains, as in the scan chain order
   watton_sf_coverage.txt         pass   test coverage 96.60%
   15 of 15 views pass
   the views check caught the pattern file's chain of the wrong length
   PASS serial: chain test and patterns 1 to 5507, 2082399 vectors, 35810550 bits compared, 0 mismatches, 564 s
   PASS direct: patterns 1 to 5507, 22781 vectors, 35810550 bits compared, 0 mismatches, 9 s
   PASS faults: 200 faults (11 units, clock gate SCE 4, falling-edge flop 4, reset pin 22, spare 4), 200 detected, 0 missed; detected by the pattern of the fault list 6, by an earlier pattern 142, by a later one 0, by the chain test 52; 116 s
   PASS pattern check
   657 of 657 faults proved redundant in 84 s, summary in build/redundancy/summary.tsv

Every pattern was shifted through the pads in this run, the whole test of 2,082,399 vectors, where the check's
default is the chain test and 20 patterns. The pattern check took 736 s at two runs of two threads.

Not run: the pattern check with delays (``make pattern-check-timed``, run in atpg-1 on the typical corner
only), the kit's extra DRC rules (unchanged GDS, passed in drc-extra-5), and ``signoff run --release``, which the
partial-load item holds back.
