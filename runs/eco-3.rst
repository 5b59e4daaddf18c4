eco-3: the release 1.2 ECO with complementary twins, own checks and power
==========================================================================

Commit 02dcbe5 swaps a gate for its complementary twin where an endpoint takes the exact complement of its old
value (run record eco-2), and the goals of 8033b71 follow the new count. ``make eco`` on the routed database of
signoff-7, then ``signoff run signoff/watton_sf_eco.toml --only slack,electrical,equiv,frozen,goals`` and
``make eco-own-checks``, all in the main checkout. The whole sign-off run of this layout is release-1.2.

The cone patch compared 15,296 endpoints and found 52 changed. It swapped 16 gates for their twins, copied cones
for the other 36 (65 new gates; 115 nets of the routed netlist proved equal and taken over, 64 candidates
refuted), and swept 39 cells. The setup repair of the new logic, with the cells and unchanged nets of release 1.1
held, added 64 buffers.

.. code-block:: text

   eco timing: placed   slow setup -1.364 hold 0.329, through new cells setup -1.364 hold 0.649
   eco timing: repaired slow setup 0.261 hold 0.329, through new cells setup 0.417 hold 0.649
   eco: 145 cells new in all
   eco: 266 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.1)
     - eco-3
   * - setup slack, func and bist, slow corner (sign-off)
     - +0.261 ns
     - +0.261 ns
   * - hold slack, worst of all modes and corners (sign-off)
     - +0.058 ns
     - +0.059 ns
   * - cells added, removed, resized, moved; nets rerouted (frozen)
     -
     - 145, 55, 0, 0; 724
   * - full-load standard-cell power
     - 15.042 mW
     - 15.074 mW
   * - partial load of full load
     - 55.1% (8.282 mW)
     - 54.5% (8.211 mW)
   * - idle of full load
     - 14.1% (2.116 mW)
     - 12.3% (1.848 mW)
   * - pad power: full load, partial load, idle
     - 31.63, 32.60, 37.16 mW
     - 30.26, 18.07, 2.87 mW
   * - ``stub_data`` toggles in the power window: full load, partial load, idle
     - 32,380, 36,351, 13,440
     - 30,720, 18,485, 0
   * - interface slack, stub lines, slow corner
     - setup +1.958 ns, hold +2.368 ns
     - setup +1.959 ns, hold +2.369 ns

In idle the release 1.1 layout toggles 12 of the 18 ``stub_data`` lines 1,120 times each in the 14 us window,
once at every ``out_clk`` edge. The ECO layout toggles none, and the patched bench's idle run watched 4,689 edges
with no change. Idle pad power falls from 37.16 to 2.87 mW.

Full-load standard-cell power is 0.033 mW above release 1.1, against the ECO's target of no rise. The account by
unit puts 0.033 mW in the stub selector, 0.023 mW of it in the 64 repair buffers and 0.011 mW in the new gates,
and 0.007 mW in the latency ring. The target stands open in ``signoff/pending`` (``eco_full_load_power``), as does
the partial-load ratio under its own key.

Own checks on the ECO netlist and layout: scan shift 18 of 18 chains, reset check 22 of 22 outputs, BIST 6 of 6
macros in both runs, clock check 97.9% gated and 2.877 ns ``clk`` insertion, views 12 of 12. ``make
interface-slack`` on the layout and parasitics of the partial sign-off run gave the interface slacks of the
Watton-SF integration notes. ``make power-doc`` wrote the power table, ``make pinout`` the pinout table, and
``make eco-pictures`` the layout and floorplan pictures of this layout.

The places that could rely on the old empty code were read before the patch was written. The model
(``EMPTY_STUB``) and the bench (the reset-state check of ``stub_data`` and 15 directed stub words) did, and
``eco/bench.patch`` changes them. The enable rules, the power script's workloads (``+empty_fixed`` concerns the
hit link's empty slots, not stubs) and the reset check, which looks for unknown outputs and has no expected
values, do not.

On the patched copy, ``make eco-enable-rules`` passed all 10 bench runs with the rule checker bound in, and
``make eco-enable-rules-selftest`` caught all 13 mutants (patches of commit e34b83c, unchanged since).
``make eco-idle-selftest`` ran the patched bench's idle run on the release 1.1 RTL, and it failed as it must:

.. code-block:: text

   idle lines: stub_data lines 15, 14, 13, 12, 9, 8, 7, 6, 3, 2, 1, 0 changed at 833.300 ns after the link came up, 3fc3f to 30ff0
   idle lines: 4689 out_clk edges watched, 4688 stub_data changes
