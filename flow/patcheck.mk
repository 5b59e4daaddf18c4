include tools/tools.mk

# gate-level check of the stuck-at patterns
# The kit's own cell models are used. Their flops update within the time step of the clock edge, but in this
# simulator no bit raced through a clock tree: tests/cases/patcheck/race_tb.v shows it cell by cell, and on the
# chip 100 random capture patterns gave the same flops and outputs with these models, with the Liberty-made
# ones of the scan shift and with SDF delays of the typical corner (pattern-check-timed does the latter).
PATCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATCHECK_SRAMS := $(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist,$(PATCHECK_KIT)/sg13g2_sram/verilog/$(model).v)
PATCHECK_PIN_MODELS := $(PATCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PATCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v $(PATCHECK_SRAMS)
PATCHECK_MODELS := $(PATCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PATCHECK_PIN_MODELS)
PATCHECK_BENCH := $(abspath scripts/patcheck/patcheck_tb.sv)

# chip
PATCHECK_STIL ?= build/atpg/watton_sf.stil
PATCHECK_FAULTS ?= build/atpg/faults.tsv
PATCHECK_NETLIST ?= build/eco/final/watton_sf.v
PATCHECK_ORDER ?= build/eco/views/watton_sf_scan_order.txt
PATCHECK_RUN ?= build/patcheck
PATCHECK_PARTS ?= serial direct faults

# capture patterns shifted through the pads after the chain test, 0 for all
PATCHECK_SERIAL ?= 20
PATCHECK_FAULT_COUNT ?= 200
PATCHECK_SEED ?= 1
# Two simulator runs go side by side with two threads each.
PATCHECK_THREADS ?= 2
PATCHECK_SECONDS ?= 1800

patcheck_order = $(if $(PATCHECK_ORDER),--order $(PATCHECK_ORDER))
patcheck_settings = serial patterns $(PATCHECK_SERIAL), $(PATCHECK_FAULT_COUNT) faults with seed $(PATCHECK_SEED), \
  $(PATCHECK_THREADS) threads a run, two runs at once

# $(call patcheck_files,FOLDER,PACKAGE,NETLIST,WRAPPER,PLUSARGS)
define patcheck_files
printf '%s\n' $(PATCHECK_MODELS) $(abspath $(2) $(3) $(4)) $(PATCHECK_BENCH) $(5) > $(1)/files.f
endef

# $(call patcheck_report,FOLDER,NAME,STATUS,SECONDS)
define patcheck_report
python3 scripts/patcheck/report.py --index $(1)/index.json --log $(1)/sim.log --status $(3) --name $(2) \
  --seconds $(4) --out $(1)/result.txt > /dev/null || true
endef

.PHONY: pattern-check pattern-check-parts pattern-check-selftest pattern-check-timed patcheck-tools

patcheck-tools:
	@$(if $(value simulate_gates),true,echo "tools/tools.mk defines no simulate_gates" >&2; exit 1)

pattern-check: | patcheck-tools
	rm -rf $(addprefix $(PATCHECK_RUN)/,serial direct faults summary.txt)
	mkdir -p $(PATCHECK_RUN)
	date +%s > $(PATCHECK_RUN)/started
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 2 pattern-check-parts
	python3 scripts/patcheck/summary.py --run $(PATCHECK_RUN) --parts $(PATCHECK_PARTS) --stil $(PATCHECK_STIL) \
	  --netlist $(PATCHECK_NETLIST) $(if $(filter faults,$(PATCHECK_PARTS)),--faults $(PATCHECK_FAULTS)) \
	  --models $(PATCHECK_MODELS) --started $$(cat $(PATCHECK_RUN)/started) --settings "$(patcheck_settings)"

pattern-check-parts: $(foreach part,$(PATCHECK_PARTS),$(PATCHECK_RUN)/$(part)/result.txt)

# testbench inputs of each part
$(PATCHECK_RUN)/serial/index.json $(PATCHECK_RUN)/direct/index.json: $(PATCHECK_RUN)/%/index.json: \
  $(PATCHECK_STIL) $(PATCHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/patcheck/prepare.py --stil $(PATCHECK_STIL) --netlist $(PATCHECK_NETLIST) \
	  --models $(PATCHECK_PIN_MODELS) --mode $* --patterns $(PATCHECK_SERIAL) $(patcheck_order) --out $(@D) \
	  > $(@D)/prepare.log 2>&1 || { cat $(@D)/prepare.log; exit 1; }
	cat $(@D)/prepare.log

# serial: shifted through the pads
$(PATCHECK_RUN)/serial/result.txt: $(PATCHECK_RUN)/serial/index.json
	$(call patcheck_files,$(@D),$(@D)/patcheck_design.sv,$(@D)/netlist.v,$(@D)/patcheck_dut.sv, \
	  +steps=$(abspath $(@D))/steps.txt)
	start=$$(date +%s); status=0; \
	  $(call simulate_gates,$(@D)/files.f,patcheck_tb,$(@D)/sim.log,$(PATCHECK_THREADS),$(PATCHECK_SECONDS)) \
	  || status=$$?; $(call patcheck_report,$(@D),serial,$$status,$$(($$(date +%s) - start)))
	head -1 $@

# direct: every scan flop loaded and read at once
$(PATCHECK_RUN)/direct/result.txt: $(PATCHECK_RUN)/direct/index.json
	$(call patcheck_files,$(@D),$(@D)/patcheck_design.sv,$(@D)/netlist.v,$(@D)/patcheck_dut.sv, \
	  +steps=$(abspath $(@D))/steps.txt)
	start=$$(date +%s); status=0; \
	  $(call simulate_gates,$(@D)/files.f,patcheck_tb,$(@D)/sim.log,$(PATCHECK_THREADS),$(PATCHECK_SECONDS)) \
	  || status=$$?; $(call patcheck_report,$(@D),direct,$$status,$$(($$(date +%s) - start)))
	head -1 $@

# faults: drawn from the detected classes, all behind controls of one netlist copy, two runs
PATCHECK_FAULT_DIR = $(PATCHECK_RUN)/faults

$(PATCHECK_FAULT_DIR)/controls_1.txt: $(PATCHECK_RUN)/direct/index.json $(PATCHECK_FAULTS)
	mkdir -p $(@D)
	python3 scripts/patcheck/faults.py sample --faults $(PATCHECK_FAULTS) $(patcheck_order) \
	  --count $(PATCHECK_FAULT_COUNT) --seed $(PATCHECK_SEED) --out $(@D)/sites.tsv > $(@D)/sample.log 2>&1 \
	  || { cat $(@D)/sample.log; exit 1; }
	python3 scripts/patcheck/faults.py inject --netlist $(PATCHECK_RUN)/direct/netlist.v \
	  --index $(PATCHECK_RUN)/direct/index.json --models $(PATCHECK_PIN_MODELS) --sites $(@D)/sites.tsv \
	  --split 2 --out $(@D) > $(@D)/inject.log 2>&1 || { cat $(@D)/inject.log; exit 1; }
	cat $(@D)/sample.log $(@D)/inject.log

$(PATCHECK_FAULT_DIR)/run_1/sim.log $(PATCHECK_FAULT_DIR)/run_2/sim.log: \
  $(PATCHECK_FAULT_DIR)/run_%/sim.log: $(PATCHECK_FAULT_DIR)/controls_1.txt
	mkdir -p $(@D)
	$(call patcheck_files,$(@D),$(PATCHECK_RUN)/direct/patcheck_design.sv,$(PATCHECK_FAULT_DIR)/netlist.v, \
	  $(PATCHECK_FAULT_DIR)/patcheck_dut.sv, \
	  +define+PATCHECK_FAULTS +steps=$(abspath $(PATCHECK_RUN))/direct/steps.txt \
	  +controls=$(abspath $(PATCHECK_FAULT_DIR))/controls_$*.txt)
	start=$$(date +%s); status=0; \
	  $(call simulate_gates,$(@D)/files.f,patcheck_tb,$@.part,$(PATCHECK_THREADS),$(PATCHECK_SECONDS)) \
	  || status=$$?; echo $$status > $(@D)/status; echo $$(($$(date +%s) - start)) > $(@D)/seconds
	mv $@.part $@

$(PATCHECK_FAULT_DIR)/result.txt: $(PATCHECK_FAULT_DIR)/run_1/sim.log $(PATCHECK_FAULT_DIR)/run_2/sim.log
	python3 scripts/patcheck/faults.py evaluate --sites $(@D)/sites.tsv --index $(PATCHECK_RUN)/direct/index.json \
	  --logs $^ --status "$$(cat $(@D)/run_*/status)" --seconds $$(cat $(@D)/run_*/seconds | sort -n | tail -1) \
	  --out $@ > /dev/null || true
	head -1 $@

# direct part with SDF delays of the typical corner, a cross-check of the zero-delay runs
PATCHECK_TIMER ?= sta
PATCHECK_TOP ?= watton_sf
PATCHECK_SPEF ?= build/eco/views/watton_sf_typ_1p20V_25C.spef
PATCHECK_LIBRARIES := $(PATCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PATCHECK_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist,$(PATCHECK_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
PATCHECK_TIMED = $(PATCHECK_RUN)/timed

pattern-check-timed: $(PATCHECK_RUN)/direct/index.json | patcheck-tools
	rm -rf $(PATCHECK_TIMED)
	mkdir -p $(PATCHECK_TIMED)
	SDF_LIBRARIES="$(PATCHECK_LIBRARIES)" SDF_NETLIST=$(PATCHECK_NETLIST) SDF_TOP=$(PATCHECK_TOP) \
	  SDF_SPEF=$(PATCHECK_SPEF) SDF_OUT=$(PATCHECK_TIMED)/typical.sdf \
	  $(PATCHECK_TIMER) -exit -no_init -threads 2 scripts/patcheck/write_sdf.tcl > $(PATCHECK_TIMED)/sdf.log 2>&1 \
	  || { tail -20 $(PATCHECK_TIMED)/sdf.log; exit 1; }
	cp $(PATCHECK_RUN)/direct/index.json $(PATCHECK_TIMED)/index.json
	$(call patcheck_files,$(PATCHECK_TIMED),$(PATCHECK_RUN)/direct/patcheck_design.sv,$(PATCHECK_RUN)/direct/netlist.v, \
	  $(PATCHECK_RUN)/direct/patcheck_dut.sv,+steps=$(abspath $(PATCHECK_RUN))/direct/steps.txt)
	start=$$(date +%s); status=0; \
	  $(call simulate_gates_timed,$(PATCHECK_TIMED)/files.f,patcheck_tb,$(PATCHECK_TIMED)/sim.log,4,$(PATCHECK_SECONDS),$\
	  patcheck_tb.wrapper.dut,$(abspath $(PATCHECK_TIMED))/typical.sdf) || status=$$?; \
	  $(call patcheck_report,$(PATCHECK_TIMED),timed,$$status,$$(($$(date +%s) - start)))
	grep -i 'sdf\]\|tchk\]' $(PATCHECK_TIMED)/sim.log || true
	head -1 $(PATCHECK_TIMED)/result.txt
	grep -q '^PASS' $(PATCHECK_TIMED)/result.txt

# small circuit
# The unmodified patterns must pass, one flipped expected bit must fail at that bit, a fault of class DT tied
# in a copy of the netlist must fail, and an unparsed statement must fail. The kit's flops must not race.
PATCHECK_SMALL_STIL ?= build/atpg_small/small.stil
PATCHECK_SMALL_FAULTS ?= build/atpg_small/faults.tsv
PATCHECK_SMALL_NETLIST ?= tests/cases/atpg_small/small.v
PATCHECK_SMALL_RUN := build/patcheck_small
PATCHECK_SMALL = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pattern-check PATCHECK_ORDER= \
  PATCHECK_PARTS="serial direct" PATCHECK_SECONDS=120 PATCHECK_NETLIST=$(PATCHECK_SMALL_NETLIST) \
  PATCHECK_STIL=$(PATCHECK_SMALL_STIL)

pattern-check-selftest: $(PATCHECK_SMALL_STIL) $(PATCHECK_SMALL_FAULTS) $(PATCHECK_SMALL_NETLIST) | patcheck-tools
	rm -rf $(PATCHECK_SMALL_RUN)
	mkdir -p $(PATCHECK_SMALL_RUN)/race
	printf '%s\n' $(PATCHECK_MODELS) $(abspath tests/cases/patcheck/race_tb.v) > $(PATCHECK_SMALL_RUN)/race/files.f
	$(call simulate_gates,$(PATCHECK_SMALL_RUN)/race/files.f,race_tb,$(PATCHECK_SMALL_RUN)/race/race.log,1,60) \
	  || { tail -5 $(PATCHECK_SMALL_RUN)/race/race.log; exit 1; }
	grep '^race:' $(PATCHECK_SMALL_RUN)/race/race.log
	grep -q '^race: no bit raced' $(PATCHECK_SMALL_RUN)/race/race.log
	$(PATCHECK_SMALL) PATCHECK_RUN=$(PATCHECK_SMALL_RUN)/good
	python3 tests/cases/patcheck/flip_bit.py --pattern 2 $(PATCHECK_SMALL_STIL) $(PATCHECK_SMALL_RUN)/flipped.stil \
	  $(PATCHECK_SMALL_RUN)/flipped.txt
	! $(PATCHECK_SMALL) PATCHECK_RUN=$(PATCHECK_SMALL_RUN)/flipped PATCHECK_STIL=$(PATCHECK_SMALL_RUN)/flipped.stil \
	  > $(PATCHECK_SMALL_RUN)/flipped.log 2>&1
	grep -F "MISMATCH $$(cat $(PATCHECK_SMALL_RUN)/flipped.txt)" $(PATCHECK_SMALL_RUN)/flipped/serial/result.txt
	grep -F "MISMATCH $$(cat $(PATCHECK_SMALL_RUN)/flipped.txt)" $(PATCHECK_SMALL_RUN)/flipped/direct/result.txt
	python3 scripts/patcheck/faults.py sample --faults $(PATCHECK_SMALL_FAULTS) --classes DT --count 1 --each 0 \
	  --per-unit 0 --seed $(PATCHECK_SEED) --out $(PATCHECK_SMALL_RUN)/one_fault.tsv
	python3 scripts/patcheck/faults.py inject --netlist $(PATCHECK_SMALL_NETLIST) --models $(PATCHECK_PIN_MODELS) \
	  --sites $(PATCHECK_SMALL_RUN)/one_fault.tsv --site 1 --out $(PATCHECK_SMALL_RUN)/one_fault
	! $(PATCHECK_SMALL) PATCHECK_RUN=$(PATCHECK_SMALL_RUN)/faulty \
	  PATCHECK_NETLIST=$(PATCHECK_SMALL_RUN)/one_fault/$(notdir $(PATCHECK_SMALL_NETLIST)) \
	  > $(PATCHECK_SMALL_RUN)/faulty.log 2>&1
	grep -m 3 '^MISMATCH' $(PATCHECK_SMALL_RUN)/faulty/summary.txt
	sed -f tests/cases/patcheck/unknown_statement.sed $(PATCHECK_SMALL_STIL) > $(PATCHECK_SMALL_RUN)/unparsed.stil
	! $(PATCHECK_SMALL) PATCHECK_RUN=$(PATCHECK_SMALL_RUN)/unparsed PATCHECK_STIL=$(PATCHECK_SMALL_RUN)/unparsed.stil \
	  > $(PATCHECK_SMALL_RUN)/unparsed.log 2>&1
	grep -q 'FAIL .*unparsed statement' $(PATCHECK_SMALL_RUN)/unparsed/summary.txt
	@echo "the pattern check passed the small patterns and caught the flipped bit, the fault and the unparsed statement"
