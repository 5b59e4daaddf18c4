# Watton-SF

Watton-SF is the stub-finder and trigger readout chip of a tracker pT-module, in IHP SG13G2. It takes the cluster
centroids of two sensor layers at the 40 MHz crossing rate over a double-data-rate hit link, sends the first three
stubs of every crossing off chip, keeps a 128-bit record of every crossing for the 512-crossing trigger latency in
four SRAMs, and reads out triggered crossings through a 64-event derandomizer in two more. The core runs at
120 MHz, and the padded die of 86 pads is signed off flat as one level, `watton_sf`.

![Floorplan](doc/floorplan.png)

*The floorplan of the final layout, drawn by `make floorplan-picture` from the final DEF: the four ring banks along
the north edge and the two derandomizer banks below them, the core cells coloured by unit, the spare clusters, and the pad ring, with
the data flow from the hit link on the west and south sides to the stub and readout pads on the east side. The
routed layout is in `doc/layout.png` (`make picture`).*

## Status

Release 1.3 is a new layout of all layers. It takes release 1.2's function into the sources (the empty stub
code 12'hFFF, Watton-SF interface, Revisions) and carries 99 clusters of spare cells over the core, so that a later
change of function can be made in the metal and via layers alone (Watton-SF specification, Spare cells). Pinout,
outline, pad ring, bond pads, macro places and clock plan are those of release 1.2. `doc/pinout.rst` is the same
table apart from its heading. Each cluster holds seven gates, one scan flop and three tie cells, 792 spare gates
and flops in all (2.1% of the logic cells). Every input is tied low through the cluster's own tie cells, every
output is open, and no row lies more than 160 um from a cluster (150.9 um measured). `make spare-check` holds
the final layout to that plan. A metal-only trial moved five gates of the stub selector and the latency ring
onto spares by wiring alone, and its frozen check against the release 1.3 layout passed with no cell added,
removed, resized or moved (run record metal-1).

Release 1.3 is commit bcfa05f (tag `v1.3`). `make signoff` ran once from a clean checkout of it (run record
release-1.3, 44 min) and gave **SIGNOFF PASS** with 29 checks passed and the record item 17 of 17
against signoff-8. The whole run signoff-8 of the same layout in the main checkout gave
**SIGNOFF PASS** with 29 checks passed. One target that the command does not measure misses and stands in
`signoff/pending`: partial-load power is 54.2% of full load against 50%, as in every release (54.5% in release
1.2). The design is therefore not signed off against every target. The kit's extra DRC rules, left out of the whole
runs as at a release, passed in 4 h 14 min on the GDS of the same layout built in the main checkout, which differs
from the released GDS only in its time stamps. They were not run on the released file itself, whose run would
have ended after the working session (run record drc-extra-3).

Release 1.2 (commit c9cb4d8, tag `v1.2`) is a functional ECO on the routed database of release 1.1, release 1.1
(commit bb9d502, tag `v1.1`) a power recovery of release 1.0, and release 1.0 is commit 2d27881 (tag `v1.0`).
Each stays buildable from its commit (Earlier releases, below).

| Target | Limit | Release 1.2: release-1.2, c9cb4d8 | Release 1.3: signoff-8 (234889a) and release-1.3 (v1.3, bcfa05f) |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | 0 | +0.261 ns (func and bist), +6.461 ns (shift) | +0.191 ns (func and bist), +7.124 ns (shift) |
| Hold, every mode and corner | 0 | +0.059 ns (func and shift, fast corner) | +0.062 ns (func and shift, fast corner) |
| Crossings sustained | one every 3 clocks | 3.000 clocks per crossing | 3.000 (bench of 5b884e5) |
| Hit-to-stub latency | at most 24 clocks, identical every crossing | 14.1 to 16.8 clocks, identical every crossing within a run | the same |
| Flops behind clock gates | at least 90% | 97.9% (eco-3) | 97.9%, routed database, spare flops apart |
| `clk` insertion delay from the pad | at most 3.5 ns | 2.877 ns (eco-3) | 2.803 ns, slow corner, routed and extracted |
| Idle power | at most 15% of full load | 12.3% (1.85 of 15.07 mW, eco-3) | 12.4% (1.87 of 15.09 mW) |
| Partial-load power | at most 50% of full load | **54.5%** (8.21 of 15.07 mW, eco-3) | **54.2%** (8.17 of 15.09 mW) |
| Full-load standard-cell power | | 15.074 mW | 15.088 mW |
| Idle pad power, every stub line still | below full load | 2.87 mW (eco-3) | 2.87 mW; the idle run on the routed netlist watched 4,689 `out_clk` edges with no `stub_data` change |
| Spare cells, by type and cluster, ties, open outputs, lock, reach | as planned, reach at most 160 um | none | 99 clusters, 792 gates and flops, 297 ties; reach 150.9 um |
| Metal-only trial, frozen against the routed layout | no cell added, removed, resized or moved | | 0, 0, 0, 0; base layers, ports, pins, outline, clock tree unchanged; 23 nets rerouted (metal-1) |
| No SRAM access on empty crossings, no derandomizer access without a trigger | assertions | hold in every bench run | hold in every bench run |
| Static IR drop per core rail | 2% at 1.25 times full load | 0.52% (VSS, 5.02 mV, times 1.25) | 0.53% (VSS, 5.05 mV, times 1.25) |
| BIST on all six macros, final netlist | all pass | 6 of 6 (eco-3) | 6 of 6 |
| Scan shift through every chain, final netlist | all 18 chains | 18 of 18 (eco-3) | 18 of 18 |
| Four-state reset check, final netlist | no control output unknown | 22 of 22 (eco-3) | 22 of 22 |
| DRC, LVS, density, with seal ring and fill | clean | DRC 3 of 3, LVS 23 of 23, density passed | DRC 3 of 3, LVS 23 of 23, density passed |
| Die outline | 6.151 mm2 (goal) | 2,480 um square, 6.1504 mm2 | the same |
| Size | about 32,000 cells | 38,049 logic cells | 38,049 logic cells, and the spares apart |

Figures of release 1.3 come from the whole run signoff-8 and the own checks of the layout of commit 234889a in the
main checkout (run record signoff-8), which release-1.3 built again from a clean checkout with the same DEF, netlist and GDS (sha256 of the GDS
857acc21). Figures
marked eco-3 come from the own checks of the ECO layout of release 1.2. The setup slack of the func mode, the
hit link's hold and port skew and the VSS drop are a little worse than in release 1.2, for the causes given in
the integration notes (Sign-off figures). The IR maps in `doc/` and the layout and floorplan pictures are those
of the release 1.3 layout.

The hand-off items are the GDS and the views of `make views`, the pinout table `doc/pinout.rst` (`make pinout`),
the per-workload power table `doc/power_table.rst` (`make power-doc`), the IR maps and the integration notes
`doc/integration.rst`. The integration notes list every known limit in plain words. The main ones:

- Partial-load power, as above (run records power-3 to power-9).
- The mutant bars pass (in signoff-8 as in signoff-7), but four control mutants are set aside only by the
  command's proofs. Their changes, like the four power-only survivors, reach no pin, and the sign-off bench reads
  only pins, so the command's bar rests on those proofs finishing. The project's own check `make enable-rules`
  (in CI) binds the specification's enable rules (Power and clock gating) into the RTL, and its self-test catches
  13 mutants in simulation, seven of these among them and survivor 21 (the S5 coincidence gate's term stuck at 1).
  Survivor 91 is not caught, because its extra loads write zeros over zeros and its enable has no signal of its
  own (run record mutants-2).
- The drop analysis feeds each core rail at its single pin in the DEF, on the west pads, so its figures are
  pessimistic. The LEF view has a pin on every supply bond pad.
- The kit's extra DRC rules are not part of the whole run. On release 1.3 they passed on a GDS of the same layout
  with time stamps, not on the released file (run record drc-extra-3), and earlier on the GDS of release 1.0
  (drc-extra-1) and of an earlier ECO layout of release 1.2 (drc-extra-2).
- The spare cells serve small changes: a change of the size of release 1.2 (81 gates and 64 repair buffers in two
  places) does not fit in the spares near it.

The pad-limited outline is 2,480 um square: 23 pads of 80 um at minimum pitch on the west, south and east sides
between 180 um corner cells, with 70 um bond pads and a 70 um seal-ring margin. The supply pads of those three
sides abut signal pads, and the kit's main DRC rules pass there, so they need no I/O filler. The north side holds
17 pads, and its supply pads are spread with gaps in whole 10 um of filler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the design and bench checks of the sign-off command
with coverage (since RTL freeze) and mutants, every bench run on the RTL with the specification's clock-gate
and register enable rules asserted, the idle-line check on a copy of the RTL with the old empty stub code, which
must fail, synthesis with the cell count and the gated-flop share, the flow through detailed placement with the
spare cells, the placed-design, floorplan and spare checks, the sign-off command's early check of the constraints
on the placed DEF, the proofs that the synthesized netlist equals the RTL and the placed netlist the synthesized
one, the scan shift and the four-state reset check. Each check of the project's own runs once on a bad input and
must fail there.

| Target | Result |
|---|---|
| `make bench` | design and bench checks of the sign-off command |
| `make synth` | `build/synth/watton_sf.v`, cells per unit and the gated-flop share |
| `make place` | floorplan, pad ring, macros, power grid, scan-flop swap, global placement, scan chains, spare cells, detailed placement |
| `make early` | the sign-off command's constraint check on the placed DEF |
| `make check-floorplan` | the placed design against the floorplan and scan plan |
| `make equivalence-placed` | netlist proofs, RTL to synthesis to placement |
| `make check-placed` | legal cells and macros, supplies in one piece |
| `make scan-shift` | a pattern shifted through each of the 18 chains of a gate-level netlist (`NETLIST=` picks it) |
| `make reset-check` | four-state simulation from X: no control output unknown after both resets |
| `make idle-selftest` | the bench's idle run on a copy of the RTL with the empty stub code of release 1.1, which must fail |
| `make finish` | clock tree, shift-mode hold, routing, hold ECO, GDS with seal ring and fill, the kit's density rules |
| `make final` | the routed DEF, the final GDS and the final netlist in `build/final` |
| `make spare-check` | the spare cells of the final layout by type and cluster, their ties, open outputs, lock and reach (`spare-check-placed` on the placed design) |
| `make spare-leakage` | the spare cells' leakage at each corner |
| `make power-routed` | the three workload powers and their ratios on the routed netlist |
| `make clock-check` | gated-flop share and `clk` insertion from the routed database |
| `make bist-final` | BIST on all six macros in simulation of the final netlist |
| `make ir-map` | `doc/ir_map_vdd.png` and `doc/ir_map_vss.png` from the sign-off run's drop data |
| `make interface-slack` | worst setup and hold slack of each interface, mode and corner, from a sign-off run's layout and parasitics (`SLACK_RUN=`) |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | everything above from the sources, the own checks, a whole sign-off run and the IR maps |
| `make metal-trial` | a metal-only change of five gates onto spare cells, on a copy of the routed layout, in `build/metal_trial` |
| `make metal-trial-signoff` | the trial's frozen, logic, routing and goal checks against the routed layout |
| `make picture` | `doc/layout.png` |
| `make floorplan-picture` | `doc/floorplan.png`, the floorplan by unit with the spare clusters |
| `make pinout` | `doc/pinout.rst`, the pad table of the final layout, checked against the interface |
| `make power-doc` | `doc/power_table.rst`, the hand-off power table of a routed power run |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, outside the whole run |
| `make enable-rules` | every bench run on the RTL with the clock-gate and register enable rules of the specification asserted |

The self-tests of the own checks are the targets of the same name with `-selftest`.

### Earlier releases

Each release builds from its own commit. A clean checkout of the commit and `make signoff SIGNOFF_RUN=build/signoff/NAME`
build and sign it off as its run record describes. Release 1.2 was rebuilt so from its commit after release 1.3,
with the same ECO layout and SIGNOFF PASS for both of its configurations (run record release-1.3).

| Release | Commit | What `make signoff` builds | Run record |
|---|---|---|---|
| 1.0 | 2d27881 | the layout of release 1.0 | release-1.0 |
| 1.1 | bb9d502 | the layout of release 1.1, the power recovery of release 1.0 | release-1.1 |
| 1.2 | c9cb4d8 | the layout of release 1.1, then the ECO of release 1.2 on its routed database, with the patches of `eco/` in that commit | release-1.2 |

The machine needs the sign-off command `signoff`, which is the project's sign-off and is not part of this
repository, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, KLayout, Verilator, ImageMagick (`magick`, for the
floorplan picture) and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and which of them runs each
step are in [tools/README.rst](tools/README.rst). `build/` is a link to a cache folder and is never committed.
Stages depend on the content of their inputs, through stamps in `build/stamps`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `watton_sf.sv` is the chip top with its pads |
| `tb/` | the testbench `watton_sf_tb` and its reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and `bist.sdc` |
| `flow/` | flow settings and the floorplan, pad-ring, macro, grid, scan, spare-cell, clock-tree, hold, routing, metal-only trial and view scripts |
| `signoff/` | the sign-off configuration, that of the metal-only trial, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, pinout and power tables, the floorplan and layout pictures and the IR maps |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks are tested on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design is one flat level, so there is no hardened partition, and no flat-timing script across a hierarchy is
needed: the sign-off command times the whole chip in one piece.
