FINISH_DIR = build/finish
FINISH_GDS = $(FINISH_DIR)/watton_sf.gds
FINISH_SEAL = $(FINISH_DIR)/sealring.gds
FINISH_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINISH_DRC = $(FINISH_KLAYOUT)/tech/drc/run_drc.py
FINISH_DIE := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)

# timing views of each corner, the macros' own among them
FINISH_CELL_LIB = $(FLOW_PLATFORM)/lib
FINISH_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FINISH_LIBS_slow = $(FINISH_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(FINISH_CELL_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(FINISH_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
FINISH_LIBS_typ = $(FINISH_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(FINISH_CELL_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(FINISH_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
FINISH_LIBS_fast = $(FINISH_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FINISH_CELL_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(FINISH_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

# The router's own extraction refuses the port nets, which join pad and bond pad by abutment alone.
# The final step of the stock flow then estimates from the global routes, and the routed layout is
# extracted and timed by the open timer, one corner a session as for the forwarded clock.
FINISH_TIMER ?= openroad

.PHONY: cts global-route route gds finish

cts: $(FINISH_DIR)/4_cts_slow.txt $(FINISH_DIR)/4_cts_fast.txt
	@cat $^

global-route: $(FINISH_DIR)/5_1_grt_slow.txt $(FINISH_DIR)/5_1_grt_fast.txt
	@cat $^

route: $(FINISH_DIR)/5_route_slow.txt $(FINISH_DIR)/5_route_fast.txt
	@cat $^

gds: $(FINISH_GDS)

finish: $(FINISH_DIR)/summary.txt
	@cat $<

# stages
# Each runs through its do- targets and restarts from the database of the one before. A stage is
# redone when the content of that database, the settings or its hooks change.
$(eval $(call content_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) flow/config.mk flow/cts.tcl flow/post_cts.tcl \
  constraints/shift.sdc flow/shift_hold.tcl))
$(STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb

# The flow repairs hold in the functional mode, and the shift mode follows in a session of its own.
FINISH_SHIFT_HOLD = SHIFT_LIBS_slow="$(FINISH_LIBS_slow)" SHIFT_LIBS_fast="$(FINISH_LIBS_fast)" \
  SHIFT_SDC=$(abspath constraints/shift.sdc) SHIFT_HOLD_MARGIN=0.15 SHIFT_DELAY_CELL=sg13g2_dlygate4sd3_1 \
  SHIFT_ROOT_PORTS="scan_en rst_n ring_rst_n" SHIFT_MAX_CHAIN=12

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | flow-router
	$(FLOW_ORFS) do-cts
	mkdir -p $(FINISH_DIR)
	$(FINISH_SHIFT_HOLD) SHIFT_IN_ODB=$(abspath $(FLOW_RESULTS)/4_1_cts.odb) SHIFT_OUT_ODB=$(abspath $@) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/shift_hold.tcl > $(FINISH_DIR)/shift_hold.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/shift_hold.log; exit 1; }
	grep '^shift hold:\|RSZ-0032\|worst slack' $(FINISH_DIR)/shift_hold.log

$(eval $(call content_stamp,grt,$(FLOW_RESULTS)/4_cts.odb flow/config.mk flow/route.tcl))
$(STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb

# An incremental route that leaves no overflow writes no congestion report, so old ones go first.
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha | flow-router
	rm -f $(FINISH_REPORTS)/congestion*.rpt
	$(FLOW_ORFS) do-5_1_grt

$(eval $(call content_stamp,drt,$(FLOW_RESULTS)/5_1_grt.odb flow/config.mk constraints/shift.sdc flow/eco_hold.tcl))
$(STAMPS)/drt.sha: $(FLOW_RESULTS)/5_1_grt.odb

# The routed database takes a hold ECO in the shift mode on the extracted wires before the final stage.
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
FINISH_ECO = ECO_LIBS_slow="$(FINISH_LIBS_slow)" ECO_LIBS_fast="$(FINISH_LIBS_fast)" \
  ECO_SDC=$(abspath constraints/shift.sdc) ECO_RC_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules ECO_HOLD_MARGIN=0.1 \
  ECO_DELAY_CELL=sg13g2_dlygate4sd1_1 ECO_MAX_ROUNDS=6 \
  ECO_SPEF=$(abspath $(FINISH_DIR)/eco_shift.spef) ECO_DRC_REPORT=$(abspath $(FINISH_DIR)/eco_drc.rpt) \
  FILL_CELLS="$(call config_value,FILL_CELLS)" MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  $(foreach layer,METAL2 METAL3 METAL4 METAL5,ROUTE_ADJUST_$(layer)=$(call config_value,ROUTE_ADJUST_$(layer)))

$(FLOW_RESULTS)/5_4_hold.odb: $(STAMPS)/drt.sha | flow-router
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	mkdir -p $(FINISH_DIR)
	$(FINISH_ECO) ECO_IN_ODB=$(abspath $(FLOW_RESULTS)/5_3_fillcell.odb) ECO_OUT_ODB=$(abspath $@) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_hold.tcl > $(FINISH_DIR)/eco_hold.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/eco_hold.log; exit 1; }
	grep '^hold eco:\|RSZ-0032\|DRT-0199\|ANT-000' $(FINISH_DIR)/eco_hold.log
	test ! -s $(FINISH_DIR)/eco_drc.rpt

# The outer TopMetal2 line of the core ring moves out on the south and north sides, on the routed
# database, and nothing else changes (flow/ring_space.tcl).
$(eval $(call content_stamp,ring,$(FLOW_RESULTS)/5_4_hold.odb flow/ring_space.tcl))
$(STAMPS)/ring.sha: $(FLOW_RESULTS)/5_4_hold.odb

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/ring.sha | flow-router
	RING_IN_ODB=$(abspath $(FLOW_RESULTS)/5_4_hold.odb) RING_OUT_ODB=$(abspath $@) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/ring_space.tcl > $(FINISH_DIR)/ring_space.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/ring_space.log; exit 1; }
	grep '^ring space:' $(FINISH_DIR)/ring_space.log

$(eval $(call content_stamp,final,$(FLOW_RESULTS)/5_route.odb flow/config.mk))
$(STAMPS)/final.sha: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/6_final.def: $(STAMPS)/final.sha | flow-router
	$(FLOW_ORFS) RCX_RULES= do-finish

$(eval $(call content_stamp,stream,$(FLOW_RESULTS)/6_final.def))
$(STAMPS)/stream.sha: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.gds: $(STAMPS)/stream.sha
	$(FLOW_ORFS) do-gds

$(FINISH_DIR)/5_route.def: $(FLOW_RESULTS)/5_route.odb | flow-router
	mkdir -p $(FINISH_DIR)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) \
	  $(FLOW_HOME)/scripts/write_def.tcl

# seal ring, fill and the final GDS
$(eval $(call content_stamp,seal,flow/config.mk))

$(FINISH_SEAL): $(STAMPS)/seal.sha
	mkdir -p $(FINISH_DIR)
	KLAYOUT_PATH=$(FINISH_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(FINISH_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 3,$(FINISH_DIE)) -rd height=$(word 4,$(FINISH_DIE)) -rd output=$(abspath $@) \
	  > $(FINISH_DIR)/sealring.log 2>&1 || { tail -20 $(FINISH_DIR)/sealring.log; exit 1; }

$(eval $(call content_stamp,merge,$(FLOW_RESULTS)/6_final.gds $(FINISH_SEAL) flow/gds_finish.py))
$(STAMPS)/merge.sha: $(FLOW_RESULTS)/6_final.gds $(FINISH_SEAL)

$(FINISH_GDS): $(STAMPS)/merge.sha
	python3 flow/gds_finish.py --input $(FLOW_RESULTS)/6_final.gds --seal $(FINISH_SEAL) --output $@ \
	  --report $(FINISH_DIR)/fill.txt --jobs $(FLOW_CORES)

# The kit's density rules, and its rules for fill shapes, on the final GDS. Either fails on a marker.
$(FINISH_DIR)/density.txt: $(FINISH_GDS)
	rm -rf $(FINISH_DIR)/density && mkdir -p $(FINISH_DIR)/density
	python3 $(FINISH_DRC) --path=$(abspath $<) --topcell=$(SYNTH_TOP) --run_dir=$(abspath $(FINISH_DIR))/density \
	  --density_only --density_thr=$(FLOW_CORES) > $(FINISH_DIR)/density/run.log 2>&1 \
	  || { grep -i 'violated\|error' $(FINISH_DIR)/density/run.log; exit 1; }
	grep -h 'Density % =' $(FINISH_DIR)/density/run.log | sed 's/.* : //' > $@

$(FINISH_DIR)/fill_rules.txt: $(FINISH_GDS)
	rm -rf $(FINISH_DIR)/fill_rules && mkdir -p $(FINISH_DIR)/fill_rules
	python3 $(FINISH_DRC) --path=$(abspath $<) --topcell=$(SYNTH_TOP) --run_dir=$(abspath $(FINISH_DIR))/fill_rules \
	  --table=activfiller --table=gatpolyfiller --table=metalnfiller --table=topmetal1filler \
	  --table=topmetal2filler --no_density --mp=$(FLOW_CORES) > $(FINISH_DIR)/fill_rules/run.log 2>&1 \
	  || { grep -i 'violated\|error' $(FINISH_DIR)/fill_rules/run.log; exit 1; }
	grep -h 'DRC Check' $(FINISH_DIR)/fill_rules/run.log > $@

# stage reports
# $(call stage_report,DESIGN,PARASITICS,TOOL,CORNER,REPORT)
define stage_report
mkdir -p $(FINISH_DIR)
REPORT_DESIGN=$(abspath $(1)) REPORT_PARASITICS=$(2) REPORT_CORNER=$(4) REPORT_LIBS="$(FINISH_LIBS_$(4))" \
  REPORT_LEFS="$(abspath $(FLOW_LEFS))" REPORT_SDC=$(abspath $(FLOW_SDC)) \
  REPORT_RC_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules REPORT_SPEF=$(abspath $(5:.txt=.spef)) \
  $(3) -exit -no_init -threads $(FLOW_CORES) flow/stage_report.tcl > $(5:.txt=.log) 2>&1 \
  || { tail -20 $(5:.txt=.log); exit 1; }
grep '^FIGURE' $(5:.txt=.log) > $(5).new
endef

FINISH_REPORTS = $(subst /results/,/reports/,$(FLOW_RESULTS))
FINISH_LOGS = $(subst /results/,/logs/,$(FLOW_RESULTS))

$(FINISH_DIR)/4_cts_%.txt: $(FLOW_RESULTS)/4_cts.odb flow/stage_report.tcl | flow-router
	$(call stage_report,$<,placement,$(OPENROAD_EXE),$*,$@)
	mv $@.new $@

# The overflow is that of the last incremental route of the stage, in its congestion report.
$(FINISH_DIR)/5_1_grt_%.txt: $(FLOW_RESULTS)/5_1_grt.odb flow/stage_report.tcl | flow-router
	$(call stage_report,$<,global_routing,$(OPENROAD_EXE),$*,$@)
	grep -q 'Final congestion report' $(FINISH_LOGS)/5_1_grt.log
	printf 'FIGURE %-28s %s\n' global_route_overflow \
	  $$(cat $(FINISH_REPORTS)/congestion_post_recover_power.rpt 2> /dev/null | grep -o 'congestion:[0-9]*' \
	     | awk -F: '{ total += $$2 } END { print total + 0 }') >> $@.new
	mv $@.new $@

$(FINISH_DIR)/5_route_%.txt: $(FINISH_DIR)/5_route.def flow/stage_report.tcl
	$(call stage_report,$<,extraction,$(FINISH_TIMER),$*,$@)
	test -f $(FINISH_REPORTS)/5_route_drc.rpt
	printf 'FIGURE %-28s %s\n' router_drc_violations \
	  $$(grep -c 'violation type' $(FINISH_REPORTS)/5_route_drc.rpt || true) >> $@.new
	mv $@.new $@

# The extracted parasitics of a corner come with its stage report.
$(FINISH_DIR)/5_route_%.spef: $(FINISH_DIR)/5_route_%.txt
	test -f $@

FINISH_STAGES = 4_cts 5_1_grt 5_route

$(FINISH_DIR)/summary.txt: $(foreach stage,$(FINISH_STAGES),$(FINISH_DIR)/$(stage)_slow.txt $(FINISH_DIR)/$(stage)_fast.txt) \
  $(FINISH_DIR)/density.txt $(FINISH_DIR)/fill_rules.txt
	for stage in $(FINISH_STAGES); do \
	  echo "$$stage"; sort -u $(FINISH_DIR)/$${stage}_slow.txt $(FINISH_DIR)/$${stage}_fast.txt | sed 's/^FIGURE /  /'; \
	done > $@.new
	{ echo "density with fill"; sed 's/^/  /' $(FINISH_DIR)/density.txt; sed 's/^/  /' $(FINISH_DIR)/fill_rules.txt; } >> $@.new
	mv $@.new $@

# final views for sign-off and the own checks
FINAL_DIR = build/final
FINAL_NETLIST = $(FINAL_DIR)/watton_sf.v

.PHONY: final power-routed

final: $(FINAL_DIR)/watton_sf.def $(FINAL_DIR)/watton_sf.gds $(FINAL_NETLIST)

$(FINAL_DIR)/watton_sf.def: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/watton_sf.gds: $(FINISH_GDS)
	mkdir -p $(@D)
	cp $< $@

$(FINAL_NETLIST): $(FLOW_RESULTS)/6_final.def flow/write_netlist.tcl | flow-router
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $(FLOW_RESULTS)/6_1_fill.odb) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

# workload power on the routed netlist with the parasitics extracted at the typical corner
power-routed: $(FINAL_NETLIST) $(FLOW_RESULTS)/6_final.def $(FINISH_DIR)/5_route_typ.txt
	$(MAKE) --no-print-directory power POWER_NETLIST=$(FINAL_NETLIST) POWER_DB=$(FLOW_RESULTS)/6_final.def \
	  POWER_SPEF=$(FINISH_DIR)/5_route_typ.spef POWER_CLOCK_TREE=1 POWER_DIR=build/power_routed

# The kit's recommended TopMetal2 rule TM2.bR (5 um beside a line wider than 5 um over a run of more than
# 50 um), which the sign-off command's DRC does not report, measured on the final GDS. Any marker fails.
# $(call wide_space,GDS,REPORT)
define wide_space
mkdir -p $(dir $(2))
python3 scripts/drc/wide_space.py $(1) --top $(SYNTH_TOP) > $(2).new; status=$$?; cat $(2).new; mv $(2).new $(2); \
  exit $$status
endef

WIDE_SPACE_CASES = build/drc/selftest

.PHONY: wide-space wide-space-selftest

wide-space: $(FINAL_DIR)/watton_sf.gds
	$(call wide_space,$<,build/drc/wide_space.txt)

# Two 8 um lines 2 um apart over 100 um must fail with one marker, the same 5 um apart must pass, and a
# missing file must be an error.
wide-space-selftest: scripts/drc/wide_space.py tests/cases/topmetal2_spacing.py
	rm -rf $(WIDE_SPACE_CASES) && mkdir -p $(WIDE_SPACE_CASES)
	python3 tests/cases/topmetal2_spacing.py --space 2.0 --output $(WIDE_SPACE_CASES)/close.gds
	python3 tests/cases/topmetal2_spacing.py --space 5.0 --output $(WIDE_SPACE_CASES)/apart.gds
	status=0; python3 scripts/drc/wide_space.py $(WIDE_SPACE_CASES)/close.gds --top topmetal2_spacing \
	  > $(WIDE_SPACE_CASES)/close.txt || status=$$?; cat $(WIDE_SPACE_CASES)/close.txt; test $$status -eq 1
	grep -q '^TM2.bR: 1 markers' $(WIDE_SPACE_CASES)/close.txt
	python3 scripts/drc/wide_space.py $(WIDE_SPACE_CASES)/apart.gds --top topmetal2_spacing
	status=0; python3 scripts/drc/wide_space.py $(WIDE_SPACE_CASES)/missing.gds --top topmetal2_spacing \
	  || status=$$?; test $$status -eq 2
	@echo "the wide-space check caught the lines 2 um apart, passed them 5 um apart and refused a missing file"
