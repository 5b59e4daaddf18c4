# ECO of release 1.1: the empty stub code 12'hFFF
# The checkout's rtl/ and tb/ stay as in release 1.1, so make still rebuilds that layout. The patches in eco/
# are applied to a copy, which is synthesized, and the changed registers' cones are carried into the release
# 1.1 routed database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/watton_sf_eco.toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-sources eco-synth eco-bench eco-function eco-enable-rules eco-enable-rules-selftest

eco-sources: $(ECO_SRC)/applied

$(eval $(call content_stamp,eco_sources,rtl/*.sv tb/*.sv $(ECO_PATCHES)))

# Each patch must apply cleanly to the release 1.1 files.
$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --batch -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched RTL, with the script and constraints of release 1.1
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(SYNTH_TOP),$(ECO_SYNTH_DIR),$(SYNTH_SDC),$(ECO_SOURCES))

# design and bench of the patched copy through the sign-off command
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench

eco-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco-function

# the enable rules and their self-test on the patched copy
ECO_RULES = RULES_DESIGN=eco/design.json RULES_CHECKER=$(ECO_SRC)/tb/enable_rules.sv RULES_RTL=$(ECO_SRC)/rtl \
  RULES_DIR=$(ECO_DIR)/enable_rules

eco-enable-rules: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory enable-rules $(ECO_RULES)

eco-enable-rules-selftest: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory enable-rules-selftest $(ECO_RULES)

# the ECO stage on the routed database of release 1.1
ECO_SETUP_MARGIN ?= 0.4
# Timing is judged on the parasitics that sign-off extracted from release 1.1, one file a corner.
ECO_SPEF_RUN ?= $(SIGNOFF_RUN)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/watton_sf/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/watton_sf/eco
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_CELL_VIEWS = $(FINISH_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(FINISH_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)

.PHONY: eco eco-patch eco-final

eco: $(ECO_DIR)/final/watton_sf.def $(ECO_DIR)/final/watton_sf.gds $(ECO_DIR)/final/watton_sf.v
eco-patch: $(ECO_PATCH_DIR)/edits.tcl
eco-final: eco

# netlist of the routed database, and the patch against it
$(ECO_PATCH_DIR)/routed.v: $(FLOW_RESULTS)/5_route.odb flow/write_netlist.tcl | flow-router
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

$(ECO_PATCH_DIR)/edits.tcl: $(ECO_PATCH_DIR)/routed.v $(ECO_NETLIST) scripts/eco/cone_patch.py
	python3 scripts/eco/cone_patch.py --liberty $(ECO_CELL_VIEWS) --routed $< --new $(ECO_NETLIST) \
	  --hold scan_en test_mode --tcl $@.new --summary $(ECO_PATCH_DIR)/summary.txt
	mv $@.new $@

$(eval $(call content_stamp,eco_spef,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(ECO_SPEF_RUN)/parasitics/$(corner).spef)))
$(eval $(call content_stamp,eco_stage,$(FLOW_RESULTS)/5_route.odb $(ECO_PATCH_DIR)/edits.tcl flow/eco_function.tcl \
  scripts/eco/spef_without.py flow/config.mk $(FLOW_SDC)))
$(STAMPS)/eco_stage.sha: $(FLOW_RESULTS)/5_route.odb $(ECO_PATCH_DIR)/edits.tcl

ECO_STAGE = ECO_LIBS_slow="$(FINISH_LIBS_slow)" ECO_LIBS_fast="$(FINISH_LIBS_fast)" ECO_SDC=$(abspath $(FLOW_SDC)) \
  ECO_SPEF_slow=$(abspath $(ECO_SPEF_RUN)/parasitics/slow_1p08V_125C.spef) \
  ECO_SPEF_fast=$(abspath $(ECO_SPEF_RUN)/parasitics/fast_1p32V_m40C.spef) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_MOVES=size,buffer ECO_WORK=$(abspath $(ECO_DIR)) \
  ECO_SPEF_FILTER=$(abspath scripts/eco/spef_without.py) ECO_EDITS=$(abspath $(ECO_PATCH_DIR)/edits.tcl) ECO_DRC_REPORT=$(abspath $(ECO_DIR)/eco_drc.rpt) \
  FILL_CELLS="$(call config_value,FILL_CELLS)" MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  $(foreach layer,METAL2 METAL3 METAL4 METAL5,ROUTE_ADJUST_$(layer)=$(call config_value,ROUTE_ADJUST_$(layer)))

# placed edits in eco_placed.odb, the routed result as the ECO variant's routed database
$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_stage.sha $(STAMPS)/eco_spef.sha | flow-router
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_STAGE) ECO_IN_ODB=$(abspath $(FLOW_RESULTS)/5_route.odb) ECO_PLACED_ODB=$(abspath $(ECO_RESULTS)/eco_placed.odb) \
	  ECO_OUT_ODB=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_function.tcl \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	grep '^eco\|DRT-0199\|ANT-000' $(ECO_DIR)/eco.log
	test ! -s $(ECO_DIR)/eco_drc.rpt

$(eval $(call content_stamp,eco_final,$(ECO_RESULTS)/5_route.odb flow/config.mk))
$(STAMPS)/eco_final.sha: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco_final.sha | flow-router
	$(FLOW_ORFS) FLOW_VARIANT=eco RCX_RULES= do-finish

$(eval $(call content_stamp,eco_stream,$(ECO_RESULTS)/6_final.def))
$(STAMPS)/eco_stream.sha: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_stream.sha
	$(FLOW_ORFS) FLOW_VARIANT=eco do-gds

# seal ring and fill as for release 1.1
$(eval $(call content_stamp,eco_merge,$(ECO_RESULTS)/6_final.gds $(FINISH_SEAL) flow/gds_finish.py))
$(STAMPS)/eco_merge.sha: $(ECO_RESULTS)/6_final.gds $(FINISH_SEAL)

$(ECO_DIR)/finish/watton_sf.gds: $(STAMPS)/eco_merge.sha
	mkdir -p $(@D)
	python3 flow/gds_finish.py --input $(ECO_RESULTS)/6_final.gds --seal $(FINISH_SEAL) --output $@ \
	  --report $(ECO_DIR)/finish/fill.txt --jobs $(FLOW_CORES)

$(ECO_DIR)/final/watton_sf.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/final/watton_sf.gds: $(ECO_DIR)/finish/watton_sf.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/final/watton_sf.v: $(ECO_RESULTS)/6_final.def flow/write_netlist.tcl | flow-router
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

# routed parasitics of the ECO layout, extracted as for release 1.1
ECO_FINISH = $(ECO_DIR)/finish

$(ECO_FINISH)/5_route.def: $(ECO_RESULTS)/5_route.odb | flow-router
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) \
	  $(FLOW_HOME)/scripts/write_def.tcl

$(ECO_FINISH)/5_route_%.txt: $(ECO_FINISH)/5_route.def flow/stage_report.tcl
	$(call stage_report,$<,extraction,$(FINISH_TIMER),$*,$@)
	mv $@.new $@

$(ECO_FINISH)/5_route_%.spef: $(ECO_FINISH)/5_route_%.txt
	test -f $@

# own checks of the ECO netlist and layout, each in folders of its own
# The views and the views check read the release 1.1 layout's variables with the ECO's files in their place.
ECO_NETLIST_FINAL = $(ECO_DIR)/final/watton_sf.v
ECO_VIEWS = VIEWS_DIR=$(ECO_DIR)/views VIEWS_ODB=$(ECO_RESULTS)/6_1_fill.odb VIEWS_DEF=$(ECO_RESULTS)/6_final.def \
  FINISH_DIR=$(ECO_FINISH) FINISH_GDS=$(ECO_FINISH)/watton_sf.gds

.PHONY: eco-scan-shift eco-reset-check eco-bist-final eco-clock-check eco-power-routed eco-views eco-own-checks

eco-scan-shift: $(ECO_NETLIST_FINAL)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST_FINAL) SCAN_RUN=$(ECO_DIR)/scan

eco-reset-check: $(ECO_NETLIST_FINAL)
	$(MAKE) --no-print-directory reset-check NETLIST=$(ECO_NETLIST_FINAL) RESET_RUN=$(ECO_DIR)/reset

# BIST with the patched bench and model
eco-bist-final: $(ECO_NETLIST_FINAL) $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bist-final BIST_NETLIST=$(ECO_NETLIST_FINAL) BIST_RUN=$(ECO_DIR)/bist \
	  BIST_TABLE=$(ECO_DIR)/bist/bist_final.txt \
	  BIST_BENCH="$(abspath $(ECO_SRC)/tb/watton_model_pkg.sv $(ECO_SRC)/tb/watton_sf_tb.sv scripts/bist/bist_final_tb.sv)"

eco-clock-check: $(ECO_FINISH)/5_route_slow.spef
	mkdir -p $(ECO_DIR)/clock_check
	status=0; $(call clock_check,$(ECO_RESULTS)/6_1_fill.odb,$(CLOCK_INSERTION_MAX_NS),$(ECO_DIR)/clock_check/clock_check.log) \
	  || status=$$?; grep -E '^(FIGURE|MISS|PASS|FAIL)' $(ECO_DIR)/clock_check/clock_check.log > $(ECO_DIR)/clock_check/clock_check.txt; \
	  cat $(ECO_DIR)/clock_check/clock_check.txt; grep '^Error' $(ECO_DIR)/clock_check/clock_check.log; exit $$status
eco-clock-check: CLOCK_CHECK_SPEF = $(ECO_FINISH)/5_route_slow.spef

# workload power with the patched bench, pads included
eco-power-routed: $(ECO_NETLIST_FINAL) $(ECO_FINISH)/5_route_typ.txt $(ECO_SRC)/applied
	$(MAKE) --no-print-directory power POWER_DESIGN_FILE=eco/design.json POWER_NETLIST=$(ECO_NETLIST_FINAL) \
	  POWER_DB=$(ECO_RESULTS)/6_final.def POWER_SPEF=$(ECO_FINISH)/5_route_typ.spef POWER_CLOCK_TREE=1 \
	  POWER_DIR=$(ECO_DIR)/power_routed

eco-views: $(ECO_FINISH)/5_route_slow.spef $(ECO_FINISH)/5_route_fast.spef $(ECO_FINISH)/watton_sf.gds
	$(MAKE) --no-print-directory views views-check $(ECO_VIEWS)

ECO_OWN_CHECKS = eco-scan-shift eco-reset-check eco-bist-final eco-clock-check eco-power-routed eco-views

eco-own-checks: eco
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; echo "ECO own checks: all passed"

# the kit's extra DRC rules on the ECO's GDS, outside the whole run
.PHONY: eco-drc-extra

eco-drc-extra: eco
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > build/signoff/eco_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/eco_extra_rules.toml
	signoff run build/signoff/eco_extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/eco-drc-extra

# pictures of the ECO layout for doc/
.PHONY: eco-pictures

eco-pictures: $(ECO_DIR)/final/watton_sf.def
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath doc/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit -threads $(FLOW_CORES) flow/picture.tcl
	$(MAKE) --no-print-directory floorplan-picture FLOORPLAN_PICTURE_DEF=$<

# The cone patch must stop when its solver gives no answer. With a solver that refutes every miter it takes over
# no net of the routed netlist, not even a register's output, so it must stop at the first cone that reaches one.
.PHONY: eco-patch-selftest

ECO_PATCH_SELFTEST = $(ECO_DIR)/patch_selftest
eco_patch_with = python3 scripts/eco/cone_patch.py --liberty $(ECO_CELL_VIEWS) --routed $(ECO_PATCH_DIR)/routed.v \
  --new $(ECO_NETLIST) --hold scan_en test_mode --solver $(abspath $(ECO_PATCH_SELFTEST)/$(1)) \
  --tcl $(ECO_PATCH_SELFTEST)/$(1).tcl --summary $(ECO_PATCH_SELFTEST)/$(1).txt > $(ECO_PATCH_SELFTEST)/$(1).log 2>&1

eco-patch-selftest: $(ECO_PATCH_DIR)/routed.v $(ECO_NETLIST)
	mkdir -p $(ECO_PATCH_SELFTEST)
	printf '#!/bin/sh\nexit 1\n' > $(ECO_PATCH_SELFTEST)/mute_solver
	printf '#!/bin/sh\necho sat\n' > $(ECO_PATCH_SELFTEST)/sat_solver
	chmod +x $(ECO_PATCH_SELFTEST)/mute_solver $(ECO_PATCH_SELFTEST)/sat_solver
	! $(call eco_patch_with,mute_solver)
	grep -q 'the solver gave no answer' $(ECO_PATCH_SELFTEST)/mute_solver.log
	! $(call eco_patch_with,sat_solver)
	grep -q 'which the routed netlist lacks' $(ECO_PATCH_SELFTEST)/sat_solver.log
	test ! -e $(ECO_PATCH_SELFTEST)/sat_solver.tcl
	@echo "the cone patch stopped without the solver's answer, and took over no net that the solver refuted"
