signoff-7: whole run on the release 1.1 layout, SIGNOFF PASS
============================================================

The layout of commit cd2b330 (the release 1.1 power changes with the stage gates, and setup repaired to a margin
of 0.4 ns) was built in the main checkout with ``make final`` and ``make finish``, checked with ``make own-checks``,
and signed off with ``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/signoff-7 --record``
(signoff 1.6d), which wrote ``runs/signoff.csv``. The whole sequence took 62 minutes, the sign-off run 29 of them.
It ended ``SIGNOFF PASS watton_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (a9b66df, release 1.0)
     - signoff-7 (cd2b330)
     - Limit
   * - setup slack, func and bist, slow corner
     - +0.825 ns
     - +0.261 ns
     - 0
   * - setup slack, shift, slow corner
     - +6.341 ns
     - +6.461 ns
     - 0
   * - hold slack, worst of all modes and corners
     - +0.074 ns
     - +0.058 ns (func and shift, fast)
     - 0
   * - static drop, worst rail (VSS) at full load
     - 5.19 mV, 0.43%
     - 5.01 mV, 0.42% (0.52% at 1.25 times)
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 44.5 mW
     - 43.7 mW
     -
   * - placed cells' area, wire length
     - 850,357 um2, 3.87 m
     - 842,248 um2, 3.76 m
     -
   * - synthesized cells
     - 40,384
     - 40,093
     - about 32,000 (goal)
   * - mutants, all modules and control
     - 28 of 30, 16 of 20
     - both bars passed; survivors 11, 21 (all), 91, 93, 95 (control)
     - 26 of 30, 14 of 20
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - clean

The slack figures of each interface, from ``make interface-slack SLACK_RUN=build/signoff/signoff-7``, are in the
Watton-SF integration notes (Sign-off figures).

Own checks of the same layout
-----------------------------

- Scan shift 18 of 18 chains and reset check 22 of 22 outputs, on the final netlist.
- BIST 6 of 6 macros on the final netlist.
- Clock check: 97.9% of flops gated, ``clk`` insertion 2.876 ns at the slow corner (limit 3.5 ns).
- Views 12 of 12.
- ``make power-routed``: full load 15.042 mW, partial load 8.282 mW (55.1%), idle 2.116 mW (14.1%). It fails on the
  partial-load ratio, which stands in ``signoff/pending``.

Survivor 21 (the S5 coincidence gate's term stuck at 1) is caught by the enable rules' self-test. Survivors 11,
91, 93 and 95 are those of the draws before the stage gates and are discussed in mutants-2. The kit's extra DRC
rules were not run on this GDS.
