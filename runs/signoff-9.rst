signoff-9: release 1.7, the supply ring's outer TopMetal2 lines moved apart
===========================================================================

Cause
-----

The core supply ring has two 8 um lines, ``VDD`` outside and ``VSS`` inside, 2 um apart on TopMetal1 and
TopMetal2. Along the south and north sides of the core the TopMetal2 lines run side by side over 1,811 um, where
the kit's recommended rule TM2.bR asks for 5 um beside a line wider than 5 um over a parallel run of more than
50 um. The sign-off command's DRC does not report that rule, and drc-extra-4 and drc-extra-5 passed on layouts
that break it.

The own check ``scripts/drc/wide_space.py`` (``make wide-space``, ``make eco-wide-space``) measures the rule on
a GDS. The layouts of commit c080f34, built again in a clean checkout (release 1.3 GDS 857acc21, release 1.6 GDS
4d652433, the files of release-1.3 and release-1.6), each give two markers:

.. code-block:: text

   FAIL TM2.bR: 2.00 um at (1239.84, 335.76)
   FAIL TM2.bR: 2.00 um at (1239.84, 2143.92)
   TM2.bR: 2 markers on 249 merged TopMetal2 shapes (space 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um)

The kit's deck, run by its own runner on the release 1.3 GDS with ``--table=topmetal2`` and the recommended rules
on, gave no marker in its deep mode (70 s) or its flat mode (226 s), and none on two 8 um lines 2 um apart over
100 um, the self-test's failing case. Its check of the rule is a separation between the layer and its own wide
part; a KLayout trial of that separation on those two lines gave a marker only with shielding switched off. The
deck therefore does not stand in for the own check.

Fixes tried
-----------

* Both ring layers 5 um apart in the grid (``-spacings 5.0``): no marker, but the global placer's route estimate
  reads the grid, and the placement, tree and routing came out different, a new layout of all layers.
* Only TopMetal2 5 um apart in the grid (``-spacings {2.0 5.0}``): the cells and signal wires stayed those of
  release 1.3, but the TopMetal1 straps grew by 3 um to reach the moved line and the TopVia2 arrays moved with it.
  The Activ and GatPoly fill keeps clear of every via instance, so 84 fill shapes on each of those layers moved as
  well (``make mask-diff`` against release 1.3: Activ and GatPoly fill, TopMetal1, TopVia2, TopMetal2).
* The change kept: a stage on the routed database after the hold ECO (``flow/ring_space.tcl``, 5_4_hold.odb to
  5_route.odb) moves the outer line of the south and north sides 3 um out, and leaves a TopMetal2 tab, as wide as
  the array and 3 um high, over each of the 28 TopVia2 arrays that the line covered (24 at the ``VDD`` straps of
  TopMetal1, four at the ring's corners). Every via and every other layer stays. A tab faces the inner line at
  2 um over at most 8 um, which TM2.b allows and TM2.bR does not judge.

Run
---

``make signoff SIGNOFF_RUN=build/signoff/signoff-9`` ran once in the main checkout at commit 7355c40. Its build
folder held the layouts of the same sources from before a comment in ``flow/pdn.tcl`` changed, so it built the
flow again from the floorplan, with the same files. It took 78 min (4,697 s).

.. code-block:: text

   SIGNOFF PASS watton_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS watton_sf-eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks failed: [power-routed]
   ECO own checks failed: [eco-power-routed]

Both runs kept their records (17 of 17). The ECO's frozen check passed 10 of 10 against the first layout, with
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged between them, and its goals 8 of 8 (12 nets rerouted). Exit
status 2 comes from the partial-load ratio alone, 54.2% of 15.092 mW, which stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9, cells and wires of release 1.3
     - signoff-9-eco, release 1.7
     - As before
   * - setup, hold (every mode and corner)
     - +0.191 ns, +0.062 ns
     - +0.191 ns, +0.062 ns
     - signoff-8, eco-5
   * - static drop, ``VDD`` and ``VSS``
     - 4.42 mV, 5.04 mV
     - 4.42 mV, 5.05 mV (the IR map's rounding)
     - the same
   * - ``clk`` insertion, gated flops
     - 2.803 ns, 97.9%
     - 2.803 ns, 97.9%
     - the same
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - the same
   * - TM2.bR (own check)
     - 0 markers
     - 0 markers
     - 2 markers each
   * - stuck-at test coverage, patterns
     -
     - 96.59%, 5,557; every pattern through the pads with 0 mismatches, 200 of 200 faults, 657 of 657 redundant faults proved
     - eco-5

``make interface-slack`` and ``make path-slack`` on signoff-9-eco read every interface and the paths of release
1.6 as in eco-5: +0.635 ns at a register's D pin, +2.003 ns and +0.489 ns through the mux, +2.965 ns and
+0.380 ns through the ring write's nand2. The own checks of both layouts passed apart from the power ratio: scan
shift 18 of 18, reset check 22 of 22, BIST 6 of 6, spares as planned (789 free after the ECO), views 13 of 13 and
15 of 15, masks of the ECO against the first layout Via1 to Via4 and Metal2 to Metal5, and the TopMetal2 spacing.

Layout
------

Cells, nets and netlists of both layouts are the same as those of c080f34 (DEF COMPONENTS and NETS, netlist
byte for byte). ``make mask-diff`` of each final GDS against the one of c080f34:

.. code-block:: text

        gds  layer      purpose   class    xor area um2   shapes    texts
      134/0    TopMetal2  drawing   metal       21722.880       28        0
      134/22   TopMetal2  filler    metal         180.000        5        0
   masks that differ: TopMetal2 (134/0 134/22)
   PASS every difference is on a metal or via layer

The same two lines come from both comparisons, the release 1.3 layout against 857acc21 and the release 1.7 layout
against 4d652433. The final GDS of release 1.7 is 412d9498 and that of the first layout 96e80a42 (sha256, first
8).

Not run: the kit's extra DRC rules on either GDS, the pattern check with delays, and ``signoff run --release``,
which the partial-load item holds back.
