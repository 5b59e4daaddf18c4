power-2: workload power on the routed netlist
=============================================

The three workloads of the testbench were simulated on the routed netlist, with the clock tree and every repair
buffer, and the activity was read into the timer with the parasitics extracted from the routed layout at the
typical corner (``make power-routed``). The figures are standard-cell power, macros and pads apart, over a window
of each run that opens 600 crossings after the core reset is released. Annotation reached 100% of the standard
cells' pins in every run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Of full load
     - Limit
     - Flop clock edges per crossing
   * - full_load
     - 18.48
     - 100%
     -
     - 2,430
   * - partial_load
     - 11.45
     - 62.0%
     - 50%
     - 1,177
   * - idle
     - 2.83
     - 15.3%
     - 15%
     - 253

Both ratios still miss, by 12 and 0.3 points. The table is that of the final layout, with the hold ECO, of commit
cb6bd56 and the testbench of commit fe8deef (``build/power_routed/power.tsv``). The layout of commit 9442ead,
without the ECO, gave 62.0% and 15.4%; the breakdown below is of that run.

Changes since power-1
---------------------

The placed estimate (power-1) showed the 512 occupancy flops of the latency ring clocked twice a crossing under
the record gate. They now have a gate for each group of 32 slots, which took the ring from 1,187 to 195 clock edges
a crossing at partial load. The maps, the coincidence registers and the rank registers are gated by 16 positions
instead of 32. The power runs keep the hit lines at their old value through the settle window and send every
empty slot as 255, as an idle link master does; the functional runs still drive the lines unknown there and mix
254 and 255.

Where the power goes
--------------------

Each instance's power was summed by cell kind (a scratch analysis of the same activity, not a committed script):

.. list-table::
   :header-rows: 1

   * - Cells
     - Full load (mW)
     - Partial load (mW)
     - Idle (mW)
   * - flip-flops
     - 7.27
     - 3.61
     - 0.78
   * - clock tree buffers
     - 4.82
     - 3.98
     - 1.23
   * - clock gates
     - 2.67
     - 1.77
     - 0.18
   * - repair and hold buffers
     - 1.82
     - 1.25
     - 0.58
   * - other logic
     - 1.90
     - 1.04
     - 0.26

The flops alone scale as planned: at partial load they take 50% of their full-load power. What keeps partial load
high is the clock tree below the unit gates. A partial-load crossing still has hits, so every unit gate opens each
crossing, and the buffers that carry its clock out to the region and slot gates across the unit toggle as at full
load (about 2.7 mW of the tree). The region gates' own clock pins add most of the rest. The link receiver writes
all 80 bits of a word whatever its slot count, 289 of the 1,177 flop clock edges of a partial-load crossing.

The next steps are to place the region and slot gates beside their unit gate, so that the shared tree is short
and a closed gate stops its whole branch, and to gate the link's FIFO entries and its read register by slot. Both
lower partial load, and the first also full load, which raises the idle share: idle is mostly the root tree, the
output stage and the link staging register, which run in every workload.

Not yet right: the power script builds its simulation with the open simulator directly rather than through the
team's simulator, and a build of the routed netlist with its 516,000 fill cells takes about 15 minutes.
