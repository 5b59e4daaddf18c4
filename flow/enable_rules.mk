include tools/tools.mk

RULES_DIR ?= build/enable_rules
RULES_CHECKER ?= tb/enable_rules.sv
# the design file and the RTL folder that the mutants change, another pair for the ECO's patched copy
RULES_DESIGN ?= design.json
RULES_RTL ?= rtl
RULES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RULES_MODELS := $(RULES_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(RULES_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RULES_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist, \
    $(RULES_KIT)/sg13g2_sram/verilog/$(model).v)

.PHONY: enable-rules enable-rules-selftest rules-tools

rules-tools:
	@$(if $(value simulate_rtl),true,echo "tools/tools.mk defines no simulate_rtl" >&2; exit 1)
	@$(if $(SIMULATOR_ERROR),true,echo "tools/tools.mk defines no SIMULATOR_ERROR" >&2; exit 1)

# file list, bench top and bench runs of design.json
# Arguments: the folder to write into, then RTL=COPY pairs that stand in for RTL files.
define RULES_LISTS
import json, os, sys
folder = sys.argv[1]
swaps = dict(pair.split("=", 1) for pair in sys.argv[2:])
design = json.load(open(os.environ["RULES_DESIGN"]))
bench = design["bench"]
models = os.environ["RULES_MODELS"].split()
files = models + [swaps.pop(name, name) for name in design["files"]] + bench["files"] + [os.environ["RULES_CHECKER"]]
if swaps:
    sys.exit("not in the RTL of the design file: " + " ".join(swaps))
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
runs = bench["plusargs"]
if not runs or any(not run.startswith("+test=") for run in runs):
    sys.exit("bench runs of the design file are not all +test=NAME: " + " ".join(runs))
open(os.path.join(folder, "files.f"), "w").write("".join(os.path.abspath(name) + "\n" for name in files))
open(os.path.join(folder, "top"), "w").write(bench["top"] + "\n")
open(os.path.join(folder, "runs"), "w").write("".join(run + "\n" for run in runs))
endef
export RULES_LISTS RULES_MODELS RULES_CHECKER RULES_DESIGN

# every bench run with the checker bound in: BENCH PASS, no rule broken and no other assertion failed
enable-rules: | rules-tools
	rm -rf $(RULES_DIR)/design
	mkdir -p $(RULES_DIR)/design
	python3 -c "$$RULES_LISTS" $(RULES_DIR)/design
	@failed=""; for run in $$(cat $(RULES_DIR)/design/runs); do \
	  log=$(RULES_DIR)/design/$${run#+test=}.log; start=$$SECONDS; status=0; \
	  $(call simulate_rtl,$(RULES_DIR)/design/files.f,$$(cat $(RULES_DIR)/design/top),$$log,$$run) || status=$$?; \
	  problem=""; \
	  if [ $$status -ne 0 ]; then problem="$$problem exit $$status,"; fi; \
	  if grep -q "$(SIMULATOR_ERROR)" $$log; then problem="$$problem $$(grep -c "$(SIMULATOR_ERROR)" $$log) errors,"; fi; \
	  if ! grep -q '^BENCH PASS$$' $$log; then problem="$$problem no BENCH PASS,"; fi; \
	  if [ -z "$$problem" ]; then echo "$$run: passed in $$((SECONDS - start)) s"; \
	  else echo "$$run: failed:$${problem%,} ($$log)"; grep -m 4 -A 1 "$(SIMULATOR_ERROR)" $$log; \
	    grep -m 1 '^BENCH FAIL' $$log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "enable rules failed in:$$failed"; exit 1; fi; \
	echo "enable rules: all $$(wc -l < $(RULES_DIR)/design/runs) bench runs passed"

# mutants that break a stated rule, each with the one RTL file it changes and the bench run that shows it
RULES_MUTANTS := 21:coincidence_array:idle 28:stub_selector:partial_load 92:latency_ring:derandomizer_full 94:latency_ring:partial_load \
  96:latency_ring:partial_load 104:memory_bist:bist 105:memory_bist:partial_load 113:stub_selector:partial_load \
  s7_term:stub_selector:partial_load stage_gate:link_receiver:idle stage_slot:link_receiver:partial_load \
  hit_map_s3:hit_map_builder:idle coincidence_s4:coincidence_array:idle
RULES_CASES := tests/cases/enable_mutants

# A copy that the script leaves unchanged must fail, so that a patch which no longer matches the RTL cannot
# pass as a caught mutant. $(call rules_patch,SCRIPT,RTL,COPY)
define rules_patch
sed -f $(1) $(2) > $(3) && { ! cmp -s $(2) $(3) || { echo "$(1) changes nothing in $(2)" >&2; false; }; }
endef

enable-rules-selftest: | rules-tools
	rm -rf $(RULES_DIR)/unmatched $(addprefix $(RULES_DIR)/mutant_,$(foreach mutant,$(RULES_MUTANTS),$(word 1,$(subst :, ,$(mutant)))))
	mkdir -p $(RULES_DIR)/unmatched
	echo 's/^no line of the RTL reads this$$//' > $(RULES_DIR)/unmatched/unmatched.sed
	! { $(call rules_patch,$(RULES_DIR)/unmatched/unmatched.sed,$(RULES_RTL)/latency_ring.sv,$(RULES_DIR)/unmatched/latency_ring.sv); } 2> $(RULES_DIR)/unmatched/patch.log
	grep -q 'changes nothing' $(RULES_DIR)/unmatched/patch.log
	@echo "a script that matches nothing is refused"
	@missed=""; for mutant in $(RULES_MUTANTS); do \
	  IFS=: read -r number unit run <<< "$$mutant"; folder=$(RULES_DIR)/mutant_$$number; mkdir -p $$folder; \
	  { $(call rules_patch,$(RULES_CASES)/$$number.sed,$(RULES_RTL)/$$unit.sv,$$folder/$$unit.sv); } || exit 1; \
	  echo "mutant $$number, $(RULES_RTL)/$$unit.sv:"; diff $(RULES_RTL)/$$unit.sv $$folder/$$unit.sv | grep '^[<>]'; \
	  python3 -c "$$RULES_LISTS" $$folder $(RULES_RTL)/$$unit.sv=$$folder/$$unit.sv || exit 1; \
	  $(call simulate_rtl,$$folder/files.f,$$(cat $$folder/top),$$folder/$$run.log,+test=$$run); \
	  if grep -q 'enable rule:' $$folder/$$run.log; then \
	    echo "mutant $$number caught in run $$run: $$(grep -m 1 -o 'enable rule:.*' $$folder/$$run.log)"; \
	  else echo "mutant $$number not caught in run $$run ($$folder/$$run.log)"; missed="$$missed $$number"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "enable rules missed mutants:$$missed"; exit 1; fi; \
	echo "enable rules caught all $(words $(RULES_MUTANTS)) mutants"
