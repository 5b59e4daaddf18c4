Watton-SF integration notes
===========================

Watton-SF is delivered as one padded die of 2,480 um by 2,480 um with 86 pads, 72 for signals and 14 for
supplies. The hit link enters on the west and south sides, the stub and readout lines leave on the east side, and
the clock, resets, register ring, test pins and pad-ring supplies sit on the north side. The four ring banks of the
latency ring stand in a row along the north edge of the core, and its two derandomizer banks lie below the
eastern half of that row. The position, cell and bond-pad centre of every pad are in the pinout table (Watton-SF
pinout), which ``make pinout`` writes from the final layout. The behaviour at the pads is given in the Watton-SF
interface.

.. figure:: floorplan.png

   Floorplan of the final layout (``make floorplan-picture``): core cells coloured by unit, the SRAM macros and the
   pad ring, with the data flow from the hit link pads to the stub and readout pads.

The figures of the latest whole sign-off run are gathered in one table (Sign-off figures), which names the run and
the layout commit that they come from.

Supplies and bonding
--------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Sides
     - Nominal
     - Timing corners
   * - ``VDD``, core
     - 5
     - one each on west, south and east, two on north
     - 1.2 V
     - 1.08 V at 125 C (slow), 1.32 V at -40 C (fast)
   * - ``VSS``, core
     - 5
     - beside each ``VDD`` pad
     - 0 V
     -
   * - ``IOVDD``, pad ring
     - 2
     - north
     - 3.3 V
     - 3.0 V (slow), 3.6 V (fast)
   * - ``IOVSS``, pad ring
     - 2
     - north
     - 0 V
     -

Each pad cell has a 70 um square bond pad between it and the die edge, inside the 70 um seal-ring margin. The
west, south and east sides hold 23 pads each at the minimum pitch of 80 um, and the north side holds 17 with
filler between its supply pads. Every pad is to be bonded, because the core ring and straps are laid out to be
fed from all ten core supply pads (Watton-SF specification, Floorplan). No order between raising ``VDD`` and
``IOVDD`` has been specified.

Power-up and reset
------------------

``test_mode`` and ``scan_en`` are held at 0 in operation. Every clock runs while a reset is low, except that
``ring_clk`` may be stopped.

1. Raise the supplies with ``rst_n`` and ``ring_rst_n`` low.
2. Start ``clk``, ``hit_clk`` and ``ring_clk``. Hold ``ring_rst_n`` low for at least 200 ns and ``rst_n`` for at
   least 100 ns with the clocks running.
3. Release ``ring_rst_n``. Keep ``ring_load`` low for the next three rising ``ring_clk`` edges, which the chip
   ignores. The fourth edge is the first that shifts or loads.
4. Shift the 78 bits of every chip of the chain, then hold ``ring_load`` high for four ``ring_clk`` cycles. While
   ``rst_n`` is low the core takes the new configuration at once.
5. Release ``rst_n``. The link master sends idle words on the first 18 rising ``hit_clk`` edges after the
   release, and the chip processes every word from the 19th edge on. ``out_clk`` restarts in step with the
   crossing phase.
6. Send a resync, so that every chip of the module counts the same crossing IDs. Resyncs must be at least 512
   crossings apart.
7. Read the status (Status reads) and check ``link_running`` at 1 and ``link_error`` at 0.

The configuration is kept through ``rst_n``, so a core reset alone needs steps 5 to 7. Triggers in the first 512
crossings after ``rst_n`` refer to crossings before the release and read out as empty events. The outcome of a
reset at each block and the minimum lengths are in the Watton-SF interface (Resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation to ``clk``
     - Board requirement
   * - ``clk``
     - 8.333 ns, 50 ns in scan shift
     - reference
     - the only clock that test mode uses
   * - ``hit_clk``
     - 25 ns
     - a third of the frequency, phase free
     - frequency locked to ``clk`` off chip
   * - ``ring_clk``
     - 100 ns or longer
     - asynchronous
     - may stop between accesses
   * - ``out_clk``
     - 25 ns, output
     - ``clk`` divided by 3, 50% duty cycle
     - the receiver samples the stub and readout lines on both of its edges

Each chip measures the phase of ``hit_clk`` after every reset and after every link error, so the board needs no
skew adjustment between chips. ``measured_read_phase`` reads the result and ``read_phase_override`` can replace
it (Watton-SF interface, Register ring). ``out_clk`` is held low in test mode.

Status reads
------------

A load copies the configuration bits of the chain into the chip and, once the core has answered, the status into
the chain. The status is read by shifting the whole chain out after a load of four ``ring_clk`` cycles, which
returns a status at most one transfer old. While it shifts the status out, the master shifts the same
configuration back in, because the next load takes whatever configuration the chain then holds.

``link_error`` set means that a word was lost or ``hit_clk`` stopped or slipped. The chip has then restarted its
link by itself, and ``restart_count`` tells how often. ``dropped_count`` counts the triggers dropped for a full
derandomizer or a traffic hold. ``measured_read_phase`` should be the same after every reset of a given board.

Port timing
-----------

Each budget below is the constraint that the chip was timed against at the pads, in the func mode unless the row
names the shift mode. Inputs are driven as by the kit's ``sg13g2_buf_4`` cell and every output carries 5 pF.
Sign-off adds a 5% derate on cell and wire delays, 0.25 ns of setup and 0.05 ns of hold uncertainty, and wire
capacitance at 1.12 and 0.88 times the nominal extraction at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Interface
     - Budget at the pads
   * - hit link, ``hit_data[39:0]`` and ``hit_cmd``
     - each half settles at most 5.0 ns after the ``hit_clk`` edge that launches it and holds until the next edge
   * - stub lines, ``stub_data[17:0]``
     - each half stable from 5.5 ns before its ``out_clk`` edge until the edge
   * - readout lines, ``ro_data[1:0]``
     - as the stub lines
   * - ring inputs, ``ring_in`` and ``ring_load``
     - settle at most 45 ns after a rising ``ring_clk`` edge and hold until the next rising edge
   * - ring output, ``ring_out``
     - settles at most 50 ns after the rising ``ring_clk`` edge that launches it
   * - resets, ``rst_n`` and ``ring_rst_n``
     - every path from the pad at most 8.333 ns long, and hold not timed, since both are asynchronous
   * - tester inputs, shift mode
     - ``hit_data``, ``hit_cmd``, ``ring_in``, ``ring_load``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` settle at
       most 10 ns after a rising ``clk`` edge and hold until the next, at 20 MHz
   * - tester outputs, shift mode
     - ``stub_data``, ``ro_data`` and ``ring_out`` stable from 10 ns before each rising ``clk`` edge until the edge

The slack of each interface is in the next section. The bist mode gives the same figures at the pads as the func
mode. The paths from ``hit_data[17:0]`` to the scan inputs of the chain heads are also timed in the func mode,
although they carry no data there.

Sign-off figures
----------------

The figures of release 1.2 are those of the whole sign-off run release-1.2 of the ECO layout of commit 02dcbe5,
made by ``make signoff`` from a clean checkout, and of the own checks made on the same layout (run record eco-3).
Release 1.1 (run signoff-7, layout of commit cd2b330) stands beside them. The slack of each interface is the worst
over the three corners, with the corner named, as ``make interface-slack`` reads it from a run's layout and
parasitics. For release 1.2 it read those of the sign-off run of eco-3, whose DEF is the same file as that of
release-1.2. A later run replaces this table.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Item
     - Limit
     - Release 1.1, signoff-7
     - Release 1.2, release-1.2
   * - hit link inputs
     - 0
     - setup +0.261 ns (slow), hold +0.309 ns (fast)
     - setup +0.261 ns (slow), hold +0.309 ns (fast)
   * - stub lines
     - 0
     - setup +1.958 ns (slow), hold +2.368 ns (slow)
     - setup +1.959 ns (slow), hold +2.369 ns (slow)
   * - readout lines
     - 0
     - setup +1.829 ns (slow), hold +2.405 ns (slow)
     - setup +1.826 ns (slow), hold +2.413 ns (slow)
   * - ring inputs
     - 0
     - setup +46.781 ns (slow), hold +0.628 ns (fast)
     - setup +46.781 ns (slow), hold +0.628 ns (fast)
   * - ring output
     - 0
     - setup +40.829 ns (slow), hold +2.882 ns (fast)
     - setup +40.829 ns (slow), hold +2.882 ns (fast)
   * - reset paths from ``rst_n`` and ``ring_rst_n``
     - 0
     - +3.054 ns and +3.571 ns (slow)
     - +3.054 ns and +3.571 ns (slow)
   * - tester inputs, shift mode
     - 0
     - setup +8.765 ns (slow), hold +0.092 ns (fast)
     - setup +8.664 ns (slow), hold +0.092 ns (fast)
   * - tester outputs, shift mode
     - 0
     - setup +6.461 ns (slow), hold +2.326 ns (fast)
     - setup +6.461 ns (slow), hold +2.326 ns (fast)
   * - worst path of the chip, every mode
     - 0
     - setup +0.261 ns (func and bist, slow), hold +0.058 ns (func and shift, fast)
     - setup +0.261 ns (func and bist, slow), hold +0.059 ns (func and shift, fast)
   * - ``clk`` insertion delay from the pad, slow corner
     - 3.5 ns
     - 2.876 ns (``make clock-check``)
     - 2.877 ns
   * - clock skew over the port registers
     - per clock, below
     - within the limits; the figures were not read out for this run
     - below
   * - power of the full-load run
     -
     - 43.7 mW, of which 28.2 mW in the pads and 0.8 mW in the macros
     - 42.3 mW, of which 26.9 mW in the pads and 0.8 mW in the macros
   * - workload power, routed netlist, standard cells
     - partial load 50%, idle 15% of full load
     - partial load 55.1%, idle 14.1% of 15.04 mW
     - partial load 54.5%, idle 12.3% of 15.07 mW
   * - pad power in idle (power table of the own checks)
     -
     - 37.16 mW
     - 2.87 mW
   * - static IR drop at full load
     - 1.6% per rail (2% at 1.25 times)
     - ``VDD`` 4.51 mV (0.38%), ``VSS`` 5.01 mV (0.42%); 0.52% at 1.25 times
     - ``VDD`` 4.52 mV (0.38%), ``VSS`` 5.02 mV (0.42%); 0.52% at 1.25 times
   * - scan shift, final netlist
     - 18 chains
     - 18 of 18 chains pass (``make scan-shift``)
     - 18 of 18
   * - BIST, final netlist
     - 6 macros
     - 6 of 6 pass in both BIST runs (``make bist-final``)
     - 6 of 6
   * - hand-off views
     - 12 views
     - 12 of 12 pass their check (``make views-check``)
     - 12 of 12
   * - DRC and LVS, with seal ring and fill
     - clean
     - DRC 3 of 3, LVS 23 of 23, the kit's extra DRC rules not run on this GDS
     - DRC 3 of 3, LVS 23 of 23; the kit's extra DRC rules, see Known limits and open items

The skew over the port registers of each clock, from the clocks item of release-1.2, is the spread of the clock
arrival over the registers that a port's budget reaches. The bist mode gives the func mode's figures. No register
is over its limit.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 15 15 15 15

   * - Clock
     - Mode
     - Port registers
     - Slow corner
     - Typical corner
     - Fast corner
     - Limit
   * - ``clk``
     - func
     - 40
     - 0.224 ns
     - 0.175 ns
     - 0.132 ns
     - 0.5 ns
   * - ``hit_clk``
     - func
     - 422
     - 0.505 ns
     - 0.332 ns
     - 0.230 ns
     - 0.75 ns
   * - ``ring_clk``
     - func
     - 121
     - 0.043 ns
     - 0.029 ns
     - 0.021 ns
     - 3 ns
   * - ``clk``
     - shift
     - 6,735
     - 0.407 ns
     - 0.289 ns
     - 0.208 ns
     - 1.5 ns

The power table (Workload power, written by ``make power-doc``) gives the power of each workload, standard
cells, macros and pads apart, and the ratios. The static drop maps of both core rails follow, drawn by
``make ir-map`` from the drop data of the same run.

.. figure:: ir_map_vdd.png

   Static drop on ``VDD`` at full load.

.. figure:: ir_map_vss.png

   Static drop on ``VSS`` at full load.

Test access
-----------

Test mode (``test_mode`` at 1) clocks every flop from ``clk``, opens every clock gate through its test enable,
bypasses the reset synchronizers and holds ``out_clk`` low. The 6,680 flops form 18 scan chains, each from a
``hit_data`` pad to the ``stub_data`` pad of the same index, where a multiplexer on ``test_mode`` replaces the
stub line by the chain's last flop.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use in test mode
   * - ``test_mode``
     - 1 for the whole test
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - shift and capture clock, 50 ns or longer
   * - ``hit_data[n]``, n = 0 to 17
     - scan input of chain n
   * - ``stub_data[n]``, n = 0 to 17
     - scan output of chain n
   * - ``rst_n``, ``ring_rst_n``
     - act on the flops directly, so both stay high while shifting

Chains 0 and 1 hold 372 flops and chains 2 to 17 hold 371. Each chain starts with its falling-edge flops, so the
scan input has half a period of hold, and the rising-edge flops follow, so that no bit passes two flops in one
cycle. The layout flow writes the order of every chain, flop by flop with its clock and edge, to
``scan_chains.tsv`` in its results folder (``make place``). The SRAM macros are outside the chains and are tested
by the BIST.

Memory BIST
-----------

The BIST runs March C- on all six macros at once. It is started and read through the register ring.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``bist_start``
     - [77]
     - a change from 0 to 1 requests a run
   * - ``traffic_hold``
     - [76]
     - must be 1 for the run to start
   * - ``bist_fail[5:0]``
     - [36:31]
     - a fault found, bits 0 to 3 in the ring banks, 4 and 5 in the derandomizer banks
   * - ``bist_done[5:0]``
     - [30:25]
     - the macro has finished
   * - ``bist_busy``
     - [24]
     - a run is in progress

1. Load the configuration with ``traffic_hold`` and ``bist_start`` at 1. ``bist_start`` must have been 0 since
   the previous run or since ``rst_n``.
2. The run starts at the first crossing boundary at which no event is queued or being sent, so under traffic it
   waits for the derandomizer to drain. It takes about 5,200 ``clk`` cycles (43 us).
3. Read the status (Status reads) until ``bist_busy`` is 0. Check that every ``bist_done`` bit is 1 and read
   ``bist_fail``.
4. Load ``bist_start`` and ``traffic_hold`` at 0.

Stubs go on during the run. Triggers during the traffic hold are dropped and counted in ``dropped_count``. The run
clears the occupancy map and the derandomizer pointers at its end, so every crossing before the end reads out as an
empty event. The bist mode of the sign-off times the macros on their BIST port.

Hand-off views
--------------

``make views`` writes the views of the routed chip to ``build/views``, and ``make views-check`` reads each of them
back.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - File
     - Holds
     - Leaves out
   * - layout
     - ``watton_sf.gds``
     - the final layout with the seal ring and the fill, and the kit's macro and pad cells merged from their own
       GDS files, top cell ``watton_sf``
     - nothing, though DRC and LVS treated the kit's cells as black boxes
   * - abstract
     - ``watton_sf.lef``
     - macro ``watton_sf`` of the die size, one pin on Metal5 over the bond pad of each of the 86 pads, signals
       and supplies, the die's metal as obstructions
     - nothing that a placement needs
   * - netlist
     - ``watton_sf.v``
     - every logic cell, pad cell and macro of the routed chip, the clock tree, repair buffers and scan chains
       included, 72 ports
     - fill, spacer, corner, pad filler and bond-pad cells, and the supply connections
   * - timing
     - ``watton_sf_<corner>.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - a model of the func mode with the routed parasitics, every port pin and the four clocks
     - the input driving cells, and every path exception with a ``-to`` or ``-through``, among them the crossing
       bounds and the edge pairing of the stub and readout lines, so the model can be tighter than the chip
   * - parasitics
     - ``watton_sf_<corner>.spef`` for the same corners, the corner named in a comment below the title line
     - the nominal extraction of the routed layout
     - the corner scaling that sign-off applies, since the kit's extraction rules hold one process corner, so the
       three files carry the same parasitics, and the nets from the ports to their pad cells
   * - constraints
     - ``watton_sf_func.sdc``, ``watton_sf_shift.sdc`` and ``watton_sf_bist.sdc``
     - each mode's clocks, port delays, exceptions and case analysis, with propagated clocks and the names of the
       routed design
     - the comments that give each exception its reason, which stay in the project's own constraints

Known limits and open items
---------------------------

The run release-1.2 on the ECO layout of commit 02dcbe5, like signoff-7 on the layout of release 1.1, ends with
SIGNOFF PASS, but the following stand open or were not checked.

* Partial-load power misses the specification's ratio: 54.5% of full load against 50% in release 1.2 (15.07 mW
  full load, run record eco-3), 55.1% in release 1.1 and 56.6% in release 1.0. The ECO changes none of its
  causes. Every workload pays a floor of about 2.1 mW in the clock tree above
  the gates, the stub output stage and the free-running control, and above that floor partial load takes 47% of
  full load's power for 30% of its hits, since the link receiver's inputs switch with the data and the latency
  ring writes at every non-empty crossing (run records power-8 and power-9). The target is listed open with both
  sign-off configurations. Idle power meets its limit (12.3% against 15% in release 1.2).
* Idle pad power, open in release 1.1, is closed by release 1.2. In release 1.1 the empty stub word 36'hFF0FF0FF0
  drives 12 of the 18 ``stub_data`` lines to a new value at every ``out_clk`` edge, and in idle the pads take
  37.16 mW, more than at full load. Release 1.2 sends the empty stub as 12'hFFF (Watton-SF interface, Revisions),
  so no line changes between empty crossings: in the idle power window the lines toggle 0 times against 13,440,
  and the pads take 2.87 mW (run record eco-3).
* Full-load standard-cell power of release 1.2 is 15.07 mW, 0.033 mW (0.2%) above release 1.1, against the
  ECO's own target of no rise. The difference lies in the ECO's new gates and the 64 buffers that its timing
  repair added (run record eco-3), and stands open with the sign-off configuration.
* The kit's extra DRC rules are left out of the whole run, as at a release, and are run on their own on the
  final GDS (``make drc-extra``, ``make eco-drc-extra``). On the release 1.0 GDS they passed in 4 h 46 min (run
  record drc-extra-1). They passed on the GDS of eco-1, an earlier ECO layout with 554 cells added where
  release 1.2 has 145, and were not run on the release 1.1 or release 1.2 GDS (run record drc-extra-2). The 926 markers where a bond
  pad meets its pad cell are noted and not counted.
* DRC and LVS treat the SRAM macros, pad cells, corner and filler cells and bond pads as black boxes.
* The drop analysis is static with ideal supplies. It feeds each core rail at its single supply pin, the ``VDD``
  and ``VSS`` pads on the west side, so its figures are higher than with all ten core supply pads bonded. It
  leaves the pads' own current out and does not analyse ``IOVDD`` and ``IOVSS``. Sign-off power comes from a
  simulation without cell delays, so glitch power is left out.
* The layout's DEF has one pin per supply net. The abstract adds a pin on the bond pad of every other supply pad,
  so the LEF shows all 14.
* The equivalence proofs hold with ``scan_en`` and ``test_mode`` at 0 only. The crossing check takes ``scan_en``
  as 0 and covers structure only, and the crossings that ``rst_n`` makes outside its synchronizers are listed
  with a reason rather than proved.
* No test patterns and no fault coverage exist for the scan chains. Scan is checked by shifting a pattern through
  every chain in simulation of the final netlist, and the chain order is not among the hand-off views.
* The antenna check skips the inputs of the bond pads and of the output pad cells, whose LEF gives no gate area.
  The kit's own antenna deck, which traces the nets in the GDS, found no marker on the release 1.0 GDS (run record
  drc-extra-1), and was not run on the release 1.1 or release 1.2 GDS.
  The router's checker skips some enclosure rules of the LEF, and holds nets with a non-default rule to the LEF's
  spacing rather than to that rule's.
* The 22 pad pins that face the board have their load held to the range of their delay tables, and their slew is
  not judged.
* The timing models can be tighter than the chip, and the three parasitics files are the same (Hand-off views).
* The clock gate enables of the power rules in the Watton-SF specification (Power and clock gating) change nothing
  at the pins, so the sign-off command settles their mutants only by its proofs. The project's own check binds
  those rules into the RTL as assertions and runs every bench run with them (``make enable-rules``). It does not
  check the per-crossing table's conditions as a whole or the map regions of S3, and a register enable without a
  signal of its own is seen only when the register's value changes.
* The SRAM macros' power comes from their Liberty model alone, so the macro figures of the power table are
  estimates.
