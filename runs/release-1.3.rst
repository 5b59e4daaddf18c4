release-1.3: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit bcfa05f
(tag ``v1.3``), with an empty build folder and an empty HOME. It built release 1.3 from the sources to the final
GDS, ran the own checks and the whole sign-off run, and drew the IR maps. It took 2,625 s (44 min). The run
ended ``SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (lock is not
applicable outside the main checkout), with the record item 17 of 17 against signoff-8. The exit status is 2,
because ``power-routed`` fails on the partial-load ratio, which stands in ``signoff/pending``.

The final DEF, netlist and GDS have the same sha256 as those of the main checkout, from which signoff-8 and the
own checks came:

.. code-block:: text

   857acc21920c1f26...  build/final/watton_sf.gds
   18e7027e5607d6b2...  build/final/watton_sf.def
   a6c6e4022fcd3082...  build/final/watton_sf.v

A first run of commit 5411b85, the tag's first place, gave the same verdict, DEF and netlist, and a GDS that
differed from the main checkout's in 5,892 bytes, all of them the time stamps of the library and its cells. The
final GDS has been written without time stamps since commit bcfa05f, and the tag moved there. Between the two
commits, besides the GDS writer, only documents, the text of the pending row, the floorplan check and the scan
self-test changed, and the release run uses none of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-1.2)
     - Release 1.3 (release-1.3)
   * - setup slack, func and bist, slow corner
     - +0.261 ns
     - +0.191 ns
   * - setup slack, shift, slow corner
     - +6.461 ns
     - +7.124 ns
   * - hold slack, worst of all modes and corners
     - +0.059 ns
     - +0.062 ns
   * - port skew, worst clock (``hit_clk``, slow)
     - 0.505 ns
     - 0.538 ns
   * - placed cells' area, wire length
     - 843,099 um2, 3.78 m
     - 861,677 um2, 3.79 m
   * - static drop, worst rail (VSS), full load
     - 5.02 mV, 0.42%
     - 5.05 mV, 0.42%
   * - power of the full-load run, pads, macros
     - 42.3 mW, 26.9 mW, 0.8 mW
     - 42.4 mW, 26.9 mW, 0.8 mW
   * - standard cells, full load, partial load, idle
     - 15.074 mW, 54.5%, 12.3%
     - 15.088 mW, 54.2%, 12.4%
   * - pad power in idle (own checks)
     - 2.87 mW
     - 2.87 mW
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - spare check
     -
     - all rules pass, 99 clusters, reach 150.9 um

Own checks: scan shift 18 of 18 chains, reset check 22 of 22, BIST 6 of 6 macros, clock check 97.9% gated and
2.803 ns insertion, spare check passed, views 12 of 12, ``power-routed`` failed on its ratio only.

In the same clone, ``make metal-trial`` then built the metal-only trial of run record metal-1 again, with a DEF of
the same sha256 (``f19dd3cd``) as in the main checkout, and ``make metal-trial-signoff`` passed
every item it ran: frozen 6 of 6 (base layers, ports, pins, pin order, outline, clock tree), goals 7 of 7 (no cell
added, removed, resized or moved), routing 5 of 5, and the logic checks (``SIGNOFF PARTIAL watton_sf-metal: 11
passed``).

The port skew of every clock and the interface slacks are in the Watton-SF integration notes (Sign-off figures).
``signoff run --release`` was not run, since an item is open. The kit's extra DRC rules were not run on this GDS
(run record drc-extra-3).

Release 1.2 rebuilt
-------------------

To confirm that the head's changes leave the earlier releases buildable, ``make signoff
SIGNOFF_RUN=build/signoff/release`` ran again in a fresh clone of commit c9cb4d8 (release 1.2), with an empty build
folder and an empty HOME, in 76 min. Both configurations gave SIGNOFF PASS (release 1.1 with 29 passed, the ECO
with 30), the ECO's DEF has the sha256 of release-1.2 (``6e2daccc``) and the release 1.1 netlist that of
signoff-7 (``ab46dc10``). Releases 1.0 and 1.1 were not rebuilt this time.
