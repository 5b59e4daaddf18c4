release-1.7: make signoff from a clean checkout, the layout of release 1.3 with the ring of release 1.7, then its ECO
=====================================================================================================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit 075c9bf
(tag ``v1.7``), with an empty build folder and an empty HOME, alone on the machine. It took 78 minutes
(4,696 s). It built the cells and wires of release 1.3, moved the ring's outer TopMetal2 lines on the routed
database and signed that layout off. It then built the ECO on it, the change of release 1.4 and then that of
release 1.6, generated the stuck-at patterns from the ECO's final netlist and its scan chain order, checked them
on that netlist, proved every fault classed redundant, and signed the ECO off.

.. code-block:: text

   SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   own checks failed: [power-routed]
   ECO own checks failed: [eco-power-routed]
   release exit 2 after 4696 s

Both runs kept their records (17 of 17). The ECO's frozen check passed 10 of 10 and its goals 8 of 8, with 12
nets rerouted. Exit status 2 comes from the own checks alone. They pass on both layouts except for the power
ratio, whose partial-load figure (54.2%) stands in ``signoff/pending``. The TopMetal2 spacing check found no
marker on either GDS. The lock check is not applicable outside the main checkout, where ``signoff lock`` passed.

Every final file is byte for byte that of the main checkout's run signoff-9, and the IR maps that the run drew
are those committed in ``doc/``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 8
   * - GDS of the first layout (release 1.3 cells and wires, ring of release 1.7)
     - 96e80a42
   * - release 1.7 GDS, DEF, netlist
     - 412d9498, 18e05830, daf22c88
   * - STIL file, fault classes
     - 96fba737, dbedd371

The netlist, the STIL file and the fault classes are those of release 1.6 (run record release-1.6), so its
pattern figures hold: 96.59% test coverage, every one of the 5,557 patterns shifted through the pads with no
mismatch (561 s), 200 of 200 injected faults detected and 657 of 657 redundant faults proved.

``make ci`` passed 26 of 26 in a clean clone of 075c9bf in 529 s, before this run.

Not run: the pattern check with delays, the kit's extra DRC rules on either GDS, and ``signoff run --release``,
which the partial-load item holds back.
