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

Release 1.7 changes the TopMetal2 mask of release 1.6 alone, and nothing in the function. The core supply ring's
two 8 um lines stood 2 um apart on TopMetal2 along the south and north sides of the core, over 1,811 um, where the
kit's recommended rule TM2.bR asks for 5 um beside a line wider than 5 um over a run of more than 50 um. The outer
line (`VDD`) of each of those sides now lies 3 um further out, and a TopMetal2 tab over each of the 28 TopVia2
arrays that it covered keeps every via in place (integration notes, Top-metal change of release 1.7). The step
(`flow/ring_space.tcl`) runs on the routed database of release 1.3 after its hold ECO, so `make final` builds the
cells and wires of release 1.3 with this ring, and `make eco` then builds release 1.7 with the two ECO steps as
before. Every cell, signal wire and via and both netlists are those of releases 1.3 and 1.6, and the final GDS
differs from that of release 1.6 on TopMetal2 alone (`make mask-diff`). The sign-off command's DRC does not report
TM2.bR, so the own check `make wide-space` (`eco-wide-space` for the ECO layout) stands in for it: it finds two
markers of 2.00 um, at (1239.84, 335.76) and (1239.84, 2143.92), on the GDS of releases 1.3 and 1.6, and none on
either layout of release 1.7.

Release 1.7 is commit 075c9bf (tag `v1.7`). `make signoff` in the main checkout at 7355c40, which has the same
sources (run record signoff-9), gave **SIGNOFF PASS** for `watton_sf` (30 passed) and for `watton_sf-eco` (31
passed, frozen 10 of 10, goals 8 of 8), and ran once more from a clean checkout of 075c9bf (run record
release-1.7, 78 min) with the same results and byte-equal final files (release 1.7 GDS 412d9498). Exit status 2
comes from the partial-load ratio alone.

Release 1.6 is a metal-only change of release 1.4: a crossing is written into the latency ring only if
`traffic_hold` was 0 and no BIST run was in progress in the crossing's own S2 slot, in which it takes the rest of
its configuration (Watton-SF interface, Register ring; Watton-SF specification, Trigger path). A hold therefore
acts on the crossings from its own slot on, and a trigger after it reads back every crossing taken before it.
One spare mux of release 1.3 gates the entry flag's load with the trigger path's free term, and the ring write's
nand2 takes an inverter of the BIST select that was already in the netlist. No cell was added, removed, resized
or moved, five nets were routed again on the routed database of release 1.4, and the masks that change from
release 1.4 are Via1 to Via4 and Metal2 to Metal5 (integration notes, Metal-only change of release 1.6). The
bench's new `hold_switch` run switches `traffic_hold` on and off under non-empty traffic with a trigger in every
crossing around each switch and again 512 crossings later. It passes on the release 1.6 RTL and fails on the
release 1.4 RTL, which loses the two crossings before the hold and writes the two before its release.

The RTL and bench changes of releases 1.4 and 1.6 are the patches in `eco/`, and `rtl/` and `tb/` stay those of
release 1.3, so that `make` still builds its layout. The ECO is a scripted stage in two steps on that routed
database, the change of release 1.4 and then that of release 1.6 (`make eco`). The first step writes the same
database as release 1.4 did.

Release 1.6 is commit acc6358 (tag `v1.6`). The whole run eco-5 of the ECO configuration `signoff/watton_sf_eco.toml` gave
**SIGNOFF PASS** for `watton_sf-eco` with 31 checks passed, its frozen check 10 of 10 against the release 1.3
layout and its goals 8 of 8 (12 nets rerouted against release 1.3, the two changes' own). The ECO's own checks
pass except for the partial-load ratio, below. The stuck-at patterns of the release 1.6 netlist reach 96.59%
test coverage (89.31% fault coverage) in 5,557 patterns after the chain test, 105.1 ms at 20 MHz shift. Every
pattern was shifted through the pads of the final netlist with the kit's cell models with no mismatch, each of
200 injected faults was detected, and all 657 faults classed redundant were proved so by a SAT check of its own. `make signoff` ran once from a
clean checkout of acc6358 (run record release-1.6, 86 min). It built release 1.3 with **SIGNOFF PASS** (29 passed)
and the ECO with **SIGNOFF PASS** for `watton_sf-eco` (30 passed, frozen 10 of 10), with the same final DEF,
netlist, GDS (4d652433) and patterns as eco-5, and exit status 2 from the partial-load ratio alone.

Release 1.5 (commit 2e7cd70, tag `v1.5`) added the stuck-at pattern generator and the STIL file with its coverage
report among the hand-off views, with the layout of release 1.4. Release 1.4 (commit cb22db2, tag `v1.4`) is a
metal-only change of release 1.3 in which a status read clears `link_error` (Watton-SF interface, Register ring,
Status reads), made by two spare cells. Release 1.3 (commit bcfa05f, tag `v1.3`) is a new layout of all layers
with release 1.2's function and 99 clusters of spare cells (Watton-SF specification, Spare cells), signed off in
signoff-8 and release-1.3. One target that the command does not measure misses in every release and stands in
`signoff/pending`: partial-load power is 54.2% of full load against 50%. The design is therefore not signed off
against every target. The kit's extra DRC rules, left out of the whole runs as at a release, passed on the GDS
of release 1.3 (857acc21) and on the final GDS of release 1.4 (a1954e1c) in run records drc-extra-4 and
drc-extra-5, and were not run on the GDS of release 1.6.

Release 1.2 (commit c9cb4d8, tag `v1.2`) is a functional ECO on the routed database of release 1.1, release 1.1
(commit bb9d502, tag `v1.1`) a power recovery of release 1.0, and release 1.0 is commit 2d27881 (tag `v1.0`).
Each stays buildable from its commit (Earlier releases, below). The figures of release 1.2 beside those of 1.3
are in run record signoff-8.

| Target | Limit | Release 1.3: signoff-8 (234889a) and release-1.3 (v1.3, bcfa05f) | Release 1.6: eco-5 (70caf9b) and release-1.6 (v1.6, acc6358) | Release 1.7: signoff-9 and signoff-9-eco (7355c40) and release-1.7 (v1.7, 075c9bf) |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | 0 | +0.191 ns (func and bist), +7.124 ns (shift) | +0.191 ns (func and bist), +7.124 ns (shift) | the same |
| Setup at a register's D pin or a macro input, func, slow corner | 0 | +0.635 ns (signoff-8 layout, `make interface-slack`) | +0.635 ns (eco-5); the paths of release 1.4 +5.891 ns and of release 1.6 +2.003 ns | the same |
| Hold, every mode and corner | 0 | +0.062 ns (func and shift, fast corner) | +0.062 ns; the paths of release 1.4 +0.541 ns and of release 1.6 +0.489 ns | the same |
| Crossings sustained | one every 3 clocks | 3.000 (bench of 5b884e5) | 3.000 (patched bench) | the same |
| Hit-to-stub latency | at most 24 clocks, identical every crossing | 14.1 to 16.8 clocks, identical every crossing within a run | the same | the same |
| `link_error` at status reads | cleared by each read, no error lost in the clock of the read (release 1.4) | sticky until `rst_n` | the bench's `status_clear` run passes, and fails on the release 1.3 RTL | the same |
| Flops behind clock gates | at least 90% | 97.9%, spare flops apart | 97.9% | the same |
| `clk` insertion delay from the pad | at most 3.5 ns | 2.803 ns, slow corner, routed and extracted | 2.803 ns | the same |
| Idle power | at most 15% of full load | 12.4% (1.87 of 15.09 mW) | 12.4% (1.87 of 15.09 mW) | the same |
| Partial-load power | at most 50% of full load | **54.2%** (8.17 of 15.09 mW) | **54.2%** (8.17 of 15.09 mW) | the same |
| Full-load standard-cell power | | 15.088 mW | 15.092 mW | the same |
| Idle pad power, every stub line still | below full load | 2.87 mW; the idle run on the routed netlist watched 4,689 `out_clk` edges with no `stub_data` change | 2.87 mW | the same |
| Spare cells, by type and cluster, ties, open outputs, lock, reach | as planned, reach at most 160 um | 99 clusters, 792 gates and flops, 297 ties; reach 150.9 um | 3 used (`spare_rr1_inv`, `spare_b02x02_mux2`, `spare_b02x06_mux2`), 789 free, the rest as planned | the same |
| Metal-only change, frozen against the routed layout of release 1.3 | no cell added, removed, resized or moved | trial metal-1: 0, 0, 0, 0; 23 nets rerouted | 0, 0, 0, 0; 12 nets rerouted, 7 and 5 the two changes' own | 0, 0, 0, 0; 12 nets rerouted, as in release 1.6 |
| Masks that differ | metal and via layers only | | Via1 to Via4, Metal2 to Metal5, against release 1.3 (`make eco-masks`) and against release 1.4 (`make mask-diff`) | TopMetal2 alone, against release 1.6 (`make mask-diff`) |
| No SRAM access on empty crossings, no derandomizer access without a trigger | assertions | hold in every bench run | hold in every bench run | the same |
| Static IR drop per core rail | 2% at 1.25 times full load | 0.53% (VSS, 5.05 mV, times 1.25) | 0.53% (VSS, 5.05 mV, times 1.25) | 0.53% (VSS, 5.04 mV, times 1.25) |
| BIST on all six macros, final netlist | all pass | 6 of 6 | 6 of 6 | the same |
| Scan shift through every chain, final netlist | all 18 chains | 18 of 18 | 18 of 18 | the same |
| Four-state reset check, final netlist | no control output unknown | 22 of 22 | 22 of 22 | the same |
| DRC, LVS, density, with seal ring and fill | clean | DRC 3 of 3, LVS 23 of 23, density passed | DRC 3 of 3, LVS 23 of 23, density passed | DRC 3 of 3, LVS 23 of 23, density passed, for both layouts |
| Die outline | 6.151 mm2 (goal) | 2,480 um square, 6.1504 mm2 | the same | the same |
| Size | about 32,000 cells | 38,049 logic cells, and the spares apart | the same cells | the same |
| Ring write of a crossing | follows `traffic_hold` and BIST in the crossing's own slot (release 1.6) | follows `traffic_hold` at the write | the bench's `hold_switch` run passes, and fails on the release 1.4 RTL | the same |
| Stuck-at test coverage, final netlist | at least 95% | no patterns | 96.59% (eco-5 and release-1.6, `make atpg`) | the same |
| Stuck-at fault coverage | | | 89.31% (eco-5 and release-1.6) | the same |
| Stuck-at patterns | | | chain test, 5,545 capture and 12 reset patterns, 105.1 ms at 20 MHz (eco-5 and release-1.6) | the same |
| Redundant faults proved | all | | 657 of 657 (eco-5 and release-1.6, `make redundancy-proof`) | the same |
| Patterns on the final netlist, kit cell models | all pass | | all 5,557 through the pads and loaded directly, 0 mismatches; 200 of 200 injected faults detected (eco-5 and release-1.6) | the same |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (the kit's recommended TM2.bR), own check | 5 um | 2 markers of 2.00 um (`make wide-space` on the GDS 857acc21) | 2 markers of 2.00 um (`make eco-wide-space` on the GDS 4d652433) | none, on both layouts |

Figures of release 1.3 come from the whole run signoff-8 and the own checks of the layout of commit 234889a in the
main checkout, which release-1.3 built again from a clean checkout with the same DEF, netlist and GDS (sha256 of
the GDS 857acc21). Figures of release 1.6 come from the whole run eco-5 and the ECO's own checks in the main
checkout at commit 70caf9b (run record eco-5), which release-1.6 built again from a clean checkout with the same
files. The setup at a D pin or macro input was read from each run's layout and parasitics by
`make interface-slack`, and that of the changed paths by `make path-slack`. Figures of release 1.7 come from one
`make signoff` in the main checkout at commit 7355c40 (run record signoff-9, 78 min): the whole run signoff-9 of
the cells and wires of release 1.3 with the ring of release 1.7 gave **SIGNOFF PASS** for `watton_sf` (30 passed),
and signoff-9-eco of the release 1.7 layout **SIGNOFF PASS** for `watton_sf-eco` (31 passed, frozen 10 of 10
against the first, goals 8 of 8), with exit status 2 from the partial-load ratio alone. Every figure of both runs
and of their own checks equals that of signoff-8 and eco-5 as the table gives it. The IR maps, the power table
and the layout picture in `doc/` are those of the release 1.7 layout, the picture the same as that of release 1.6.
The pinout and the floorplan picture are those of release 1.4, whose pins and cell places releases 1.6 and 1.7
keep.

The hand-off items are the GDS and the views of `make views` (the scan chain order among them, and in the views of
the ECO layout the STIL pattern file and its coverage report), the pinout table `doc/pinout.rst` (`make pinout`),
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
- The sign-off command's DRC does not report the kit's recommended rule TM2.bR, and the own check `make wide-space`
  stands in for it. The kit's own deck found no marker of it on the GDS of release 1.3, which has two, so it does
  not (integration notes, Known limits and open items).
- The kit's extra DRC rules are not part of the whole run, and were not run on the GDS of releases 1.6 and 1.7. They passed
  on the released GDS of release 1.3 and on the final GDS of release 1.4 (drc-extra-4 and drc-extra-5), and earlier on the GDS of release 1.0
  (drc-extra-1) and of an earlier ECO layout of release 1.2 (drc-extra-2).
- Release 1.4 makes every load of the register ring a read of `link_error`. An error is lost from the flag when the
  master does not look at bit 0 of a status that it shifts out, when a load lasts fewer than four `ring_clk`
  cycles, or when `ring_rst_n` falls between a load and the shift of its status. `restart_count` still counts it
  (Watton-SF interface, Status reads; design review L1 to L5).
- The bench's reference model decides whether a crossing was written from `traffic_hold` alone, and no bench run
  takes a crossing while a BIST run is in progress with the hold already released (integration notes, Known
  limits and open items).
- The spare cells serve small changes: a change of the size of release 1.2 (81 gates and 64 repair buffers in two
  places) does not fit in the spares near it. Releases 1.4 and 1.6 used three of the 792.

The pad-limited outline is 2,480 um square: 23 pads of 80 um at minimum pitch on the west, south and east sides
between 180 um corner cells, with 70 um bond pads and a 70 um seal-ring margin. The supply pads of those three
sides abut signal pads, and the kit's main DRC rules pass there, so they need no I/O filler. The north side holds
17 pads, and its supply pads are spread with gaps in whole 10 um of filler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the design and bench checks of the sign-off command
with coverage (since RTL freeze) and mutants, every bench run on the RTL with the specification's clock-gate
and register enable rules asserted, the idle-line check on a copy of the RTL with the old empty stub code, which
must fail, the design and bench checks of the ECO's patches on a patched copy, the bench's
`status_clear` run on the release 1.3 RTL and its `hold_switch` run on the release 1.4 RTL, each of which must fail, the pattern generator, the pattern check and the
redundancy proof on a small circuit, the TopMetal2 spacing check on two small layouts, synthesis with the cell count and the gated-flop share, the flow through detailed placement with the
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
| `make finish` | clock tree, shift-mode hold, routing, hold ECO, the ring's outer TopMetal2 lines moved out, GDS with seal ring and fill, the kit's density rules |
| `make final` | the routed DEF, the final GDS and the final netlist in `build/final` |
| `make spare-check` | the spare cells of the final layout by type and cluster, their ties, open outputs, lock and reach (`spare-check-placed` on the placed design) |
| `make spare-leakage` | the spare cells' leakage at each corner |
| `make power-routed` | the three workload powers and their ratios on the routed netlist |
| `make clock-check` | gated-flop share and `clk` insertion from the routed database |
| `make bist-final` | BIST on all six macros in simulation of the final netlist |
| `make ir-map` | `doc/ir_map_vdd.png` and `doc/ir_map_vss.png` from the sign-off run's drop data |
| `make interface-slack` | worst setup and hold slack of each interface, mode and corner, from a sign-off run's layout and parasitics (`SLACK_RUN=`) |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | release 1.3 with the ring of release 1.7 from the sources, with its own checks, whole sign-off run and IR maps, then the ECO of releases 1.4 and 1.6 on it, which makes release 1.7, with its own checks, its stuck-at patterns and their checks, whole run and IR maps |
| `make metal-trial` | a metal-only change of five gates onto spare cells, on a copy of the routed layout, in `build/metal_trial` |
| `make metal-trial-signoff` | the trial's frozen, logic, routing and goal checks against the routed layout |
| `make eco-sources` | a copy of `rtl/` and `tb/` with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-bench` | design and bench checks of the sign-off command on the patched copy |
| `make eco-bench-selftest` | the bench's `status_clear` run on the release 1.3 RTL and its `hold_switch` run on the release 1.4 RTL, each of which must fail |
| `make eco` | the ECO on the routed database of release 1.3, the change of release 1.4 and then that of release 1.6: spares wired, nets routed again, fill, final DEF, netlist and GDS in `build/eco/final` |
| `make eco-own-checks` | scan shift, reset check, BIST, clock check, spare check with the used spares, power, views, masks and TopMetal2 spacing of the ECO layout |
| `make eco-signoff` | the whole sign-off run of the ECO configuration `signoff/watton_sf_eco.toml` |
| `make eco-masks` | the layers and datatypes that differ between the release 1.3 GDS and that of the ECO, which must be metal and via layers |
| `make mask-diff` | the same between any two GDS files (`MASK_BASE=`, `MASK_NEW=`) |
| `make scan-order` | the scan chain order of a netlist, one table a chain (a hand-off view) |
| `make eco-drc-extra` | the kit's extra DRC rules on the ECO's GDS |
| `make picture` | `doc/layout.png` |
| `make floorplan-picture` | `doc/floorplan.png`, the floorplan by unit with the spare clusters |
| `make pinout` | `doc/pinout.rst`, the pad table of the final layout, checked against the interface |
| `make power-doc` | `doc/power_table.rst`, the hand-off power table of a routed power run |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, outside the whole run |
| `make wide-space` | the kit's recommended TopMetal2 spacing beside a wide line (TM2.bR) on the final GDS, which the sign-off command's DRC does not report (`eco-wide-space` for the ECO's GDS) |
| `make enable-rules` | every bench run on the RTL with the clock-gate and register enable rules of the specification asserted |
| `make atpg` | stuck-at patterns of the ECO's final netlist in `build/atpg`: STIL file, fault list and coverage report |
| `make atpg-selftest` | the pattern generator on a small circuit with one redundant term, which it must prove redundant |
| `make pattern-check` | the patterns on the final netlist with the kit's cell models: serially through the pads, every pattern loaded directly, and injected faults |
| `make redundancy-proof` | a SAT proof, of its own, of the faults that the generator classes redundant (`REDUNDANCY_COUNT=0` for all) |
| `make eco-views` | the views of the ECO layout, with the STIL file and coverage report |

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
| 1.3 | bcfa05f | the layout of release 1.3, with the spare cells | release-1.3 |
| 1.4 | cb22db2 | the layout of release 1.3, then the metal-only ECO of release 1.4 on its routed database | release-1.4 |
| 1.5 | 2e7cd70 | as for release 1.4, then the stuck-at patterns of its netlist and their checks | release-1.5 |
| 1.6 | acc6358 | as for release 1.5, with the ECO step of release 1.6 after that of release 1.4 | release-1.6 |

The machine needs the sign-off command `signoff`, which is the project's sign-off and is not part of this
repository, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with ABC, KLayout, Verilator, g++, ImageMagick (`magick`, for the
floorplan picture) and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and which of them runs each
step are in [tools/README.rst](tools/README.rst). `build/` is a link to a cache folder and is never committed.
Stages depend on the content of their inputs, through stamps in `build/stamps`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `watton_sf.sv` is the chip top with its pads |
| `tb/` | the testbench `watton_sf_tb` and its reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and `bist.sdc` |
| `flow/` | flow settings and the floorplan, pad-ring, macro, grid, scan, spare-cell, clock-tree, hold, routing, metal-only trial, ECO and view scripts |
| `signoff/` | the sign-off configuration, those of the ECO and the metal-only trial, the specification's locked limits and the open items |
| `eco/` | the RTL and bench patches of releases 1.4 (`rtl.patch`, `bench.patch`) and 1.6 (`traffic_hold_*.patch`) and the design file of the patched copy |
| `doc/` | specification, interface, design review, integration notes, pinout and power tables, the floorplan and layout pictures and the IR maps |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks and its stuck-at pattern generator |
| `tests/cases/` | inputs that the project's checks are tested on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design is one flat level, so there is no hardened partition, and no flat-timing script across a hierarchy is
needed: the sign-off command times the whole chip in one piece.
