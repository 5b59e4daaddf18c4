signoff-2: second whole sign-off run
====================================

The second whole run was made on the layout of commit 9442ead (the shift-mode hold stage, the falling-edge tap,
one port pin per bond pad and the reset bypass muxes), with the configuration of commit 50399cb, which leaves the
kit's extra DRC rules out as at a release: ``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/whole-2
--record``. It took 44 minutes.

::

    FAIL  slack        60 of 63 items passed, 471 s
          fail hold/shift/slow_1p08V_125C: -0.10477 ns (at least 0), hit_data[37] to
          u_core.u_link_receiver.g_entry[1].data_q[37]$_DFF_PN0_/D; 2 of 21603 endpoints miss
          fail hold/shift/fast_1p32V_m40C: -0.126 ns (at least 0), ... 16 of 21603 endpoints miss
    FAIL  mutants      1 of 2 items passed, 1842 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  lvs          23 of 23 items passed, 2593 s
    SIGNOFF FAIL watton_sf (not signed off): 27 passed; failed: mutants, slack

Every other check passed, among them crossings (12 of 12), clocks (27 of 27), routing (5 of 5), power and IR
(worst static drop 5.6 mV, 0.47%, against 1.6%). Setup slack was +0.599 ns at the slow corner in func and bist, and
hold +0.065 ns at the fast corner in func.

Causes and fixes
----------------

The shift stage after the clock tree leaves 0.15 ns in hand on placement estimates, which routing took from a few
link inputs. A hold ECO on the routed database (``flow/eco_hold.tcl``, commit cb6bd56) now times the extracted
wires at both corners and puts a delay cell in front of each end under 0.1 ns: 55 cells in four rounds, 66 nets
routed again, no router violation and no antenna violation. A first version let hold repair choose the places;
it put 414 cells behind the hit_data pads, which also delayed the link's clock-gate enables by 2 ns and the chain
heads' functional bound by 0.3 ns, so that version was not kept.

The new mutant that the reset bypass mux brought (the raw ``rst_n`` into the core bypass stuck at 0, which holds the
core in reset through test mode) survived, since no run released the core reset inside test mode. The idle run
now does that twice and checks that the first ``out_clk`` rise after test mode keeps its place against the
release (commit fe8deef). On a copy of the RTL with that pin tied to 0 the idle run fails with::

    check failed [test mode] out_clk rose 2 and 0 clk periods past a multiple of three after a release in test mode
