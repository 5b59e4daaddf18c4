release-1.2: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit c9cb4d8
(tag ``v1.2``), with an empty build folder and an empty HOME. It built release 1.1 from the sources to the final
GDS, ran its own checks and its whole sign-off run, then built the ECO of release 1.2 on that routed database with
that run's parasitics, ran the ECO's own checks and its whole sign-off run (``build/signoff/release-eco``), and drew
the IR maps of both. It took 3,896 s (65 min).

- Release 1.1: ``SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
  (lock is not applicable outside the main checkout). The record item passed 17 of 17 against signoff-7, and the
  final netlist has the same sha256 (``ab46dc10``) as that of signoff-7.
- ECO: ``SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: lock, rebuilt, levels, faults``. The frozen check
  passed 7 of 7 items (ports, pins, pin order, outline, clock tree and placement unchanged, no stale exception),
  the goals 8 of 8, and the record 17 of 17 against eco-2. The ECO's DEF has the same sha256 (``6e2daccc``) as
  that of eco-3 in the main checkout.
- Own checks: release 1.1 as in release-1.1. The ECO: scan shift 18 of 18 chains, reset check 22 of 22, BIST 6 of
  6 macros, clock check 97.9% gated and 2.877 ns insertion, views 12 of 12. ``power-routed`` fails on its ratio
  in both, as listed in ``signoff/pending``.
- Exit status 2, because of those two ratios.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - setup slack, func and bist, slow corner
     - +0.261 ns
     - +0.261 ns
   * - setup slack, shift, slow corner
     - +6.461 ns
     - +6.461 ns
   * - hold slack, worst of all modes and corners
     - +0.058 ns
     - +0.059 ns
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 145, 55, 0, 0; 724
   * - placed cells' area, wire length
     - 842,250 um2, 3.76 m
     - 843,099 um2, 3.78 m
   * - static drop, worst rail (VSS), full load
     - 5.01 mV, 0.42%
     - 5.02 mV, 0.42%
   * - power of the full-load run, pads, macros
     - 43.7 mW, 28.2 mW, 0.8 mW
     - 42.3 mW, 26.9 mW, 0.8 mW
   * - standard cells, full load, partial load, idle
     - 15.042 mW, 55.1%, 14.1%
     - 15.074 mW, 54.5%, 12.3%
   * - pad power in idle (own checks)
     - 37.16 mW
     - 2.87 mW
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The port skew of every clock and the interface slacks are in the Watton-SF integration notes (Sign-off figures).
``signoff run --release`` was not run, since items are open. The kit's extra DRC rules were not run on this GDS
(run record drc-extra-2).
