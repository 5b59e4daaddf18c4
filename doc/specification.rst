Watton-SF specification
=======================

Watton-SF is the stub-finder and trigger readout chip of a tracker pT-module. A module carries 16 of them. Each
chip serves 127 strips on two stacked sensor layers. It receives up to four seed-layer and six correlation-layer
cluster centroids per bunch crossing at 40 MHz, finds stubs (a seed hit with a correlation hit close enough to
pass the pT cut), sends the first three stubs of every crossing off chip, keeps a 128-bit record of every
crossing for the 512-crossing trigger latency, and reads out the records that the trigger accepts.

The chip is built in IHP SG13G2 as a padded die. The core runs at 120 MHz (8.333 ns) and is one flat level,
``watton_sf``: the pad ring and the core ``watton_core``. The pins, formats, registers and the outcome of every
request are given in the Watton-SF interface. This document gives the design behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Function
   * - ``u_link_receiver``
     - ``link_receiver``
     - DDR capture of the hit link on ``hit_clk`` straight into an 8-entry FIFO, Gray pointers, read-phase
       measurement, level check and restart
   * - ``u_fast_command``
     - ``fast_command``
     - crossing phase, crossing counter, ring slot pointer, trigger and resync decode, lagging crossing ID
   * - ``u_hit_map``
     - ``hit_map_builder``
     - region offsets on the correlation centroids, two 254-bit maps
   * - ``u_coincidence``
     - ``coincidence_array``
     - for each seed position, the nearest correlation hit within the window, as a found bit and a bend
   * - ``u_stub_selector``
     - ``stub_selector``
     - the first three stubs, the DDR output stage and ``out_clk``
   * - ``u_latency_ring``
     - ``latency_ring``
     - record pipeline, four 512x32 ring banks, occupancy map, trigger reads, 64-event derandomizer in two
       64x64 banks, readout serializer
   * - ``u_memory_bist``
     - ``memory_bist``
     - March C- on the six macros through their BIST ports
   * - ``u_config_ring``
     - ``config_ring``
     - the ring shift register, shadow registers, transfer of configuration and status between ``ring_clk`` and
       ``clk``, and the core's configuration copy
   * - ``u_clock_reset``
     - ``clock_reset``
     - reset synchronizers, test-mode clock muxes, root clock gates

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers: ``sram_ring_bank``,
``sram_derand_bank``, ``clock_gate`` (on ``sg13g2_slgcp_1``), ``clock_mux``, ``clock_or`` and ``sync_2ff``.

The window reach W is a parameter of the coincidence array, set to 5. The plan started from 7 and allowed 5 to
10 after the first synthesis, whichever brings the core nearest 32,000 cells. The array searches a span of the
next power of two, so W = 5, 6 and 7 cost the same to within 0.4%, and W = 8 to 10 cost about 6,200 cells more:

.. list-table::
   :header-rows: 1

   * - W
     - Core cells
     - Coincidence array
     - Flops
   * - 5
     - 37,278
     - 16,799
     - 6,658
   * - 6
     - 37,434
     - 16,811
     - 6,658
   * - 7
     - 37,355
     - 16,806
     - 6,658
   * - 8 and 10
     - 43,598
     - 23,007
     - 7,167

Cells are counted after synthesis without pads, buffers and ties (``make synth``, run ``synth-w`` in the run
records). W = 5 is nearest, and is used. For W up to 7 the bend is the signed offset itself, so no bend table is
needed.

Crossing schedule
-----------------

The core keeps a crossing phase counter that runs 0, 1, 2 from the release of ``rst_n``. One cycle of each phase
makes a crossing slot. A register "loaded at phase p" is loaded on the rising ``clk`` edge that ends the cycle
of phase p. The end of phase 2 is the crossing boundary.

Every crossing passes the same stages, one clock apart, whatever the link is doing. A slot with no word from the
link carries an empty crossing with an idle command.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - Stage
     - Loaded at phase
     - Unit
     - Register
   * - S1
     - 0
     - link receiver
     - crossing word: 80 data bits, command, empty flag. The data bits load only for a non-empty word
   * - S2
     - 1
     - fast command, hit map
     - trigger and resync flags, crossing ID, ring slot, window. Correlation centroids with their region offset
       applied, seed centroids
   * - S3
     - 2
     - hit map
     - seed map and correlation map, 254 bits each, gated by region of 16 positions
   * - S4
     - 0
     - coincidence
     - partial results per seed position
   * - S5
     - 1
     - coincidence
     - found bit and bend for each of the 254 seed positions
   * - S6
     - 2
     - stub selector
     - rank of each found position among the first three
   * - S7
     - 0
     - stub selector, latency ring
     - stub word, whose upper half drives the pads at once. S7 holds it until the next phase 0, and the ring
       write at phase 2 takes the record's stubs from it
   * - output
     - falling edge in phase 2
     - stub selector
     - lower half of the stub word to the pads

``out_clk`` rises at the end of phase 1 and falls on the falling ``clk`` edge in the middle of the next phase 0.
The divider follows the phase counter, so ``out_clk`` never moves after ``rst_n``. The same output edges carry
the readout lines.

Configuration is taken at S2. The offsets act at S2, and the window half-width travels with the crossing to S4.
The core's configuration copy changes only at a crossing boundary, so each crossing uses one set.

Link receiver
-------------

Write side (``hit_clk``). The first half of a word (41 bits with its command bit) is captured on the falling
``hit_clk`` edge into a staging register. Its command bit and bit 0 of each of its five slots load at every falling
edge, an empty flag for each slot with every half that has a hit and with the first half after one, and the upper
seven bits of a slot only for a slot with a hit. An empty slot is read back as 0x7f in those bits. On the rising
edge that ends the word, the staging register and the second half straight from the pads are written into the FIFO
entry at the write pointer, and the pointer advances. An empty word writes only its empty flag, valid flag and
command bits. A word with a hit also writes one empty flag and bit 0 for every slot, and the upper seven bits of
the slots that hold a hit. The read side restores 0x7f in the upper bits of every empty slot, and 255 in every slot
of an empty word, so a word reaches S1 as it was sent, except that the slots of an empty word all read 255. The
first 17 words after the write side leaves reset are written with the valid flag at 0. The write side never refuses
a word. The write pointer is a 4-bit Gray count over the 8 entries.

Read side (``clk``). The write pointer crosses through two-flop synchronizers. After ``rst_n`` the read side
measures, over eight crossings in which the pointer moves, the phase in which the synchronized pointer changes.
A stop of ``hit_clk`` during a measurement does not end it, and the phases seen before the stop are kept. The read is decided at phase
r, one phase after the latest phase in which a change was seen, so that the pointer has been stable for at least
one clock whichever way the synchronizer resolved. At phase r it checks that exactly one word is unread, commits
the newest entry, and S1 loads that entry at the following phase 0. A word with the valid flag at 0 enters S1 as
an empty crossing with an idle command. The first read takes the newest word, so no backlog is left.

A level other than one at a read (``hit_clk`` stopped, restarted or slipped) sets ``link_error``, counts a
restart, stops the reads and starts a new eight-crossing measurement that counts only crossings in which
the pointer moved. The reads then restart with the newest word. The ring register ``read_phase_override`` can
replace the measured phase.

The write side leaves reset on the second rising ``hit_clk`` edge after ``rst_n`` rises, and its first write is
the word launched on that edge, so the 17 discarded words are those launched on edges 2 to 18. The read side
starts measuring about 30 ``clk`` cycles after the release and may start reading while discarded words still
arrive. These enter S1 as empty crossings, so the first processed word is the one launched on the 19th edge,
as the Watton-SF interface (Resets) states. A release that meets a ``hit_clk`` edge can shift the discard by one
edge, so the master sends idle words on the first 18 edges.

Hit-map builder
---------------

The correlation centroids are corrected by the offset of their region. The region is the centroid's upper
three bits (eight regions of 32 positions). The corrected position is the centroid plus the signed offset. An
empty slot (254 or 255) stays empty, and a corrected position outside 0 to 253 is dropped. Each layer's centroids
then set bits in a 254-bit map. The seed centroids are not corrected.

Coincidence array
-----------------

For each seed position i whose seed bit is set, the array looks for correlation bits at i + d for d from -w to
+w, where w is the programmed window half-width (at most W). The nearest one wins, and at equal distance the
negative side wins. The result is a found bit and the bend d as a 4-bit signed value. A position outside 0 to
253 has no bit. The search is split over two stages: S4 holds, per position, the nearest hit on each side, and
S5 picks between them.

Stub selector
-------------

The found bits are ranked from position 0 upward. S6 holds for each position whether it is the first, second or
third found position. S7 encodes the three positions and selects their bends, and fills unused stubs with the
empty stub, position 255. Its bend is 0 in release 1.1 and 4'hF from release 1.2, so that the empty stub word is
all ones and its two halves are equal (Watton-SF interface, Revisions). A receiver keys on position 255 alone,
since a found position is at most 253. Each stub line is driven by the exclusive OR of a rising-edge and a falling-edge
register, so that exactly one register changes at each output edge and the line is free of glitches.

Latency
-------

The latency is counted from the rising ``hit_clk`` edge that launches the first half at the pad to the rising
``out_clk`` edge that samples the first half of the stub word.

.. list-table::
   :header-rows: 1

   * - Step
     - Core clocks
   * - First half to the end of the word (FIFO write)
     - 3
   * - Write to the first synchronizer edge
     - t, 0 to 1
   * - Synchronizer second stage
     - 1
   * - One clock stable, then the read decision at phase r
     - 2
   * - Read decision to S1 at phase 0 (r = 0, 1, 2)
     - 3, 2, 1
   * - S1 to S7
     - 6
   * - S7 launch to the ``out_clk`` edge
     - 1
   * - Total
     - 13 + t + (3, 2 or 1)

With the change first seen in phase 0, 1 or 2 the read is at phase 1, 2 or 0, which gives 15 + t, 14 + t or
16 + t clocks. A write so close to a ``clk`` edge that the measurement sees two phases moves the read one phase
later: at most 18 clocks. Pad delays of input and output cancel to within a fraction of a nanosecond, because
``out_clk`` leaves through the same kind of pad as the data. The specification's limit is 24 clocks, so 6 clocks
remain, which leaves room for one more pipeline stage in each of the three logic steps. The latency does not
change at resync, because resync moves only the crossing counter.

Trigger path
------------

The ring slot pointer is 9 bits and advances once per crossing, from the release of ``rst_n``. It is never moved
by resync. The crossing at S2 in slot n has ring slot n modulo 512. Its record is written into that slot at phase 2
two slots later (after S7), and only when the crossing has at least one centroid and the trigger path was free in
slot n, with ``traffic_hold`` at 0 and no BIST run. The record stage takes that term with the crossing at S2, as it
takes the crossing's configuration, so a change of ``traffic_hold`` acts on the crossings from its own slot on. A
write that falls in a BIST run is dropped, because the run owns the macros. The occupancy map keeps one bit per
slot: set by the write, cleared when a crossing passes the same point without one.

A trigger accept decoded at S2 in slot n refers to the crossing 512 slots earlier, whose record is in the same
ring slot. The slot is read at phase 1 of slot n + 1 (before the write of slot n + 2), and the read data is
captured at phase 2 into a register at the macros' pins. If the occupancy bit is clear, the ring is not read and
an empty record is built instead. The crossing ID of that record comes from a lagging counter that follows the
crossing counter 512 crossings behind: it starts at -512 after ``rst_n``, advances with every crossing, and is
set to 0 in the slot where a resync lies 512 crossings back. This is why resyncs must be 512 crossings apart.

The record, read or built, is written into the derandomizer at phase 0 of slot n + 2. The derandomizer is written
only at phase 0 and read only at phase 1, and the ring is read only at phase 1 and written only at phase 2, so a
single-port macro never sees two accesses in one clock.

Each accepted trigger reserves a derandomizer entry at phase 2 of its slot n, and the readout frees it when it
reads the entry. With 64 entries reserved the trigger is dropped and counted. The readout reads an entry at
phase 1, and the event's first bits leave with the ``out_clk`` edge one slot later. An idle readout starts the
event of a trigger in slot n with the ``out_clk`` edge of slot n + 3. Each event takes 36 slots, and the next
queued event is read at phase 1 of the last slot of the current one and follows with no gap.

Memory BIST
-----------

The BIST runs March C- on all six macros at once through their BIST ports. While it runs, the BIST select
register is 1, and the macros take their BIST inputs. Each macro's ``A_CLK`` and ``A_BIST_CLK`` come from the
same gated clock net, because the macro's timing view has read arcs from ``A_CLK`` only, so that net times both
kinds of read. The start conditions and the results are given in the Watton-SF interface (Memory BIST). At the
end the occupancy map and the derandomizer pointers are cleared.

Register ring and configuration transfer
----------------------------------------

On the first load edge of a ``ring_load`` pulse, the shadow registers take the configuration bits of the chain
and a request toggle flips. The core synchronizes the toggle, and on its edge copies the shadow registers into
the core's configuration copy at the next crossing boundary, or at once while ``rst_n`` is low. In the same clock
it takes a snapshot of the status and flips an acknowledge toggle. The ring side synchronizes the acknowledge
and, on each load edge at which it matches the request, loads the status bits of the chain from the snapshot.
The shadow registers cannot change until the next load pulse, at least five ``ring_clk`` cycles later, and the
snapshot holds until the next request, so both crossings are qualified by a synchronized toggle.

From release 1.4 the clock of the snapshot (``transfer_now_q``) also clears ``link_error`` in the link
receiver. A failed read in the same clock takes precedence and sets the flag. The snapshot therefore holds the
flag as it stood before the clear, and an error in that clock shows at the next read. Both registers are in the
``clk`` domain, so the clear is an ordinary one-cycle path.

The toggle synchronizer, edge detector, acknowledge and copy control of the core side are reset only from
``ring_rst_n``. Had they been reset by ``rst_n``, two loads made while the core was held in reset would have left
the toggle where it started, and the core would have run with the reset configuration while the ring read back
the written one.

``ring_rst_n`` resets the ring side at once, and its release passes three flops in the ``ring_clk`` domain, so
the first three rising edges after the release are ignored and the fourth is the first that shifts or loads.
It reaches the core side through a two-flop synchronizer for both edges, and the core's copy takes its reset
values synchronously at the next crossing boundary. An asynchronous clear of the copy under traffic would let
registers on ``rst_n``, which keep running, sample a mixture of old and reset values.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
   * - core
     - ``clk`` through root clock gates
     - ``rst_n``, synchronized release
   * - link write side
     - ``hit_clk`` (``clk`` in test mode)
     - ``rst_n``, synchronized release in ``hit_clk``
   * - ring
     - ``ring_clk`` (``clk`` in test mode)
     - ``ring_rst_n``, synchronized release in ``ring_clk``
   * - core configuration copy and transfer logic
     - ``clk``
     - ``ring_rst_n``, synchronized in ``clk`` for assertion and release

In test mode the clock muxes select ``clk`` for every domain, the reset synchronizers are bypassed, every clock
gate is held open through its test enable, and ``out_clk`` is held low.

Resets assert asynchronously and release through a two-flop synchronizer in each domain. The falling-edge
output registers of the stub lines, ``out_clk`` and the readout lines have their own synchronizer on the falling
edge of ``clk``, so that the release reaches them with a whole period to spare rather than half of one. The minimum lengths in
the Watton-SF interface (Resets) cover the slowest clock of each domain: four ``hit_clk`` periods for ``rst_n``
and two ``ring_clk`` periods for ``ring_rst_n``, which also covers the two ``clk`` cycles of the configuration
copy's synchronizer and the three to its crossing boundary.

Power and clock gating
----------------------

The idle budget (15% of full-load standard-cell power) can only be met if most of the clock tree stops near its
root. Root clock gates in ``u_clock_reset`` feed each unit, and each opens only for the edges at which its unit
has work. A phase in the table names the edge that ends it, as in the crossing schedule, and a non-empty crossing
is one with at least one centroid below 254. The enables are those with ``test_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Gate
     - Enable
   * - ``u_gate_link_read``
     - phase 0, when the word committed for S1 is non-empty or has a command, or S1 still holds a non-empty word
       or a command. Always while the synchronized ``rst_n`` level is low
   * - ``u_gate_trigger``
     - phase 1 of every crossing. Always while the synchronized ``rst_n`` level is low
   * - ``u_gate_hit_map_s2``
     - phase 1 when S1 or S2 holds a non-empty crossing
   * - ``u_gate_hit_map_s3``
     - phase 2 when S2 or S3 holds a non-empty crossing
   * - ``u_gate_coincidence_s4``
     - phase 0 when S3 or S4 holds a non-empty crossing
   * - ``u_gate_coincidence_s5``
     - phase 1 when S4 or S5 holds a non-empty crossing
   * - ``u_gate_stub_selector_s6``
     - phase 2 when S5 or S6 holds a non-empty crossing
   * - ``u_gate_stub_selector_s7``
     - phase 0 when S6 holds a non-empty crossing or S7 holds a stub
   * - ``u_gate_record``
     - phase 2 when S1 holds a non-empty word or the entry or record register holds a crossing with hits.
       Phase 2 of every crossing until 512 crossings have
       passed without a ring write, which clears the occupancy map, and the clock after a BIST run
   * - ``u_gate_derandomizer``
     - phase 2 when S2 holds a trigger, a trigger was accepted one slot earlier, the derandomizer was read in the
       same slot or an event is being sent. Phase 0 of a derandomizer write, phase 1 of a derandomizer read and
       the clock after a BIST run
   * - ``u_gate_bist``
     - while a BIST run is in progress and in the clock after it. Otherwise only as the BIST rule below allows
   * - ``u_gate_config``
     - the clock of a configuration transfer. Always while the synchronized ``ring_rst_n`` level is low

The hit-map builder, the coincidence array and the stub selector load their two stages at different phases.
Each stage has a root gate of its own, so that a gate below it takes one clock a crossing.

Below the root gates the maps and the coincidence registers are gated by region of 16 positions, the ranks by
region and the stubs by stub, the occupancy map of the latency ring by group of 32 slots, and the centroid
fields of the record by slot, on the data they hold. Each FIFO entry is gated by its own write and each of its
slots by its hit, as are the slots of the staging register, and each macro and its read capture register have gates
of their own. Only the phase counter, the link receiver's pointers, read control and status, the command and low
bits of the hit link staging register, the discard counter, the output stages and the ``out_clk`` divider, the
configuration transfer control, the synchronizers and the ring shift register run ungated. The share of flops
behind a clock gate and the three workload powers are recorded with the runs.

Each enable has exactly one gate. The gates that the root or a root gate drives stand in a bank beside their
driver near the core centre, and each drives its own branch of the tree out to its registers. An open root gate
therefore clocks only the short wiring to its bank, and a shut region gate stops its whole branch at the bank.
The four ring banks and the two derandomizer banks take the clock through one gate per row
(``u_ring_memory_gate`` and ``u_derand_memory_gate`` in ``u_latency_ring``), which also stands beside the root
and opens for an access or a read capture of its row, or while the BIST select register is 1. The macro and
capture gates of each bank hang below it at the macro. The readout output registers load only where their
value changes.

With no trigger, event, BIST run or configuration transfer in progress, a crossing that follows an empty one and
carries no command opens gates as the next table gives, at the edges of its own stages. The crossing after a
non-empty one opens the same root gates once more to clear what it left (the stub selector at phase 0 only if S7
holds a stub), and below them only the regions, slots and stubs that still hold a hit. A full crossing, with a hit
in every slot, differs from a partial one only in the number of regions and slots it opens.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Enable
     - Empty crossing
     - Partial crossing
     - Full crossing
   * - ``u_gate_trigger``
     - phase 1
     - phase 1
     - phase 1
   * - ``u_gate_link_read``
     - never
     - phase 0 (S1)
     - phase 0 (S1)
   * - stage gates of the hit map, coincidence array and stub selector (S2 to S7)
     - never
     - each at its own stage
     - each at its own stage
   * - map region (S3)
     - none
     - regions with a centroid of that layer
     - regions with a centroid of that layer
   * - coincidence region (S4, S5)
     - none
     - regions with a seed
     - regions with a seed
   * - rank region (S6) and stub field (S7)
     - none
     - regions with a found position, stubs found
     - regions with a found position, stubs found
   * - ``u_gate_record``
     - phase 2, only while the occupancy map is being cleared
     - phase 2 of its S1 slot and the two slots after it
     - phase 2 of its S1 slot and the two slots after it
   * - record slot field
     - none
     - slots with a hit
     - all ten
   * - occupancy group
     - the group of the slot being cleared, while the map is cleared
     - the group of the slot written
     - the group of the slot written
   * - ring bank macros
     - never
     - one write at phase 2
     - one write at phase 2
   * - FIFO entry data gate
     - never
     - the entry written, and its slots with a hit
     - the entry written, and all ten slots
   * - ``u_gate_derandomizer``, ``u_gate_bist``, ``u_gate_config``
     - never
     - never
     - never

The units' own gates and register enables follow these rules:

- A ring bank's macro clock pulses only in a clock in which the bank is read (phase 1) or written (phase 2), or
  while the BIST select register is 1. Its read capture register is clocked only at phase 2 of a slot whose phase
  1 read the bank, or while the BIST select register is 1.
- A derandomizer bank's macro clock pulses only for a write (phase 0) or a read (phase 1), or while the BIST
  select register is 1. Its read capture register is loaded only at phase 2 of a slot in which the bank was read,
  or while the BIST select register is 1, and holds the event's record until the next read.
- The BIST unit's clock is stopped while no test runs, apart from single clocks that arm or start a run. With the
  BIST select register at 0, ``u_gate_bist`` opens only at the phase 2 clock at which a run starts, in the clock
  after a run ends, and for the clock that arms the unit, which is the first clock with ``bist_start`` at 0 after
  ``rst_n`` or after the start of the last run. With ``bist_start`` held at 1 after a run, or at 0 after arming, it
  stays shut.
- A region of the S4 registers loads only when the seed map has a bit in it or had one in the crossing before. A
  region of the S5 found and bend registers loads only at phase 1, and only when its S4 region holds a seed or it
  still holds a found bit.
- The record's entry and record stages load a slot's upper seven centroid bits only for a slot that holds a hit.
  The hit flags restore the empty slots. The record holds no stubs of its own, so its gate takes no phase 1 clock.
- A FIFO entry's data flops are clocked only for a valid non-empty word, and the upper seven bits of a slot only
  for a slot that holds a hit. An empty or discarded word loads only the entry's flags and command. In the same
  way the staging register loads the upper bits of a slot only when the slot holds a hit, and its slot flags only
  for a half with a hit and for the first half of the next word while they still hold a hit, and S1 loads the
  upper bits of a slot only for a slot with a hit.
- The derandomizer write stage takes a trigger's lagging ID and its error and dropped flags only at phase 2 of the
  slot after the trigger was accepted.

A register clocked or loaded more often than these rules allow takes the value it already holds, or one that
nothing reads before the next proper load. No output pin shows the difference, so a check of these rules must
observe the enables themselves.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Die
     - square and pad-limited. 23 pads of 80 um on the west, south and east sides at minimum pitch, 180 um
       corners, 70 um bond pads and a 70 um seal-ring margin give 2 x (70 + 70 + 180) + 23 x 80 = 2,480 um, plus
       the I/O fillers that the supply pads need
   * - Core
     - the square inside the pad ring, about 1,800 um a side after the core power ring
   * - Ring banks
     - one row along the north edge of the core, pins facing south, two on each side of a 100 um gap at the centre
       that carries the clock trunk and the north-pad wires: 4 x 416.6 + 100 = 1,767 um
   * - Derandomizer banks
     - stacked below the eastern half of the ring row, the upper one flipped, pins facing a shared channel that
       holds the write data and read capture registers
   * - Logic
     - link receiver in the south-west corner, hit-map builder and coincidence array across the centre and south,
       stub selector and output stage at the east edge, readout serializer beside ``ro_data``, register ring and
       BIST at the north centre
   * - Grid
     - core ring and straps on TopMetal1 and TopMetal2 from the ten core supply pads, Metal1 rails, Metal5 and
       TopMetal1 straps over the macros crossing their Metal4 supply pins. The ring's two 8 um lines stand 2 um
       apart on TopMetal1 and, along the south and north sides, 5 um apart on TopMetal2 (from release 1.7)
   * - Routing
     - signals on Metal1 to Metal5
   * - Clock
     - ``clk`` pad to a root buffer at the core centre by a trunk through the gap, the root gates within about
       100 um of it, and beside each of them a bank of the gates it drives. Each gate of a bank drives its own
       branch out to its registers. ``hit_clk`` has its own short tree over the link receiver

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a later change of function can be made in the metal and
via layers alone. The mix and the count follow from two cases.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Gates and place
     - Within reach of the spares
   * - The release 1.2 change of the empty stub code
     - 81 gates (23 OR2, 22 XNOR2, 13 AOI22, 7 XOR2, 3 NAND2, 3 NAND2B, 2 AOI21, 2 NAND4, 2 NOR2, and one each of
       AND4, NAND3, NOR2B and OAI21) and 64 repair buffers. They fed 12 stub output registers at the east edge
       (stub selector) and 24 write-data pins of ring banks 2 and 3 and derandomizer bank 1 (latency ring record
       path), and 16 more gates there were swapped for their complements
     - no. Even written by hand, the change needs an OR with the empty flag on each of about 50 changed bits, in
       two places, against about 8 OR2 spares near each. Such a change takes all layers
   * - A change to the next-state logic of one register in any unit
     - one to three gates (an inverted or exclusive term, an AND-OR term, a multiplexer ahead of D), and at most
       one new flop
     - yes, in each of the seven units below, from the unit's own clusters and the grid around it

Each cluster holds the cells below. The OR2, XNOR2, AOI22, NAND2 and NOR2 are the kinds that recur in the release
1.2 change. The inverter with the XNOR2 makes an XOR2, and the multiplexer with its select tied serves as a buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_or2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``
     - one each
     - gates of a changed next-state term
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a new register, the design's own scan flop
   * - ``sg13g2_tielo``
     - 3
     - the cluster's ties, at most 8 inputs each (the kit's fanout limit)

The clusters stand on a grid of 200 um, centred on the core, at every point where two rows lie free of macros
and blockages for 15 um to each side. More clusters go where the cases put their changes: in the fullest 100 um
squares of each unit's cells after global placement, never within 50 um of another cluster. Last, wherever a
row still lies more than 145 um from every cluster (sampled every 20 um on every fifth row), a cluster goes at
the nearest free point. Rows under the blockage of the centre gap hold only the clock trunk's buffers and are left
out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Clusters
     - Count
   * - grid
     - 68
   * - stub selector, latency ring (control and record path)
     - 6 each
   * - coincidence array
     - 4
   * - hit-map builder, link receiver
     - 3 each
   * - register ring, memory BIST
     - 2 each
   * - rows farther than 145 um
     - 5
   * - total
     - 99 clusters, 693 gates and 99 flops (792 cells, 2.1% of the 38,049 logic cells), and 297 tie cells

No point of any row lies more than 160 um from the centre of a cluster. The spare check measures this on the
routed DEF every 10 um along every row. Its largest figure, with the run that gave it, is in the integration notes
(Spare cells). A cluster inside the link receiver's region joins that region's group, so that legalization
leaves it in place.

Every input is tied low through a tie cell of the cluster's own, so that a change cuts only a stub a few microns
long. Every output is open. The spares are created after global placement with their gates, ties and nets held
from repair, and are locked once detailed placement has put them, so repair and the clock tree builder never
resize, buffer, move or remove them. The flops are locked but not held, because the tree builder stops at a held
flop. The cell counts of ``make synth`` come before the spares exist, and the clock check counts the spare flops
apart from the gated share.

A spare flop has D, SCD, SCE and CLK tied low and RESET_B tied low, so it sits in reset at 0 with its clock off.
It adds no sink to the clock tree and draws no clock power. The kit has no flop without a reset pin, and the
design's scan flop was kept so that a change can put the flop in a chain. A change that uses the flop cuts
RESET_B to its unit's reset, D to its logic and CLK to a leaf net of the tree beside it. The flop then joins that
branch, its leaf gains one load, and the frozen clock tree check of that change lists the flop. No spare is on a
clock net before such a change, so the spares leave the clock structure as it was.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Leakage of all spares
     - Share of idle power
   * - slow, 1.08 V, 125 C
     - 0.60 uW
     -
   * - typical, 1.20 V, 25 C
     - 0.17 uW
     - 0.009% of 1.868 mW
   * - fast, 1.32 V, -40 C
     - 0.42 uW
     -

The figures come from the cells' Liberty leakage on the final netlist (``make spare-leakage``, run signoff-8). The
idle share compares the typical corner's leakage with the idle workload's standard-cell power of the same layout,
which is analysed at that corner.

Release 1.4 uses two spares, the inverter of cluster ``rr1`` and the mux of cluster ``b02x02``, to clear
``link_error`` at each status read (Register ring and configuration transfer). A spare that a change has used
leaves the free inventory, and the spare check holds the others to the plan above.

Test access
-----------

The design has full scan. Every flop of the logic is a ``sg13g2_sdfrbp_1`` in one of 18 chains, from
``hit_data[n]`` to ``stub_data[n]``, balanced within one flop, with the falling-edge flops at the head of each
chain. The 99 spare flops stand outside the chains, because their inputs are tied and their outputs open until a
change uses them. The SRAM macros are outside the chains as well and are tested by the BIST.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM read
     - 6.4 ns access of 8.333 ns leaves about 1 ns after 0.25 ns uncertainty, 5% derate and setup. The capture
       register sits at the macro pins, and the macro clock must not arrive later than the capture register's
   * - Hit link capture
     - each half has 12.5 ns from launch to its capture edge. After the 5.0 ns input budget about 7 ns remain for
       the pad and the setup. Hold needs the data path to exceed the ``hit_clk`` insertion, so that tree stays
       short
   * - Stub and readout outputs
     - each half is launched one ``clk`` period (8.333 ns) before its ``out_clk`` edge. After the 5.5 ns budget
       and 0.25 ns uncertainty, 2.58 ns remain for the difference between the data's and ``out_clk``'s clock
       insertion, clock-to-output and pad delays
   * - Register ring
     - 45 ns in and 50 ns out of 100 ns
   * - Latency
     - 18 of 24 clocks
   * - Insertion delay
     - at most 3.5 ns from the ``clk`` pad at the slow corner, because the stub outputs time against a clock
       forwarded from that tree
   * - Static IR drop
     - 2% per core rail at 1.25 times full-load power, which is 1.6% at the full-load workload
