signoff-6: whole run on the layout of the release 1.1 changes, setup missed by 0.094 ns
=======================================================================================

``make final``, ``make finish`` and ``make signoff SIGNOFF_RUN=build/signoff/signoff-6`` ran in the main checkout
at commit c46e4ed, which holds every power change of power-8 with the stage gates. The run took 60 minutes. It
ended ``SIGNOFF FAIL watton_sf (not signed off): 28 passed; failed: slack, record``.

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 377 s
           fail setup/func/slow_1p08V_125C: -0.093868 ns (at least 0), u_core.u_stub_selector.rank_q[189]$_DFFE_PN0P_/Q
             to u_core.u_stub_selector.stub_bend_q[2][2]$_DFFE_PN0P_/D; 2 of 14402 endpoints miss, by 0.1779 ns in all
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 1104, recorded as 1132 (within 0.02)
           fail setup_slack_ns: -0.093868, recorded as 0.82539 (within 0.167)

Every other item passed: lock, design, size, structure, equivalence, bench, crossings, coverage, placement,
parasitics, electrical, corners, grid, antenna, constraints, exceptions, clocks, SDC, power, gate-level
simulation, macros, RTL, IR drop, routing, mutants, LVS, DRC and goals. The own checks passed but the power ratio:
scan shift 18 of 18 chains, reset check 22 of 22 outputs, BIST 6 of 6 macros, clock check 97.9% gated and 2.967 ns
insertion, views 12 of 12, and ``make power-routed`` 54.7% of 15.17 mW with idle at 13.7%, the figures of power-8.
The record item compares with ``runs/signoff.csv`` of signoff-5, which this run did not rewrite.

Cause
-----

The missed paths run from the stub selector's rank registers (S6) through the selection of the first three
stubs to the stub registers (S7), about 7.5 ns of logic at the slow corner. Since the stage gates, S6 and S7 hang
on two root gates with branches of their own, and the capture clock arrived 0.46 ns before the launch clock on
this path. The flow's own extraction read the path at +0.27 ns after routing; sign-off, which extracts the slow
corner with the kit's rules and 12% more capacitance, read it 0.37 ns worse.

Fix
---

Two changes were judged with ``signoff run --only slack`` on a layout of each:

- A buffer of its own in front of each pair of stage gates, so that both gates share the root tree's branch:
  setup fell to -0.622 ns on a path from S6 to the stub output stage, since the buffer moved the S6 clock
  against the output stage's tap. Not taken.
- The flow's setup repair with a margin of 0.4 ns (``SETUP_SLACK_MARGIN``): setup +0.261 ns and hold +0.058 ns at
  sign-off. Taken.
