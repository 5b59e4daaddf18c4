signoff-5: whole run on the final layout with the outline goal, SIGNOFF PASS
============================================================================

The fifth whole run was made on the final GDS and DEF of the layout of commit a9b66df (RTL and flow), with the
testbench of commit 6ab8758 and the configuration of commit 6644550, whose limits now hold the pad-limited outline
as a goal on die area: ``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/whole-5 --record``
(signoff 1.6d). It took 44 minutes and ended ``SIGNOFF PASS watton_sf: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The kit's extra DRC rules were left out, as at a release, and were run apart
on the same GDS (drc-extra-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (cb6bd56)
     - signoff-5 (a9b66df)
     - Limit
   * - setup slack, func and bist, slow corner
     - +0.599 ns
     - +0.825 ns
     - 0
   * - setup slack, shift, slow corner
     - +6.695 ns
     - +6.341 ns
     - 0
   * - hold slack, worst of all modes and corners
     - +0.065 ns
     - +0.074 ns (func and shift, fast)
     - 0
   * - mean clock arrival at the registers, slow corner
     - 2.290 ns
     - 2.565 ns
     -
   * - port skew, worst clock (``hit_clk``), slow corner
     - 0.518 ns
     - 0.417 ns
     - 0.75 ns
   * - static drop, worst rail (VSS) at full load
     - 5.62 mV, 0.47%
     - 5.19 mV, 0.43%
     - 1.6%
   * - power of the full-load run, pads and macros included
     - 46.8 mW (clock network 6.62 mW)
     - 44.5 mW (clock network 3.94 mW)
     -
   * - die area
     - 6.1504 mm2
     - 6.1504 mm2
     - 6.151 mm2 (goal)
   * - placed cells, cell area, utilization
     - 49,225, 853,955 um2, 39.9%
     - 48,996, 850,357 um2, 39.8%
     -
   * - signal wire length
     - 3.72 m
     - 3.87 m
     -
   * - mutants, all modules and control
     - both bars passed
     - 28 of 30, 16 of 20
     - 26 of 30, 14 of 20
   * - coverage, lines and branches
     - passed
     - 99.7%, 99.7%
     - 90%
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
     - clean

The worst setup path runs from ``hit_data[16]`` to the scan input of a stub output register, and the worst hold
path is at the fast corner, in the func and shift modes alike. The control draw of the mutants caught 16 of 20
with four proved equivalent and one set aside. Its survivors change only power (a coincidence region enable, the
record pipeline's slot-hit test, the derandomizer capture enable, the stub selector's gate enable), so the bar
still rests on those four proofs finishing, as the README says.

Own checks of the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist (``make scan-shift NETLIST=build/final/watton_sf.v``)
     - 18 of 18 chains
   * - four-state reset check, final netlist
     - 22 of 22 control outputs known
   * - BIST, final netlist (``make bist-final``)
     - all six macros pass, both runs
   * - gated-flop share and ``clk`` insertion, routed database (``make clock-check``)
     - 97.9%, 2.900 ns at the slow corner (limit 3.5 ns)
   * - IR maps from this run's drop data (``make ir-map IR_RUN=build/signoff/whole-5``)
     - VDD 4.76 mV, VSS 5.19 mV worst at 16.2 mW fed to the grid; 0.50% and 0.54% at 1.25 times that load,
       against 2%
   * - hand-off views (``make views views-check``)
     - 12 of 12 views pass their check
   * - workload power, routed netlist (power-5)
     - idle 14.8% (met), partial load 56.6% (missed, listed in ``signoff/pending``)

Not run on this layout: the kit's extra DRC rules inside the whole run (see drc-extra-1), and ``make signoff`` as
one command from a clean checkout. The parts above were run one by one from the working copy of commit 533dbc4.
