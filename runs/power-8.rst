power-8: routed power of the release 1.1 changes, with and without the stage gates
==================================================================================

Two layouts were built with ``make final`` and measured with ``make power-routed`` (routed netlist, parasitics
extracted from the routed layout, typical corner, as in power-5 and power-6):

- commit 8ab2e0f, which holds the five power changes after power-6 (staging register by slot, stub selector
  without its S7 valid flag, ring address held, record and derandomizer phase only with their gates open, ring
  write from S7), built with ``FLOW_CORES=8``;
- commit 3f91fa3, the same with the root gates of the hit-map builder, the coincidence array and the stub selector
  split by stage, built with ``FLOW_CORES=6``.

Figures in mW of standard-cell power; the ratios are of full load.

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load
     - Partial load
     - Idle
     - Partial, idle
   * - release 1.0 (power-6)
     - 15.796
     - 8.938
     - 2.339
     - 56.6%, 14.8%
   * - 8ab2e0f
     - 15.477
     - 8.625
     - 2.156
     - 55.7%, 13.9%
   * - 3f91fa3, stage gates
     - 15.173
     - 8.303
     - 2.083
     - 54.7%, 13.7%

Full-load power fell with both, and idle stayed under its 15%. The stage gates take 0.32 mW from partial load and
0.30 mW from full load. In the three split units the tree buffers and clock gates together fell from 1.163 to
0.998 mW at partial load and from 2.187 to 2.035 mW at full load, since each bank gate is now clocked once a
crossing. In idle they rose from 0.130 to 0.173 mW, the cost of the three more root gates on the free-running root.

.. list-table::
   :header-rows: 1

   * - Unit, all kinds
     - 8ab2e0f full, partial, idle
     - 3f91fa3 full, partial, idle
   * - hit-map builder
     - 2.110, 0.979, 0.023
     - 2.030, 0.902, 0.009
   * - coincidence array
     - 4.334, 1.582, 0.008
     - 4.279, 1.516, 0.046
   * - stub selector
     - 1.798, 1.075, 0.385
     - 1.821, 1.066, 0.430
   * - link receiver
     - 3.477, 2.347, 0.572
     - 3.426, 2.287, 0.504
   * - latency ring
     - 2.640, 1.606, 0.162
     - 2.594, 1.581, 0.175

The account of 3f91fa3 is in ``runs/power-8/``, written by ``make power-account-record POWER_DOC_RUN=power-8``.

Items of the design review
--------------------------

- Hold on the staging slot gates (D1). The link inputs carry 485 hold cells in 8ab2e0f and 564 in 3f91fa3, against
  527 in release 1.0. The new gates added none that the scatter between layouts does not cover. ``clk`` insertion
  is 2.97 ns in both (``make clock-check``), ``hit_clk`` insertion 1.56 and 1.60 ns at the typical corner.
- Staging edges (D3). ``stage_high_q`` takes 9.33 of its 35 clock edges a partial crossing; the five slot flags
  take 5, so the saving is about 21 flop edges, or 16 with the five slot gates' own clock pins.
- Bank placement of the split gates (review S3). The mean distance from a root gate to the gates of its bank is
  26 to 35 um for the six stage gates of 3f91fa3, against 30 to 42 um for the three unit gates of 8ab2e0f; the two
  banks of a pair did not land on each other.
- Setup at the slow corner after the final stage is 0.81 ns in 8ab2e0f and 0.30 ns in 3f91fa3, with no hold miss
  at the typical corner. The paths from S7 to the ring macros (D8) are judged by the sign-off run.

What still limits the ratio
---------------------------

Fitting each unit's figures to a cost that every non-empty crossing pays plus one that scales with the 30% of slots
that carry hits gives, for 3f91fa3, 3.28 mW of fixed cost a crossing against 9.81 mW that scales. A ratio of 50%
needs idle plus the fixed cost under 0.4 times the scaling part, 3.93 mW against the 5.36 mW measured, so about
1.4 mW more would have to go from what idle and every non-empty crossing pay. The largest shares are the link
receiver (1.30 mW, its flops and the hold and repair buffers on the link inputs) and the latency ring (0.97 mW, its
write at every non-empty crossing). The shared tree above the root gates takes 0.48 mW in every workload.

Not run here: a sign-off run or ``make finish`` of either layout; those follow on the release commit.
