# release 1.4: a status read clears link_error, by a metal-only change on the release 1.3 routed database
# The checkout's rtl/ and tb/ stay as in release 1.3, so make still rebuilds that layout. The patches in eco/
# are applied to a copy, which the bench runs and synthesis turns into the netlist that equiv compares.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/watton_sf_eco.toml
ECO_SIGNOFF_RUN ?= build/signoff/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-sources eco-synth eco-bench eco-bench-selftest

eco-sources: $(ECO_SRC)/applied

$(eval $(call content_stamp,eco_sources,rtl/*.sv tb/*.sv $(ECO_PATCHES)))

# Each patch must apply cleanly to the release 1.3 files.
$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sha
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --batch -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) > $@

eco-synth: $(ECO_NETLIST)

# A new bench patch leaves the patched RTL as it was, and so the netlist too.
$(eval $(call content_stamp,eco_rtl,$(ECO_SRC)/rtl/*.sv tools/synth.tcl $(SYNTH_SDC)))
$(STAMPS)/eco_rtl.sha: $(ECO_SRC)/applied

$(ECO_NETLIST): $(STAMPS)/eco_rtl.sha
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(SYNTH_TOP),$(ECO_SYNTH_DIR),$(SYNTH_SDC),$(ECO_SOURCES))

# design and bench of the patched copy through the sign-off command
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-bench

# The bench's status-read run must fail on the release 1.3 RTL with the patched bench.
ECO_SELFTEST := $(ECO_DIR)/bench_selftest
ECO_RELEASE_RTL = $(foreach file,$(ECO_SOURCES),$(file)=$(patsubst $(ECO_SRC)/%,%,$(file)))
ECO_TEST := status_clear

eco-bench-selftest: $(ECO_SRC)/applied | rules-tools
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	test -n "$(ECO_SOURCES)"
	RULES_DESIGN=eco/design.json RULES_CHECKER=$(ECO_SRC)/tb/enable_rules.sv \
	  python3 -c "$$RULES_LISTS" $(ECO_SELFTEST) $(ECO_RELEASE_RTL)
	grep -qx '+test=$(ECO_TEST)' $(ECO_SELFTEST)/runs
	! grep -q '^$(abspath $(ECO_SRC))/rtl/' $(ECO_SELFTEST)/files.f
	@status=0; $(call simulate_rtl,$(ECO_SELFTEST)/files.f,$$(cat $(ECO_SELFTEST)/top),$(ECO_SELFTEST)/run.log,+test=$(ECO_TEST)) \
	  || status=$$?; log=$(ECO_SELFTEST)/run.log; \
	  if [ $$status -eq 124 ]; then echo "the $(ECO_TEST) run timed out ($$log)"; exit 1; fi; \
	  if grep -q '^BENCH PASS$$' $$log; then echo "the $(ECO_TEST) run passed on the release 1.3 RTL ($$log)"; exit 1; fi; \
	  if ! grep -q '^check failed \[$(ECO_TEST)\]' $$log; then \
	    echo "the $(ECO_TEST) run failed without a failure of its own check ($$log)"; grep -m 2 '^check failed' $$log; \
	    grep -m 1 '^BENCH FAIL' $$log; exit 1; fi; \
	  grep -m 1 '^check failed \[$(ECO_TEST)\]' $$log; grep -m 1 '^BENCH FAIL' $$log; \
	  echo "the $(ECO_TEST) run caught the release 1.3 RTL (exit $$status)"

# the ECO stage on the routed database of release 1.3
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/watton_sf/eco
ECO_FINAL = $(ECO_DIR)/final
ECO_FINISH = $(ECO_DIR)/finish

.PHONY: eco eco-route

eco: $(ECO_FINAL)/watton_sf.def $(ECO_FINAL)/watton_sf.gds $(ECO_FINAL)/watton_sf.v
eco-route: $(ECO_RESULTS)/5_route.odb

$(eval $(call content_stamp,eco_stage,$(FLOW_RESULTS)/5_route.odb flow/eco_metal.tcl flow/route.tcl flow/fastroute.tcl \
  flow/config.mk))
$(STAMPS)/eco_stage.sha: $(FLOW_RESULTS)/5_route.odb

ECO_STAGE = ECO_DRC_REPORT=$(abspath $(ECO_DIR)/drc.rpt) MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  $(foreach layer,METAL2 METAL3 METAL4 METAL5,ROUTE_ADJUST_$(layer)=$(call config_value,ROUTE_ADJUST_$(layer)))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_stage.sha | flow-router
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	$(ECO_STAGE) ECO_IN_ODB=$(abspath $(FLOW_RESULTS)/5_route.odb) ECO_OUT_ODB=$(abspath $@) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_metal.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	grep '^eco:\|DRT-0199\|ANT-000' $(ECO_DIR)/eco.log
	test ! -s $(ECO_DIR)/drc.rpt
	sed -n 's/^eco: \(spare_[a-z0-9]*_[a-z0-9]*\) .*/\1/p' $(ECO_DIR)/eco.log > $(ECO_DIR)/spares_used.txt
	test -s $(ECO_DIR)/spares_used.txt

$(eval $(call content_stamp,eco_final,$(ECO_RESULTS)/5_route.odb flow/config.mk))
$(STAMPS)/eco_final.sha: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco_final.sha | flow-router
	$(FLOW_ORFS) FLOW_VARIANT=eco RCX_RULES= do-finish

$(eval $(call content_stamp,eco_stream,$(ECO_RESULTS)/6_final.def))
$(STAMPS)/eco_stream.sha: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_stream.sha
	$(FLOW_ORFS) FLOW_VARIANT=eco do-gds

# seal ring as for release 1.3, and fill drawn again only on the layers whose wiring changed
$(eval $(call content_stamp,eco_merge,$(ECO_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.gds $(FINISH_GDS) \
  $(FINISH_SEAL) flow/gds_finish.py flow/eco_gds.py))
$(STAMPS)/eco_merge.sha: $(ECO_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.gds $(FINISH_GDS) $(FINISH_SEAL)

$(ECO_FINISH)/watton_sf.gds: $(STAMPS)/eco_merge.sha
	mkdir -p $(@D)
	python3 flow/eco_gds.py --input $(ECO_RESULTS)/6_final.gds --base-input $(FLOW_RESULTS)/6_final.gds \
	  --base $(FINISH_GDS) --seal $(FINISH_SEAL) --output $@ --report $(ECO_FINISH)/fill.txt --jobs $(FLOW_CORES)

$(ECO_FINAL)/watton_sf.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/watton_sf.gds: $(ECO_FINISH)/watton_sf.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/watton_sf.v: $(ECO_RESULTS)/6_final.def flow/write_netlist.tcl | flow-router
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

# routed parasitics of the ECO layout, extracted as for release 1.3
$(ECO_FINISH)/5_route.def: $(ECO_RESULTS)/5_route.odb | flow-router
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) \
	  $(FLOW_HOME)/scripts/write_def.tcl

$(ECO_FINISH)/5_route_%.txt: $(ECO_FINISH)/5_route.def flow/stage_report.tcl
	$(call stage_report,$<,extraction,$(FINISH_TIMER),$*,$@)
	mv $@.new $@

$(ECO_FINISH)/5_route_%.spef: $(ECO_FINISH)/5_route_%.txt
	test -f $@

.SECONDARY: $(foreach corner,slow typ fast,$(ECO_FINISH)/5_route_$(corner).txt)

# own checks of the ECO netlist and layout, each in folders of its own
ECO_NETLIST_FINAL = $(ECO_FINAL)/watton_sf.v
ECO_VIEWS = VIEWS_DIR=$(ECO_DIR)/views VIEWS_ODB=$(ECO_RESULTS)/6_1_fill.odb VIEWS_DEF=$(ECO_RESULTS)/6_final.def \
  FINISH_DIR=$(ECO_FINISH) FINISH_GDS=$(ECO_FINISH)/watton_sf.gds VIEWS_PATTERNS=$(ATPG_DIR)

.PHONY: eco-scan-shift eco-reset-check eco-bist-final eco-clock-check eco-power-routed eco-spare-check eco-views \
  eco-own-checks eco-signoff eco-masks

eco-scan-shift: $(ECO_NETLIST_FINAL)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST_FINAL) SCAN_RUN=$(ECO_DIR)/scan

eco-reset-check: $(ECO_NETLIST_FINAL)
	$(MAKE) --no-print-directory reset-check NETLIST=$(ECO_NETLIST_FINAL) RESET_RUN=$(ECO_DIR)/reset

# BIST with the patched bench and model
eco-bist-final: $(ECO_NETLIST_FINAL) $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bist-final BIST_NETLIST=$(ECO_NETLIST_FINAL) BIST_RUN=$(ECO_DIR)/bist \
	  BIST_TABLE=$(ECO_DIR)/bist/bist_final.txt \
	  BIST_BENCH="$(abspath $(ECO_SRC)/tb/watton_model_pkg.sv $(ECO_SRC)/tb/watton_sf_tb.sv scripts/bist/bist_final_tb.sv)"

eco-clock-check: $(ECO_FINISH)/5_route_slow.spef | flow-router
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

# the spares that the change put to work leave the free inventory, and the rest still hold to the plan
eco-spare-check: $(ECO_FINAL)/watton_sf.def $(ECO_NETLIST_FINAL)
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(ECO_FINAL)/watton_sf.def SPARE_NETLIST=$(ECO_NETLIST_FINAL) \
	  SPARE_DIR=$(ECO_DIR)/spares SPARE_OPTIONS="--used $$(xargs < $(ECO_DIR)/spares_used.txt)"

# the stuck-at patterns of release 1.5 join the views of the ECO netlist
eco-views: $(ECO_FINISH)/5_route_slow.spef $(ECO_FINISH)/5_route_fast.spef $(ECO_FINISH)/watton_sf.gds
	$(MAKE) --no-print-directory $(ECO_DIR)/views/watton_sf_scan_order.txt $(ECO_VIEWS)
	$(MAKE) --no-print-directory atpg ATPG_ORDER=$(ECO_DIR)/views/watton_sf_scan_order.txt
	$(MAKE) --no-print-directory views views-check views-patterns-selftest $(ECO_VIEWS)

# The views bring the stuck-at patterns of release 1.5. The pattern check then shifts every one of them
# through the pads, and every redundant fault is proved.
ECO_OWN_CHECKS = eco-scan-shift eco-reset-check eco-bist-final eco-clock-check eco-spare-check eco-power-routed \
  eco-views eco-masks "pattern-check PATCHECK_SERIAL=0" "redundancy-proof REDUNDANCY_COUNT=0"

eco-own-checks: eco
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; echo "ECO own checks: all passed"

# masks that the change orders: every layer that differs from the released GDS
eco-masks: $(ECO_FINAL)/watton_sf.gds $(FINAL_DIR)/watton_sf.gds
	$(MAKE) --no-print-directory mask-diff MASK_BASE=$(FINAL_DIR)/watton_sf.gds MASK_NEW=$(ECO_FINAL)/watton_sf.gds \
	  MASK_REPORT=$(ECO_DIR)/masks.txt

eco-signoff: eco final $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_RUN)

# the kit's extra DRC rules on the ECO's GDS, outside the whole run
.PHONY: eco-drc-extra

eco-drc-extra: eco
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > build/signoff/eco_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/eco_extra_rules.toml
	signoff run build/signoff/eco_extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/eco-drc-extra
