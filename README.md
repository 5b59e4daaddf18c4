# Watton-SF

Watton-SF is the stub-finder and trigger readout chip of a tracker pT-module, in IHP SG13G2. It takes the cluster
centroids of two sensor layers at the 40 MHz crossing rate over a double-data-rate hit link, sends the first three
stubs of every crossing off chip, keeps a 128-bit record of every crossing for the 512-crossing trigger latency in
four SRAMs, and reads out triggered crossings through a 64-event derandomizer in two more. The core runs at
120 MHz, and the padded die of 86 pads is signed off flat as one level, `watton_sf`.

![Routed design](doc/layout.png)

*The routed design, drawn by `make picture` from the final DEF: ring banks along the north edge, derandomizer
banks below their eastern half, signal wiring on Metal2 to Metal5 over the logic, the pad ring with its bond pads.*

## Status

RTL freeze is declared: the RTL in `rtl/` as of commit 9442ead changes from here on only as an ECO, with the frozen
scripts left as they are. The layout goes to a GDS with seal ring and fill by `make finish`, and `make signoff`
rebuilds everything from the sources and runs the own checks and the whole sign-off run. The last whole run ends
**SIGNOFF PASS** (signoff-3), with the kit's extra DRC rules left out as at a release, but two targets that the
command does not measure miss: the idle and partial-load power ratios. Open items stand in `signoff/pending`. Every
figure below names the run that made it; the run records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | 0 | +0.599 ns (func and bist), +6.695 ns (shift) | signoff-3 | cb6bd56 |
| Hold, every mode and corner | 0 | +0.065 ns (func and shift, fast corner) | signoff-3 | cb6bd56 |
| Crossings sustained | one every 3 clocks | 3.000 clocks per crossing | bench `full_load` | fe8deef |
| Hit-to-stub latency | at most 24 clocks, identical every crossing | 15.3 clocks at most, identical in every run | bench, all runs | fe8deef |
| Flops behind clock gates | at least 90% | 97.4% (6,507 of 6,680), routed database | `make clock-check` | cb6bd56 |
| `clk` insertion delay from the pad | at most 3.5 ns | 2.734 ns, slow corner, routed and extracted | `make clock-check` | cb6bd56 |
| Idle power | at most 15% of full load | **15.3%** (2.83 of 18.48 mW), routed netlist, extracted | power-2 | cb6bd56 |
| Partial-load power | at most 50% of full load | **62.0%** (11.45 mW) | power-2 | cb6bd56 |
| No SRAM access on empty crossings, no derandomizer access without a trigger | assertions | hold in every bench run | bench | fe8deef |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.47% (5.62 mV on VSS), maps in `doc/ir_map_*.png` | signoff-3 | cb6bd56 |
| BIST on all six macros, final netlist | all pass | 6 of 6 pass, both BIST runs of the bench | `make bist-final` | cb6bd56 |
| Scan shift through every chain, final netlist | all 18 chains | 18 of 18 chains of 371 or 372 flops | `make scan-shift` | cb6bd56 |
| Four-state reset check, final netlist | no control output unknown | 22 of 22 outputs known | `make reset-check` | cb6bd56 |
| DRC, LVS, density, with seal ring and fill | clean | DRC 3 of 3, LVS 23 of 23, density passed; extra DRC rules not run | signoff-3 | cb6bd56 |
| Size | about 32,000 cells | 37,734 cells | synthesis | 9442ead |

The pad-limited outline is 2,480 um square: 23 pads of 80 um at minimum pitch on the west, south and east sides
between 180 um corner cells, with 70 um bond pads and a 70 um seal-ring margin. The supply pads of those three
sides abut signal pads, and the kit's main DRC rules pass there (signoff-2; the extra rules were not run on
this layout), so they need no I/O filler. The north side
holds 17 pads, and its supply pads are spread with gaps in whole 10 um of filler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the design and bench checks of the sign-off command
with coverage (since RTL freeze) and mutants, synthesis with the cell count and the gated-flop share, the flow
through detailed placement, the placed-design and floorplan checks, the sign-off command's early check of the
constraints on the placed DEF, the proofs that the synthesized netlist equals the RTL and the placed netlist the
synthesized one, the scan shift and the four-state reset check. Each check of the project's own runs once on a bad
input and must fail there.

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
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | everything above from the sources, then the whole sign-off run and the IR maps |
| `make picture` | `doc/layout.png` |

The self-tests of the own checks are the targets of the same name with `-selftest`.

The machine needs the sign-off command `signoff`, which is the project's sign-off and is not part of this
repository, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, KLayout, Verilator and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and which of them runs each
step are in [tools/README.rst](tools/README.rst). `build/` is a link to a cache folder and is never committed.
Stages depend on the content of their inputs, through stamps in `build/stamps`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `watton_sf.sv` is the chip top with its pads |
| `tb/` | the testbench `watton_sf_tb` and its reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and `bist.sdc` |
| `flow/` | flow settings and the floorplan, pad-ring, macro, grid, scan, clock-tree, hold, routing and view scripts |
| `signoff/` | the level's sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, the layout picture and the IR maps |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks are tested on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design is one flat level, so there is no hardened partition, and no flat-timing script across a hierarchy is
needed: the sign-off command times the whole chip in one piece.
