release-1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RUN=build/signoff/release`` ran once as one command in a clean clone of commit 2d27881
with an empty build folder and an empty HOME. It took 4,082 s (68 min): synthesis to the final GDS about 8 min,
the own checks about 15 min, the whole sign-off run 44 min, the IR maps under a minute.

- Whole sign-off run: ``SIGNOFF PASS watton_sf: 29 passed`` (lock not applicable outside the main checkout).
- Own checks: scan shift 18 of 18 chains, reset check 22 of 22, BIST 6 of 6 macros, clock check 97.9% gated and
  2.900 ns insertion, views 12 of 12; power-routed fails on its ratio as expected: partial load 56.6%, idle 14.8%
  of 15.80 mW, the same figures as power-5.
- Exit status 2, because power-routed fails on the partial-load ratio, which stands in ``signoff/pending``.

No difference from the README's figures was found. ``signoff run --release`` was not run, since an item is open.
The kit's extra DRC rules (``make drc-extra``) ran apart on the final GDS for about 4 h 45 min and were stopped
with parts 0, 3 and 4 unfinished; the parts that ended (main rules, wells, density, extra 1, 2 and 5) showed no
counted marker. They count as not run here. A later run on a GDS of the same content finished every part and
passed (drc-extra-1).
