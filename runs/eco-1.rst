eco-1: first ECO of release 1.2, SIGNOFF PASS with full-load power risen
=========================================================================

The ECO of release 1.2 (empty stub code 12'hFFF) was built with ``make eco`` on the routed database of release
1.1 (layout of commit cd2b330, the database of signoff-7) and the parasitics of signoff-7, at commit 9272607 with
the frozen table and goals of 01d04f4. The patched RTL was synthesized with the script of release 1.1, and the
cone patch compared 15,296 endpoints, of which 52 had changed: 12 rising and 12 falling stub registers, 8
``stub_data`` pads behind their scan muxes, 12 data inputs of ring banks 2 and 3 and 12 of derandomizer bank 1.
``signoff run signoff/watton_sf_eco.toml -j 8 --record --out build/signoff/eco-1`` ended
``SIGNOFF PASS watton_sf-eco: 30 passed``, and wrote the first figures of ``watton_sf-eco`` to
``runs/signoff.csv``.

Three partial runs (``--only slack,electrical,equiv,frozen``) came before it. In the first, the patch had taken
over nets of the routed netlist by their values on random patterns alone, and sign-off's equivalence check found
five stub registers (``stub_rise_q[2]``, ``[7]``, ``[8]``, ``[9]`` and ``[14]``) whose next states differed. The
one-hot rank registers leave the position encoder's wide OR terms near all ones under random values. Patterns of
eight densities and a SAT proof of each taken-over net fixed it (116 proved, 66 refuted). In the second, the
timing repair had read the sign-off parasitics also for the nets that had gained pins, and sign-off read setup
2.02 ns short on ``rank_q[157]`` to ``stub_rise_q[8]``. Those nets are now estimated from placement. In the third,
the repair had resized cells of release 1.1, which detailed placement then moved (16 ``placement`` changes in
the frozen check). Cells of release 1.1 are now held as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.1)
     - eco-1
   * - setup slack, func and bist, slow corner
     - +0.261 ns
     - +0.257 ns
   * - hold slack, worst of all modes and corners
     - +0.058 ns
     - +0.059 ns
   * - cells added, removed, resized, moved
     -
     - 554, 95, 0, 0
   * - nets rerouted (frozen figure)
     -
     - 1,719
   * - placed cells' area
     - 842,248 um2
     - 846,147 um2
   * - full-load standard-cell power, routed
     - 15.042 mW
     - 15.128 mW
   * - partial load, idle, of full load
     - 55.1%, 14.1%
     - 54.5%, 12.2%
   * - pad power in idle
     - 37.16 mW
     - 2.87 mW

Full-load power rose by 0.086 mW, against the ECO's own target that it must not rise. The power account by unit
puts 0.083 mW of it in the stub selector, 0.066 mW of that in repair buffers. The setup repair, free to buffer
every net on the paths into the new logic, had added 443 buffers for 17 endpoints, most of them on nets of
release 1.1 that switch at every full-load crossing.

The fix followed in commit 2656f83 (run record eco-2). A changed endpoint is reconnected upstream of the buffers
that drive it alone, so the buffered routes of release 1.1 carry the new values, and the repair may change only
new nets and nets that gained or lost pins.

Not run on this layout: ``make eco-own-checks`` ran its scan shift (18 of 18), reset check (22 of 22), BIST (6
of 6) and clock check (97.9%, 2.878 ns); the power run above failed on the partial-load ratio, as release 1.1
does, and the views ran. The kit's extra DRC rules were started on this GDS (run record eco-2).
