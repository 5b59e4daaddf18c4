release-1.6: make signoff from a clean checkout, release 1.3 and the ECO of releases 1.4 and 1.6
=================================================================================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit acc6358
(tag ``v1.6``), with an empty build folder and an empty HOME. It took 86 minutes (5,184 s), while a CI run in
another clone shared the machine for its first eight. It built release 1.3 and signed it off. It then built the
ECO on that routed database, the change of release 1.4 and then that of release 1.6, and generated the stuck-at
patterns from the ECO's final netlist and its scan chain order. It checked them on that netlist, proved every
fault classed redundant, and signed the ECO off.

.. code-block:: text

   SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   own checks failed: [power-routed]
   ECO own checks failed: [eco-power-routed]
   release exit 2 after 5184 s

Both runs kept their records (17 of 17). The ECO's frozen check passed 10 of 10 and its goals 8 of 8, with 12
nets rerouted. Its bench passed 17 of 17, with ``hold_switch`` among the runs. Exit status 2 comes from the own
checks alone. They pass on both layouts except for the power ratio, whose partial-load figure (54.2%) stands in
``signoff/pending``. The lock check is not applicable outside the main checkout, where ``signoff lock`` passed.

Every final file is byte for byte that of the main checkout's run eco-5. The IR maps that the run drew are those
committed in ``doc/``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 8
   * - release 1.3 GDS
     - 857acc21
   * - release 1.6 GDS, DEF, netlist
     - 4d652433, 6d881869, daf22c88
   * - STIL file, fault classes
     - 96fba737, dbedd371

Patterns
--------

The generator wrote the same pattern and class files as eco-5, so every figure of eco-5 holds here: 5,545 capture
and 12 reset patterns after the chain test, 96.59% test coverage and 89.31% fault coverage.

.. code-block:: text

   PASS test coverage 96.59% (target 95.00%)
   15 of 15 views pass
   the views check caught the pattern file's chain of the wrong length
   PASS serial: chain test and patterns 1 to 5557, 2101299 vectors, 36135600 bits compared, 0 mismatches, 571 s
   PASS direct: patterns 1 to 5557, 22981 vectors, 36135600 bits compared, 0 mismatches, 9 s
   PASS faults: 200 faults (12 units, clock gate SCE 4, falling-edge flop 4, reset pin 9, spare 4), 200 detected, 0 missed
   657 of 657 faults proved redundant in 110 s

``make ci`` passed 25 of 25 in a clean clone of 70caf9b in 633 s, with the ``hold_switch`` run failing on the
release 1.4 RTL as it must. The commits after 70caf9b up to acc6358 add ``make path-slack``, documents and run
records, none of which CI runs.

Not run: the pattern check with delays (run in atpg-1 on the release 1.4 netlist only), the kit's extra DRC
rules on the release 1.6 GDS, and ``signoff run --release``, which the partial-load item holds back.
