eco-2: ECO with the buffered routes of release 1.1 kept, SIGNOFF PASS, full load still above release 1.1
=========================================================================================================

After eco-1 the cone patch reconnects a changed endpoint upstream of the buffers that drive it alone, and the
ECO stage holds the cells and the unchanged nets of release 1.1 while it repairs, so that only new nets and nets
that gained or lost pins can be buffered (commit 2656f83). ``make eco`` on the routed database of signoff-7 and
``signoff run signoff/watton_sf_eco.toml -j 8 --record --out build/signoff/eco-2`` ended
``SIGNOFF PASS watton_sf-eco: 30 passed``, with the goals of 2656f83 (8 of 8).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.1)
     - eco-1
     - eco-2
   * - setup slack, func and bist, slow corner
     - +0.261 ns
     - +0.257 ns
     - +0.260 ns
   * - hold slack, worst of all modes and corners
     - +0.058 ns
     - +0.059 ns
     - +0.059 ns
   * - cells added by the patch and the repairs, removed
     -
     - 86 and 468, 95
     - 86 and 90, 66
   * - nets rerouted (frozen figure)
     -
     - 1,719
     - 797
   * - placed cells' area
     - 842,248 um2
     - 846,147 um2
     - 843,359 um2
   * - full-load standard-cell power, routed
     - 15.042 mW
     - 15.128 mW
     - 15.104 mW
   * - partial load, idle, of full load
     - 55.1%, 14.1%
     - 54.5%, 12.2%
     - 54.5%, 12.2%
   * - static drop, worst rail (VSS), full load
     - 5.01 mV, 0.42%
     -
     - 5.02 mV, 0.42%

Full-load power still stood 0.062 mW above release 1.1, 0.056 mW of it in the stub selector: 0.020 mW in the new
gates and 0.033 mW in repair buffers. Of the 52 changed endpoints, 16 take the exact complement of their old
value, because their bit of the idle pattern went from 0 to 1 and nothing else changed in them: the rising stub
registers of bits 0 to 3 and 12 to 15 and the 8 stub pads of those bits. The patch had copied a cone for each.
The old driver of each is an exclusive OR or NOR that drives it alone, and it now gets that gate's twin in the
same place (run record eco-3). The falling registers of the same bits also carry changed bends, so they keep
their cones.

The own checks of ``make eco-own-checks`` passed on this layout but for the partial-load ratio, which stays open
as in release 1.1: scan shift 18 of 18, reset check 22 of 22, BIST 6 of 6, clock check 97.9% and 2.877 ns,
views 12 of 12. The idle run of the power simulation watched 4,689 ``out_clk`` edges with no ``stub_data``
change.
