drc-extra-4: the kit's extra DRC rules on the released GDS of release 1.3
=========================================================================

The extra rules ran on the released GDS of release 1.3 itself, which drc-extra-3 had left out: the file that the
clean checkout release-1.3 built, and which release-1.4 built again byte for byte (sha256 ``857acc21``). The run
was started at 08:31, first in the working session, in the release clone's folder, with the release
configuration and ``extra_rules = true`` as ``make drc-extra`` writes it
(``signoff run build/signoff/extra_rules.toml --only drc -j 4``). It passed every part in 4 h 9 min (14,926 s),
with only the 926 ``Pad.fR`` markers where a bond pad meets its pad cell, which sign-off notes and does not
count, as in drc-extra-1 to drc-extra-3.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14926 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The run shared the machine with the release run release-1.4 and the run drc-extra-5 for most of its time. The
SRAM macros, pad, corner and filler cells and bond pads are black boxes, as in every DRC run.
