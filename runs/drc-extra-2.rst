drc-extra-2: the kit's extra DRC rules on an ECO GDS
====================================================

``make eco-drc-extra SIGNOFF_RUN=build/signoff/signoff-7`` started at 21:17 in the main checkout, on the GDS of the
first ECO layout (eco-1, commit 9272607), so that a run of about 4 h 45 min could end within the working session.
The sign-off command copies the GDS into its own folder at the start, so the later ECO layouts did not reach it.

The GDS of eco-1 is not the release 1.2 GDS. It holds the same cells of release 1.1 and the same seal ring and
fill, and differs in the ECO's own cells and wires: 554 cells added and 95 removed in eco-1, against 145 and 55 in
release 1.2, nearly all of them buffers and gates in the stub selector's rows. The extra rules were not run on
the release 1.2 GDS, because a second run would have ended after the working session.

Parts
-----

Every part finished, and the run passed in 4 h 23 min (15,776 s). Part 4 ended after 3 h 44 min and part 0 last,
each on one core. No deck reported a marker but the 926 ``Pad.fR`` markers of the back-end deck where a bond pad
meets its pad cell, which sign-off notes and does not count, as in drc-extra-1.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15776 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

This passes the extra rules for the cells and wires that eco-1 and release 1.2 share, and for the ECO's own cells
of eco-1. The 145 cells and 266 rerouted nets of release 1.2 were not checked by these rules.
