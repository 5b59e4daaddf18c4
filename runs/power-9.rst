power-9: what keeps partial load over half of full load, and two changes not taken
=================================================================================

Partial load is under 50% of full load when it is under half of full load's power. In the layout of 3f91fa3
(power-8) it is 0.71 mW over that mark (8.303 against 7.587 mW). Per-instance power of the three workloads
(``sta::instance_power`` on the routed netlist with the same activity files as ``make power-routed``), summed by
register or cell group, shows where that excess lies. A group that idle also pays counts half its idle power
against the ratio. The largest groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Full, partial, idle (mW)
     - Partial over half of full (mW)
   * - leaf buffers of the clock tree
     - 192
     - 0.551, 0.516, 0.354
     - 0.240
   * - setup rebuffering inverters and buffers
     - 5,842
     - 1.018, 0.679, 0.185
     - 0.170
   * - upper tree buffers
     - 105
     - 0.403, 0.361, 0.273
     - 0.159
   * - slot flags and slot gates of the link FIFO entries
     - 160
     - 0.033, 0.204, 0.000
     - 0.187
   * - stub output stage (``stub_rise_q``, ``stub_fall_q``)
     - 36
     - 0.171, 0.178, 0.184
     - 0.093
   * - occupancy map of the latency ring
     - 512
     - 0.057, 0.057, 0.001
     - 0.028
   * - hold delay cells on the link inputs
     - 586
     - 0.437, 0.252, 0.001
     - 0.034

The clock tree above the gates runs at every clock in every workload. The root net has 59 sinks: 20 clock gates
near the core centre, the two test-mode clock multiplexers, and 37 free-running flops of the link receiver's read
control, the synchronizers, the phase counter, the ``out_clk`` divider and the ring's falling-edge stage, spread
from the south-west corner of the core to its east edge. The root net's tree alone takes 0.77 mW in idle. The FIFO entries' slot flags and slot gates take the second half's flags
straight from the pads, where they change at both link edges in partial load and never at full load. The rest is
spread over many small groups.

Change 1: clock tree buffers limited to the two smallest sizes
--------------------------------------------------------------

``runs/power-9/tree_buffers.patch`` on c46e4ed (``CTS_BUF_LIST``), ``make final FLOW_CORES=4`` and
``make power-routed``: full load 15.701 mW, partial 8.798 mW (56.0%), idle 2.353 mW, and ``clk`` insertion 2.76 ns
at the typical corner against 1.92 ns. Smaller buffers took more levels, so the tree took more power in every
workload. Not taken.

Change 2: slot flags of the FIFO entries masked by the write select
-------------------------------------------------------------------

``runs/power-9/fifo_entry_flags.patch`` on c46e4ed: each entry takes its slot flags through
``write_slot_empty | {10{!write_select[entry]}}``, for its flag register and its slot gates, so that only the
entry being written sees the flags that the pads move. ``make final FLOW_CORES=4`` and ``make power-routed``: full
load 15.061 mW, partial 8.122 mW (53.9%), idle 2.074 mW (13.8%). By cell group, though, the flags and slot gates
fell from 0.204 to 0.077 mW at partial load and rose from 0.033 to 0.091 mW at full load, and the 80 new gates
take a share of both; the review of the change counted pin toggles in simulation and put its effect at about
0.06 mW less at partial load and 0.04 mW more at full load. The rest of the 0.18 mW fall at partial load is the
scatter between two layouts, which is about 0.1 mW here. The change raises full-load power and its gain is under
what a routed run resolves, so it is not taken into release 1.1. A mask to "not empty" would leave full load
unchanged and save about 0.05 mW; it was not built.

Not run: a sign-off run of either change.
