eco-5: metal-only ECO of release 1.6 on the release 1.4 layout, SIGNOFF PASS
============================================================================

Release 1.6 writes a crossing into the latency ring only if ``traffic_hold`` was 0 and no BIST run was in
progress in the crossing's own S2 slot. Up to release 1.4 the write read ``traffic_hold`` two slots later, at the
write itself: ``ring_write = phase 2 && record_valid_q && !traffic_hold && !bist_select``, where
``record_valid_q`` holds the crossing of two slots before and ``traffic_hold`` the configuration copy of the
current slot. A hold therefore lost the records of the two crossings taken just before it, and its release
wrote the two crossings taken just before the release, so that triggers 512 crossings later on them gave empty
events and records the wrong way round. The occupancy update follows the write, so the skipped slots were also
marked empty.

The change (``eco/traffic_hold_rtl.patch``) takes ``!traffic_hold && !bist_select`` into the entry flag at S2,
beside the crossing's other settings, and leaves the write only its ``!bist_select``, so that no macro sees a
functional access while a BIST run owns it. Every other configuration field that a stage after S2 reads was
looked for the same cause: the window half-width is carried with the crossing from S2 (``window_q``,
``map_window_q``), the region offsets are applied at S2 and stored in the corrected positions, the read phase
fields act before S1, and the trigger decision reads ``traffic_hold`` in the trigger's own slot. None needed a
change.

``make eco`` ran in the main checkout at commit 70caf9b: first the step of release 1.4 on the routed database of
release 1.3 (the layout of signoff-8, GDS 857acc21), whose database came out byte for byte as before (DEF of the
database c41d3b81 both ways), then the step of release 1.6 on it. ``signoff run signoff/watton_sf_eco.toml -j 8
--out build/signoff/eco-5`` (signoff 1.6d) signed it off in 23 minutes:
``SIGNOFF PASS watton_sf-eco: 31 passed; not applicable: rebuilt, levels, faults``. Its record item passed
against the rows of eco-4, which this run did not replace.

The ECO stage
-------------

The entry flag's next state is one a21o, ``(Q & hold) | load``, where the load term is ``phase 2 &
crossing_hit``. The trigger path's free term ``!traffic_hold & !bist_select`` is already one nor2, which fed the
ring write's nand2 and the trigger accept. The stage checks that structure, takes the free mux nearest to the
flag, and wires it as ``free ? load : 0`` with its A0 left on the tie net. The ring write's nand2 takes an inverter
of ``bist_select_q`` that the netlist already had.

.. code-block:: text

   eco: entry next state _42313_, load _05124_, free _01942_, ring write _34278_, !bist_select _02205_
   eco: spare_b02x06_mux2 (sg13g2_mux2_1) at (841.4, 1634.8) um, 79.5 um from u_core.u_latency_ring.entry_valid_q$_DFFE_PN0P_
   eco: 5 nets routed again: _01942_ _02205_ _05124_ eco_entry_valid_next spare_b02x06_low1
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       10 of 10 items passed, 211 s
   PASS  slack        63 of 63 items passed, 486 s
   PASS  bench        17 of 17 items passed, 691 s
   PASS  rtl          6 of 6 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  lvs          23 of 23 items passed, 1372 s
   PASS  goals        8 of 8 items passed, 0 s

The mutant bars gave 28 of 30 and 17 of 20. The survivors in ``mutants.csv`` are 11, 21, 91, 93 and 95, and none
lies in the changed lines. The README and run record mutants-2 discuss 11, 21 and 91. Mutants 93 (a slot's hit
term in the latency ring's ``slot_hit``) and 95 (``derand_capture`` stuck at 1) were not traced in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (eco-4)
     - Release 1.6 (eco-5)
     - Limit
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted against release 1.3
     - 7
     - 12
     - 12, the changes' own
   * - setup slack, func and bist, slow corner
     - +0.191 ns
     - +0.191 ns
     - 0
   * - hold slack, worst of all modes and corners
     - +0.062 ns
     - +0.062 ns
     - 0
   * - through the new mux to ``entry_valid_q``, setup slow and hold fast
     -
     - +2.003 ns and +0.489 ns
     - 0
   * - through the ring write's nand2, setup slow and hold fast
     -
     - +2.965 ns and +0.380 ns
     - 0
   * - static drop, worst rail (VSS) at full load
     - 5.05 mV
     - 5.05 mV (0.53% at 1.25 times)
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 42.4 mW
     - 42.4 mW
     -
   * - standard cells, full load, partial and idle share
     - 15.089 mW, 54.2%, 12.4%
     - 15.092 mW, 54.2%, 12.4%
     - 50%, 15%
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - clean

The new slacks come from ``make path-slack SLACK_RUN=build/signoff/eco-5 SLACK_PINS="spare_b02x06_mux2/X
_34278_/Y"``. The slowest path through the mux starts at the link receiver's ``word_empty_q``, and the load term's
inverter now drives the entry gate's clock gate and the mux, 0.143 pF with a slew of 0.727 ns, inside the
Liberty limits that the electrical check holds:

.. code-block:: text

      0.143    0.727    0.625    7.468 v _37459_/Y (sg13g2_inv_1)
      0.016    0.140    0.488    7.956 v spare_b02x06_mux2/X (sg13g2_mux2_1)
      0.003    0.045    0.211    8.167 v _42313_/X (sg13g2_a21o_1)
                                 2.003   slack (MET)

The nand2's new input from ``bist_select_q`` is held constant by case analysis in every mode's constraints, as
the free term's was, so no mode times it. ``make interface-slack`` gave every interface of eco-4 within 1 ps.

Masks
-----

An XOR of the final GDS with that of release 1.4, rebuilt by ``make eco`` in a clean checkout of 2e7cd70 (GDS
a1954e1c), with ``make mask-diff MASK_BASE=<that GDS> MASK_NEW=build/eco/final/watton_sf.gds``:

.. code-block:: text

   masks that differ: Metal2 (10/0 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0 30/22), Via3 (49/0), Metal4 (50/0 50/22), Via4 (66/0), Metal5 (67/0 67/22)
   PASS every difference is on a metal or via layer

The final GDS has sha256 4d652433. Against release 1.3, ``make eco-masks`` lists the same layers.

Bench
-----

The bench's new ``hold_switch`` run measures the transfer delay of a load with a window change, fills the ring,
switches ``traffic_hold`` on with the window from 5 to 2 and off again with the window back to 5, so that every
crossing's stub word shows which setting it took, and triggers every crossing from four before to four after
each switch and again 512 crossings later. It checks that each switch fell inside its triggers and that no
read-back trigger was dropped. The second load follows the first as soon as a ring shift allows, 339 crossings
later. On the release 1.6 RTL it passes (27 events checked, 9 of them empty, and the 9 triggers under the hold
dropped). On the release 1.4 RTL (``make eco-bench-selftest``) it fails on exactly the four read-backs:

.. code-block:: text

   check failed [readout] event for the trigger at slot 2194 after release:
       expected code b le 0 dr 0 em 0 count 11 id 1680 stubs {0c4 fff fff} centroids 0cfefeff10fefffefffe
       seen     code b le 0 dr 0 em 1 count 11 id 1680 stubs {fff fff fff} centroids ffffffffffffffffffff
   BENCH FAIL: readout(4)

Slots 2194 and 2195 read the two crossings before the hold, and slots 2533 and 2534 the two before its release.
With seeds 1 to 12 the run passed on the release 1.6 RTL and failed with the same four misses on the release 1.4
RTL. The self-test stops, as it should, when the run passes on its RTL (a copy with the release 1.6 latency ring
in place of the release 1.4 one). Every bench run passed with the specification's enable rules bound in on the
patched copy (``make enable-rules RULES_DESIGN=eco/design.json``, 12 of 12).

The runs ``ring_config`` and ``random`` switch the hold with no window change, so the model cannot tell which
crossings took it and accepts either outcome around a switch. That is why they passed on the earlier RTL.

Own checks of the ECO layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, reset check, BIST
     - 18 of 18 chains, 22 of 22 outputs, 6 of 6 macros
   * - clock check
     - 97.9% of flops gated, ``clk`` insertion 2.803 ns
   * - spare check with the used spares
     - passed: ``spare_rr1_inv``, ``spare_b02x02_mux2`` and ``spare_b02x06_mux2`` used, every other rule as
       planned, reach 150.9 um
   * - workload power
     - 15.092 mW full load, partial load 54.2% (missed, listed in ``signoff/pending``), idle 12.4%, idle pads
       2.871 mW
   * - stuck-at patterns (``make atpg``)
     - 96.59% test coverage, 89.31% fault coverage, 5,545 capture and 12 reset patterns after the chain test, 67 s
       at 8 threads
   * - views
     - 15 of 15, the STIL file and its coverage report among them
   * - masks against release 1.3 (``make eco-masks``)
     - passed: Via1 to Via4 and Metal2 to Metal5 with their fill differ
   * - pattern check, every pattern serially
     - chain test and 5,557 patterns, 2,101,299 vectors, 0 mismatches; directly, 36,135,600 bits, 0 mismatches;
       200 of 200 injected faults detected
   * - redundancy proof
     - 657 of 657 faults proved redundant

Not run here: the kit's extra DRC rules, the pattern check with delays, and timing of the change in test mode
beyond the shift mode that the whole run times. Reasoned and not run: the bench's model decides whether a crossing
was written from ``traffic_hold`` alone. A crossing taken during a BIST run after the hold's release is not
written by the RTL, and a trigger on it after the run gives an empty event where the model would expect a record.
No bench run makes that case. A crossing taken just before a hold with which a BIST run starts at once reaches the
write during the run and is dropped, but the run clears the occupancy map when it ends, and triggers during the
run are dropped, so no event shows it.
