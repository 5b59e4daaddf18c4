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

At the time of writing (23:50), parts 1, 2, 3 and 5, the density, front-end, back-end and well decks had ended.
Each reported no marker but the 926 ``Pad.fR`` markers of the back-end deck where a bond pad meets its pad cell,
which sign-off notes and does not count, as in drc-extra-1. Parts 0 and 4, which took 4 h 41 min and 4 h 16 min on
the release 1.0 GDS, were still running.
