Watton-SF interface
===================

Watton-SF is seen from outside through 72 signal pads and 14 supply pads. This document gives what is visible at
those pads and in the register ring, with every timing and every outcome that a testbench or a module designer
needs. The internal schedule behind it is in the Watton-SF specification.

All times are at the pads. ``T`` is the core clock period (8.333 ns). A crossing slot is three core clocks, so
one slot is exactly one period of ``hit_clk`` and of ``out_clk``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 6 22 56

   * - Pin
     - Dir
     - Pad cell and side
     - Function
   * - ``clk``
     - in
     - IOPadIn, north centre
     - Core clock, 120 MHz in operation, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - IOPadIn, north
     - Core and link reset, active low
   * - ``hit_clk``
     - in
     - IOPadIn, west (south end)
     - Hit link forwarded clock, 40 MHz, both edges carry data
   * - ``hit_data[39:0]``
     - in
     - IOPadIn, [19:0] west, [39:20] south
     - Hit link data, double data rate on ``hit_clk``. Scan input of chains 0 to 17 on [17:0]
   * - ``hit_cmd``
     - in
     - IOPadIn, south (west end)
     - Fast command, double data rate on ``hit_clk``
   * - ``stub_data[17:0]``
     - out
     - IOPadOut16mA, east
     - Stub word, double data rate on ``out_clk``. Scan output of chains 0 to 17
   * - ``out_clk``
     - out
     - IOPadOut16mA, east (middle of the stub lines)
     - Forwarded clock, ``clk`` divided by 3, 50% duty cycle. Held low in test mode
   * - ``ro_data[1:0]``
     - out
     - IOPadOut16mA, east (north end)
     - Readout lines, double data rate on ``out_clk``
   * - ``ring_clk``
     - in
     - IOPadIn, north
     - Register ring clock, 10 MHz or slower, may stop between accesses
   * - ``ring_rst_n``
     - in
     - IOPadIn, north
     - Register ring reset, active low
   * - ``ring_in``
     - in
     - IOPadIn, north
     - Ring serial input, sampled on the rising ``ring_clk`` edge
   * - ``ring_load``
     - in
     - IOPadIn, north
     - Ring load strobe, sampled on the rising ``ring_clk`` edge
   * - ``ring_out``
     - out
     - IOPadOut4mA, north
     - Ring serial output, launched on the rising ``ring_clk`` edge
   * - ``scan_en``
     - in
     - IOPadIn, north
     - Scan shift enable, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - IOPadIn, north
     - Test mode. Must be 0 in operation

The supply pads are five VDD and five VSS for the core (one of each on the west, south and east sides and two of
each on the north side) and two IOVDD and two IOVSS on the north side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 8.333 ns (50 ns in scan shift)
     - reference
   * - ``hit_clk``
     - 25 ns
     - frequency locked to a third of ``clk`` off chip, phase unknown
   * - ``ring_clk``
     - 100 ns or longer
     - asynchronous
   * - ``out_clk``
     - 25 ns
     - generated from ``clk``: rises on a rising ``clk`` edge once every crossing slot, falls on the falling
       ``clk`` edge 1.5 periods later

Every clock must run while ``rst_n`` or ``ring_rst_n`` is low, except that ``ring_clk`` may be stopped.

Hit link
--------

One crossing is one ``hit_clk`` period. The word of a crossing is 80 data bits and 2 command bits. The first half
is launched on the rising ``hit_clk`` edge and the second half on the following falling edge.

.. list-table::
   :header-rows: 1

   * - Half
     - ``hit_data[39:32]``
     - ``[31:24]``
     - ``[23:16]``
     - ``[15:8]``
     - ``[7:0]``
     - ``hit_cmd``
   * - first (rising edge)
     - seed 0
     - seed 1
     - seed 2
     - seed 3
     - correlation 0
     - command bit 1
   * - second (falling edge)
     - correlation 1
     - correlation 2
     - correlation 3
     - correlation 4
     - correlation 5
     - command bit 0

A centroid is a position in half-strips, 0 to 253. The values 254 and 255 mark an empty slot. A crossing whose ten
centroids are all empty is an empty crossing. The order of centroids within a layer carries no meaning, and a
position may appear twice.

.. list-table::
   :header-rows: 1

   * - Command bits 1, 0
     - Meaning
   * - 00
     - idle
   * - 01
     - trigger accept: read out the crossing 512 slots earlier
   * - 10
     - resync: this crossing gets crossing ID 0
   * - 11
     - reserved, ignored

Each half is valid from 0 to 5.0 ns after the ``hit_clk`` edge that launches it, and stays until the next edge.

Stub output
-----------

Each crossing gives one stub word of three stubs. A stub is an 8-bit seed position and a 4-bit bend, written
``{position, bend}``. The bend is the signed offset (two's complement) from the seed position to the nearest
correlation hit, correlation minus seed. An empty stub has position 255. Its bend is 0 in release 1.1 and 4'hF
from release 1.2 (see Revisions). A seed position runs from 0 to 253, so a receiver must tell an empty stub by its
position alone and ignore its bend. Stubs are sent lowest seed position first, and empty stubs come last.

The stub word is ``{stub 0, stub 1, stub 2}``, 36 bits. Its upper 18 bits are sampled on the rising ``out_clk``
edge and its lower 18 bits on the following falling edge.

.. list-table::
   :header-rows: 1

   * - ``out_clk`` edge
     - ``stub_data[17:0]``
   * - rising
     - ``{stub 0 [11:0], stub 1 [11:6]}``
   * - falling
     - ``{stub 1 [5:0], stub 2 [11:0]}``

The output budget is 5.5 ns: each half is stable at the pad from 5.5 ns before its ``out_clk`` edge until the
edge. By design each half is launched one ``clk`` period before its edge and held until half a period after it,
which leaves the budget about 2.6 ns of setup and 4 ns of hold margin.

Until the link receiver runs (after a reset or a link error) every stub word is empty.

Hit-to-stub latency
-------------------

The latency is counted from the rising ``hit_clk`` edge at the pad that launches a crossing's first half to the
rising ``out_clk`` edge at the pad with which its stub word's first half is sampled. It is fixed once the link
receiver has started, identical for every crossing and unchanged by resync, and it depends only on where the
``hit_clk`` edge falls against the core's crossing phase:

.. list-table::
   :header-rows: 1

   * - Synchronized write seen in phase
     - Read decided in phase
     - Latency
   * - 0
     - 1
     - 15 ``T`` + ``t``
   * - 1
     - 2
     - 14 ``T`` + ``t``
   * - 2
     - 0
     - 16 ``T`` + ``t``

``t`` is the fraction of a period (0 to 1 ``T``) from the ``hit_clk`` edge to the next ``clk`` edge. Where the
write lands so close to a ``clk`` edge that the measurement sees it in two neighbouring phases, the later one is
used, which adds at most 1 ``T``. The largest latency is therefore 18 ``T``, against the specification's limit
of 24 ``T``. The exact derivation is in the Watton-SF specification (Latency).

Readout
-------

A triggered crossing is sent as one event of 144 bits: a 16-bit header and the 128-bit record. ``ro_data[0]``
carries event bits [143:72] and ``ro_data[1]`` bits [71:0], each most significant bit first, one bit on every
``out_clk`` edge starting with a rising edge. An event takes 36 ``out_clk`` periods (900 ns). Between events both
lines are 0. The next queued event follows the previous one with no gap.

.. list-table::
   :header-rows: 1

   * - Event bits
     - Field
   * - [143:140]
     - start code, binary 1011
   * - [139]
     - link error flag, as it stood when the trigger was decoded (``link_error``, see Register ring)
   * - [138]
     - dropped: one or more triggers were dropped since the previous event was accepted
   * - [137]
     - empty: the crossing had no cluster (or the traffic hold was on), so the record was not read from the ring
   * - [136]
     - 0
   * - [135:128]
     - event count: accepted triggers since ``rst_n``, modulo 256, starting at 0
   * - [127:116]
     - record: crossing ID of the triggered crossing
   * - [115:80]
     - record: stub word of that crossing (stub 0, stub 1, stub 2)
   * - [79:0]
     - record: its ten centroids as received, seed 0 to 3 then correlation 0 to 5, seed 0 in [79:72]

An empty crossing's record has the crossing ID, three empty stubs (each 12'hFF0 in release 1.1 and 12'hFFF from
release 1.2) and ten centroids of 255. A
non-empty crossing keeps its centroids as received, 254 included.

Crossing IDs
------------

The crossing ID is 12 bits. It counts crossing slots from the release of ``rst_n``, and a resync command sets the
ID of the crossing that carries it to 0. The first slot after the release has ID 0, and its stub word is sampled
on the third rising ``out_clk`` edge after the release. The next crossing has ID 1, and so on, modulo 4096. A trigger accept in
crossing ``k`` reads out crossing ``k - 512`` (512 slots earlier), whatever resyncs came between. Resyncs must be
at least 512 crossings apart. In the first 512 crossings after ``rst_n`` the triggered crossing lies before the
reset, and its event is an empty one with ID ``k`` minus 512, modulo 4096, where ``k`` counts the crossing slots
from the release of ``rst_n``. A resync in those crossings does not change it.

Register ring
-------------

The ring is a shift register of 78 bits from ``ring_in`` to ``ring_out``. The chips of a module form one chain. On
a rising ``ring_clk`` edge with ``ring_load`` low the chain shifts by one: ``ring_in`` enters at bit 77 and bit 0
leaves on ``ring_out``. Bit 0 is on ``ring_out`` from the start, so the master reads a chip's bit 0 first.

On a rising ``ring_clk`` edge with ``ring_load`` high the chain does not shift. On the first such edge of a load
pulse, the configuration bits of the chain are copied into the shadow registers and a transfer to the core is
started. On each such edge the status bits of the chain are loaded from the core's status, once the core has
answered the transfer. ``ring_load`` must stay high for four ``ring_clk`` cycles, after which the chain holds
the status that the core took in answer to this load and the configuration reads back as written. The new configuration is in use
from a crossing boundary within 1 us of the first load edge, and every crossing uses one configuration for all of
its stages.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 10 40

   * - Bits
     - Field
     - Kind
     - Reset
     - Function
   * - [77:77]
     - ``bist_start``
     - config
     - 0
     - a 0-to-1 write requests one BIST run (see Memory BIST)
   * - [76:76]
     - ``traffic_hold``
     - config
     - 0
     - 1 holds the trigger path off for every crossing taken under it: the crossing is not written into the
       ring, and its trigger is dropped and counted. Crossings and triggers taken before the hold are completed,
       so their ring and derandomizer writes can fall in the first two crossing slots of the hold. Stubs and the
       readout of events already queued go on
   * - [75:74]
     - ``read_phase_override``
     - config
     - 0
     - read phase used when ``read_phase_override_enable`` is 1 (0, 1 or 2; 3 acts as 2). A change while the
       link receiver runs applies from the next crossing boundary and can give one link error and restart.
       Apart from that, every word is read once and in order
   * - [73:73]
     - ``read_phase_override_enable``
     - config
     - 0
     - 1 uses ``read_phase_override`` instead of the measured read phase. A change while the link receiver
       runs applies from the next crossing boundary and can give one link error and restart. Apart from that,
       every word is read once and in order
   * - [72:41]
     - ``region_offset[7:0]``
     - config
     - 0
     - signed 4-bit offset in half-strips for each region, region ``r`` in bits [44+4r:41+4r]
   * - [40:37]
     - ``window_half_width``
     - config
     - 5
     - coincidence window is plus or minus this many half-strips. Values above the window reach W = 5 act
       as 5
   * - [36:31]
     - ``bist_fail[5:0]``
     - status
     - 0
     - 1 when the last BIST run found a fault in the macro: bits 0 to 3 the ring banks, 4 and 5 the derandomizer
       banks
   * - [30:25]
     - ``bist_done[5:0]``
     - status
     - 0
     - 1 when the last BIST run has finished the macro
   * - [24:24]
     - ``bist_busy``
     - status
     - 0
     - 1 while a BIST run is in progress
   * - [23:8]
     - ``dropped_count``
     - status
     - 0
     - triggers dropped since ``rst_n`` (derandomizer full or traffic hold), saturating at 65535
   * - [7:4]
     - ``restart_count``
     - status
     - 0
     - link receiver restarts after a link error since ``rst_n``, saturating at 15
   * - [3:2]
     - ``measured_read_phase``
     - status
     - 0
     - read phase chosen by the last measurement
   * - [1:1]
     - ``link_running``
     - status
     - 0
     - 1 while the link receiver reads words, 0 while it discards or measures
   * - [0:0]
     - ``link_error``
     - status
     - 0
     - set when a word was lost or the ``hit_clk`` stopped or slipped. Cleared by ``rst_n``, and from release
       1.4 by each status read (see Status reads)

Status bits in the chain are ordinary shift bits between loads: what is shifted into them is overwritten by the
next load and has no effect. The configuration is held in the shadow registers and in the core's copy, which keep
their values through ``rst_n``. ``ring_rst_n`` returns the chain, the shadow registers and the core's copy to the
reset values above.

Status reads
~~~~~~~~~~~~

The core answers each load pulse once, in the ``clk`` cycle in which it takes the status snapshot. From release 1.4
that cycle also clears ``link_error``. The snapshot holds the flag as it stood before the clear, so every link
error since the previous load shows in exactly one status, the one that this load brings into the chain. Every load
is therefore a read of the flag, a configuration write and a BIST poll included, and the master must look at bit 0
of every status that it shifts out. ``restart_count``, ``dropped_count`` and the other status fields are not
changed by a read. In release 1.3 and earlier ``link_error`` stays set until ``rst_n``.

Event bit 139 follows ``link_error``, and so marks the events whose triggers are decoded between an error and the
next status read. A trigger reads the crossing 512 crossings (12.8 us) back, so the empty events of the crossings
lost in a restart are decoded up to 12.8 us after the error. A status read within that time leaves those events
unmarked, and the master must then tell them by their crossing IDs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome from release 1.4
   * - Link error in the ``clk`` cycle of the snapshot
     - The error wins over the clear. The snapshot shows the flag as it stood before (0 if there was no earlier
       error since the previous read), the flag is set after that cycle, and the next read shows 1
   * - Link error during the four ``ring_clk`` cycles of a load, before the core's answer
     - The snapshot shows 1 and the flag is cleared
   * - Link error during the load, after the core's answer
     - The flag is set and kept. The chain of this load already holds the snapshot, so the next read shows 1
   * - Load shorter than four ``ring_clk`` cycles
     - The chain holds the previous snapshot, which the first load edge copies into it. The flag was cleared by
       this load's answer, and the next full load replaces that snapshot before it can be shifted out, so the
       error is lost. Loads must last four cycles
   * - ``ring_rst_n`` low after a load and before its status is shifted out
     - The chain and the snapshot are reset after the flag was cleared, so the error is lost. Only
       ``restart_count`` keeps a trace of it
   * - Load while ``rst_n`` is low
     - The core answers at once. The flag is held at 0 by the reset, so the snapshot shows 0 and the clear has no
       effect
   * - ``ring_rst_n`` low alone
     - The transfer logic is reset and the core takes no snapshot, so the flag is neither read nor cleared. The
       first load after the release reads it
   * - Read while the link receiver restarts
     - The snapshot shows ``link_error`` 1 and ``link_running`` 0, and the flag is cleared while the restart goes
       on. The restart's end does not set the flag. Only a new error does, and ``restart_count`` counts each
       restart as before. While ``hit_clk`` stays stopped the receiver keeps measuring and makes no read, so
       later reads show ``link_error`` 0 with ``link_running`` 0
   * - Test mode
     - In capture cycles the flag follows the same rule. With ``scan_en`` at 1 its register shifts in its chain
       like every other, and the value after a scan test means nothing. ``rst_n`` must follow test mode before
       normal operation, as in every release

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - Link receiver
     - reset at once. Discards words after release (see below)
     - not affected
   * - Core pipeline, crossing counter, slot pointer, occupancy map, derandomizer, readout, BIST, status
     - reset at once. ``stub_data`` holds the lower half of the empty stub word (18'h30FF0 in release 1.1,
       18'h3FFFF from release 1.2), and ``ro_data`` holds 0
     - not affected
   * - Core's configuration copy
     - kept. Takes a new configuration from the ring at once while ``rst_n`` is low
     - loaded with the reset values at the next crossing boundary, two to five ``clk`` cycles after the fall
   * - Ring chain, shadow registers, transfer logic
     - not affected
     - reset at once
   * - ``out_clk``
     - stops low, restarts in step with the crossing phase after release
     - not affected

Minimum lengths, with the clocks running: ``rst_n`` low for at least 100 ns (four ``hit_clk`` and twelve ``clk``
periods), ``ring_rst_n`` low for at least 200 ns (two ``ring_clk`` periods). After ``ring_rst_n`` rises, the
first three rising ``ring_clk`` edges are ignored, and the master must hold ``ring_load`` low and must not count
on those edges to shift. The fourth edge is the first that shifts or loads. If ``ring_clk`` is stopped, the
count starts when it resumes.

After ``rst_n`` rises the core starts its crossing phase, and the link receiver discards the words on the first
18 rising ``hit_clk`` edges after the release (their commands are ignored and their crossings are empty). The
word launched on the 19th rising edge and every later one is processed. During this time the read side measures
the write phase and starts reading with the newest word. No port accepts a transfer while the logic behind it is
in reset: words and commands are dropped while ``rst_n`` is low, and shifts and loads are ignored while
``ring_rst_n`` is low and on the three edges that follow.

The link receiver checks the FIFO level at every read. On a difference (``hit_clk`` stopped, restarted or slipped)
it sets ``link_error``, increments ``restart_count``, stops reading, measures again over eight crossings with
``hit_clk`` running, and starts again with the newest word. Crossings in that gap are empty and their commands are
lost. The latency after a restart follows the same table and is identical to the one before if the ``hit_clk``
phase is unchanged. A measurement counts only crossings in which a word arrives, after ``rst_n`` as after an
error. If ``hit_clk`` stops, restarts or moves during it, it can see two neighbouring phases and then reads one
phase later, as for a write close to a ``clk`` edge (at most 18 T).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Trigger and a record write on the same ring slot
     - The trigger read always comes first. A trigger in crossing ``k`` reads the slot of crossing ``k - 512``
       one slot later, and crossing ``k`` writes that slot two slots later. The event carries crossing
       ``k - 512``
   * - Trigger on an empty crossing
     - The ring is not read. An empty event with the crossing ID is queued
   * - Triggers in consecutive crossings
     - Each is accepted while the derandomizer has room, and events leave in trigger order
   * - Trigger with the derandomizer full (64 events queued that the readout has not yet read; it reads an
       event in the crossing slot before the event's first bits leave)
     - Dropped, ``dropped_count`` incremented, and the next accepted event has its dropped flag set
   * - Resync and trigger in one crossing
     - Cannot be coded in one crossing. Command 11 is ignored, so neither happens
   * - Resync in mid-traffic
     - Only the crossing ID restarts. The slot pointer, the latency and the ring contents are unchanged, and
       triggers in the next 512 crossings read the crossings before the resync with their old IDs
   * - Ring update under traffic
     - The new window and offsets apply from one crossing on, together. No crossing uses a mix of old and new
   * - BIST start under traffic
     - Accepted only while ``traffic_hold`` is 1 and no event is queued or on the readout lines. A start
       requested earlier waits for that
   * - ``ring_load`` while shifting
     - The edge with ``ring_load`` high stops the shift for that edge. The chain is not shifted and the load
       takes place
   * - Trigger during ``traffic_hold``
     - Dropped and counted. Crossings taken during the hold are not written, so triggers that refer to them
       after the hold give empty events. Crossings taken before it are written, and read back as usual
   * - ``ring_load`` during ``rst_n`` low
     - The core takes the configuration at once, and keeps it when ``rst_n`` rises

Memory BIST
-----------

A BIST run tests all six macros in parallel with March C- and takes about 5,200 ``clk`` cycles, set by the 512-word banks.
It starts at the first crossing boundary at which ``bist_start`` is 1, ``traffic_hold`` is 1, no event is queued
or being sent, and ``bist_start`` has been 0 in a ``clk`` cycle after the release of ``rst_n`` or after the start
of the previous run, so a 1 loaded while ``rst_n`` is low starts no run. ``bist_busy`` is 1 for the run,
``bist_done`` and ``bist_fail`` are cleared at its start, and each ``bist_done`` bit is set when its macro has
finished. All six bits are set in the last March element, so a read earlier in the run shows none. While a run
is in progress the trigger path is held as by ``traffic_hold``, whatever ``traffic_hold`` is. At the end the occupancy map and the derandomizer pointers are cleared, so every crossing
before the end reads out as empty.

Test mode
---------

With ``test_mode`` at 1 every flop is clocked from ``clk``, every clock gate is open, the reset synchronizers are
bypassed so that ``rst_n`` and ``ring_rst_n`` act directly, and ``out_clk`` is held low. ``stub_data[17:0]``
then shows the last flop of each of the 18 scan chains, and with ``scan_en`` at 1 the chains shift from
``hit_data[17:0]`` to ``stub_data[17:0]`` at up to 20 MHz.

Revisions
---------

Release 1.2 is an ECO of release 1.1 that changes the empty stub code and nothing else. The empty stub word is
sent wherever no stub was found, in every crossing while the link receiver is not running, and while ``rst_n`` is
low. In release 1.1 its two halves differ on 12 of the 18 ``stub_data`` lines, so those lines change at every
``out_clk`` edge between fills. From release 1.2 both halves are all ones, and the lines hold still.

Release 1.3 is a new layout of all layers with the function of release 1.2 in the sources, and with spare cells
for later metal-only changes (Watton-SF specification, Spare cells). Nothing at the pins changes.

Release 1.4 is a metal-only change of release 1.3: a status read clears ``link_error`` (Register ring, Status
reads). A module whose hit link slips now and then can then see each new error after ``restart_count`` has
saturated, clear the flag without a core reset, and tell from event bit 139 which events came after an error.
Only the metal and via masks change.

Release 1.6 is a metal-only change of release 1.4: whether a crossing is written into the latency ring follows
the ``traffic_hold`` of the crossing's own slot, as its other settings do (Register ring, and Requests that meet,
Trigger during ``traffic_hold``). Up to release 1.4 it followed the ``traffic_hold`` of the write, two slots
later, so a hold lost the two crossings taken just before it and wrote the two taken just before its release.
Release 1.5 added test patterns and changed nothing in the chip. Only the metal and via masks change.

Release 1.7 changes the TopMetal2 mask of release 1.6 alone: the outer line of the core supply ring along the
south and north sides of the core lies 3 um further out, so that its two lines keep the kit's recommended spacing
(integration notes, Top-metal change of release 1.7). Nothing at the pins or in the function changes.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.6
     - Release 1.7
   * - Empty stub ``{position, bend}``
     - 12'hFF0
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
   * - Empty stub word
     - 36'hFF0FF0FF0
     - 36'hFFFFFFFFF
     - 36'hFFFFFFFFF
     - 36'hFFFFFFFFF
     - 36'hFFFFFFFFF
     - 36'hFFFFFFFFF
   * - ``stub_data`` while ``rst_n`` is low
     - 18'h30FF0
     - 18'h3FFFF
     - 18'h3FFFF
     - 18'h3FFFF
     - 18'h3FFFF
     - 18'h3FFFF
   * - ``stub_data`` lines that change at each ``out_clk`` edge between empty crossings
     - 12
     - none
     - none
     - none
     - none
     - none
   * - ``link_error`` cleared by
     - ``rst_n``
     - ``rst_n``
     - ``rst_n``
     - ``rst_n`` and each status read
     - ``rst_n`` and each status read
     - ``rst_n`` and each status read
   * - Event bit 139 set
     - from a link error until ``rst_n``
     - from a link error until ``rst_n``
     - from a link error until ``rst_n``
     - from a link error until the next status read
     - from a link error until the next status read
     - from a link error until the next status read
   * - Each empty stub in bits [115:80] of an event
     - 12'hFF0
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
     - 12'hFFF
   * - Layout
     - all layers
     - cells added to the routed layout of release 1.1, all layers
     - all layers, with 99 clusters of spare cells
     - metal and via layers of release 1.3 changed, two spare cells used
     - metal and via layers of release 1.4 changed, one more spare cell used
     - TopMetal2 of release 1.6 changed, no cell or via
   * - Ring write of a crossing decided by
     - ``traffic_hold`` at the write
     - ``traffic_hold`` at the write
     - ``traffic_hold`` at the write
     - ``traffic_hold`` at the write
     - ``traffic_hold`` and BIST in the crossing's own slot
     - ``traffic_hold`` and BIST in the crossing's own slot

Pins, timing, the resets, BIST and test mode are the same in all six releases. The register ring differs only in
the clearing of ``link_error``, and the trigger path only in the ring write of the last row.
