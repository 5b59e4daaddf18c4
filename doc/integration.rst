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
7. Read the status (Status reads) and check ``link_running`` at 1 and ``link_error`` at 0. From release 1.4 the
   read also clears ``link_error``, so each later read shows only the errors since the one before.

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
returns the status that the core took in answer to that load. While it shifts the status out, the master shifts the same
configuration back in, because the next load takes whatever configuration the chain then holds.

``link_error`` set means that a word was lost or ``hit_clk`` stopped or slipped. The chip has then restarted its
link by itself, and ``restart_count`` tells how often.

Up to release 1.3 the flag stays set until ``rst_n``. From release 1.4 the core's answer to each load clears it,
in the clock in which it takes the snapshot, and the snapshot shows the flag as it stood before. A set flag then
means an error since the previous read, also after ``restart_count`` has saturated at 15, and no core reset is
needed to clear it. An error in the clock of the snapshot is kept and shows at the next read. Event bit 139 marks
the events from an error until the next read, so the master can tell which events came after it. Every load is a
read of the flag, a configuration write or a BIST poll too, so the master must look at bit 0 of every status
that it shifts out. An error is lost when a load lasts fewer than four ``ring_clk`` cycles, or when ``ring_rst_n``
falls between a load and the shift that reads its status. ``restart_count`` still counts it, so the master
should compare it with the value of the previous read. With ``hit_clk`` stopped the receiver keeps measuring,
so after the first read the status shows ``link_error`` 0 and ``link_running`` 0. ``link_running`` at 0 after
start-up means that the link is down, whatever ``link_error`` shows. Every outcome is listed in the Watton-SF interface (Register ring, Status reads). ``dropped_count`` counts the triggers dropped for a full
derandomizer or a traffic hold. ``measured_read_phase`` depends on the ``clk`` cycle in which the release of ``rst_n`` is taken, so it can differ
from one reset to the next, and the latency with it.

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

The figures of release 1.6 are those of the whole sign-off run eco-5 of the ECO layout in the main checkout at
commit 70caf9b, and of the own checks made on the same layout. Release 1.3 (run signoff-8, the layout of commit
234889a) stands beside them. The slack of each interface is the worst over the three corners, with the corner
named, as ``make interface-slack`` reads it from a run's layout and parasitics. The release run release-1.6 built
both layouts from a clean checkout (run record release-1.6). Release 1.7 moves one TopMetal2 line of the supply
ring and changes no cell or signal wire: its whole run signoff-9-eco at commit 7355c40, with the own checks and
``make interface-slack`` and ``make path-slack`` on its layout, gave every figure of the release 1.6 column.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Item
     - Limit
     - Release 1.3, signoff-8
     - Release 1.6, eco-5
   * - hit link inputs
     - 0
     - setup +0.191 ns (slow), hold +0.291 ns (fast)
     - the same
   * - stub lines
     - 0
     - setup +1.876 ns (slow), hold +2.744 ns (slow)
     - the same
   * - readout lines
     - 0
     - setup +2.093 ns (typical), hold +2.678 ns (slow)
     - the same
   * - ring inputs
     - 0
     - setup +45.522 ns (slow), hold +0.723 ns (fast)
     - setup +45.523 ns (slow), hold +0.722 ns (fast)
   * - ring output
     - 0
     - setup +41.356 ns (slow), hold +2.785 ns (fast)
     - the same
   * - reset paths from ``rst_n`` and ``ring_rst_n``
     - 0
     - +3.135 ns and +3.637 ns (slow)
     - the same
   * - tester inputs, shift mode
     - 0
     - setup +8.545 ns (slow), hold +0.098 ns (fast)
     - the same
   * - tester outputs, shift mode
     - 0
     - setup +7.124 ns (slow), hold +2.327 ns (fast)
     - the same
   * - worst path of the chip, every mode
     - 0
     - setup +0.191 ns (func and bist, slow), hold +0.062 ns (func and shift, fast)
     - the same
   * - worst func path to a register's D pin or a macro input
     - 0
     - setup +0.635 ns (slow)
     - setup +0.635 ns (slow)
   * - path of release 1.4, from ``transfer_now_q`` to ``link_error_q``
     - 0
     -
     - setup +5.891 ns (slow), hold +0.541 ns (fast)
   * - paths of release 1.6, through the new mux to ``entry_valid_q``
     - 0
     -
     - setup +2.003 ns (slow), hold +0.489 ns (fast)
   * - ring write through its nand2 (``make path-slack``)
     - 0
     -
     - setup +2.965 ns (slow), hold +0.380 ns (fast)
   * - ``clk`` insertion delay from the pad, slow corner
     - 3.5 ns
     - 2.803 ns (``make clock-check``)
     - 2.803 ns
   * - clock skew over the port registers
     - per clock, below
     - below
     - the same, within 0.01 ps
   * - power of the full-load run
     -
     - 42.4 mW, of which 26.9 mW in the pads and 0.8 mW in the macros
     - the same
   * - workload power, routed netlist, standard cells
     - partial load 50%, idle 15% of full load
     - partial load 54.2%, idle 12.4% of 15.09 mW
     - the same (15.089 mW)
   * - pad power in idle (power table of the own checks)
     -
     - 2.87 mW
     - 2.87 mW
   * - static IR drop at full load
     - 1.6% per rail (2% at 1.25 times)
     - ``VDD`` 4.42 mV (0.37%), ``VSS`` 5.05 mV (0.42%); 0.53% at 1.25 times
     - the same
   * - scan shift, final netlist
     - 18 chains
     - 18 of 18 chains pass (``make scan-shift``)
     - 18 of 18
   * - BIST, final netlist
     - 6 macros
     - 6 of 6 pass in both BIST runs (``make bist-final``)
     - 6 of 6
   * - hand-off views
     - all
     - 12 of 12 pass their check (``make views-check``)
     - 15 of 15, with the scan chain order, the STIL file and its coverage report
   * - DRC and LVS, with seal ring and fill
     - clean
     - DRC 3 of 3, LVS 23 of 23; the kit's extra DRC rules, see Known limits and open items
     - the same

The skew over the port registers of each clock, from the clocks item of eco-5, which gives those of signoff-8
within 0.01 ps, is the spread of the clock arrival over the registers that a port's budget reaches. The bist mode
gives the func mode's figures. No register is over its limit.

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
     - 0.178 ns
     - 0.143 ns
     - 0.107 ns
     - 0.5 ns
   * - ``hit_clk``
     - func
     - 422
     - 0.538 ns
     - 0.362 ns
     - 0.250 ns
     - 0.75 ns
   * - ``ring_clk``
     - func
     - 121
     - 0.050 ns
     - 0.031 ns
     - 0.021 ns
     - 3 ns
   * - ``clk``
     - shift
     - 6,735
     - 0.452 ns
     - 0.307 ns
     - 0.207 ns
     - 1.5 ns

The change of release 1.4 adds one path, from the snapshot strobe through 721 um of new wire to the flag. That of
release 1.6 adds the mux ahead of the entry flag, and moves the ring write's nand2 from the free term to an
inverter of ``bist_select_q``, a register that every mode holds constant by case analysis. Neither touches
another path's cells. Every other figure of release 1.6 is that of release 1.3 or within 1 ps of it. Against
release 1.2 the release 1.3 layout is a little worse in the setup of the hit link inputs (70 ps) and in the
``hit_clk`` port skew (33 ps), for the causes in run record signoff-8.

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
bypasses the reset synchronizers and holds ``out_clk`` low. The 6,735 flops of the logic form 18 scan chains, each from a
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

Chains 0 to 2 hold 375 flops and chains 3 to 17 hold 374. The 99 spare flops are outside the chains (Spare
cells). Each chain starts with its falling-edge flops, so the
scan input has half a period of hold, and the rising-edge flops follow, so that no bit passes two flops in one
cycle. The layout flow writes the order of every chain, flop by flop with its clock and edge, to
``scan_chains.tsv`` in its results folder (``make place``). The SRAM macros are outside the chains and are tested
by the BIST.

Applying a pattern
~~~~~~~~~~~~~~~~~~

The stuck-at patterns (``watton_sf.stil``) are applied with ``test_mode`` at 1 throughout. Each
pattern is a scan load, one capture and an unload, and the unload of one pattern is shifted out while the next
pattern is shifted in. Shift runs at 20 MHz, one 50 ns vector per bit, 375 vectors a load. In a shift vector the
scan outputs are strobed at 15 ns, ``clk`` rises at 20 ns and falls at 45 ns, and the inputs change at 25 ns.
Every chain starts with a falling-edge flop, so the bit applied in a vector enters the chain at the falling edge
of the same vector. The 374-flop chains take one padding bit first.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - one pulse a vector
     - one pulse, rising at 20 ns and falling at 45 ns
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - 1, or 0 in a reset pattern
   * - ``hit_clk``, ``ring_clk``
     - 0
     - 0
   * - ``hit_data[39:0]``, ``hit_cmd``, ``ring_in``, ``ring_load``
     - 0, and ``hit_data[17:0]`` carry the scan data
     - set by the pattern
   * - ``stub_data[17:0]``
     - scan outputs
     - compared before the pulse, where they show the last flop of each chain
   * - ``ro_data[1:0]``, ``ring_out``
     - not compared
     - compared before the pulse
   * - ``out_clk``
     - not compared
     - compared before the pulse, low in test mode

A capture pattern applies its inputs at 0 ns of a first vector, compares the outputs at 40 ns and gives no
clock, then holds the inputs through a second vector with the capture pulse. The rising-edge flops take their
new values at the rising edge, and the falling-edge flops at the falling edge of the same pulse, from logic that
already sees the new values of the rising-edge flops. The SRAM macros get the pulse as well. Their outputs
are unknown to the patterns, and whatever reaches a flop from them is left out of the comparison.

A reset pattern applies its inputs with ``rst_n``, ``ring_rst_n`` or both at 0 and ``clk`` low, which clears
the flops of that reset at once through the test-mode bypass, and releases the resets in a second vector. The
outputs are not compared. The unload shows which flops were cleared, and so tests the reset pins of the flops.

The chain test comes first. It loads the sequence 0011 into every chain, each chain one position later than the
chain before it, and unloads it with no capture between.

Fault model
~~~~~~~~~~~

The faults are stuck-at-0 and stuck-at-1 on every pin of every standard cell of the final netlist of the ECO,
on the core pins of the signal pads (``p2c`` of the inputs and ``c2p`` of the outputs) and on the signal pins of
the SRAM macros. Fill and filler cells, antenna diodes, corner and supply pads have no faults. Faults are
collapsed by equivalence along nets with a single load and through buffers, inverters and simple AND, NAND, OR
and NOR cells. A stuck pin in the clock tree stops the pulse at the flops behind it, for either value.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - DT
     - detected by a capture or reset pattern
   * - DI
     - detected by the chain test
   * - TI
     - tied: the pin is held at the stuck value by a tie cell or a constant
   * - UU
     - unused: no path from the pin to a scan flop, an output or a macro input (the free spare cells, and
       the unconnected ``Q_N`` of the flops)
   * - AU
     - untestable with the pins held as in the table above, or blocked by an unknown SRAM output
   * - RE
     - redundant: the search proves that no value of any input, flop or macro output detects it
   * - AB
     - aborted: the search gave up at its backtrack limit
   * - ND
     - not detected by any other cause

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage is (DT + DI) / all, both over the
collapsed faults.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The pattern file ``watton_sf.stil`` and its report ``watton_sf_coverage.txt`` are hand-off views of the ECO layout
(``make eco-views``), written by ``make atpg`` from its final netlist and scan chain order. The figures below are
those of the release 1.6 netlist in run eco-5, which the release run release-1.6 repeated from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Patterns
     - the chain test, 5,545 capture patterns and 12 reset patterns
   * - Test time at 20 MHz shift
     - 2,101,299 vectors of 50 ns, 105.1 ms
   * - Faults
     - 371,946 on pins, 270,699 after collapsing
   * - Test coverage
     - 96.59% (95.79% over the uncollapsed faults)
   * - Fault coverage
     - 89.31% (90.18% uncollapsed)

.. list-table::
   :header-rows: 1

   * - Class
     - Collapsed faults
   * - DT
     - 178,171
   * - DI
     - 63,585
   * - TI
     - 589
   * - UU
     - 19,194
   * - AU
     - 7,240
   * - RE
     - 636
   * - AB
     - 1,284
   * - ND
     - 0

.. list-table::
   :header-rows: 1

   * - Unit
     - Collapsed faults
     - Test coverage
   * - coincidence array
     - 105,770
     - 99.78%
   * - stub selector
     - 49,945
     - 97.55%
   * - latency ring
     - 37,798
     - 93.33%
   * - hit-map builder
     - 27,921
     - 99.98%
   * - link receiver
     - 19,490
     - 96.65%
   * - clock and reset
     - 11,891
     - 82.61%
   * - spares
     - 5,724
     - all unused
   * - register ring
     - 4,999
     - 99.21%
   * - derandomizer
     - 3,646
     - 36.94%
   * - BIST
     - 2,114
     - 99.70%
   * - fast command
     - 1,125
     - 99.61%
   * - pads
     - 274
     - 52.55%

The anonymous cells of the netlist count in the unit of the registers that they drive. The largest parts left
untested are these:

- The SRAM shadow, about 4,600 faults: the macro pins (1,190), the logic that only feeds macro inputs, and the
  data and scan-enable pins of the read-data flops, which take the macro outputs. The macros are tested by the
  BIST, and the patterns treat their outputs as unknown. This is most of what the derandomizer and the latency
  ring leave.
- The clock-gate enables, about 2,300 faults: ``test_mode`` drives the test enable of every clock gate, so the
  gates stay open in capture and their enable logic is never observed.
- The functional ``stub_data`` path, 130 faults: in test mode the output multiplexers pass the chains.
- The bend multiplexers of the stub selector, whose unit holds 1,177 of the 1,284 aborted faults: their select is the OR of the
  positions of 254 rank fields, which the search must all set.

A later all-layer revision would recover most of this with a clock-gate test enable driven by ``scan_en``
instead of ``test_mode``, observation flops or a bypass at the SRAM wrappers, and an observation point on the
stub line ahead of each output multiplexer.

The patterns assume that the SRAMs hold anything, so every bit that a macro output reaches is X in the unload and
is not compared. The 12 reset patterns compare only the unload.

``make pattern-check`` reads the STIL file and simulates the final netlist with the kit's cell models. In run
eco-5 it shifted the chain test and all 5,557 patterns through the pads (2,101,299 vectors), loaded and checked
every pattern directly as well, with 36,135,600 bits compared and no mismatch each time, and made each of 200
faults that the patterns detect, drawn over every unit and including clock-gate test enables, falling-edge
flops, reset pins and the ECO's spares, fail a pattern. ``make redundancy-proof`` proved all 657 faults classed
redundant with a SAT check of their cones, of its own. The simulation with typical-corner delays passed on every
pattern of the release 1.4 netlist (run record atpg-1) and was not repeated on that of release 1.6.

Spare cells
-----------

From release 1.3 the core holds 99 clusters of spare cells for changes in the metal and via layers alone. Each
cluster has one each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_or2_1``,
``sg13g2_xnor2_1``, ``sg13g2_a22oi_1`` and ``sg13g2_mux2_1``, one scan flop ``sg13g2_sdfrbp_1`` and three
``sg13g2_tielo``. The spare cells' names are ``spare_CLUSTER_ROLE``: ``b03x07`` names a cluster of the base grid
by column and line, ``ss2`` the third cluster of the stub selector, ``r0`` a cluster that a distant row needed,
and the role is the cell's function (``nand2``, ``flop``, ``tie0``). The floorplan picture marks the clusters.

.. list-table::
   :header-rows: 1

   * - Where
     - Clusters
   * - 200 um grid over the rows
     - 68
   * - stub selector, latency ring
     - 6 each
   * - coincidence array
     - 4
   * - hit-map builder, link receiver
     - 3 each
   * - register ring, memory BIST
     - 2 each
   * - rows that lay beyond the grid's reach
     - 5

Every row point lies within 150.9 um of a cluster's centre (``make spare-check``, run signoff-8). A metal-only
change can use any spare: cut its inputs from the tie net, join them to the new logic, and connect its output.
The spare flop sits in reset with its clock tied off. A change that uses it also connects CLK to a leaf net of the
clock tree nearby and RESET_B to its unit's reset, and the flop then joins that leaf. The change cannot add a
cell of another kind, a larger drive, a clock gate or a buffer for a long new wire, and a change of the size of
release 1.2 (81 gates and 64 repair buffers in two places) does not fit in the spares near it. The trial change
of run record metal-1 moved five gates of the stub selector and the latency ring onto spares and passed the frozen
check against this layout.

Metal-only change of release 1.4
--------------------------------

Release 1.4 is the routed layout of release 1.3 with one change of function made in the metal and via layers:
a status read clears ``link_error`` (Watton-SF interface, Register ring, Status reads). The flag's next state
becomes ``read_fail | (link_error & !transfer_now_q)``. An inverter takes the snapshot strobe ``transfer_now_q``
beside the register ring and drives it 721 um south to a mux beside the flag, which picks ``read_fail`` in the
clock of the snapshot and the old next state in every other. Both are spares, and no cell was added, removed,
resized or moved.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Place
     - Wiring
   * - ``spare_rr1_inv``
     - ``rr1``, register ring
     - (782.2, 1498.8) um, 77.5 um from ``transfer_now_q``
     - A from ``transfer_now_q``, Y to the new net ``eco_status_read_n``
   * - ``spare_b02x02_mux2``
     - ``b02x02``, base grid
     - (842.4, 841.0) um, 105.8 um from ``link_error_q``
     - S from ``eco_status_read_n``, A0 from ``read_fail``, A1 from the old next state, X to the flag's D pin

Cluster ``rr1`` keeps its nand2, nor2, or2, xnor2, a22oi, mux2 and flop, cluster ``b02x02`` its inv, nand2, nor2,
or2, xnor2, a22oi and flop, and the other 97 clusters keep every spare, 790 spare gates and flops in all. The
flag's scan pins, clock and reset are unchanged, so the scan chains and the clock tree are those of release 1.3.

Seven nets were routed again: ``transfer_now_q`` and ``read_fail``, which gained a load each, the old next state,
the two new nets, and the two tie nets that lost the spares' inputs. Metal fill was drawn again on Metal2 to
Metal5, whose wiring changed, and kept from release 1.3 on the other layers. An XOR of the two final GDS
(``make eco-masks``) lists the masks that this revision orders:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     - the new vias
   * - Metal2, Metal3, Metal4, Metal5
     - 10/0 and 10/22, 30/0 and 30/22, 50/0 and 50/22, 67/0 and 67/22
     - wires and fill

Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are the same as in release 1.3.

Metal-only change of release 1.6
--------------------------------

Release 1.6 is the routed layout of release 1.4 with one more change of function in the metal and via layers: a
crossing is written into the latency ring only if ``traffic_hold`` was 0 and no BIST run was in progress in the
crossing's own S2 slot (Watton-SF specification, Trigger path). The entry flag ``entry_valid_q`` takes that term
with the crossing, and the ring write keeps only the BIST select, so that no macro sees a functional access while
a run owns it. The trigger path's free term ``!traffic_hold & !bist_select`` is already one nor2 beside the
ring, and an inverter of ``bist_select_q`` already exists, so one spare serves.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Wiring
   * - ``spare_b02x06_mux2``, base grid
     - (841.4, 1634.8) um, 79.5 um from ``entry_valid_q``
     - S from the free term, A1 from the entry load term, A0 left on its tie net, X to the new net
       ``eco_entry_valid_next`` at B1 of the flag's a21o
   * - the ring write's nand2
     - unchanged
     - A moved from the free term to the existing ``!bist_select_q``

Five nets were routed again: the free term, ``!bist_select_q``, the load term, the new net and the mux's tie net.
The stage runs on the routed database of the release 1.4 change, which it leaves as it was, so the two changes
together reroute 12 nets of release 1.3 and use three spares, and 789 spare gates and flops stay free. No cell
was added, removed, resized or moved, and the scan chains and the clock tree are those of release 1.3.

Metal fill was drawn again on Metal2 to Metal5 and kept on the other layers. An XOR of the final GDS with that
of release 1.4 (``make mask-diff``, run record eco-5) lists the masks that this revision orders:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     - 11 to 18 vias each
   * - Metal2, Metal3
     - 10/0 and 10/22, 30/0 and 30/22
     - the new wires and a few fill shapes
   * - Metal4, Metal5
     - 50/0 and 50/22, 67/0 and 67/22
     - the new wires, and fill moved in the density blocks that they cross

Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are the same as in releases 1.3 and 1.4.

Top-metal change of release 1.7
-------------------------------

Release 1.7 is the layout of release 1.6 with one change in TopMetal2 alone, and no change of function. The core
supply ring has two 8 um lines round the core, ``VDD`` outside and ``VSS`` inside, 2 um apart on TopMetal1 and
TopMetal2. Along the south and north sides of the core the two TopMetal2 lines run side by side over 1,811 um,
where the kit's recommended rule TM2.bR asks for 5 um beside a line wider than 5 um over a parallel run of more
than 50 um. From release 1.7 the outer line of each of those sides lies 3 um further out, 5 um from the inner
one. The line covered 28 TopVia2 arrays that join it to the ``VDD`` straps of TopMetal1 (23 on the south side, one
on the north side) and to the ring's TopMetal1 lines at the four corners. Over each of them a TopMetal2 tab, as
wide as its array (2.2 um, 8 um at a corner) and 3 um high, keeps the part that the moved line no longer covers,
so every via stays where it was. A tab faces the inner line at the old 2 um over no more than its own width,
which the minimum space of TM2.b allows and TM2.bR does not judge. On TopMetal1, where the ring's lines form the
west and east sides, the kit has no such rule.

The step runs on the routed database of release 1.3 after its hold ECO, and ahead of the ECO steps of releases
1.4 and 1.6, which then run on it as before (``flow/ring_space.tcl``, in ``make finish``). ``make final``
therefore builds the cells and wires of release 1.3 with the ring of release 1.7, and ``make eco`` the layout of
release 1.7. Every cell, signal wire and via, and the netlist, are those of release 1.6. Fill was drawn again on
TopMetal2 alone, where five fill shapes moved. An XOR of the final GDS with that of release 1.6, rebuilt from
commit c080f34 (sha256 4d652433; ``make mask-diff``), lists the one mask that this revision orders:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed
   * - TopMetal2
     - 134/0 and 134/22
     - the two moved lines with their 28 tabs (an XOR of 28 shapes, 21,723 um2), and 5 fill shapes (180 um2)

Every other layer is the same as in release 1.6. The GDS that ``make final`` builds differs from that of release
1.3 in the same shapes and nothing else.

The sign-off command's DRC does not report TM2.bR. The project's own check ``make wide-space``
(``eco-wide-space`` for the ECO layout, among the own checks of both layouts) measures it on the final GDS: the
space between any two facing TopMetal2 edges closer than 5 um with a projected run of more than 50 um, one of them
on a part of a line wider than 5 um. On the GDS of releases 1.3 and 1.6 it finds two markers, 2.00 um at
(1239.84, 335.76) and (1239.84, 2143.92), the middle of the gap along the south and north sides, and on release
1.7 none.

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

1. Load the configuration with ``traffic_hold`` and ``bist_start`` at 1. ``bist_start`` must have been 0 in a
   ``clk`` cycle after the release of ``rst_n`` or after the start of the previous run, so a 1 loaded while
   ``rst_n`` is low starts no run.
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
   * - scan chain order
     - ``watton_sf_scan_order.txt``
     - one table for each of the 18 chains: the scan-in port, every flop in shift order with its clock edge and the
       number of shifts to the scan-out port, and that port; traced in the netlist view, whose sha256 it names
     - the spare flops, which no chain passes through, and any pattern or fault coverage

Known limits and open items
---------------------------

The run signoff-9-eco on the release 1.7 layout, like eco-5 on release 1.6, eco-4 on release 1.4 and signoff-8 on
release 1.3 before it, ends with SIGNOFF PASS, but the following stand open or were not checked.

* Partial-load power misses the specification's ratio: 54.2% of full load against 50% in releases 1.7, 1.6 and
  1.4 (run records signoff-9, eco-5 and eco-4) as in release 1.3 (15.09 mW full load, run signoff-8), 54.5% in release 1.2, 55.1% in release 1.1 and 56.6% in release 1.0. Every
  workload pays a floor of about 2.1 mW in the clock tree above the gates, the stub output stage and the
  free-running control, and above that floor partial load takes 47% of full load's power for 30% of its hits,
  since the link receiver's inputs switch with the data and the latency ring writes at every non-empty crossing
  (run records power-8 and power-9). The target is listed open with the sign-off configuration. Idle power meets
  its limit (12.4% against 15%).
* Full-load standard-cell power of release 1.3 is 0.014 mW above release 1.2, and idle 0.020 mW. The clock tree
  built for the new placement takes 0.094 mW more at full load, and the repair buffers 0.168 mW less. The spares'
  leakage is 0.17 uW (run record signoff-8).
* The kit's extra DRC rules are left out of the whole run, as at a release, and are run on their own on the final
  GDS (``make drc-extra``, ``make eco-drc-extra``). They were not run on the final GDS of releases 1.6 and 1.7. They passed
  on the final GDS of release 1.4 in 4 h 21 min (run record drc-extra-5) and on the released GDS of release 1.3 in 4 h 9 min (drc-extra-4), and earlier on the GDS
  of release 1.0 (drc-extra-1) and of an earlier ECO layout of release 1.2 (drc-extra-2). The 926 markers where a
  bond pad meets its pad cell are noted and not counted.
* The sign-off command's DRC does not report the kit's recommended rule TM2.bR: the runs drc-extra-4 and
  drc-extra-5, with the extra rules, passed on the GDS of releases 1.3 and 1.4, whose ring has the two markers of
  this rule. The own check ``make wide-space`` (``eco-wide-space`` for the ECO layout) stands in for it on the
  final GDS of both layouts (Top-metal change of release 1.7). The kit's own deck, run on its TopMetal2 table with
  the recommended rules on, in its deep and its flat mode, found no marker on the GDS of release 1.3, nor on the
  self-test's two 8 um lines 2 um apart, so it does not stand in. The kit's other recommended rules, the exit
  metal of a bond pad (Pad.fR, noted by the extra rules above) and the per-chip counts of npn emitters and MIM
  area, for devices that the design does not have, were not run on their own.
* The spare cells cover small changes only (Spare cells). Releases 1.4 and 1.6 used three of them and were each
  signed off in full (run records eco-4 and eco-5). The earlier metal-only trial (run record metal-1) was checked for the frozen layers,
  logic, routing and goals only.
* From release 1.4 every load of the register ring reads and clears ``link_error``, and an error can be lost from
  the flag in the cases that the Watton-SF interface lists (Register ring, Status reads). ``restart_count`` still
  counts every restart. Event bit 139 does not mark the empty events of a restart gap when a status read comes
  within 12.8 us of the error.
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
* The stuck-at patterns cover stuck-at faults only. No transition or other delay fault has patterns, and the
  patterns were simulated with delays at the typical corner only, on the release 1.4 netlist (Stuck-at patterns).
* The bench's reference model decides whether a crossing was written from ``traffic_hold`` alone. A crossing
  taken while a BIST run is in progress with ``traffic_hold`` already released is not written, and a trigger on
  it 512 crossings later, after the run, gives an empty event. The model would expect its record, and no bench
  run makes that case (run record eco-5).
* The antenna check skips the inputs of the bond pads and of the output pad cells, whose LEF gives no gate area.
  The kit's own antenna deck, which traces the nets in the GDS, found no marker on the release 1.0 GDS (run record
  drc-extra-1), and was not run on the GDS of later releases.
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
