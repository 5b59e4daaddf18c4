drc-extra-1: the kit's extra DRC rules on the release GDS
=========================================================

The whole sign-off runs leave the kit's extra DRC rules out, as the command does at a release for a design of
over 10,000 cells. ``make drc-extra`` runs them apart: it copies the sign-off configuration with
``extra_rules = true`` and runs ``signoff run --only drc -j 8`` into ``build/signoff/drc-extra``.

GDS
---

The run read the final GDS built by ``make final`` at commit 7c8e45a, in which only the README and the run records
differ from release 1.0 (commit 2d27881). ``make final`` in a clean clone of 2d27881 gave the same DEF (sha256
``fbda4596``) and a GDS with the same cells and shapes (KLayout's layout comparison), which differs only in the
time stamps of its records.

Result
------

Every part finished, and the run passed. It took 4 h 46 min (17,166 s), nearly all of it in extra parts 0 and 4,
which each run on one core. The whole-run figures of DRC are unchanged: 3 of 3 items, and no counted marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 17166 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL extra_rules (not signed off): 1 passed; not run: lock, design, bench, ...

The earlier run on this layout (release-1.0) was stopped after about 4 h 45 min with parts 0, 3 and 4 unfinished.
Here part 3 started only after the main rules had ended, 39 min into the run, and then took 15 min, so the run's
length is set by parts 0 and 4 alone. The SRAM macros, pad cells, corner and filler cells and bond pads are black
boxes to the decks.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time
     - Markers
   * - main rules (back end, in tiles)
     - the main rule set, back end
     - 7.9 min
     - 926 Pad.fR, noted, not counted
   * - main rules (front end)
     - the main rule set, front-end tables
     - 7.9 min
     - 0
   * - main rules (wells)
     - NWell and nBuLay tables
     - 11.7 min
     - 0
   * - density
     - the kit's density rules, after fill
     - 14.7 min
     - 0
   * - extra 1
     - latch-up LU.a
     - 17.9 min
     - 0
   * - extra 2
     - latch-up LU.d
     - 14.5 min
     - 0
   * - extra 3
     - latch-up LU.d1
     - 14.6 min
     - 0
   * - extra 4
     - latch-up LU.c and LU.c1, abutted ties
     - 4 h 16 min
     - 0
   * - extra 5
     - 88 maximal and recommended back-end rules
     - 7.9 min
     - 0
   * - extra 0
     - 179 maximal and recommended front-end, seal-ring and pad rules
     - 4 h 41 min
     - 0

The 926 markers of the main rules are ``Pad.fR`` where each bond pad meets its pad cell (475 on Metal2, 107 on
TopMetal2 and 86 on each of Metal3, Metal4, Metal5 and TopMetal1). The command notes them and does not count them.

The kit's antenna deck
----------------------

The sign-off antenna check reads only what the LEF views state, and the pad cells' LEF gives no gate area. The
kit's own antenna deck was therefore run once on the same GDS with KLayout (four threads, deep mode), which traces
every net of the layout to its gates. It ran 37 min and found no marker.
A stricter copy of the deck, in which a diode or driver protects a gate only on the layers that already join it to
that gate (the kit's deck also counts one that only a higher metal joins), ran 40 min and found no marker either.

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
     -rd input=build/final/watton_sf.gds -rd topcell=watton_sf -rd report=antenna.lyrdb \
     -rd threads=4 -rd run_mode=deep
