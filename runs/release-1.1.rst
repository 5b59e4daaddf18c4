release-1.1: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a fresh clone of commit bb9d502
(tag ``v1.1``), with an empty build folder and an empty HOME. It took 2,372 s (40 min), synthesis to the final GDS
and the own checks included.

- Whole sign-off run: ``SIGNOFF PASS watton_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
  (lock not applicable outside the main checkout). The record item passed 17 of 17 against the figures that
  signoff-7 wrote to ``runs/signoff.csv``: setup +0.261 ns, hold +0.058 ns, 40,093 synthesized cells, cell area
  842,250 um2, 3.76 m of wire, 43.7 mW at full load.
- Own checks: scan shift 18 of 18 chains, reset check 22 of 22, BIST 6 of 6 macros, clock check 97.9% gated and
  2.876 ns insertion, views 12 of 12. ``make power-routed`` fails on its ratio as expected: partial load 8.282 mW,
  55.1% of 15.042 mW, idle 2.116 mW, 14.1%. These are the figures of signoff-7.
- IR maps drawn from the run's drop data (VSS 0.52% at 1.25 times full load), equal to the committed maps.
- Exit status 2, because power-routed fails on the partial-load ratio, which stands in ``signoff/pending``.

No difference from the README's figures was found. ``signoff run --release`` was not run, since an item is open.
The kit's extra DRC rules (``make drc-extra``) were not run on this GDS.
