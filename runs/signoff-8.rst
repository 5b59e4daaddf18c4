signoff-8: whole run on the release 1.3 layout, SIGNOFF PASS
============================================================

Release 1.3 takes release 1.2's function into the sources and lays the chip out again with spare cells
(Watton-SF specification, Spare cells). The layout of commit 234889a was built in the main checkout with ``make
finish`` and ``make final`` (18 min from placement), checked with ``make own-checks``, and signed off with
``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/signoff-8 --record`` (signoff 1.6d), which wrote
``runs/signoff.csv``. The sign-off run took 26 minutes and ended
``SIGNOFF PASS watton_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Two flow runs came before it. The first spare grid started half a pitch from the core's south-west corner and left
a strip of 290 um along the east and north edges without a cluster. The spare check of the second, with the grid
centred, found the four grid clusters and the link receiver clusters inside the link receiver's region pushed out
of it by legalization by up to 252 um, one BIST cluster near only 8 cells of its unit, and rows under the ring
banks 292 um from any cluster. The stage now puts a cluster inside a region into that region's group, gives
the BIST two clusters, and adds clusters where rows lie beyond the reach (five in this layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-1.2, eco-3)
     - Release 1.3 (signoff-8)
     - Limit
   * - setup slack, func and bist, slow corner
     - +0.261 ns
     - +0.191 ns
     - 0
   * - setup slack, shift, slow corner
     - +6.461 ns
     - +7.124 ns
     - 0
   * - hold slack, worst of all modes and corners
     - +0.059 ns
     - +0.062 ns (func and shift, fast)
     - 0
   * - port skew, ``hit_clk``, slow corner
     - 0.505 ns
     - 0.538 ns
     - 0.75 ns
   * - ``clk`` insertion, slow corner (clock check)
     - 2.877 ns
     - 2.803 ns
     - 3.5 ns
   * - static drop, worst rail (VSS) at full load
     - 5.02 mV
     - 5.05 mV, 0.42% (0.53% at 1.25 times)
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 42.4 mW
     - 42.4 mW
     -
   * - placed cells' area, wire length
     - 843,359 um2, 3.79 m
     - 861,677 um2, 3.79 m
     -
   * - mutants, all modules and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - clean

The worst setup path is of the same kind in both layouts: a ``hit_data`` pad on the west side to the scan input of
a chain head in the stub selector at the east edge, which the func mode times as a path delay of 8.333 ns. It
carries two delay cells that the shift-mode hold repair put in for the chain's first flop, and 1.8 mm of buffered
wire. The head of chain 16 sits elsewhere in the new placement, and the path is 70 ps longer:

.. code-block:: text

   Startpoint: hit_data[16] (input port clocked by hit_clk)
   Endpoint: u_core.u_stub_selector.stub_fall_q[14]$_DFFE_NN0P_
        0.6235    6.8276 v hold12948/X (sg13g2_dlygate4sd3_1)
        0.6786    7.5063 v hold12949/X (sg13g2_dlygate4sd3_1)
        0.0643    7.7504 v u_core.u_stub_selector.stub_fall_q[14]$_DFFE_NN0P_/SCD (sg13g2_sdfrbp_1)
                  0.1909   slack (MET)

The 99 spare clusters add 15,900 um2 of the 18,600 um2 of extra cell area.

Own checks of the same layout
-----------------------------

- Scan shift 18 of 18 chains and reset check 22 of 22 outputs on the final netlist, with the 99 spare flops left
  out of the chains.
- BIST 6 of 6 macros on the final netlist.
- Clock check: 97.9% of flops gated (the spare flops counted apart), ``clk`` insertion 2.803 ns.
- Spare check: every rule passed. 99 clusters (68 on the grid, 26 in the units, 5 for reach), 693 gates, 99
  flops and 297 ties, all locked, their inputs on their own ties and their outputs open. The farthest row point is
  150.9 um from a cluster (limit 160 um).
- Views 12 of 12.
- ``make power-routed``: full load 15.088 mW, partial load 8.171 mW (54.2%), idle 1.868 mW (12.4%). It fails on the
  partial-load ratio, which stands in ``signoff/pending``. Pads in idle take 2.871 mW, as in release 1.2.
- ``make spare-leakage``: the spares leak 0.60 uW at the slow corner, 0.17 uW at the typical one and 0.42 uW at
  the fast one.

Full-load standard-cell power is 0.014 mW above release 1.2, and idle 0.020 mW. The clock tree of the new
placement takes 0.094 mW more at full load (3.409 against 3.315 mW, with 1,955 tree buffers against 2,014) and
the flops 0.054 mW more, while the repair buffers take 0.168 mW less. The spares' own leakage is 0.00017 mW. The
kit's extra DRC rules were not part of this run (run record drc-extra-3).
