# Watton-SF

Watton-SF is the stub-finder and trigger readout chip of a tracker pT-module, in IHP SG13G2. It takes the cluster
centroids of two sensor layers at the 40 MHz crossing rate over a double-data-rate hit link, sends the first three
stubs of every crossing off chip, keeps a 128-bit record of every crossing for the 512-crossing trigger latency in
four SRAMs, and reads out triggered crossings through a 64-event derandomizer in two more. The core runs at
120 MHz, and the padded die of 86 pads is signed off flat as one level, `watton_sf`.

![Floorplan](doc/floorplan.png)

*The floorplan of the final layout, drawn by `make floorplan-picture` from the final DEF: the four ring banks along
the north edge and the two derandomizer banks below them, the core cells coloured by unit, and the pad ring, with
the data flow from the hit link on the west and south sides to the stub and readout pads on the east side. The
routed layout is in `doc/layout.png` (`make picture`).*

## Status

Release 1.2 is a functional ECO of release 1.1 that changes the empty stub code from 12'hFF0 to 12'hFFF
(position 255, bend 4'hF), so that the two halves of the empty stub word are equal and no `stub_data` line
changes between empty crossings (Watton-SF interface, Revisions). In idle the pads took 37.16 mW in release 1.1,
more than at full load, and take 2.87 mW in release 1.2. The ECO is made on the routed database of release 1.1.
The checkout's `rtl/` and `tb/` stay as in release 1.1, and `make` still builds that layout. The RTL and bench
changes are patches in `eco/`, which make applies to a copy in `build/eco/src`. `make eco` synthesizes the
patched copy and carries the changed registers' cones into the routed database. Each net that it takes over is
proved equal by a SAT miter. Gates whose endpoints only take the complement of their old value are swapped for
their twins. The new cells are placed with every other cell locked, setup is repaired on the sign-off parasitics
of release 1.1, and the touched nets are routed again. The ECO has its own sign-off configuration
(`signoff/watton_sf_eco.toml`), with the same locked limits, a `[frozen]` table that keeps ports, pins, pin
order, outline, clock tree and placement of release 1.1, and goals on the frozen figures from the patch's count.

Release 1.2 is commit c9cb4d8 (tag `v1.2`). `make signoff` ran once from a clean checkout of it (run record
release-1.2, 65 min) and gave **SIGNOFF PASS** for both configurations: release 1.1 (29 passed, the figures of
signoff-7 again) and the ECO (30 passed, the frozen check and its goals among them). The ECO layout keeps setup
at +0.261 ns and hold at +0.059 ns, and its own checks pass. Two targets that the command does not measure miss
and stand in `signoff/pending`: partial-load power is 54.5% of full load against 50%, as in release 1.1 (55.1%),
and full-load standard-cell power is 0.033 mW (0.2%) above release 1.1, against the ECO's own target of no rise.
The design is therefore not signed off. The kit's extra DRC rules, left out of the whole runs as at a release,
passed in 4 h 23 min on the GDS of an earlier ECO layout (eco-1), and were not run on the release 1.2 GDS (run
record drc-extra-2).

Release 1.1 is commit bb9d502 (tag `v1.1`), a power recovery of release 1.0 with the function unchanged, and
release 1.0 is commit 2d27881 (tag `v1.0`). Both stay buildable from their commits. `make signoff` from a clean
checkout of release 1.1 gave SIGNOFF PASS and the figures of signoff-7 (run record release-1.1). The RTL was
frozen at commit 9442ead, and until the ECO it changed only for power, each change in its own commit that names
the power record it answers (power-6 to power-9, design review sections on the clock structure and stage gates).

| Target | Limit | Release 1.1: signoff-7, cd2b330 | Release 1.2: release-1.2, v1.2 (c9cb4d8) |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | 0 | +0.261 ns (func and bist), +6.461 ns (shift) | +0.261 ns (func and bist), +6.461 ns (shift) |
| Hold, every mode and corner | 0 | +0.058 ns (func and shift, fast corner) | +0.059 ns (func and shift, fast corner) |
| Crossings sustained | one every 3 clocks | 3.000 clocks per crossing (bench 6ab8758) | 3.000 (patched bench) |
| Hit-to-stub latency | at most 24 clocks, identical every crossing | 14.1 to 16.8 clocks, identical every crossing within a run | the same |
| Flops behind clock gates | at least 90% | 97.9%, routed database | 97.9% (eco-3) |
| `clk` insertion delay from the pad | at most 3.5 ns | 2.876 ns, slow corner, routed and extracted | 2.877 ns (eco-3) |
| Idle power | at most 15% of full load | 14.1% (2.12 of 15.04 mW) | 12.3% (1.85 of 15.07 mW, eco-3) |
| Partial-load power | at most 50% of full load | **55.1%** (8.28 of 15.04 mW) | **54.5%** (8.21 of 15.07 mW, eco-3) |
| Full-load standard-cell power, ECO | no rise over release 1.1 | 15.042 mW | **15.074 mW** (eco-3) |
| Idle pad power, ECO | below full load | 37.16 mW, above full load (31.63 mW) | 2.87 mW (eco-3) |
| `stub_data` toggles in the idle power window, ECO | none after the link runs | 13,440 (12 lines at every `out_clk` edge) | 0 (eco-3); the idle bench watched 4,689 edges with none |
| ECO frozen figures | goals set from the patch's count | | 145 cells added (goal 145), 55 removed (55), none resized or moved, 724 nets rerouted (798); ports, pins, pin order, outline, clock tree and placement unchanged |
| No SRAM access on empty crossings, no derandomizer access without a trigger | assertions | hold in every bench run | hold in every bench run of the patched bench |
| Static IR drop per core rail | 2% at 1.25 times full load | 0.52% (VSS, 5.01 mV at 15.5 mW, times 1.25) | 0.52% (VSS, 5.02 mV, times 1.25) |
| BIST on all six macros, final netlist | all pass | 6 of 6 | 6 of 6 (eco-3) |
| Scan shift through every chain, final netlist | all 18 chains | 18 of 18 | 18 of 18 (eco-3) |
| Four-state reset check, final netlist | no control output unknown | 22 of 22 outputs known | 22 of 22 (eco-3) |
| DRC, LVS, density, with seal ring and fill | clean | DRC 3 of 3, LVS 23 of 23, density passed | DRC 3 of 3, LVS 23 of 23, density passed |
| Die outline | 6.151 mm2 (goal) | 2,480 um square, 6.1504 mm2 | the same |
| Size | about 32,000 cells | 38,106 logic cells | 38,049 logic cells in the synthesis of the patched RTL; 145 cells added to the layout of release 1.1 |

Figures marked eco-3 come from the own checks of the ECO layout of commit 02dcbe5 in the main checkout (run record
eco-3), which is the layout that release-1.2 builds, with the same DEF. The own checks of release-1.2 gave the same
figures. The IR maps in `doc/` and the layout and floorplan pictures
are those of the release 1.2 layout.

The hand-off items are the GDS and the views of `make views`, the pinout table `doc/pinout.rst` (`make pinout`),
the per-workload power table `doc/power_table.rst` (`make power-doc`), the IR maps and the integration notes
`doc/integration.rst`. The integration notes list every known limit in plain words. The main ones:

- Partial-load power, as above (run records power-3 to power-9), and the ECO's full-load rise of 0.033 mW (run
  record eco-3).
- The mutant bars pass (in signoff-7 as in signoff-5 and the function run of mutants-2), but four control
  mutants are set aside only by the command's proofs. Their changes, like the four power-only survivors, reach no
  pin, and the sign-off bench reads only pins, so the command's bar rests on those proofs finishing. The project's
  own check `make enable-rules` (in CI) binds the specification's enable rules (Power and clock gating) into the
  RTL, and its self-test catches 13 mutants in simulation, seven of these among them and survivor 21 of the draw
  since the stage gates (the S5 coincidence gate's term stuck at 1). Survivor 91 is not caught, because its extra loads write
  zeros over zeros and its enable has no signal of its own (run record mutants-2).
- The drop analysis feeds each core rail at its single pin in the DEF, on the west pads, so its figures are
  pessimistic. The LEF view has a pin on every supply bond pad.
- The kit's extra DRC rules are not part of the whole run. Run apart on the release 1.0 GDS, they passed with no
  counted marker in 4 h 46 min (run record drc-extra-1). They passed on the GDS of eco-1, an earlier ECO layout,
  and were not run on the release 1.1 or release 1.2 GDS (run record drc-extra-2).

The pad-limited outline is 2,480 um square: 23 pads of 80 um at minimum pitch on the west, south and east sides
between 180 um corner cells, with 70 um bond pads and a 70 um seal-ring margin. The supply pads of those three
sides abut signal pads, and the kit's main DRC rules pass there, so they need no I/O filler. The north side holds
17 pads, and its supply pads are spread with gaps in whole 10 um of filler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the design and bench checks of the sign-off command
with coverage (since RTL freeze) and mutants, every bench run on the RTL with the specification's clock-gate
and register enable rules asserted, synthesis with the cell count and the gated-flop share, the flow
through detailed placement, the placed-design and floorplan checks, the sign-off command's early check of the
constraints on the placed DEF, the proofs that the synthesized netlist equals the RTL and the placed netlist the
synthesized one, the scan shift and the four-state reset check. For the ECO it runs the design and bench checks
of its configuration on the patched copy, the enable rules there, and the patched bench's idle run on the release
1.1 RTL, which must fail. Each check of the project's own runs once on a bad input and must fail there.

| Target | Result |
|---|---|
| `make bench` | design and bench checks of the sign-off command |
| `make synth` | `build/synth/watton_sf.v`, cells per unit and the gated-flop share |
| `make place` | floorplan, pad ring, macros, power grid, scan-flop swap, global and detailed placement |
| `make early` | the sign-off command's constraint check on the placed DEF |
| `make check-floorplan` | the placed design against the floorplan and scan plan |
| `make equivalence-placed` | netlist proofs, RTL to synthesis to placement |
| `make check-placed` | legal cells and macros, supplies in one piece |
| `make scan-shift` | a pattern shifted through each of the 18 chains of a gate-level netlist (`NETLIST=` picks it) |
| `make reset-check` | four-state simulation from X: no control output unknown after both resets |
| `make finish` | clock tree, shift-mode hold, routing, hold ECO, GDS with seal ring and fill, the kit's density rules |
| `make final` | the routed DEF, the final GDS and the final netlist in `build/final` |
| `make power-routed` | the three workload powers and their ratios on the routed netlist |
| `make clock-check` | gated-flop share and `clk` insertion from the routed database |
| `make bist-final` | BIST on all six macros in simulation of the final netlist |
| `make ir-map` | `doc/ir_map_vdd.png` and `doc/ir_map_vss.png` from the sign-off run's drop data |
| `make interface-slack` | worst setup and hold slack of each interface, mode and corner, from a sign-off run's layout and parasitics (`SLACK_RUN=`) |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | everything above from the sources for release 1.1, its whole sign-off run and IR maps, then the ECO of release 1.2, its own checks, its whole sign-off run and IR maps |
| `make picture` | `doc/layout.png` |
| `make floorplan-picture` | `doc/floorplan.png`, the floorplan by unit |
| `make pinout` | `doc/pinout.rst`, the pad table of the final layout, checked against the interface |
| `make power-doc` | `doc/power_table.rst`, the hand-off power table of a routed power run |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, outside the whole run |
| `make enable-rules` | every bench run on the RTL with the clock-gate and register enable rules of the specification asserted |

The self-tests of the own checks are the targets of the same name with `-selftest`.

### Release 1.1 and the ECO of release 1.2

`make final` builds the layout of release 1.1 in `build/final`, from the checkout's `rtl/` as before. The ECO
needs the routed database of release 1.1 and the parasitics of a whole sign-off run of it, so it follows that run:
`make signoff` runs both in order, and `make eco SIGNOFF_RUN=build/signoff/NAME` builds the ECO alone from the
run in that folder. Its results are in `build/eco`, and its layout in `build/eco/final`.

| Target | Result |
|---|---|
| `make eco-sources` | `build/eco/src`: `rtl/` and `tb/` with the patches of `eco/` applied |
| `make eco-synth` | synthesis of the patched RTL with the script and constraints of release 1.1 |
| `make eco-bench`, `make eco-function` | design and bench, and coverage and mutants, of the ECO configuration |
| `make eco-enable-rules` | the enable rules and their self-test (`-selftest`) on the patched copy |
| `make eco-idle-selftest` | the patched bench's idle run on the release 1.1 RTL, which must fail on the idle-line check |
| `make eco-patch` | `build/eco/patch`: the cone patch against the routed netlist of release 1.1, and its summary |
| `make eco-patch-selftest` | the cone patch with a solver that gives no answer, and with one that refutes every proof, must both stop |
| `make eco` | the ECO stage, then the finish, seal ring, fill, GDS and final netlist of the ECO layout |
| `make eco-own-checks` | scan shift, reset check, BIST, clock check, workload power with pads, and views of the ECO |
| `make eco-drc-extra` | the kit's extra DRC rules on the ECO's GDS |
| `make eco-pictures` | `doc/layout.png` and `doc/floorplan.png` from the ECO layout |

The ECO stage (`flow/eco_function.tcl`) saves `eco_placed.odb` after the edits and placement, and the routed result
as the routed database of the flow's `eco` variant, from which the stock finish runs.

The machine needs the sign-off command `signoff`, which is the project's sign-off and is not part of this
repository, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, KLayout, Verilator, ImageMagick (`magick`, for the
floorplan picture) and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and which of them runs each
step are in [tools/README.rst](tools/README.rst). `build/` is a link to a cache folder and is never committed.
Stages depend on the content of their inputs, through stamps in `build/stamps`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `watton_sf.sv` is the chip top with its pads (release 1.1) |
| `eco/` | the RTL and bench patches of the release 1.2 ECO, and its design file |
| `tb/` | the testbench `watton_sf_tb` and its reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and `bist.sdc` |
| `flow/` | flow settings and the floorplan, pad-ring, macro, grid, scan, clock-tree, hold, routing and view scripts |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, pinout and power tables, the floorplan and layout pictures and the IR maps |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks, and the cone patch of the ECO |
| `tests/cases/` | inputs that the project's checks are tested on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design is one flat level, so there is no hardened partition, and no flat-timing script across a hierarchy is
needed: the sign-off command times the whole chip in one piece.
