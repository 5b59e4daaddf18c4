drc-extra-5: the kit's extra DRC rules on the final GDS of release 1.4
======================================================================

The extra rules ran on the final GDS of the release 1.4 ECO (sha256 ``a1954e1c``), as soon as the main checkout
had built it at commit e0397c3. The file was copied into a folder of its own, so that no later build could
touch it, and checked with the ECO configuration and ``extra_rules = true``, as ``make eco-drc-extra`` writes it
(``signoff run --only drc -j 3``). The ECO layout of eco-4 and of the clean checkout release-1.4 is that same
file, byte for byte. It passed every part in 4 h 21 min (15,678 s), with only the 926 ``Pad.fR`` markers where a
bond pad meets its pad cell, which sign-off notes and does not count, as on release 1.3 (drc-extra-4).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15678 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The run shared the machine with drc-extra-4, eco-4 and release-1.4 for most of its time. The SRAM macros, pad,
corner and filler cells and bond pads are black boxes, as in every DRC run.
