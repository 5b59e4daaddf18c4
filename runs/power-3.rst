power-3: the clock structure and the link receiver, judged on the placed design
===============================================================================

The changes that follow power-2 were judged on the design after the clock tree is built (``4_cts``), with
placement parasitics, the typical corner and the activity of the three workloads of the testbench simulated on
the netlist of that stage (``make power POWER_NETLIST=... POWER_DB=.../4_cts.odb POWER_CLOCK_TREE=1``). The
baseline is the layout of commit cb6bd56 (the power-2 layout) rebuilt to the same stage. The figures are
standard-cell power in mW; full load is given beside each ratio. These estimates read about a point higher than
the routed figures with extracted parasitics (cb6bd56: 16.2% placed against 15.3% routed for idle).

.. list-table::
   :header-rows: 1

   * - Step
     - Full load
     - Partial load
     - Idle
     - Flop clock edges a crossing (full, partial, idle)
   * - baseline, commit cb6bd56
     - 19.27
     - 12.08 (62.7%)
     - 3.12 (16.2%)
     - 2,430, 1,177, 253
   * - A: one gate per enable in banks, link receiver gated by slot, unit phase held (e87ef72, 89463ff)
     - 16.38
     - 9.44 (57.6%)
     - 2.64 (16.1%)
     - 2,451, 1,149, 219
   * - B: A with gates of their own for the two SRAM rows and output stages loaded on a change (85c2d0e,
       c115ee7)
     - 16.26
     - 9.41 (57.9%)
     - 2.66 (16.4%)
     - 2,490, 1,186, 255

By kind (mW, full / partial / idle):

.. list-table::
   :header-rows: 1

   * - Cells
     - Baseline
     - A
     - B
   * - flip-flops
     - 7.47 / 3.61 / 0.67
     - 7.47 / 3.58 / 0.67
     - 7.51 / 3.58 / 0.69
   * - clock gates
     - 2.69 / 1.78 / 0.18
     - 0.69 / 0.55 / 0.09
     - 0.68 / 0.55 / 0.07
   * - clock tree buffers
     - 5.20 / 4.29 / 1.41
     - 3.97 / 2.72 / 1.26
     - 3.73 / 2.54 / 1.12
   * - repair and hold buffers
     - 2.13 / 1.45 / 0.69
     - 1.96 / 1.36 / 0.46
     - 2.05 / 1.48 / 0.56
   * - other logic
     - 1.78 / 0.94 / 0.16
     - 2.29 / 1.23 / 0.17
     - 2.30 / 1.26 / 0.23

Step A folded the 1,000 gates that synthesis had split off each enable into about 140, and put them in banks
beside the root gates. The gates' own clock pins fell from 2.69 to 0.69 mW at full load, and the tree below the
unit gates from 2.50 to 0.88 mW, since an open unit gate now clocks only the short wiring to its bank. Holding the
phase of the region logic while its unit gate is shut took the repair buffers of idle from 0.69 to 0.46 mW, as
they sat on the decoded phase. The link receiver saved only 28 flop edges a crossing at partial load, since a
partial-load word still has a hit in most slots of its first half, and its slot flags cost 21 more at full load.

Step B took the SRAM rows off the ungated tree (tree buffers 1.26 to 1.12 mW in idle), but the output-stage
change raised the stub selector's idle clock edges from 42 to 78 a crossing. The stub lines carry the upper and
the lower idle half in turn, so their registers change at every output edge, and synthesis no longer gated all
of them. That part was reverted (80186ac); the readout stage, whose idle lines stand still, keeps it.

Where partial load stands
-------------------------

Idle is the floor that every workload carries: the ungated root tree (0.91 mW, the trunk, the root, the arms to
the link receiver's read side in the south-west, to the forwarded-clock taps in the east and to the banks), the
link receiver, the phase counter and the output stage. With that floor at about 16% of full load, partial load
can reach 50% only if the rest of it scales well below the partial-load share of flop clock edges, which the
workloads themselves set at 42% of the full-load edges above idle. The placed estimate keeps the rest at 49% to
55% of its full-load value, so partial load stays near 58% on this structure.

Not run here: the routed netlist of these steps (power-4 is the routed record of the final layout).
