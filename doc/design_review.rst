Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it by hand. A second review of the plan added three cases about
resets and the link start (R1 to R3). Each fault below was fixed in the plan and in the Watton-SF specification
before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 4-entry FIFO is shorter than the pointer round trip. With the read 50 to 67 ns after the write, the
       write side sees the FIFO full at full load for about two thirds of the ``hit_clk`` phases, so words are
       refused or the overflow flag is set in every run
     - high
     - 8 entries. The write side never refuses a word, and the read side checks the level at every read
     - bench runs ``full_load``, ``partial_load`` and ``random`` at different ``hit_clk`` phases, with no lost
       crossing and no ``link_error``
   * - 2
     - The latency table left out the wait for the second FIFO entry: 6 + 8 + 2 + 2 + 2 + 5 = 25 clocks against
       the limit of 24
     - high
     - The second half is captured straight into the FIFO entry, and the read phase comes from a measurement
       rather than a fill level. The latency is given for each write position, at most 18 clocks
     - ``FIGURE hit_to_stub_clocks`` in every run that measures it, and the specification's goal on its maximum
   * - 3
     - The start of reading rested on one synchronizer sample, so two starts could differ by a crossing. Resync
       could not repair it, and a 75 ns ``hit_clk`` stop left stale entries that were still accepted
     - high
     - The read side measures the write phase, reads one clock clear of it, checks the level at every read,
       and restarts with a sticky error flag on any slip. Resync moves counters only
     - runs with the ``hit_clk`` edge 0.05 ns before and after a ``clk`` edge, a mid-traffic resync, and a
       ``hit_clk`` stop of three crossings: identical latency, error flag and recovery
   * - 4
     - The core's configuration copy had no reset, so ``stub_data`` stayed unknown after power-up, ``ring_rst_n``
       gave two outcomes by toggle parity, and an update under traffic could give one crossing old offsets with a
       new window
     - high
     - The copy is reset by ``ring_rst_n`` and kept by ``rst_n``. A new set is taken at a crossing boundary and
       travels with the crossing
     - four-state reset check, ``ring_config`` run (one configuration per crossing), ``ring_reset`` run
   * - 5
     - Resync re-addressed the latency ring. A resync at count 1000 made the trigger at new count 100 read old
       crossing 612 instead of 588, for every trigger in the next 512 crossings
     - medium
     - A free-running 9-bit slot pointer addresses the ring and the occupancy map. The crossing ID is record
       data, and a counter 512 crossings behind gives the ID of an empty crossing. Resyncs at least 512 apart
     - ``resync`` run at a count that is not a multiple of 512, triggers through the next 512 crossings
   * - 6
     - The gating plan missed 90% gated flops (85 to 89%), and idle ran at about 23% of full-load flop clocks
     - high
     - FIFO entries gated by their write, empty words clock only their flags, counters once per crossing, shadow
       registers gated by ``ring_load``, fields gated by slot on content, the ``out_clk`` divider on its own
       ungated branch
     - gated-flop count at the first synthesis, workload powers on the layout
   * - 7
     - The SRAM timing view has read arcs from ``A_CLK`` only, so a BIST read clocked by ``A_BIST_CLK`` was timed
       from the wrong pin. A BIST under traffic corrupted records and queued events and left occupancy bits over
       zeroed data
     - medium
     - One gated net drives ``A_CLK`` and ``A_BIST_CLK``. The bist mode holds the BIST select register at 1. A
       start needs the traffic hold, triggers are then dropped and counted, and the occupancy map and the
       derandomizer pointers are cleared at the end
     - ``bist`` run on RTL and final netlist, sign-off timing in the bist mode
   * - 8
     - Status read through the ring could be one access stale, because a single ``ring_load`` clock gives the
       status synchronizer no edges. After ``ring_rst_n`` the first two ``ring_clk`` edges were lost, so a master
       that shifted at once left a 16-chip chain two bits short
     - medium
     - ``ring_load`` is held for four ``ring_clk`` cycles, and the first three edges after ``ring_rst_n`` are
       idle by rule
     - ``ring_reset`` and ``ring_config`` runs with ``ring_clk`` stopped between accesses and a shift on the
       first allowed edge
   * - R1
     - Two loads made while ``rst_n`` holds the core in reset return the update toggle to its start value. If the
       core side of the toggle is reset by ``rst_n``, it sees no change at release and runs with the reset
       configuration while the ring reads back the written one
     - high
     - The core side of the transfer is reset only by ``ring_rst_n`` and copies at once while ``rst_n`` is low
     - ``core_reset`` run: two loads during ``rst_n`` low, the second one in use after release
   * - R2
     - ``ring_rst_n`` clearing the core's copy asynchronously under traffic lets pipeline and FIFO control
       registers on ``rst_n`` sample a mixture of old and reset values, or go metastable
     - medium
     - ``ring_rst_n`` reaches the core through a synchronizer for both edges, and the copy takes its reset values
       synchronously at a crossing boundary
     - ``ring_reset`` run in mid-traffic, and the crossings check (no asynchronous path from ``ring_rst_n`` to
       the copy)
   * - R3
     - Words arriving during the read phase measurement after reset had no defined fate: a backlog of four
       crossings raised the latency to 31 clocks, or discarded commands left neighbouring chips with different
       crossing IDs
     - medium
     - The words on the first 18 ``hit_clk`` edges after ``rst_n`` are discarded by rule, from the 19th all count,
       and reading starts with the newest word. The same rule holds after a link error
     - ``core_reset`` run: commands sent on edges 17 to 20, latency checked from the first counted word

Review of the clock structure for power
---------------------------------------

The clock structure was changed after power-2 (one gate per enable, the region gates in banks beside their root
gate, the SRAM rows behind gates of their own, the link receiver gated by slot, and the region logic reading the
phase only while its unit gate is open). A reviewer who had no part in the change worked idle, partial and full
load, scan shift and capture, and BIST through the trial layouts before the final one was built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Folding gates with equal enables also folded the gates of the source: the four ring banks' macro gates
       became one gate that clocked all four macros from one place, and their capture gates one more. The macro
       clocks reached 3.77 to 4.15 ns from the pad, after their capture registers, and the ring reads missed
       setup by 0.66 ns
     - high
     - Only gates whose test enable synthesis tied low are folded. The clock-tree stage stops with an error when
       two macros share a clock or capture gate
     - clock-tree stage (``make finish``), ``sram_capture_lag`` in the stage reports, signoff-5 slack and
       clocks
   * - C2
     - The tree builder moved the banked gates back to the middle of their registers (median 320 to 430 um from
       their unit gate), and the BIST and configuration root gates about 500 um from the root, so the first
       estimate measured an unbanked tree and the ungated tree ran out to those two gates
     - high
     - The root gates and the banks are held in place once legal
     - power-3 (steps A and B), power-5
   * - C3
     - The read register's upper slot bits had no clock gate, since synthesis infers none on an enable that the
       FIFO crossing reaches: 70 flop edges a partial-load crossing where 21 suffice
     - medium
     - A clock gate per slot on the read clock, and the crossing entry lists the slot flags that open them
     - power-5 (link receiver edges per crossing), signoff-5 crossings
   * - C4
     - The structure still misses the partial-load ratio. With idle at about 16% of full load in the placed
       estimate, partial load must lose 1.25 mW of its 6.80 mW above idle, below the 42% share of flop edges
       that the partial workload itself sets
     - high
     - None within this structure. The ratio stays open with its best figure and cause in the list of open items
     - power-3, power-4, power-5
   * - C5
     - The slot gates and the held phase change nothing that a pin shows, so their mutants survive in the control
       draw unless a proof settles them
     - medium
     - The enables are stated as rules in the Watton-SF specification (Power and clock gating). The bench sees
       only the pins, so no run checks them
     - sign-off mutants (signoff-5), listed as a weakness in the README

Review of the clock structure for release 1.1
---------------------------------------------

The power changes after power-6 (the staging register gated by slot under its stage gate, a gate of its own for the
read index, the stub selector without its S7 valid flag, the ring address held without an access, the record and
derandomizer registers reading the phase only while their gates are open, and the ring write taking its stubs from
S7 so that the record gate opens once a crossing) were reviewed before any layout was built. Two reviewers who had
no part in the changes worked idle, partial and full load, the crossing after a non-empty one, reset entry and
release, scan shift and capture, and BIST through them. One ran the bench, the enable rules and three mutants of
its own on the link receiver change; the other compared every macro access, every ``ro_data`` change and the stub
word at each ring write between the old and new RTL over the ten bench runs and four more random seeds, and found
them identical in all 14 runs. No layout of these changes has been built yet, so the items that need one are open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The staging register's upper bits now sit behind the stage gate and a slot gate. The five slot gates are
       new hold endpoints fed straight from the ``hit_data`` pads, whose second half changes at the falling edge
       that closes them, so the hold repair may add buffers on the 35 upper bits
     - medium
     - Kept, to be measured: ``hit_clk`` insertion, hold buffers on ``hit_data`` and partial-load power against
       release 1.0. If the buffers eat the saving, five falling-edge slot gates go straight on the link clock
     - power-8: 485 and 564 hold cells on the link inputs in two layouts, against 527 in release 1.0, and
       partial-load power below release 1.0's in both
   * - D2
     - The gate of its own for the read index adds a gate beside the root with its own branch to the link
       receiver: three more gate clock edges a crossing and a branch of about 1 mm at full and partial load,
       against three flop edges and the read multiplexer's toggling saved in idle. Its enable also carries the
       FIFO flags of the link clock into a latch at the core centre
     - low
     - The change is taken back; the index moves at every read as in release 1.0
     - the revert commit; bench and enable rules in ``make ci``
   * - D3
     - The commit message of the staging change claims about 26 fewer edges a partial crossing. With 1.33
       first-half slots holding a hit, and each stage-gate opening also clocking five flag flops and five slot
       gates, it is about 17 fewer
     - low
     - The figure of 17 is the one to check in the routed account
     - power-8: about 21 flop edges fewer, 16 with the slot gates' clock pins
   * - D4
     - The new staging rules and the new S7 term of the stub selector gate have no mutant in the enable-rule
       self-test
     - low
     - Mutants for each: the staging gate and a slot gate forced open, and the S7 term forced to 1
     - ``make enable-rules-selftest``: all three caught, in the idle and partial-load runs
   * - D5
     - The specification reads "its slot flags only for a half with a hit and the half after it", which reads as
       the second half of the same word
     - low
     - "and for the first half of the next word while they still hold a hit"
     - the specification (Power and clock gating), as changed
   * - D6
     - Synthesis warns that ``stage_high_q`` may see a pulse in test mode, as it does for the FIFO entries. The
       flags change only while both latches are closed
     - low
     - Listed with the accepted FIFO-entry warnings
     - open
   * - D7
     - Nothing in the latency ring's rules ties the ring write to S7 once the record's own stub register is gone
     - low
     - A rule that the stub word is stable at every ring write (``ring_write_stubs_held``); it has no mutant in
       the self-test yet
     - ``make enable-rules``: all ten bench runs pass with it
   * - D8
     - The ring write now takes S7 at the east edge straight to the data pins of ring banks 2 and 3, and
       ``record_valid_q``, ``map_clear_q`` and ``occupied_q`` now reach the ring address pins, two of them
       launched on the write edge itself
     - low
     - Setup from S7 to the macro data at the slow corner and address hold at the fast corner to be read in the
       first routed run
     - signoff-6 and signoff-7: no miss on these paths
   * - D9
     - Cases worked without a fault: idle, partial and full load, the crossing after a non-empty one, the
       falling-edge gate's enable timing, reset entry and release, BIST, S7 held through the phase 2 write in
       every case, the ring and derandomizer address, write enable and data at each macro edge, the record and
       derandomizer phase copies with triggers and readout, and the occupancy clear after 512 crossings. Scan
       shift and capture were worked by hand only
     -
     -
     - bench, enable rules and the reviewers' comparison runs; scan shift open until a layout is built

Review of the stage gates
-------------------------

The root gates of the hit-map builder, the coincidence array and the stub selector were split in two, one for each
stage, so that a bank gate below them is clocked once a crossing instead of twice. A reviewer with no part in the
change worked it through before any layout was built. The bench, the enable rules and their self-test passed on
it, synthesis kept all six gates, and a monitor bound to the unit clocks counted each clock's edges by phase over
the idle, partial-load, full-load, random, reset, resync and BIST runs on the change and on its parent: every
stage gate opened exactly where the old unit gate did at that phase.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The three more root gates add nine gate clock edges a crossing on the free-running root in every workload,
       idle included, while the saving comes only in non-empty crossings. Idle was at 14.8% of full load in
       release 1.0
     - medium
     - Take the change only if the routed idle figure stays under 15%; otherwise leave the stub selector unsplit
     - power-8: idle 13.7%, partial 54.7% against 55.7% without the split
   * - S2
     - Each unit now sends two enables to the root gates, which switch four times a non-empty crossing instead
       of twice
     - low
     - None in the RTL
     - power-8: the saving stands with it
   * - S3
     - The two gates of a pair move to nearly the same point beside the root, so their banks may be placed on
       each other and spread by legalization
     - low
     - Offset the second bank if the banks are found spread
     - power-8: the banks' mean distance to their gate is 26 to 35 um, against 30 to 42 um before
   * - S4
     - Five stage registers have an enable equal to their stage gate's, so their inferred gates save nothing
     - low
     - None; they keep each root net ending at its bank
     -
   * - S5
     - The gating tables of the specification and three comments named the old gates
     - low
     - The tables list the six stage gates
     - the specification (Power and clock gating), as changed
   * - S6
     - Three RTL assertions on gated clocks are checked only while their unit is clocked, as before the split
     - low
     - None in this release
     - open
   * - S7
     - The self-test had no mutant for the hit-map and coincidence stage gates
     - low
     - Mutants that force the S3 hit-map and S4 coincidence gates open
     - ``make enable-rules-selftest``: all 12 mutants caught
   * - S8
     - Cases worked without a fault: idle, partial and full load, the crossing after a non-empty one and
       back-to-back crossings, the union of each pair against the old enable, reset entry and release, resync,
       scan (all six gates pass each of 155 test-mode edges), BIST, and the enable paths between the two gates of
       a pair
     -
     -
     - bench, enable rules, the reviewer's edge counts
   * - S9
     - Found after the review, by the first sign-off run of the change: S6 and S7 now hang on root gates with
       branches of their own, and on the longest paths from the rank registers to the stub registers the capture
       clock came 0.46 ns before the launch clock. Setup missed by 0.094 ns at the slow corner
     - high
     - The flow repairs setup to a margin of 0.4 ns, which covers the difference between its own extraction and
       sign-off's at the slow corner. A shared buffer in front of each pair of stage gates was tried and made
       another path worse
     - signoff-6 (the miss), signoff-7 (setup passes)

Review of the release 1.2 ECO
-----------------------------

Release 1.2 changes only the empty stub code, from 12'hFF0 to 12'hFFF (Watton-SF interface, Revisions). The
change sits in two constants of the stub selector and the latency ring. No clock gate, gate enable, clock net or
register moves, and the sign-off command's frozen check of the ECO layout finds the clock tree unchanged (its
cells, places and sinks), so the change was not given a review of the clock structure. The points below were
found while the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The cone patch first took over nets of the routed netlist whose values matched the new netlist's on
       random patterns alone. The one-hot rank registers of the stub selector leave wide OR terms near all ones
       under random values, and sign-off's equivalence check found five stub registers whose next states
       differed
     - high
     - Patterns of eight densities, and a SAT proof of each net before it is taken over. 66 of 182 candidates
       were refuted in the first such run, and the new logic is copied there
     - sign-off ``equiv`` of the ECO configuration: 6 of 6 items
   * - E2
     - The ECO's timing repair read the sign-off parasitics of release 1.1 for every net, also for nets that had
       gained or lost pins, and saw 2 ns less delay than sign-off on the new stub paths
     - high
     - Nets with changed pins are estimated from placement, and only the others keep the sign-off parasitics
     - the ECO stage's log against sign-off's ``slack`` item
   * - E3
     - With a hold margin and every move allowed, the repair padded hold across the die and resized cells of
       release 1.1, which detailed placement then moved
     - medium
     - Cells of release 1.1 are held as they are, and only setup is repaired, by sizing new cells and buffering
     - sign-off ``frozen``: no start cell moved, none resized
   * - E4
     - Full-load power rose by 0.086 mW in the first ECO layout, against the ECO's target of no rise: 443 repair
       buffers on nets of release 1.1 that switch at every full-load crossing, and a copied cone for each of 16
       endpoints that only take the complement of their old value
     - medium
     - The repair changes only new nets and nets that gained or lost pins, changed endpoints keep the buffered
       routes that drive them alone, and those 16 get the complementary twin of their old gate in its place. The
       rise fell to 0.033 mW, in the new gates and their 64 buffers, and stands open
     - eco-1, eco-2, eco-3 (``signoff/pending``: ``eco_full_load_power``)

Review of the release 1.3 spare cells
-------------------------------------

The spare cells of release 1.3 (Watton-SF specification, Spare cells) hold their clock pins on tie cells and are
on no clock net, so the clock tree has the sinks of release 1.2 and no spare adds a sink or a branch. The spares
were therefore not given a review of the clock structure. A change that later wires a spare flop to a leaf net
will need one. The points below were found while the spares were built, by the spare check and by ``make ci`` in a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare clusters inside the link receiver's region were pushed out of it by legalization, up to 252 um
       from their points, and split
     - high
     - A cluster inside a region joins that region's group
     - spare check, placement rule (signoff-8)
   * - S2
     - The base grid started half a pitch from the south-west corner and left a strip of about 290 um along the
       east and north edges without a cluster. Centred, it still left rows under the ring banks 292 um from one
     - medium
     - The grid is centred on the core, and rows beyond the reach get clusters of their own
     - spare check, reach rule: 150.9 um (signoff-8)
   * - S3
     - The floorplan check and the scan self-test took the spare flops for flops of the chains: the first counted
       them as missing from the chains, the second cut the scan input of a spare
     - medium
     - Both leave the spare flops apart, as the scan shift and the clock check do
     - ``make ci``: check-floorplan and scan-shift-selftest

Review of the release 1.4 change
--------------------------------

Release 1.4 clears ``link_error`` at each status read (Watton-SF interface, Register ring, Status reads). Before
the ECO was built, a reviewer with no part in the change worked the cases through the RTL patch and the planned
spare wiring, by reading and with a directed bench on the patched RTL and on the ECO netlist. The new path joins
two registers of the ungated ``clk`` tree and adds no clock gate, enable or sink, so the change was not given a
review of the clock structure. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Every load now clears the flag. A configuration write, or a BIST poll whose status bit 0 is not looked at,
       followed by a status read shows ``link_error`` 0 with ``restart_count`` counted
     - medium
     - None in the chip, since the rule asks for it. The interface and the integration notes state that every
       load is a read of the flag and that the master compares ``restart_count`` with its last value
     - ``status_clear`` bench run: a load whose status is not looked at, then a read
   * - L2
     - ``ring_rst_n`` between a load and the shift of its status resets the chain and the snapshot after the
       flag was cleared, so the error is lost, where release 1.3 shows it
     - medium
     - Stated in the interface (Status reads) as a loss, with ``restart_count`` as the trace
     - ``status_clear`` bench run: the loss is expected and checked
   * - L3
     - A trigger reads the crossing 512 crossings (12.8 us) back, so the empty events of the crossings lost in a
       restart are decoded after a status read that comes within 12.8 us of the error, and carry bit 139 at 0
     - medium
     - None in the chip: bit 139 follows the flag, as the rule asks. The interface states the window and that
       the master tells those events by their crossing IDs
     - ``status_clear`` bench run: events flagged between the error and the read, and not after it
   * - L4
     - The status documents still read "at most one transfer old". Under the new rule a load of fewer than four
       ``ring_clk`` cycles takes a snapshot and clears the flag, and the next full load replaces that snapshot
       before it is shifted out, so the error is lost
     - low
     - The interface and the integration notes require four cycles and state the loss
     - ``status_clear`` bench run: a one-cycle load, then a read
   * - L5
     - With ``hit_clk`` left stopped the receiver keeps measuring and makes no read, so after the first read
       the status shows ``link_error`` 0 and ``link_running`` 0 while the link is down
     - low
     - The integration notes state that ``link_running`` at 0 after start-up means the link is down
     - ``status_clear`` bench run: two reads with ``hit_clk`` stopped
   * - L6
     - At review the model and the bench still expected a sticky flag, so the release bench's resync run failed
       on the patched RTL, and the documents described the old rule
     - medium
     - The model and bench patch and the documents of release 1.4
     - ``make eco-bench`` in CI, every bench run on the patched RTL
   * - L7
     - None: an error in the clock of the snapshot. The error takes precedence, the snapshot shows the flag as
       before, and the next read shows 1. A bench mutant that clears one clock late trips neither RTL assertion
       and is caught by the bench alone
     - none
     - The RTL assertions ``error_not_lost`` and ``status_read_clears``
     - ``status_clear`` sweep of the load against the error, which reaches the same clock
   * - L8
     - None: ``ring_rst_n`` alone. The request and acknowledge toggles are both reset, a synchronizer race can
       set ``transfer_now_q`` at most on the edge at which the reset reaches it, and no snapshot or clear follows.
       40 ring resets at offsets across the ``clk`` period gave no transfer
     - none
     - None needed
     - ``status_clear`` bench run: ring reset, then a read that shows 1
   * - L9
     - None: a load while ``rst_n`` is low. The core reset holds the flag at 0 and the clear has no effect
     - none
     - None needed
     - ``status_clear`` bench run
   * - L10
     - None: scan and timing. The flag's scan pins and clock are unchanged and the mux sits on its D pin alone.
       The new path from ``transfer_now_q`` has 5.8 ns of setup slack on estimated wires, and the inverter drives
       721 um at 0.83 ns of slew
     - none
     - None needed
     - ECO scan shift 18 of 18, whole sign-off run of the ECO configuration

Review of the release 1.5 test model
------------------------------------

Release 1.5 adds stuck-at patterns for the release 1.4 netlist from the project's own pattern generator
(integration notes, Test access). Before the patterns were released, a reviewer with no part in the generator
worked the protocol and the capture model through the code, the RTL and the final netlist, and replayed the
STIL files of small kit-cell circuits vector by vector in two simulators, with every fault of those circuits on an
edited copy of the netlist. The falling-edge flops behind rising-edge ones, the clock gates, the asynchronous resets,
the unknown SRAM outputs, the ECO's spares, the spare flops held in reset, the pad multiplexers and the clock muxes
gave no wrong pattern and no detection claimed through an unknown value. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A chain with a falling-edge flop behind a rising-edge one (f0, r0, f1 on one chain). The model checked only
       each flop's edge and the first cell, so it gave patterns that failed 22 of 111 comparisons of the replay.
       None of the 18 chains of release 1.4 has that order
     - low
     - The model refuses such a chain
     - ``make atpg-selftest``: a copy of the small circuit with its last flop on the inverted clock must fail
   * - T2
     - The ECO's two spares and the gate in front of them counted in the spares row of the coverage report, with
       10 faults detected, where the free spares are all unused
     - low
     - A spare whose inputs have left the tie nets takes the unit of the logic that it drives
     - ``make atpg``: spares row 0 detected, and the link receiver's row, where the flag sits, gains the 10
   * - T3
     - The functional ``stub_data`` path (18 xnor2 cells and the A0 pins of the 18 output multiplexers, 144
       faults) is untestable with ``test_mode`` at 1, since the multiplexers pass the chains
     - low
     - Stated in the integration notes (Stuck-at patterns) as a part the patterns do not cover
     - ``make atpg``: pads row, 130 collapsed faults AU
   * - T4
     - The search gave each thread's share of faults to the same test cube, so 2 threads gave 5,227 patterns and
       96.83% and 8 threads 5,419 patterns and 96.62%
     - low
     - The faults are shared out in 16 fixed lanes, whatever the thread count
     - 4 and 8 threads give the same pattern and class files (run record atpg-1)
   * - T5
     - None: the chain test is modelled as four single shift cycles with every chain at one phase of 0011, while
       the applied test loads from an unknown state and unloads during the next load. A cycle-by-cycle
       simulation of the applied sequence detected every one of the 6,312 scan-enable faults counted DI, from an
       all-0 and from an all-1 start
     - none
     - None needed
     - ``make pattern-check``: the chain test and the first patterns applied serially through the pads
