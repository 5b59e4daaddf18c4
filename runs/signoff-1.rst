signoff-1: first whole sign-off run
===================================

The first whole run of the sign-off command was made on the layout of commit 4075ce4: the routed DEF and the GDS
with seal ring and fill that ``make finish`` built, with the sign-off configuration of commit 0082f19 except for
the mutant patience (5 then, 10 now). The command was ``signoff run signoff/watton_sf.toml -j 8 --out
build/signoff/whole-1`` (signoff 1.6d). It was stopped after 110 minutes, with two of the six parts of the kit's
extra DRC rules still running, so no verdict line and no report.json were written. Every other check had ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, structure, equiv, rtl, bench, coverage, gatesim
     - pass
     -
   * - placement, macros, grid, antenna, parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - worst static drop 2.82 mV on VDD and 3.99 mV on VSS at full load, against 1.6%
   * - lvs
     - pass, 23 of 23
     -
   * - drc
     - not ended
     - main rules, wells, density and four of six extra parts ended without a counted marker (the
       bond-pad Pad.fR markers are noted, not counted); extra parts 0 and 4 stopped after 95 minutes
   * - slack
     - fail, 57 of 63
     - shift mode only: hold from ``scan_en`` -1.80 ns and removal from ``ring_rst_n`` -1.22 ns at
       the slow corner, misses at all three corners
   * - clocks
     - fail, 25 of 27
     - port skew 0.503 ns (at most 0.5) in func and bist at the slow corner: the falling-edge output
       registers stood 0.50 ns after the mean clock arrival
   * - routing
     - fail, 3 of 5
     - two pins on every port stopped the router's checker (DRT-0302), and the 72 port pins on
       TopMetal2 counted as nets above Metal5
   * - crossings
     - fail, 11 of 12
     - in the bist mode the raw ``rst_n`` reached the fast-command registers
   * - mutants
     - fail, control 13 of 20
     - seven survivors, all of them enables that only save power, whose proofs ran out of time on a
       busy machine; the same draw passed 14 of 20 at commit cfbeef6

Causes and fixes
----------------

In the shift mode every input counts from the ``clk`` pin with no minimum delay, while the registers see
``clk`` about 3 ns later at the slow corner. The flow repaired hold only in the functional mode. A stage after the
clock tree (``flow/shift_hold.tcl``) now reads the shift constraints at both corners, puts delay cells behind the
``scan_en``, ``rst_n`` and ``ring_rst_n`` pads until each meets hold with 0.15 ns to spare, and lets hold repair
pad the scan inputs. On the next layout it added 4, 3 and 4 delay cells and 170 hold buffers.

::

    shift hold: scan_en from -1.806 to 0.182 ns with 4 delay cells
    shift hold: rst_n from -1.003 to 0.196 ns with 3 delay cells
    shift hold: ring_rst_n from -1.634 to 0.263 ns with 4 delay cells

The ``clk`` pad passes its falling edge about 0.6 ns later than its rising edge at the slow corner, so the
falling-edge registers of the stub and readout lines came out late against the mean. They now have a tap of their
own, hung two buffer levels up the tree after it is built. On the next routed layout the falling-edge port
registers stand 0.31 to 0.37 ns after the mean arrival of 2.37 ns, by the flow's own extraction.

Each port had a pin on the pad and another on the bond pad, both on TopMetal2. It now has one pin, the size of its
bond pad, on Metal5, which the pad's and the bond pad's metal stacks both reach.

Synthesis had built the test-mode bypass of the core reset as gates that also took ``rst_n`` and the released
reset together, a redundant term that case analysis on ``test_mode`` cannot cut. Each bypass is now one mux cell
behind a wrapper (``rtl/reset_mux.sv``).

The mutant proofs get ten times the default time. With it, the control draw of commit 543f4b8 passed (mutants
2 of 2 items in 329 s).

The extra DRC rules are left out from here on, as a release leaves them out over 10,000 cells.
