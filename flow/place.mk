FLOW_WORK ?= build/flow
FLOW_NETLIST ?= build/synth/watton_sf.v
FLOW_SDC ?= constraints/func.sdc
FLOW_CORES = 8

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/watton_sf/base
FLOW_PLACED_DEF = $(FLOW_WORK)/placed.def
# the settings and the hooks that the flow reads up to placement; the later stages have stamps of their own
FLOW_SOURCES = flow/config.mk $(addprefix flow/,tracks.tcl fastroute.tcl pad_ring.tcl pdn.tcl macro_place.tcl \
  keepouts.tcl place_setup.tcl scan_swap.tcl gate_merge.tcl scan_stitch.tcl post_global_place.tcl spares.tcl)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_LEFS = $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLOW_PLATFORM)/lef/sg13g2_io.lef $(FLOW_PLATFORM)/lef/bondpad_70x70.lef $(FLOW_SRAM_LEFS)

# The router is named by OPENROAD_EXE; the picture is drawn by the open viewer.
PICTURE_EXE ?= openroad
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: floorplan place picture check-floorplan check-floorplan-selftest flow-router

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_PLACED_DEF)
picture: doc/layout.png

flow-router:
	@command -v "$(OPENROAD_EXE)" > /dev/null || { echo "OPENROAD_EXE does not name the router" >&2; exit 1; }

# Each stage runs through its do- target, so that the netlist, the settings and the hooks decide what
# is redone, not the stock flow's own file dates. Every step leaves its database in FLOW_RESULTS.
$(eval $(call content_stamp,flow,$(FLOW_SDC) $(FLOW_SOURCES)))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(STAMPS)/flow.sha | flow-router
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb | flow-router
	$(FLOW_ORFS) do-place

$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/3_place.odb | flow-router
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) \
	  $(FLOW_HOME)/scripts/write_def.tcl

# the routed layout of the final views (PICTURE_DEF=build/eco/final/watton_sf.def for the ECO's)
PICTURE_DEF ?= build/final/watton_sf.def

doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit -threads $(FLOW_CORES) flow/picture.tcl

check-floorplan: $(FLOW_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --config flow/config.mk --lef $(FLOW_LEFS)

# The bad case breaks one rule of each kind; the check must fail and name each of them.
check-floorplan-selftest:
	@mkdir -p $(FLOW_WORK)
	@! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad_layout.txt \
	  --config tests/cases/floorplan_bad/config.mk --lef $(FLOW_LEFS) > $(FLOW_WORK)/selftest.log 2>&1 \
	  || { cat $(FLOW_WORK)/selftest.log; echo "check_floorplan passed a bad layout" >&2; exit 1; }
	@for rule in $$(cat tests/cases/floorplan_bad/expected); do \
	  grep -q "^FAIL $$rule:" $(FLOW_WORK)/selftest.log \
	    || { cat $(FLOW_WORK)/selftest.log; echo "check_floorplan missed $$rule" >&2; exit 1; }; \
	done
	@echo "check_floorplan caught every fault of the bad case"
