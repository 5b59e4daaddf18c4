ifndef PLACED_NETLIST
$(error flow/power.mk is included ahead of PLACED_NETLIST)
endif

# the netlist that is simulated, and the layout and parasitics it is measured on
POWER_NETLIST ?= $(PLACED_NETLIST)
POWER_DB ?= $(FLOW_PLACED_DEF)
POWER_SPEF ?=
POWER_CLOCK_TREE ?= 0
POWER_DIR ?= build/power
POWER_JOBS ?= 4
# plusargs of the bench for every run
POWER_PLUSARGS ?= +settle_known +empty_fixed

# Standard-cell power at the typical corner, macros and pads apart, over a window of each workload that
# opens 600 crossings after the core reset is released, when the trigger latency has been reached and
# the readout is steady. The idle run holds its traffic for 1200 crossings only.
POWER_WORKLOADS := full_load partial_load idle
POWER_WINDOW_full_load := 15000 44000
POWER_WINDOW_partial_load := 15000 44000
POWER_WINDOW_idle := 15000 14000
POWER_IDLE_MAX_PCT := 15
POWER_PARTIAL_MAX_PCT := 50

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
POWER_CORNER := typ_1p20V_25C
POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(POWER_CORNER).lib
POWER_LIBS := $(POWER_CELL_LIB) $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(POWER_SRAMS),$(POWER_KIT)/sg13g2_sram/lib/$(sram)_$(POWER_CORNER).lib)
POWER_RC := $(FLOW_PLATFORM)/setRC.tcl

# the design file that names the bench
POWER_DESIGN_FILE ?= design.json
design_key = $(shell python3 -c 'import json; d = json.load(open("$(POWER_DESIGN_FILE)")); print($(1))' 2>/dev/null)
POWER_BENCH_TOP := $(call design_key,d["bench"]["top"])
POWER_BENCH_FILES := $(call design_key," ".join(d["bench"]["files"]))
POWER_DESIGN_TOP := $(call design_key,d["top"])
POWER_RESET := $(call design_key,d["reset"]["port"])
POWER_PERIOD_NS := $(call design_key,d["clocks"][0]["period_ns"])
POWER_BENCH := $(filter %/$(POWER_BENCH_TOP).sv,$(POWER_BENCH_FILES))

.PHONY: power power-placed power-table power-doc power-selftest power-table-selftest power-account-record

power-placed: power

power:
	@test -n "$(POWER_BENCH)" || { echo "power: $(POWER_DESIGN_FILE) names no bench source for $(POWER_BENCH_TOP)" >&2; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_JOBS) power-table

# gate-level model of the bench
POWER_SIM := $(POWER_DIR)/sim
POWER_MODELS := $(POWER_SIM)/cells.v scripts/power/clock_gate.v $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach model,$(POWER_SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(POWER_KIT)/sg13g2_sram/verilog/$(model).v)

# Cell models come from the Liberty, which has no function for the clock gate.
$(POWER_SIM)/cells.v: $(POWER_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	mv $@.new $@

$(POWER_SIM)/trace.vlt: $(POWER_BENCH) scripts/power/trace_config.py
	mkdir -p $(@D)
	python3 scripts/power/trace_config.py --bench $(POWER_BENCH) --bench-top $(POWER_BENCH_TOP) \
	  --design $(POWER_DESIGN_TOP) --reset $(POWER_RESET) \
	  --untraced $(filter-out $(POWER_BENCH),$(POWER_BENCH_FILES)) -o $@

POWER_SOURCES = $(POWER_SIM)/trace.vlt $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH_FILES)
POWER_HARNESS := scripts/power/activity.cpp

$(POWER_SIM)/Vbench: $(POWER_SOURCES) $(POWER_HARNESS)
	$(call verilate_power,$(POWER_BENCH_TOP),$(POWER_RESET),$(POWER_SOURCES),$(POWER_HARNESS),$(POWER_SIM),$(POWER_JOBS))

# activity per workload
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(foreach file,start.saif end.saif window.saif, \
  $(POWER_DIR)/$(workload)/$(file)))
POWER_RUN = $(POWER_SIM)/Vbench +test=$* +period_ns=$(POWER_PERIOD_NS) $(POWER_PLUSARGS) $(POWER_SIM_START)

$(POWER_DIR)/%/start.saif: $(POWER_SIM)/Vbench
	mkdir -p $(@D)
	$(POWER_RUN) -saif $@.new -close_ns $(word 1,$(POWER_WINDOW_$*)) -stop > $(@D)/start.log 2>&1 \
	  || { tail -5 $(@D)/start.log; exit 1; }
	mv $@.new $@

# No check of the bench may fail before the window closes, or its activity is not the workload's. Checks
# that fail later are reported only.
$(POWER_DIR)/%/end.saif: $(POWER_SIM)/Vbench
	mkdir -p $(@D)
	$(POWER_RUN) -saif $@.new -close_ns $$(( $(word 1,$(POWER_WINDOW_$*)) + $(word 2,$(POWER_WINDOW_$*)) )) \
	  > $(@D)/bench.log 2>&1 || { tail -5 $(@D)/bench.log; exit 1; }
	awk '/^activity: closed/ { closed = 1 } /^check failed/ && !closed { failed = 1 } END { exit failed || !closed }' \
	  $(@D)/bench.log || { grep -m 5 'check failed' $(@D)/bench.log; \
	  echo "power: the $* bench fails on $(POWER_NETLIST) within the window" >&2; exit 1; }
	grep -q '^BENCH PASS$$' $(@D)/bench.log \
	  || echo "power: warning: after the window the $* bench ends in $$(grep -m 1 'BENCH FAIL' $(@D)/bench.log)"
	mv $@.new $@

$(POWER_DIR)/%/window.saif: $(POWER_DIR)/%/start.saif $(POWER_DIR)/%/end.saif scripts/power/window.py
	python3 scripts/power/window.py $(POWER_DIR)/$*/start.saif $(POWER_DIR)/$*/end.saif -o $@.new
	mv $@.new $@

# power per workload
POWER_DEF = $(if $(filter %.odb,$(POWER_DB)),$(POWER_DIR)/layout.def,$(POWER_DB))

$(POWER_DIR)/layout.def: $(filter %.odb,$(POWER_DB)) | flow-router
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init -threads 1 \
	  $(FLOW_HOME)/scripts/write_def.tcl

power_inputs = POWER_WORKLOAD=$(1) POWER_DEF=$(abspath $(POWER_DEF)) POWER_LEFS="$(FLOW_LEFS)" \
  POWER_LIBS="$(POWER_LIBS)" POWER_SDC=$(abspath $(FLOW_SDC)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) POWER_RC=$(POWER_RC) POWER_SAIF=$(abspath $(2)) \
  POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_OUT=$(abspath $(3))

POWER_SCRIPTS := scripts/power/power.tcl scripts/power/breakdown.tcl scripts/power/account.tcl

$(POWER_DIR)/%/result.tsv: $(POWER_DIR)/%/window.saif $(POWER_DEF) $(POWER_SPEF) $(FLOW_SDC) $(POWER_SCRIPTS)
	$(call power_inputs,$*,$<,$(@D)) openroad -exit -no_init -threads 1 scripts/power/power.tcl \
	  > $(@D)/power.log 2>&1 || { tail -5 $(@D)/power.log; exit 1; }
	grep '^power ' $(@D)/power.log

power_check = python3 scripts/power/table.py --idle-max $(POWER_IDLE_MAX_PCT) --partial-max $(POWER_PARTIAL_MAX_PCT)

power-table: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/result.tsv) scripts/power/table.py \
  scripts/power/account.py
	python3 scripts/power/account.py $(POWER_DIR) -o $(POWER_DIR)/account
	$(power_check) --clocks $(POWER_DIR)/clocks.tsv --breakdown $(POWER_DIR)/breakdown.tsv -o $(POWER_DIR)/power.tsv \
	  $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload))

# the account of a routed run that is already there, copied into its run record's folder, e.g.
#   make power-account-record POWER_DOC_RUN=power-6
power-account-record:
	@test -n "$(POWER_DOC_RUN)" || { echo "power-account-record: POWER_DOC_RUN names the run record" >&2; exit 1; }
	python3 scripts/power/account.py $(POWER_DOC_DIR) -o runs/$(POWER_DOC_RUN)

# hand-off table of a routed run that is already there, e.g.
#   make power-doc POWER_DOC_RUN=power-2 POWER_DOC_COMMIT=cb6bd56
# The ratios are reported there, met or not, so a missed limit does not stop the table.
POWER_DOC_DIR ?= build/power_routed
POWER_DOC_LAYOUT ?= routed netlist with extracted parasitics

power-doc: scripts/power/table.py
	@test -n "$(POWER_DOC_RUN)" -a -n "$(POWER_DOC_COMMIT)" \
	  || { echo "power-doc: POWER_DOC_RUN and POWER_DOC_COMMIT name the run and its commit" >&2; exit 1; }
	@git rev-parse --quiet --verify "$(POWER_DOC_COMMIT)^{commit}" > /dev/null \
	  || { echo "power-doc: $(POWER_DOC_COMMIT) is no commit of this repository" >&2; exit 1; }
	$(power_check) --limits report --corner $(POWER_CORNER) --layout "$(POWER_DOC_LAYOUT)" --run $(POWER_DOC_RUN) \
	  --commit $(POWER_DOC_COMMIT) --rst doc/power_table.rst \
	  $(foreach workload,$(POWER_WORKLOADS),$(POWER_DOC_DIR)/$(workload))

# An idle run as busy as full load must fail the ratio check, and a missing activity file the power run.
POWER_SELFTEST := $(POWER_DIR)/selftest

power-selftest: $(POWER_DIR)/full_load/window.saif $(POWER_DIR)/full_load/result.tsv $(POWER_DIR)/partial_load/result.tsv \
  | power-table-selftest
	rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/idle
	$(call power_inputs,idle,$<,$(POWER_SELFTEST)/idle) openroad -exit -no_init -threads 1 scripts/power/power.tcl \
	  > $(POWER_SELFTEST)/idle/power.log 2>&1 || { tail -5 $(POWER_SELFTEST)/idle/power.log; exit 1; }
	! $(power_check) -o $(POWER_SELFTEST)/power.tsv $(POWER_DIR)/full_load $(POWER_DIR)/partial_load \
	  $(POWER_SELFTEST)/idle > $(POWER_SELFTEST)/busy_idle.log 2>&1
	grep -q '^FAIL idle: 100.0% of full-load power' $(POWER_SELFTEST)/busy_idle.log || { cat $(POWER_SELFTEST)/busy_idle.log; exit 1; }
	! $(call power_inputs,idle,$(POWER_SELFTEST)/absent.saif,$(POWER_SELFTEST)/absent) openroad -exit -no_init \
	  -threads 1 scripts/power/power.tcl > $(POWER_SELFTEST)/absent.log 2>&1
	grep -q 'absent.saif is missing' $(POWER_SELFTEST)/absent.log || { cat $(POWER_SELFTEST)/absent.log; exit 1; }
	@echo "the power check failed an idle run as busy as full load, and a missing activity file"

# A result without the macro power, and a breakdown of two workloads of three, must fail the table.
POWER_TABLE_CASES := tests/cases/power_table
POWER_TABLE_SELFTEST := $(POWER_DIR)/table_selftest
power_table_case = $(foreach workload,$(POWER_WORKLOADS),$(POWER_TABLE_SELFTEST)/$(1)/$(workload))

power-table-selftest: scripts/power/table.py
	rm -rf $(POWER_TABLE_SELFTEST)
	for case in whole no_macro some_breakdown; do mkdir -p $(POWER_TABLE_SELFTEST)/$$case \
	  && cp -r $(POWER_TABLE_CASES)/. $(POWER_TABLE_SELFTEST)/$$case; done
	$(power_check) --limits report --breakdown $(POWER_TABLE_SELFTEST)/whole/breakdown.tsv \
	  -o $(POWER_TABLE_SELFTEST)/whole/power.tsv --rst $(POWER_TABLE_SELFTEST)/whole/power_table.rst --run selftest \
	  --commit 0000000 --corner $(POWER_CORNER) --layout "$(POWER_DOC_LAYOUT)" $(call power_table_case,whole) \
	  > $(POWER_TABLE_SELFTEST)/whole.log 2>&1 || { cat $(POWER_TABLE_SELFTEST)/whole.log; exit 1; }
	test -s $(POWER_TABLE_SELFTEST)/whole/power_table.rst -a -s $(POWER_TABLE_SELFTEST)/whole/breakdown.tsv
	sed -i '/^macro_w\t/d' $(POWER_TABLE_SELFTEST)/no_macro/full_load/result.tsv
	! $(power_check) -o $(POWER_TABLE_SELFTEST)/no_macro/power.tsv $(call power_table_case,no_macro) \
	  > $(POWER_TABLE_SELFTEST)/no_macro.log 2>&1
	grep -q '^FAIL input: .*/full_load/result.tsv: no macro_w$$' $(POWER_TABLE_SELFTEST)/no_macro.log \
	  || { cat $(POWER_TABLE_SELFTEST)/no_macro.log; exit 1; }
	rm $(POWER_TABLE_SELFTEST)/some_breakdown/idle/breakdown.tsv
	! $(power_check) -o $(POWER_TABLE_SELFTEST)/some_breakdown/power.tsv $(call power_table_case,some_breakdown) \
	  > $(POWER_TABLE_SELFTEST)/some_breakdown.log 2>&1
	grep -q '^FAIL input: breakdown.tsv of full_load, partial_load but not of idle$$' \
	  $(POWER_TABLE_SELFTEST)/some_breakdown.log || { cat $(POWER_TABLE_SELFTEST)/some_breakdown.log; exit 1; }
	@echo "the power table failed a result without macro power and a breakdown of two workloads of three"
