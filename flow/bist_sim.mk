include tools/tools.mk

ifndef SCAN_MODELS
$(error flow/bist_sim.mk is included ahead of flow/scan.mk)
endif

BIST_DIR := build/bist_sim
BIST_FINAL := $(BIST_DIR)/final.v

.PHONY: bist-final bist-final-selftest

# final netlist
$(BIST_FINAL): $(FLOW_RESULTS)/6_1_fill.odb flow/write_netlist.tcl | flow-router
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl \
	  > $(BIST_DIR)/netlist.log 2>&1 || { tail -20 $(BIST_DIR)/netlist.log; exit 1; }

# bist test of the bench on the final netlist
# The bench reads the status through the register ring but prints it only on a failure, so a wrapper
# decodes the same ring words and prints the status after each run. The models are those of the scan shift.
BIST_NETLIST ?= $(BIST_FINAL)
BIST_RUN ?= $(BIST_DIR)/final
BIST_TABLE ?= $(BIST_DIR)/bist_final.txt
BIST_BENCH = $(abspath tb/watton_model_pkg.sv tb/watton_sf_tb.sv scripts/bist/bist_final_tb.sv)

bist-final: $(BIST_NETLIST) $(SCAN_CELLS) | sim-tools
	rm -rf $(BIST_RUN) $(BIST_TABLE)
	mkdir -p $(BIST_RUN)
	printf '%s\n' $(SCAN_MODELS) $(abspath $(BIST_NETLIST)) $(BIST_BENCH) +test=bist > $(BIST_RUN)/files.f
	SECONDS=0; $(call simulate_netlist,$(BIST_RUN)/files.f,bist_final_tb,$(BIST_RUN)/bist.log); \
	  echo $$SECONDS > $(BIST_RUN)/seconds
	python3 scripts/bist/table.py --log $(BIST_RUN)/bist.log --netlist $(BIST_NETLIST) \
	  --seconds $$(cat $(BIST_RUN)/seconds) --output $(BIST_TABLE)

# one data output bit stuck in a ring bank, and one in a derandomizer bank, must each fail that macro alone
BIST_SELFTEST = $(BIST_DIR)/selftest
BIST_FINAL_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-final

bist-final-selftest: $(BIST_FINAL) | sim-tools
	rm -rf $(BIST_SELFTEST)
	mkdir -p $(BIST_SELFTEST)
	python3 tests/cases/bist_stuck_output.py --instance u_core.u_latency_ring.u_ring_bank2.u_sram --bit 17 \
	  --value "1'b0" $(BIST_FINAL) $(BIST_SELFTEST)/ring_bank2.v
	! $(BIST_FINAL_CHECK) BIST_NETLIST=$(BIST_SELFTEST)/ring_bank2.v BIST_RUN=$(BIST_SELFTEST)/ring_bank2 \
	  BIST_TABLE=$(BIST_SELFTEST)/ring_bank2.txt > /dev/null 2>&1
	grep -x 'failed macros: u_core/u_latency_ring/u_ring_bank2/u_sram' $(BIST_SELFTEST)/ring_bank2.txt
	python3 tests/cases/bist_stuck_output.py --instance u_core.u_latency_ring.u_derand_bank1.u_sram --bit 40 \
	  --value "1'b1" $(BIST_FINAL) $(BIST_SELFTEST)/derand_bank1.v
	! $(BIST_FINAL_CHECK) BIST_NETLIST=$(BIST_SELFTEST)/derand_bank1.v BIST_RUN=$(BIST_SELFTEST)/derand_bank1 \
	  BIST_TABLE=$(BIST_SELFTEST)/derand_bank1.txt > /dev/null 2>&1
	grep -x 'failed macros: u_core/u_latency_ring/u_derand_bank1/u_sram' $(BIST_SELFTEST)/derand_bank1.txt
	@echo "the bist check caught the stuck output of ring bank 2 and of derandomizer bank 1"
