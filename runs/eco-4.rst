eco-4: metal-only ECO of release 1.4 on the release 1.3 layout, SIGNOFF PASS
============================================================================

Release 1.4 clears ``link_error`` at each status read (Watton-SF interface, Register ring, Status reads). The RTL
and bench changes are patches in ``eco/``, applied to a copy, and the checkout's ``rtl/`` and ``tb/`` stay as in
release 1.3. ``make eco`` ran in the main checkout at commit cb22db2 on the routed database of release 1.3
(the layout of signoff-8, GDS 857acc21), and ``signoff run signoff/watton_sf_eco.toml -j 8 --out
build/signoff/eco-4 --record`` (signoff 1.6d) signed it off in 30 minutes:
``SIGNOFF PASS watton_sf-eco: 30 passed; not applicable: rebuilt, levels, faults, record``. The run wrote the
ECO's rows of ``runs/signoff.csv``, which until then held those of the release 1.2 ECO.

The ECO stage
-------------

The flag's next state was ``link_error | read_fail``, one or2 gate beside the flag, and becomes
``read_fail | (link_error & !transfer_now_q)``. The stage checks that structure, takes the free inverter nearest
to ``transfer_now_q`` and the free mux nearest to the flag, and wires them. Both are on the ungated ``clk`` tree's
registers, so no clock gate or sink changes.

.. code-block:: text

   eco: flag u_core.u_link_receiver.link_error_q$_DFFE_PN0P_, old next state _10712_, read_fail _09500_, strobe u_core.u_config_ring.transfer_now_q
   eco: spare_rr1_inv (sg13g2_inv_1) at (782.2, 1498.8) um, 77.5 um from u_core.u_config_ring.transfer_now_q$_DFF_PN0_
   eco: spare_b02x02_mux2 (sg13g2_mux2_1) at (842.4, 841.0) um, 105.8 um from u_core.u_link_receiver.link_error_q$_DFFE_PN0P_
   eco: 7 nets routed again: _09500_ _10712_ eco_link_error_next eco_status_read_n spare_b02x02_low1 spare_rr1_low0 u_core.u_config_ring.transfer_now_q
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The changed wiring lies on Metal2 to Metal5, so the fill of those four layers was drawn again and the fill of
Metal1, the top metals and the device layers was copied from the released GDS. On Metal5 one density block took a
new pitch, and 27,280 of its tiles moved. Density passed in the whole run.

The first whole run, with ``layers`` under ``[frozen]`` naming Metal1 to Metal5 and their vias, failed frozen on
every one of them, since the command holds the layers named there unchanged: a new via counts on both of its
metals, Metal1 included. The configuration now names the layers that must not change, TopVia1, TopMetal1,
TopVia2 and TopMetal2, and base_layers covers the cells and fill cells. Its record item failed on the area and the
excepted endpoints of the release 1.2 ECO's rows (2% apart), which this run replaced.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       10 of 10 items passed, 336 s
   PASS  slack        63 of 63 items passed, 764 s
   PASS  bench        16 of 16 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1713 s
   PASS  lvs          23 of 23 items passed, 1798 s
   PASS  goals        8 of 8 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-8)
     - Release 1.4 (eco-4)
     - Limit
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     -
     - 7
     - 7, the change's own
   * - setup slack, func and bist, slow corner
     - +0.191 ns
     - +0.191 ns
     - 0
   * - setup slack at a D pin or macro input, func, slow corner
     - +0.635 ns
     - +0.635 ns
     - 0
   * - setup slack, shift, slow corner
     - +7.124 ns
     - +7.124 ns
     - 0
   * - hold slack, worst of all modes and corners
     - +0.062 ns
     - +0.062 ns
     - 0
   * - new path ``transfer_now_q`` to the flag, setup slow and hold fast
     -
     - +5.891 ns and +0.541 ns
     - 0
   * - port skew, ``hit_clk``, slow corner
     - 0.538 ns
     - 0.538 ns
     - 0.75 ns
   * - ``clk`` insertion, slow corner (clock check)
     - 2.803 ns
     - 2.803 ns
     - 3.5 ns
   * - static drop, worst rail (VSS) at full load
     - 5.05 mV
     - 5.05 mV (0.53% at 1.25 times)
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 42.4 mW
     - 42.4 mW
     -
   * - standard cells, full load, partial and idle share
     - 15.088 mW, 54.2%, 12.4%
     - 15.089 mW, 54.2%, 12.4%
     - 50%, 15%
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - clean

The worst func path is still the ``hit_data[16]`` pad to a chain head's scan input (signoff-8). The worst path
that ends at a register's D pin or a macro input runs inside the stub selector, from ``rank_q[414]`` to
``stub_bend_q[1][0]``, with +0.635 ns in both layouts (``make interface-slack``, slow corner). The new path
runs 0.708 ns through the inverter, whose output carries 0.131 pF of wire and slews in 0.824 ns, against the
Liberty limits of 0.3 pF and 2.5 ns:

.. code-block:: text

   Startpoint: u_core.u_config_ring.transfer_now_q$_DFF_PN0_
   Endpoint: u_core.u_link_receiver.link_error_q$_DFFE_PN0P_
      0.131    0.824    0.708    3.818 ^ spare_rr1_inv/Y (sg13g2_inv_1)
      0.019    0.141    0.586    4.404 v spare_b02x02_mux2/X (sg13g2_mux2_1)
                                 5.891   slack (MET)

Own checks of the ECO layout
----------------------------

The checks of ``make eco-own-checks``, each run on its own in the main checkout on the ECO's final netlist or
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, reset check, BIST
     - 18 of 18 chains, 22 of 22 outputs, 6 of 6 macros in both runs
   * - clock check
     - 97.9% of flops gated, ``clk`` insertion 2.803 ns
   * - spare check with the used spares
     - passed: ``spare_rr1_inv`` and ``spare_b02x02_mux2`` used, 790 spares free, every other rule as planned,
       reach 150.9 um
   * - workload power with the patched bench
     - 15.089 mW full load, partial load 54.2% (missed, listed in ``signoff/pending``), idle 12.4%, idle pads
       2.871 mW
   * - views
     - 13 of 13, the scan chain order among them
   * - masks (``make eco-masks``)
     - passed: Via1 to Via4 and Metal2 to Metal5 with their fill differ, every other layer is the same

The bench's ``status_clear`` run passes on the patched RTL and fails on the release 1.3 RTL
(``make eco-bench-selftest``):

.. code-block:: text

   check failed [status_clear] status loaded at 66705.628 ns with no link error since the previous read: link_error 1, expected 0
   BENCH FAIL: status_clear(11) status(3) readout(4)

Not run here: the kit's extra DRC rules, which ran apart (run record drc-extra-5), test patterns for the scan
chains, and timing of the change in test mode beyond the shift mode that the whole run times.
