export DESIGN_NAME = watton_sf
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/watton_sf.v
export SDC_FILE ?= $(REPO_DIR)/constraints/func.sdc

# libraries
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Repair never uses a pad as a buffer, and every flop stays on the one scan flop.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
export DONT_BUFFER_PORTS = 1

# floorplan
# 23 pads of 80 um, two 180 um corners, the 70 um bond pads and the 70 um seal-ring margin give a
# pad-limited die of 2480 um. The core keeps about 25 um from the pads for the supply ring.
export DIE_AREA = 0 0 2480 2480
export CORE_AREA = 345.12 347.76 2134.56 2131.92
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pad ring
# West and east sides are listed from the south, south and north sides from the west.
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export PAD_WEST = hit_clk hit_data[0:9] VDD VSS hit_data[10:19]
export PAD_SOUTH = hit_cmd hit_data[20:29] VDD VSS hit_data[30:39]
export PAD_EAST = stub_data[0:8] VSS out_clk VDD stub_data[9:17] ro_data[0:1]
export PAD_NORTH = IOVSS IOVDD VSS VDD ring_clk ring_rst_n ring_in ring_load ring_out clk rst_n scan_en \
  test_mode VDD VSS IOVDD IOVSS
export PAD_NORTH_CENTRE = clk
export IO_PORT_LAYER = Metal5
# The 1 um filler breaks the latch-up rule, so gaps are kept to whole 10 um.
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
  sg13g2_Filler400

# scan swap
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_CENTRE_GAP = 100
export MACRO_RING_CHANNEL = 80
export MACRO_DERAND_CHANNEL = 70
export MACRO_PLACE_HALO = 0 0
export MACRO_HALO = 10
export TAPCELL_TCL = $(FLOW_DIR)/keepouts.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_setup.tcl
export LINK_RECEIVER_REGION = 450
export PLACE_DENSITY = 0.45
# 18 chains stitched by location after the main global placement, ahead of the repair that buffers them,
# and then the spare cells added
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# spare cells
# Clusters on a 200 um grid over the rows, and more in the fullest 100 um squares of the units that
# changes are likely to reach. Each cluster holds the gates below and one scan flop.
export SPARE_PITCH = 200
export SPARE_DENSE_PITCH = 100
export SPARE_DENSE = u_stub_selector:ss:6 u_latency_ring:lr:6 u_coincidence:ca:4 u_hit_map:hm:3 \
  u_link_receiver:rx:3 u_config_ring:rr:2 u_memory_bist:bi:2
# Rows still farther than SPARE_REACH um from every cluster get clusters of their own. The flow samples the
# rows more coarsely than the spare check, so it aims SPARE_REACH_SAMPLE um short.
export SPARE_REACH = 160
export SPARE_REACH_SAMPLE = 15
export SPARE_REACH_MAX_ADDED = 24
export SPARE_GATES = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1 sg13g2_xnor2_1 \
  sg13g2_a22oi_1 sg13g2_mux2_1
export SPARE_FLOP = sg13g2_sdfrbp_1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8

# clock tree
# The kit's fanout limit of 8 binds the clock buffers too. CTS_BUF_DISTANCE stays unset, since the tree
# builder buffers long clock wires by itself and a distance of 200 um added 0.8 ns of insertion.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLOCK_PORT = clk
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TAP_BUFFER = sg13g2_buf_8
export CTS_FALL_TAP_LIFT = 2
export CTS_SRAM_CAPTURE_BUFFER = sg13g2_buf_2
export CTS_ROOT_GATES = ^u_core\Wu_clock_reset\Wu_gate_
export CTS_ROOT_GATE_REACH = 60
export CTS_BANK_PITCH_X = 10
export CTS_BANK_PITCH_Y = 3.78
export CTS_FORWARDED_PORT = out_clk
export CTS_FORWARDED_DATA = stub_data[*] ro_data[*]
export CTS_LINK_PORT = hit_clk

# Timing is repaired once the constraints are read again with the tree in place, so the port budgets
# and the forwarded clock see its real latency. Hold into the SRAMs needs 0.1 ns in hand, and the link
# inputs read 0.11 ns worse extracted than at global route, so 0.15 ns are kept.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15
# Sign-off extracts the slow corner with the kit's rules and 12% more capacitance, and read the longest
# stub selector paths 0.37 ns worse than the flow's own extraction, so setup is repaired to 0.4 ns.
export SETUP_SLACK_MARGIN = 0.4

# routing
# The signal layers are about 13% used, so the global router keeps a reserve for pin access on the
# two lower layers only. Overflow had stood in the 30 um channel east of the derandomizer stack, which
# carries the write data round the upper macro, and beside the straps' via stacks in the densest part
# of the coincidence array.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export ROUTE_ADJUST_METAL2 = 0.3
export ROUTE_ADJUST_METAL3 = 0.2
export ROUTE_ADJUST_METAL4 = 0
export ROUTE_ADJUST_METAL5 = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap cells break rule M1.b, so the rows get plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
