power-6: where partial-load power goes, by unit, register and repair buffer
========================================================================

The power script now also writes, for each workload, the standard-cell power by unit and cell kind, the clock
edges of every register, and every repair and hold buffer with the cell or registers behind the net that it
buffers, why it went in, how often its output switches and its power (``scripts/power/account.tcl``).
``scripts/power/account.py`` puts the three workloads side by side. ``make power-routed`` ran on the release 1.0
layout (the layout of commit 2d27881, built again at 597d52e, whose RTL and flow are the same) with the scripts of
this commit: routed netlist, extracted parasitics, typical corner, as in power-5, and the same figures: full load
15.80 mW, partial load 8.94 mW (56.6%), idle 2.34 mW (14.8%).

The tables are in ``runs/power-6/``, written by ``make power-account-record POWER_DOC_RUN=power-6`` from that run:
``units.tsv``, ``registers.tsv``, ``buffers.tsv`` (all 9,183 repair and hold buffers) and ``reasons.tsv``.

Units
-----

A register or macro belongs to the unit in its name; every other cell, gates and tree buffers too, to the unit that
more than half of its loads reach ("shared" where none does, as on the tree above the root gates).

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load (mW)
     - Partial load
     - Idle
     - Partial above idle, of full above idle
   * - coincidence array
     - 4.284
     - 1.540
     - 0.008
     - 35.8%
   * - link receiver
     - 3.453
     - 2.423
     - 0.617
     - 63.7%
   * - latency ring
     - 3.061
     - 1.915
     - 0.366
     - 57.5%
   * - hit-map builder
     - 2.160
     - 1.017
     - 0.018
     - 46.7%
   * - stub selector
     - 1.824
     - 1.078
     - 0.387
     - 48.1%
   * - shared clock tree and enables
     - 0.542
     - 0.498
     - 0.470
     -
   * - phase counter, clock and reset, configuration, pads, BIST
     - 0.471
     - 0.467
     - 0.473
     -

What the ratio needs
--------------------

Split each workload's power into a part paid in every workload (idle, 2.34 mW), a part paid by every non-empty
crossing whatever its hits, and a part in proportion to the hits (a partial crossing carries 3 of 10 slots). The
three workloads then give 3.66 mW for the second part and 9.80 mW for the third. A ratio of 50% needs the first two
together at no more than 0.4 times the third, 3.92 mW against 6.00 mW: 2.08 mW would have to go from what every
non-empty crossing or every workload pays, without touching what full load needs. Power that partial load pays and
full load does not counts twice as much, and lowering what full load needs raises the ratio.

What a non-empty crossing clocks whatever its hits
--------------------------------------------------

Registers with as many clock edges at partial load as at full load, and none in idle (edges a crossing; the list
is in ``registers.tsv``): 235 of the 1,101 edges of a partial crossing.

- Latency ring: the occupancy map's group of 32 for the crossing (32), the clear counter (18), the entry and
  record ids (12 each), the hit flags and bit 0 of each slot in the entry and record registers (10 each, four
  registers), the record's stub hit flags (3) and its valid and clear flags (6).
- Link receiver: the upper bits of the first half in the staging register (35), which load for a hit in any of the
  half's five slots, the slot flags and bit 0 of each slot in the FIFO entry and in S1 (10 each, four registers),
  and S1's command and empty flag (3).
- Hit-map builder: its hit flags, windows and valid flags (18). Coincidence array: window limit and valid flags
  (6). Stub selector: found count and valid flags (6).

Below the root gates, every gate of a bank takes two clock pulses a crossing while its root gate is open
(269 edges at partial load, 276 at full), whatever the bank gate's own enable. The tree between the root gates and
their banks takes 0.70 mW at partial load and 0.78 mW at full, and the bank gates 0.33 and 0.54 mW
(``tree.tsv`` of the run, level 1): 75% of full load above idle, against 41% for the tree below the bank gates. The
hit-map bank of 44 gates, all within 66 by 30 um, is fed through 56 buffers, 38 of which are buf_1 cells with a
single gate as load, which the tree builder added to balance the branches below.

Repair and hold buffers
-----------------------

.. list-table::
   :header-rows: 1

   * - Reason
     - Buffers
     - Full load (mW)
     - Partial load
     - Idle
   * - setup rebuffering
     - 5,988
     - 1.120
     - 0.813
     - 0.304
   * - functional hold
     - 1,043
     - 0.510
     - 0.313
     - 0.007
   * - slew and long wires
     - 172
     - 0.108
     - 0.064
     - 0.017
   * - fanout
     - 631
     - 0.101
     - 0.054
     - 0.012
   * - shift hold (scan inputs, and delay chains behind the inputs)
     - 1,278
     - 0.055
     - 0.029
     - 0.005
   * - capacitance
     - 47
     - 0.024
     - 0.023
     - 0.025
   * - muxes named by the RTL and scan insertion
     - 24
     - 0.034
     - 0.038
     - 0.044

The setup rebuffers came in at these steps, counted by name in the database of each step: 4,797 in timing-driven
global placement (0.672, 0.478 and 0.203 mW in the three workloads), 545 of the floorplan's repair that are still
there (0.144, 0.082, 0.019), 609 in the repair after the clock tree (0.278, 0.235, 0.080) and 37 later. The
largest switch twice a crossing at full and partial load: they carry the root gates' enables (coincidence, hit map,
stub selector, record) and the nets that the units decode from the phase counter. The 80 buffers behind logic of
the phase counter, the ring's SRAM address select among them, take 0.256, 0.267 and 0.186 mW, idle included. The
functional hold buffers sit mostly on the hit link inputs of the link receiver (719 buffers, 0.469 and 0.283 mW).

Not run here: any change. The figures are those of power-5 again; this run only adds the account.
