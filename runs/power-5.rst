power-5: workload power on the routed netlist of the final layout
=================================================================

The final layout (commit a9b66df for the RTL and the flow) adds gates of their own to the read register's slot
bits, and holds the root gates beside the root once they are legal, as the banks are. It was routed, given the
hold ECO, fill and the GDS, and measured as in power-4 (``make power-routed``, typical corner, extracted
parasitics, 100% of the standard-cell pins annotated). The bench is that of commit 6ab8758, whose workloads
drive the same traffic as before.

.. list-table::
   :header-rows: 1

   * - Workload
     - power-2 (cb6bd56)
     - power-4 (c2c37e3)
     - power-5 (a9b66df)
     - Limit
     - Flop clock edges a crossing, power-5
   * - full_load
     - 18.48
     - 15.45
     - 15.80
     -
     - 2,454
   * - partial_load
     - 11.45 (62.0%)
     - 8.73 (56.5%)
     - 8.94 (56.6%)
     - 50%
     - 1,101
   * - idle
     - 2.83 (15.3%)
     - 2.20 (14.2%)
     - 2.34 (14.8%)
     - 15%
     - 219

Standard cells in mW, macros and pads apart; each ratio is of the full-load figure of its own run. The macros
take 1.06, 0.90 and 0.01 mW and the pads about 32 to 37 mW in the three workloads (``doc/power_table.rst``).

.. list-table::
   :header-rows: 1

   * - Cells (mW), power-5
     - Full load
     - Partial load
     - Idle
   * - flip-flops
     - 7.28
     - 3.47
     - 0.63
   * - clock gates
     - 0.75
     - 0.57
     - 0.08
   * - clock tree buffers
     - 3.64
     - 2.40
     - 1.04
   * - repair and hold buffers
     - 1.95
     - 1.33
     - 0.42
   * - other logic
     - 2.18
     - 1.16
     - 0.18

The read register's slot gates took the link receiver from 261 to 212 flop edges a partial-load crossing, and the
partial-load share of flop edges from 46.9% to 44.9%. Holding the root gates at the root did not pay: the tree
above every gate grew from 66 cells and 0.71 mW to 86 cells and 0.83 mW, mostly small buffers that the tree
builder added to balance the short paths at the root against the branches that now start there. Idle therefore
rose from 14.2% to 14.8%, still within its limit, and partial load stayed at 56.6%.

Partial load is the third attempt that misses, after the banked structure (power-3, power-4) and the slot gates of
the link receiver. What limits it is the floor that every workload carries, 2.34 mW or 14.8% of full load: the
tree above the gates (0.83 mW, the trunk, the root and its arms to the link receiver's read side, to the
forwarded-clock taps and to the banks), the output stages, whose lines carry the two idle halves in turn, the
link receiver's ungated read side and staging flags, and the phase counter. Above that floor, partial load takes
49% of what full load takes, against 39% of its flop clock edges, because the feeds from the root gates to their
banks and the repair buffers scale less than the flops. For 50% the part above the floor would have to fall to 41%
of full load's with this floor, or the floor to about 2% of full load with the present scaling. The ratio stays
open in ``signoff/pending`` with this figure.

Not run here: a placed estimate of the held root gates before routing; power-3 judged only the steps before.
