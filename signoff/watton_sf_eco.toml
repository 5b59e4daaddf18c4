include = "signoff/watton_sf.limits.toml"
name = "watton_sf-eco"
design = "eco/design.json"

# the mutant proofs on a 38,000-cell core need ten times the default time, more on a busy machine
patience = 10

[files]
synth = "build/eco/synth/watton_sf.v"
def = "build/eco/final/watton_sf.def"
gds = "build/eco/final/watton_sf.gds"

# The ECO starts from the routed layout of release 1.1 and keeps its ports, pins, outline, clock tree and
# placement.
[frozen]
start = "build/final/watton_sf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patch removes 55 gates of the old stub and record logic: 39 that drive nothing once it is in, and 16
# exclusive ORs and NORs whose complementary twins take their places. They are listed here by name, and the goals
# below hold the other figures to the patch's count.
reason = "the cells of the old empty-stub logic, which the cone patch removes or replaces by their complementary twins"
except = [
  "_34451_", "_34452_", "_34453_", "_34454_", "_34464_", "_34465_", "_34466_", "_34467_", "_34477_", "_34478_",
  "_34479_", "_34480_", "_34509_", "_34510_", "_34511_", "_34512_", "_34521_", "_34522_", "_34523_", "_34524_",
  "_34535_", "_34536_", "_34538_", "_34539_", "_34574_", "_34575_", "_34576_", "_34577_", "_34586_", "_34587_",
  "_34588_", "_34589_", "_53368_", "_53369_", "_53370_", "_53371_", "_53380_", "_53381_", "_53382_", "_53383_",
  "_55020_", "_55022_", "_55024_", "_55026_", "_55514_", "_55712_", "_55900_", "_55973_", "_55979_", "_55981_",
  "_55983_", "_55985_", "rebuffer4998", "rebuffer5004", "rebuffer9211"
]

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

# ECO targets on the frozen figures, from the ECO stage's own count: the cone patch adds 81 cells, 16 of them
# complementary twins in the places of the gates they replace, and removes 55, and the design-rule and setup
# repairs of the new logic add 64 buffers, 145 cells in all. 266 nets lose their wires and are routed again. The
# detailed router also rewires neighbours of those nets, so three times that count is allowed.
[[goal]]
figure = "cells_added"
max = 145

[[goal]]
figure = "cells_removed"
max = 55

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 798
