# stuck-at patterns of the release 1.4 netlist, from the project's own pattern generator
ATPG_DIR := build/atpg
ATPG_NETLIST ?= $(ECO_NETLIST_FINAL)
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_BACKTRACKS ?= 1000
ATPG_COVERAGE_MIN ?= 95.0
ATPG_ENGINE := build/atpg_engine/atpg
ATPG_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_CELLS := --liberty $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_LIBERTY := $(ATPG_CELLS) --liberty $(ATPG_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  --macro-liberty $(ATPG_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: atpg atpg-engine atpg-selftest

# rebuilt at every call, in a second or two, so that it always matches its source
atpg-engine:
	mkdir -p $(dir $(ATPG_ENGINE))
	g++ -O2 -std=c++17 -pthread -Wall -o $(ATPG_ENGINE) scripts/atpg/atpg.cpp

# $(call generate_patterns,NETLIST,ORDER,PROTOCOL,LIBERTY,FOLDER,NAME)
define generate_patterns
rm -rf $(5)
mkdir -p $(5)
python3 scripts/atpg/model.py --netlist $(1) --scan-order $(2) --protocol $(3) $(4) \
  --model $(5)/model.txt --meta $(5)/meta.json > $(5)/model.log 2>&1 || { cat $(5)/model.log; exit 1; }
cat $(5)/model.log
SECONDS=0; timeout 1800 $(ATPG_ENGINE) --model $(5)/model.txt --out $(5)/run --threads $(ATPG_THREADS) \
  --seed $(ATPG_SEED) --backtracks $(ATPG_BACKTRACKS) > $(5)/atpg.log 2>&1 || { cat $(5)/atpg.log; exit 1; }; \
  echo "wall time: $$SECONDS s at $(ATPG_THREADS) threads" >> $(5)/atpg.log
python3 scripts/atpg/stil.py --meta $(5)/meta.json --run $(5)/run --stil $(5)/$(6).stil --faults $(5)/faults.tsv \
  --report $(5)/coverage.txt --log $(5)/atpg.log
endef

# The scan chain order view is read where it exists, and traced from the netlist otherwise.
ATPG_ORDER ?=
ATPG_TRACED = $(ATPG_DIR)-order/watton_sf_scan_order.txt

atpg: $(ATPG_NETLIST) atpg-engine
	$(if $(ATPG_ORDER),,$(MAKE) --no-print-directory scan-order SCAN_ORDER_NETLIST=$(ATPG_NETLIST) \
	  SCAN_ORDER_OUT=$(ATPG_TRACED) SCAN_ORDER_DIR=$(ATPG_DIR)-order)
	$(call generate_patterns,$(ATPG_NETLIST),$(or $(ATPG_ORDER),$(ATPG_TRACED)),flow/atpg_protocol.json,$(ATPG_LIBERTY),$(ATPG_DIR),watton_sf)
	sed -n '1,8p' $(ATPG_DIR)/coverage.txt
	python3 scripts/atpg/coverage_check.py --report $(ATPG_DIR)/coverage.txt --minimum $(ATPG_COVERAGE_MIN)

# The small circuit has one redundant term. The search must prove exactly its faults redundant and detect the
# rest, and a copy in which the term is no longer redundant must fail the same check.
ATPG_SMALL = tests/cases/atpg_small
ATPG_SMALL_DIR = build/atpg_small

atpg-selftest: atpg-engine
	$(call generate_patterns,$(ATPG_SMALL)/small.v,$(ATPG_SMALL)/scan_order.txt,$(ATPG_SMALL)/protocol.json,$(ATPG_CELLS),$(ATPG_SMALL_DIR),small)
	python3 scripts/atpg/check_classes.py --faults $(ATPG_SMALL_DIR)/faults.tsv --redundant $(ATPG_SMALL)/redundant.txt
	mkdir -p $(ATPG_SMALL_DIR)-spoiled
	sed -f $(ATPG_SMALL)/spoil_consensus.sed $(ATPG_SMALL)/small.v > $(ATPG_SMALL_DIR)-spoiled/small.v
	! cmp -s $(ATPG_SMALL)/small.v $(ATPG_SMALL_DIR)-spoiled/small.v
	$(call generate_patterns,$(ATPG_SMALL_DIR)-spoiled/small.v,$(ATPG_SMALL)/scan_order.txt,$(ATPG_SMALL)/protocol.json,$(ATPG_CELLS),$(ATPG_SMALL_DIR)-spoiled/run,small)
	! python3 scripts/atpg/check_classes.py --faults $(ATPG_SMALL_DIR)-spoiled/run/faults.tsv \
	  --redundant $(ATPG_SMALL)/redundant.txt > $(ATPG_SMALL_DIR)-spoiled/check.log 2>&1
	grep -q '^FAIL' $(ATPG_SMALL_DIR)-spoiled/check.log
	sed -f $(ATPG_SMALL)/falling_after_rising.sed $(ATPG_SMALL)/small.v > $(ATPG_SMALL_DIR)-spoiled/mixed.v
	sed -f $(ATPG_SMALL)/falling_after_rising.sed $(ATPG_SMALL)/scan_order.txt > $(ATPG_SMALL_DIR)-spoiled/mixed_order.txt
	! python3 scripts/atpg/model.py --netlist $(ATPG_SMALL_DIR)-spoiled/mixed.v \
	  --scan-order $(ATPG_SMALL_DIR)-spoiled/mixed_order.txt --protocol $(ATPG_SMALL)/protocol.json $(ATPG_CELLS) \
	  --model $(ATPG_SMALL_DIR)-spoiled/mixed.model --meta $(ATPG_SMALL_DIR)-spoiled/mixed.json \
	  > $(ATPG_SMALL_DIR)-spoiled/mixed.log 2>&1
	grep -q 'chain 1: falling-edge flop r3 follows a rising-edge flop' $(ATPG_SMALL_DIR)-spoiled/mixed.log
	@echo "the search proved the consensus term redundant, detected every other fault, and failed the spoiled copies"
