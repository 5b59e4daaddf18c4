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

# Each change's own bench run must fail on the RTL before it, with the patched bench: status_clear on the
# release 1.3 RTL, and hold_switch on the release 1.4 RTL, whose latency ring is that of release 1.3.
ECO_SELFTEST := $(ECO_DIR)/bench_selftest
ECO_RELEASE_RTL = $(foreach file,$(ECO_SOURCES),$(file)=$(patsubst $(ECO_SRC)/%,%,$(file)))
ECO_HOLD_CATEGORY := readout
ECO_SELFTEST_RUNS = status_clear:release_1.3:status_clear:$(subst $(space),$(comma),$(ECO_RELEASE_RTL)) \
  hold_switch:release_1.4:$(ECO_HOLD_CATEGORY):$(ECO_SRC)/rtl/latency_ring.sv=rtl/latency_ring.sv
comma := ,
space := $(subst ,, )

eco-bench-selftest: $(ECO_SRC)/applied | rules-tools
	rm -rf $(ECO_SELFTEST)
	test -n "$(ECO_SOURCES)"
	! grep -q '^+++ b/rtl/latency_ring.sv' eco/rtl.patch
	@for entry in $(ECO_SELFTEST_RUNS); do \
	  IFS=: read -r test release category swaps <<< "$$entry"; release=$${release/_/ }; folder=$(ECO_SELFTEST)/$$test; mkdir -p $$folder; \
	  RULES_DESIGN=eco/design.json RULES_CHECKER=$(ECO_SRC)/tb/enable_rules.sv \
	    python3 -c "$$RULES_LISTS" $$folder $${swaps//,/ } || exit 1; \
	  grep -qx "+test=$$test" $$folder/runs || { echo "eco/design.json has no run $$test"; exit 1; }; \
	  for swap in $${swaps//,/ }; do grep -qx "$$(realpath -s $${swap#*=})" $$folder/files.f \
	    || { echo "$${swap#*=} is not in the file list of the $$test run"; exit 1; }; done; \
	  status=0; $(call simulate_rtl,$$folder/files.f,$$(cat $$folder/top),$$folder/run.log,+test=$$test) \
	    || status=$$?; log=$$folder/run.log; \
	  if [ $$status -eq 124 ]; then echo "the $$test run timed out ($$log)"; exit 1; fi; \
	  if grep -q '^BENCH PASS$$' $$log; then echo "the $$test run passed on the $$release RTL ($$log)"; exit 1; fi; \
	  if ! grep -q "^check failed \[$$category\]" $$log; then \
	    echo "the $$test run failed without a failure of its $$category check ($$log)"; grep -m 2 '^check failed' $$log; \
	    grep -m 1 '^BENCH FAIL' $$log; exit 1; fi; \
	  grep -m 1 "^check failed \[$$category\]" $$log; grep -m 1 '^BENCH FAIL' $$log; \
	  echo "the $$test run caught the $$release RTL (exit $$status)"; \
	done

# the ECO stages on the routed database of release 1.3
# The link_error change of release 1.4 is made first, and the traffic_hold change of release 1.6 on its
# routed database, so that the second leaves the routing of the first as it was.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/watton_sf/eco
ECO_FINAL = $(ECO_DIR)/final
ECO_FINISH = $(ECO_DIR)/finish
ECO_STATUS_READ = $(ECO_DIR)/status_read

.PHONY: eco eco-route

eco: $(ECO_FINAL)/watton_sf.def $(ECO_FINAL)/watton_sf.gds $(ECO_FINAL)/watton_sf.v
eco-route: $(ECO_RESULTS)/5_route.odb

ECO_STAGE = MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  $(foreach layer,METAL2 METAL3 METAL4 METAL5,ROUTE_ADJUST_$(layer)=$(call config_value,ROUTE_ADJUST_$(layer)))

# $(call eco_edit,SCRIPT,INPUT,OUTPUT,FOLDER)
define eco_edit
mkdir -p $(dir $(3)) $(4)
$(ECO_STAGE) ECO_DRC_REPORT=$(abspath $(4)/drc.rpt) ECO_IN_ODB=$(abspath $(2)) ECO_OUT_ODB=$(abspath $(3)) \
  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(1) > $(4)/eco.log 2>&1 \
  || { tail -20 $(4)/eco.log; rm -f $(3); exit 1; }
grep '^eco:\|DRT-0199\|ANT-000' $(4)/eco.log
test ! -s $(4)/drc.rpt
sed -n 's/^eco: \(spare_[a-z0-9]*_[a-z0-9]*\) .*/\1/p' $(4)/eco.log > $(4)/spares_used.txt
test -s $(4)/spares_used.txt
endef

ECO_SCRIPTS := flow/eco_common.tcl flow/route.tcl flow/fastroute.tcl flow/config.mk

$(eval $(call content_stamp,eco_stage,$(FLOW_RESULTS)/5_route.odb flow/eco_metal.tcl $(ECO_SCRIPTS)))
$(STAMPS)/eco_stage.sha: $(FLOW_RESULTS)/5_route.odb

$(ECO_STATUS_READ)/5_route.odb: $(STAMPS)/eco_stage.sha | flow-router
	$(call eco_edit,flow/eco_metal.tcl,$(FLOW_RESULTS)/5_route.odb,$@,$(ECO_STATUS_READ))

$(eval $(call content_stamp,eco_hold_stage,$(ECO_STATUS_READ)/5_route.odb flow/eco_traffic_hold.tcl $(ECO_SCRIPTS)))
$(STAMPS)/eco_hold_stage.sha: $(ECO_STATUS_READ)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_hold_stage.sha | flow-router
	$(call eco_edit,flow/eco_traffic_hold.tcl,$(ECO_STATUS_READ)/5_route.odb,$@,$(ECO_DIR)/traffic_hold)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cat $(ECO_STATUS_READ)/spares_used.txt $(ECO_DIR)/traffic_hold/spares_used.txt > $(ECO_DIR)/spares_used.txt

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
  eco-views eco-masks eco-wide-space "pattern-check PATCHECK_SERIAL=0" "redundancy-proof REDUNDANCY_COUNT=0"

eco-own-checks: eco
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; echo "ECO own checks: all passed"

# masks that the change orders: every layer that differs from the released GDS
eco-masks: $(ECO_FINAL)/watton_sf.gds $(FINAL_DIR)/watton_sf.gds
	$(MAKE) --no-print-directory mask-diff MASK_BASE=$(FINAL_DIR)/watton_sf.gds MASK_NEW=$(ECO_FINAL)/watton_sf.gds \
	  MASK_REPORT=$(ECO_DIR)/masks.txt

# the kit's recommended TopMetal2 spacing on the ECO's GDS, as on that of release 1.3
.PHONY: eco-wide-space

eco-wide-space: $(ECO_FINAL)/watton_sf.gds
	$(call wide_space,$<,$(ECO_DIR)/wide_space.txt)

eco-signoff: eco final $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_RUN)

# the kit's extra DRC rules on the ECO's GDS, outside the whole run
.PHONY: eco-drc-extra

eco-drc-extra: eco
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > build/signoff/eco_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/eco_extra_rules.toml
	signoff run build/signoff/eco_extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/eco-drc-extra
