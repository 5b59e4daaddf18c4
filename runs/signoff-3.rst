signoff-3: third whole sign-off run, SIGNOFF PASS
=================================================

The third whole run was made on the final layout of commit cb6bd56 (with the shift-mode hold ECO), the RTL of
commit 9442ead and the testbench of commit fe8deef, with the configuration of commit 50399cb:
``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/whole-3 --record``. It took 47 minutes and ended
``SIGNOFF PASS watton_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The kit's extra
DRC rules were left out, as at a release; they were last run, and partly, on the layout of signoff-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func and bist, slow corner
     - +0.599 ns
     - 0
   * - setup slack, shift, slow corner
     - +6.695 ns
     - 0
   * - hold slack, worst of all modes and corners (func and shift, fast)
     - +0.065 ns
     - 0
   * - clock latency, mean at the registers
     - 2.290 ns
     -
   * - static drop, worst rail (VSS) at full load
     - 5.62 mV, 0.47%
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 46.8 mW
     -
   * - placed cells, cell area, utilization
     - 49,225, 853,955 um2, 39.9%
     -
   * - signal wire length
     - 3.72 m
     -
   * - mutants, all modules and control
     - both bars passed
     - 26 of 30, 14 of 20
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - clean

Own checks of the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - 18 of 18 chains of 371 or 372 flops
   * - four-state reset check, final netlist
     - 22 of 22 control outputs known
   * - BIST, final netlist
     - all six macros pass, both runs
   * - gated-flop share and clk insertion, routed database
     - 97.4%, 2.734 ns at the slow corner
   * - IR maps, from this run's drop data
     - VDD 5.09 mV, VSS 5.62 mV worst (``doc/ir_map_vdd.png``, ``doc/ir_map_vss.png``)
   * - hand-off views
     - 12 of 12 views pass their check
   * - workload power (power-2)
     - partial load 62.0%, idle 15.3% of full load: both miss, listed in ``signoff/pending``

Power ratios are not part of the sign-off command's checks, so the SIGNOFF PASS stands beside these two open
targets.
