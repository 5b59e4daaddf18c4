drc-extra-3: the kit's extra DRC rules on the release 1.3 layout
================================================================

``make drc-extra`` started at 03:31 in the main checkout, as soon as the layout of signoff-8 (commit 234889a) was
final, on that build's GDS (sha256 ``f678dcfd``). It passed every part in 4 h 14 min (15,238 s), with only the 926
``Pad.fR`` markers of the back-end deck where a bond pad meets its pad cell, which sign-off notes and does not
count, as in drc-extra-1 and drc-extra-2.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15238 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

That GDS is not the released file. It was written with time stamps, and the released GDS of release-1.3
(sha256 ``857acc21``) has been written without them since commit bcfa05f. The two files have the same size, and
each of the 13,748 bytes in which they differ is a time stamp field of the library or a cell, zero in the released
file. The extra rules therefore passed on the same shapes, but were not run on the released file itself. A run
on it, started once that file existed at 04:53, would have ended after the working session.
