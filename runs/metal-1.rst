metal-1: a metal-only change onto spare cells of the release 1.3 layout
=======================================================================

``make metal-trial`` on the routed database of the release 1.3 layout (commit 234889a, the layout of signoff-8),
in the main checkout, then ``signoff run signoff/watton_sf_metal.toml`` in its own folder. The trial is not
released. It hands the function of five existing gates to spares of the same cell by wiring alone: each spare's
inputs leave their tie net for the gate's input nets, the gate's loads move to the spare's output, and the gate
stays in place with its output open. The stage picks, for each move, the nearest pair of a free spare in the
unit's own clusters and a gate that one of the unit's cells drives or loads.

.. code-block:: text

   metal trial: spare_ss2_nand2 takes over _65303_ (sg13g2_nand2_1, u_stub_selector), 11.0 um away
   metal trial: spare_ss4_xnor2 takes over _53716_ (sg13g2_xnor2_1, u_stub_selector), 41.3 um away
   metal trial: spare_ss5_nor2 takes over _64028_ (sg13g2_nor2_1, u_stub_selector), 5.2 um away
   metal trial: spare_lr4_nand2 takes over _39922_ (sg13g2_nand2_1, u_latency_ring), 14.3 um away
   metal trial: spare_lr4_a22oi takes over _42825_ (sg13g2_a22oi_1, u_latency_ring), 8.6 um away
   metal trial: 23 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The 23 nets are the moved gates' input and output nets and the six tie nets that lost loads. A comparison of the
two DEFs shows wiring changed on those 23 nets alone, and no other net, cell or fill cell. The changed wires lie
on Metal1 to Metal5 and the vias between them. TopMetal1 and TopMetal2, and every layer below Metal1, are
untouched. The stage writes no GDS, so the metal fill of a real metal-only change, which would be drawn again
around the new wires, was not made.

Sign-off
--------

``signoff run signoff/watton_sf_metal.toml --only logic,routing,goals -j 4`` passed every logic and routing
check and the frozen check, and failed goals on three of the specification's goals whose figures only other
groups measure:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 152 s
   PASS  routing      5 of 5 items passed, 283 s
   ERROR goals        4 of 7 items passed, 0 s
           error bench_cycles_per_crossing: this run measured no figure bench_cycles_per_crossing; ...

With the design, bench and placement groups added, as ``make metal-trial-signoff`` now runs it
(``--out build/signoff/metal-trial``), every item passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  placement    3 of 3 items passed, 131 s
   PASS  crossings    12 of 12 items passed, 151 s
   PASS  frozen       6 of 6 items passed, 246 s
   PASS  routing      5 of 5 items passed, 376 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL watton_sf-metal (not signed off): 11 passed; not run: lock, coverage, mutants, ...

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - frozen: base layers, ports, pins, pin order, outline, clock tree
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals of 0)
   * - nets rerouted
     - 23
   * - equivalence with the synthesized netlist, and with the RTL
     - passed
   * - routing, router violations
     - 5 of 5, 0

Timing, drop, DRC and LVS were not run on the trial.
