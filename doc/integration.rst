Integration notes
=================

Watton-SF is delivered as one padded die. The pinout, the pad cells and the sides are in the Watton-SF
interface (Pins). The die is 2,480 um square with a 70 um seal-ring margin, and every signal and supply reaches
the board through a 70 um bond pad on its pad cell.

Supplies
--------

The core runs from VDD and VSS at 1.2 V nominal (1.08 V at the slow corner). Five VDD and five VSS pads feed
the core ring, one pair on each of the west, south and east sides and two pairs on the north side, so every pad
must be bonded for the drop budget to hold. IOVDD and IOVSS (two pads each, north side) supply the pad ring.

Power-up and reset
------------------

1. Bring up the supplies with ``rst_n`` and ``ring_rst_n`` low and ``test_mode`` and ``scan_en`` at 0.
2. Start ``clk`` and ``hit_clk``. Keep ``ring_rst_n`` low for at least 200 ns and ``rst_n`` for at least 100 ns
   with the clocks running.
3. Release ``ring_rst_n``, then give three ``ring_clk`` cycles with ``ring_load`` low before the first shift.
4. Load the configuration of all chips in the module: shift the whole chain, then hold ``ring_load`` high for
   four ``ring_clk`` cycles. The core takes the configuration at once while ``rst_n`` is low.
5. Release ``rst_n``. The link master sends idle words on the first 18 rising ``hit_clk`` edges after the
   release. From the 19th every word is processed.
6. Send a resync to align the crossing IDs of all chips.

The configuration survives ``rst_n``. A core reset alone therefore needs steps 5 and 6 only.

Clocks
------

``hit_clk`` must be frequency locked to a third of ``clk``. Its phase is free and is measured by each chip after
reset, so no board skew adjustment is needed. ``out_clk`` is forwarded with the stub and readout lines, and a
receiver samples each line on both of its edges. ``ring_clk`` may stop between accesses.

Monitoring
----------

Read the status fields after every configuration load. ``link_error`` set means that a word was lost or
``hit_clk`` slipped; the chip has restarted its link by itself, and ``restart_count`` tells how often.
``dropped_count`` counts triggers dropped for a full derandomizer or a traffic hold. ``measured_read_phase``
should be the same after every reset of a given board, and ``read_phase_override`` can pin it.

Memory test
-----------

Set ``traffic_hold``, wait until the derandomizer has drained, then write ``bist_start`` from 0 to 1. The run
takes about 45 us. Poll ``bist_busy`` and read ``bist_done`` and ``bist_fail``, then clear ``bist_start`` and
``traffic_hold``. Crossings from before the end of the run read out as empty events.

Hand-off views
--------------

``make views`` writes the views of the routed chip to ``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, with seal ring and fill
     - ``watton_sf.gds``
   * - abstract
     - ``watton_sf.lef``, one pin on Metal5 over each bond pad
   * - netlist
     - ``watton_sf.v``, without fill, spacer and bond-pad cells
   * - timing
     - ``watton_sf_<corner>.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - parasitics
     - ``watton_sf_<corner>.spef`` for the same corners
   * - constraints
     - ``watton_sf_func.sdc``, ``watton_sf_shift.sdc`` and ``watton_sf_bist.sdc``

The three SPEF files carry the same parasitics, since the kit's extraction rules hold one process corner. The
timing models leave out the exceptions that name inner pins, among them the crossing bounds, so they are tighter
than the chip. The port pins stand on Metal5 inside the bond pads, which are the kit's 70 um bond-pad cells.
