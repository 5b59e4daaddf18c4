release-1.4: make signoff from a clean checkout, release 1.3 and then its ECO
==========================================================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit cb22db2
(tag ``v1.4``), with an empty build folder and an empty HOME. It built release 1.3 from the sources to the final
GDS, ran its own checks, the whole sign-off run and the IR maps, and then built the release 1.4 ECO on that
routed database with its own checks, the whole run of ``signoff/watton_sf_eco.toml`` and its IR maps. It took
5,107 s (85 min), while the kit's extra DRC rules ran on two other files beside it. Both runs ended in SIGNOFF
PASS, lock being not applicable outside the main checkout:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  frozen       10 of 10 items passed, 233 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record items compare with signoff-8 and eco-4. The exit status is 2, because ``power-routed`` and
``eco-power-routed`` fail on the partial-load ratio, which stands in ``signoff/pending``. Every other own check
passed on both layouts: scan shift 18 of 18, reset check 22 of 22, BIST 6 of 6, the clock check (97.9%, 2.803
ns), the spare check (on the ECO layout with ``spare_rr1_inv`` and ``spare_b02x02_mux2`` used and 790 spares
free), views 13 of 13 and, on the ECO, the mask list.

The final files of both layouts have the same sha256 as those of the main checkout, from which signoff-8, eco-4
and the own checks came. Release 1.3's commit bcfa05f thus rebuilds byte for byte from this commit too.

.. code-block:: text

   857acc21920c1f26...  build/final/watton_sf.gds       release 1.3
   18e7027e5607d6b2...  build/final/watton_sf.def
   a6c6e4022fcd3082...  build/final/watton_sf.v
   a1954e1cfe9d2450...  build/eco/final/watton_sf.gds   release 1.4
   4dc1e7f39a5139c7...  build/eco/final/watton_sf.def
   9416384a15b7d5a7...  build/eco/final/watton_sf.v

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-1.3)
     - Release 1.4 (release-1.4)
   * - setup slack, func and bist, slow corner
     - +0.191 ns
     - +0.191 ns
   * - hold slack, worst of all modes and corners
     - +0.062 ns
     - +0.062 ns
   * - static drop, VSS, full load
     - 5.05 mV
     - 5.05 mV
   * - standard cells at full load, partial and idle share
     - 15.088 mW, 54.2%, 12.4%
     - 15.089 mW, 54.2%, 12.4%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 7
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23

Not run here: ``signoff run --release``, since the partial-load item is open, and the kit's extra DRC rules,
which ran apart on the same two GDS files (run records drc-extra-4 and drc-extra-5).
