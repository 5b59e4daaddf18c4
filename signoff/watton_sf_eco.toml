include = "signoff/watton_sf.limits.toml"
name = "watton_sf-eco"
design = "eco/design.json"

# the mutant proofs on a 38,000-cell core need ten times the default time, more on a busy machine
patience = 10

# equiv compares the ECO netlist with the patched RTL, synthesized as for release 1.3
[files]
synth = "build/eco/synth/watton_sf.v"
def = "build/eco/final/watton_sf.def"
gds = "build/eco/final/watton_sf.gds"

# A metal-only change keeps every cell of the release 1.3 layout in its place, fill cells included, and its
# ports, pins, outline and clock tree. The router may touch Metal1 to Metal5 and Via1 to Via4, the signal layers
# and the cells' pin layer. The layers named here are those that must stay as they were: the top metals and
# their vias, which carry the power grid.
[frozen]
start = "build/final/watton_sf.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# As at a release, the kit's extra rules are left out over 10,000 cells. On this die they ran past 95
# minutes in the first whole run, and were stopped there.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the pad cells' own timing views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board load of 5 pF lies above the output pads' Liberty limit of about 2 pF, inside their tables.
[[timing.macro_pin]]
name = ["u_pad_stub_data_*/pad", "u_pad_out_clk/pad", "u_pad_ro_data_*/pad", "u_pad_ring_out/pad"]
reason = "the specification's 5 pF board load on each output, within the range of the pad's delay tables"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_receiver.write_pointer_q", "u_core.u_config_ring.request_q", "u_core.u_config_ring.acknowledge_q"]
reason = "the FIFO's Gray write pointer and the ring's request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_receiver.g_entry[*].high_q", "u_core.u_link_receiver.g_entry[*].low_q", "u_core.u_link_receiver.g_entry[*].slot_empty_q", "u_core.u_link_receiver.g_entry[*].cmd_q", "u_core.u_link_receiver.g_entry[*].empty_q", "u_core.u_link_receiver.g_entry[*].valid_q"]
reason = "a FIFO entry is read a clock after the synchronized write pointer shows it written, and is not written again for seven crossings. Its slot flags also open the slot gates of the read register, which they reach stable"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.shadow_q"]
reason = "the core copies the shadow registers only on an edge of the synchronized request toggle, and they hold until the next load pulse"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.snapshot_q"]
reason = "the ring loads the status snapshot only while the synchronized acknowledge matches the request, and the snapshot holds until the next request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through synchronizers in each domain; logic that acts while a reset is held reads its level through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the scan patterns control both resets directly"

# A DEF alone names the pad and bond-pad views, so the kit's own LEFs for them join the cell views.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains, their muxes ahead of the stub pads and the clock gates' test enables are added in layout; test mode is covered by the project's scan shift simulation"

# The spares make both changes by wiring alone. The link_error change reroutes seven nets: the transfer
# strobe and read_fail, which gain a load each, the old next state, which moves from the flag's D pin to the mux,
# the two new nets of the inverter and the mux, and the two tie nets that lose their loads. The traffic_hold
# change reroutes five: the free term, which moves from the ring write's nand2 to the mux, the existing
# !bist_select, which takes its place, the entry load term, which gains the mux, the mux's new output and its
# tie net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12
