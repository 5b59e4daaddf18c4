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

The last whole sign-off run, signoff-7, ends **SIGNOFF PASS** (29 checks, the pad-limited outline among its goals)
on the final GDS with seal ring and fill of the layout of commit cd2b330, the release 1.1 design. The kit's extra
DRC rules are left out of it, as at a release; they passed on the release 1.0 GDS (run record drc-extra-1) and were
not run on the release 1.1 GDS. One target that the command does not measure misses: partial-load power is 55.1%
of full load against 50%, and stands in `signoff/pending` with its cause. The design is therefore not signed off.
Release 1.1 is commit bb9d502 (tag `v1.1`): `make signoff` from a clean checkout of it gave SIGNOFF PASS and every
own check but that ratio, with the figures of signoff-7 again (run record release-1.1). The table names the run and commit of each figure, and the run records are in [runs/](runs/README.rst).

Release 1.0 is commit 2d27881 (tag `v1.0`), at 56.6%, and stays buildable from that commit. The RTL was frozen at
commit 9442ead, and since then it has changed only for power, each change in its own commit that names the power
record it answers. Release 1.1 is a power
recovery of release 1.0 with the function unchanged and the testbench of commit 6ab8758 unchanged. The power script
accounts for power by unit, register and repair buffer (power-6), and six RTL changes followed, each reviewed
before any layout (Watton-SF design review, Review of the clock structure for release 1.1 and Review of the stage
gates): the staging register gated by slot, the stub selector without its S7 valid flag, the ring address held
without an access, the record and derandomizer registers reading the phase only while their gates are open, the
ring write taking its stubs from S7, and the root gates of the hit map, coincidence array and stub selector split
by stage. Together they took partial load from 56.6% to 54.7% and full load from 15.80 to 15.17 mW (power-8).
The first sign-off run of them missed setup by 0.094 ns on the paths between the two stub selector stages
(signoff-6), so the flow now repairs setup to a margin of 0.4 ns, and that layout gives 55.1% of 15.04 mW. Two more
changes were measured and not taken (power-9), which also shows where the rest of the excess lies.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | 0 | +0.261 ns (func and bist), +6.461 ns (shift) | signoff-7 | cd2b330 |
| Hold, every mode and corner | 0 | +0.058 ns (func and shift, fast corner) | signoff-7 | cd2b330 |
| Crossings sustained | one every 3 clocks | 3.000 clocks per crossing | signoff-7 bench | 6ab8758 (bench), cd2b330 |
| Hit-to-stub latency | at most 24 clocks, identical every crossing | 14.1 to 16.8 clocks over the runs, identical every crossing within a run | signoff-7 bench | 6ab8758 (bench), cd2b330 |
| Flops behind clock gates | at least 90% | 97.9%, routed database | `make clock-check` in signoff-7 | cd2b330 |
| `clk` insertion delay from the pad | at most 3.5 ns | 2.876 ns, slow corner, routed and extracted | `make clock-check` in signoff-7 | cd2b330 |
| Idle power | at most 15% of full load | 14.1% (2.12 of 15.04 mW), routed netlist, extracted | `make power-routed` in signoff-7 | cd2b330 |
| Partial-load power | at most 50% of full load | **55.1%** (8.28 of 15.04 mW) | `make power-routed` in signoff-7 | cd2b330 |
| No SRAM access on empty crossings, no derandomizer access without a trigger | assertions | hold in every bench run | signoff-7 bench | 6ab8758 (bench), cd2b330 |
| Static IR drop per core rail | 2% at 1.25 times full load | 0.52% (VSS, 5.01 mV at 15.5 mW, times 1.25), maps in `doc/ir_map_*.png` | signoff-7 | cd2b330 |
| BIST on all six macros, final netlist | all pass | 6 of 6 pass, both BIST runs of the bench | `make bist-final` in signoff-7 | cd2b330 |
| Scan shift through every chain, final netlist | all 18 chains | 18 of 18 | `make scan-shift` in signoff-7 | cd2b330 |
| Four-state reset check, final netlist | no control output unknown | 22 of 22 outputs known | `make reset-check` in signoff-7 | cd2b330 |
| DRC, LVS, density, with seal ring and fill | clean | DRC 3 of 3, LVS 23 of 23, density passed | signoff-7 | cd2b330 |
| Die outline | 6.151 mm2 (goal) | 2,480 um square, 6.1504 mm2 | signoff-7 | cd2b330 |
| Size | about 32,000 cells | 38,106 logic cells | signoff-7 | cd2b330 |

The hand-off items are the GDS and the views of `make views`, the pinout table `doc/pinout.rst` (`make pinout`),
the per-workload power table `doc/power_table.rst` (`make power-doc`), the IR maps and the integration notes
`doc/integration.rst`. The integration notes list every known limit in plain words. The main ones:

- Partial-load power, as above (run records power-3 to power-9).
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
  counted marker in 4 h 46 min (run record drc-extra-1). They were not run on the release 1.1 GDS.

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
| `make interface-slack` | worst setup and hold slack of each interface, mode and corner, from a sign-off run's layout and parasitics (`SLACK_RUN=`) |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | everything above from the sources, then the whole sign-off run and the IR maps |
| `make picture` | `doc/layout.png` |
| `make floorplan-picture` | `doc/floorplan.png`, the floorplan by unit |
| `make pinout` | `doc/pinout.rst`, the pad table of the final layout, checked against the interface |
| `make power-doc` | `doc/power_table.rst`, the hand-off power table of a routed power run |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, outside the whole run |
| `make enable-rules` | every bench run on the RTL with the clock-gate and register enable rules of the specification asserted |

The self-tests of the own checks are the targets of the same name with `-selftest`.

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
| `flow/` | flow settings and the floorplan, pad-ring, macro, grid, scan, clock-tree, hold, routing and view scripts |
| `signoff/` | the level's sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, pinout and power tables, the floorplan and layout pictures and the IR maps |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks are tested on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design is one flat level, so there is no hardened partition, and no flat-timing script across a hierarchy is
needed: the sign-off command times the whole chip in one piece.
