power-4: workload power on the routed netlist of the banked clock structure
===========================================================================

The layout of commit c2c37e3 (the clock structure of power-3 step B, with the stub output change reverted) was
taken through routing, the hold ECO, fill and the GDS, and the three workloads were simulated on its routed
netlist and timed with the parasitics extracted at the typical corner (``make power-routed``, output in
``build/power_routed``). Annotation reached 100% of the standard-cell pins in every run. Figures are
standard-cell power in mW, macros and pads apart.

.. list-table::
   :header-rows: 1

   * - Workload
     - power-2 (cb6bd56)
     - power-4 (c2c37e3)
     - Of full load, power-4
     - Limit
     - Flop clock edges a crossing, power-4
   * - full_load
     - 18.48
     - 15.45
     - 100%
     -
     - 2,454
   * - partial_load
     - 11.45 (62.0%)
     - 8.73
     - 56.5%
     - 50%
     - 1,150
   * - idle
     - 2.83 (15.3%)
     - 2.20
     - 14.2%
     - 15%
     - 219

Idle now meets its limit. Partial load is 5.5 points lower and still misses. Full load is 3.03 mW lower.

.. list-table::
   :header-rows: 1

   * - Cells (mW)
     - Full load
     - Partial load
     - Idle
   * - flip-flops
     - 7.30
     - 3.48
     - 0.63
   * - clock gates
     - 0.68
     - 0.55
     - 0.08
   * - clock tree buffers
     - 3.42
     - 2.27
     - 0.91
   * - repair and hold buffers
     - 1.92
     - 1.30
     - 0.43
   * - other logic
     - 2.14
     - 1.14
     - 0.15

Of the tree, the part above every gate takes 0.71 mW in all three workloads. Between the root gates and their
banks the tree takes 0.80 mW at full load and 0.72 mW at partial load, because an open root gate still drives a
bank of 30 to 45 gates through about four levels of buffers under the fanout limit of 8. Below the banks the
branches take 1.90 and 0.83 mW, 44% at partial load, close to the share of flop edges. The link receiver takes
261 flop edges a crossing at partial load against 310 at full load, since the read register's upper slot bits
had no gate of their own (fixed for power-5).

Not run here: the whole sign-off run on this layout. It was stopped after its crossings check failed on the
renamed FIFO entry registers (see signoff-4).
