include tools/tools.mk

ifndef PLACED_NETLIST
$(error flow/scan.mk is included ahead of PLACED_NETLIST)
endif

SCAN_DIR := build/scan
RESET_DIR := build/reset
CELL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAMS := $(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist,$(CELL_KIT)/sg13g2_sram/verilog/$(model).v)

.PHONY: scan-shift scan-shift-selftest reset-check reset-check-placed reset-check-selftest sim-tools

sim-tools:
	@$(if $(value simulate_netlist),true,echo "tools/tools.mk defines no simulate_netlist" >&2; exit 1)

# scan shift
# The kit's flops update within the time step of their clock edge, which lets a bit race through a clock
# tree in some simulators. Cells made from the Liberty update through nonblocking assignments instead, and
# the clock gate, which that leaves out, has a model of its own.
SCAN_CELLS := $(SCAN_DIR)/models/cells.v
SCAN_MODELS = $(abspath $(SCAN_CELLS)) $(abspath scripts/scan/sg13g2_slgcp_1.v) \
  $(CELL_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_SRAMS)

$(SCAN_CELLS): $(CELL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.body"
	{ echo '`timescale 1ns / 1ps'; cat $@.body; } > $@
	rm $@.body

# The synthesized netlist has no chains, so the placed one is the default.
SCAN_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(PLACED_NETLIST))
SCAN_ORDER ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_RUN ?= $(SCAN_DIR)/$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_EXTRA ?= 0

$(SCAN_ORDER): $(FLOW_RESULTS)/3_place.odb

scan-shift: $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_CELLS) | sim-tools
	mkdir -p $(SCAN_RUN)
	python3 scripts/scan/chains.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) \
	  --package $(SCAN_RUN)/scan_chains_pkg.sv --extra $(SCAN_EXTRA) > $(SCAN_RUN)/chains.log \
	  || { cat $(SCAN_RUN)/chains.log; exit 1; }
	printf '%s\n' $(SCAN_MODELS) $(abspath $(SCAN_NETLIST)) $(abspath $(SCAN_RUN))/scan_chains_pkg.sv \
	  $(abspath scripts/scan/scan_shift_tb.sv) > $(SCAN_RUN)/files.f
	$(call simulate_netlist,$(SCAN_RUN)/files.f,scan_shift_tb,$(SCAN_RUN)/shift.log)
	grep -E '^chain|^scan shift' $(SCAN_RUN)/shift.log
	grep -q '^scan shift: [0-9]* passed, 0 failed' $(SCAN_RUN)/shift.log

# A chain cut at one flop, a clock gate shut in test mode and lengths one too long must each fail.
SCAN_SELFTEST = $(SCAN_DIR)/selftest
SCAN_SHIFT = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift

scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_ORDER) | sim-tools
	mkdir -p $(SCAN_SELFTEST)
	python3 tests/cases/spoil_netlist.py --cells u_core --count 1 --pin SCD --value "1'b0" \
	  $(SCAN_NETLIST) $(SCAN_SELFTEST)/chain_cut.v
	! python3 scripts/scan/chains.py --netlist $(SCAN_SELFTEST)/chain_cut.v --order $(SCAN_ORDER) \
	  --package $(SCAN_SELFTEST)/chain_cut.sv > $(SCAN_SELFTEST)/chain_cut.log
	grep -q '^FAIL .*scan flops in no chain' $(SCAN_SELFTEST)/chain_cut.log
	python3 tests/cases/spoil_netlist.py --cells '^clockgate' --count 1 --pin SCE --value "1'b0" \
	  $(SCAN_NETLIST) $(SCAN_SELFTEST)/gate_shut.v
	! $(SCAN_SHIFT) NETLIST=$(SCAN_SELFTEST)/gate_shut.v SCAN_RUN=$(SCAN_SELFTEST)/gate_shut > /dev/null 2>&1
	grep -q '^scan shift: [0-9]* passed, [1-9][0-9]* failed' $(SCAN_SELFTEST)/gate_shut/shift.log
	! $(SCAN_SHIFT) NETLIST=$(SCAN_NETLIST) SCAN_RUN=$(SCAN_SELFTEST)/too_long SCAN_EXTRA=1 > /dev/null 2>&1
	grep -q '^scan shift: 0 passed, 18 failed' $(SCAN_SELFTEST)/too_long/shift.log
	@echo "the scan shift caught the cut chain, the shut clock gate and the lengths one too long"

# four-state reset check
# The kit's own models give the four-state behaviour here, and the netlist runs from X.
RESET_MODELS := $(CELL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CELL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CELL_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_SRAMS)
RESET_RUN ?= $(RESET_DIR)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))

reset-check: $(NETLIST) | sim-tools
	mkdir -p $(RESET_RUN)
	printf '%s\n' $(RESET_MODELS) $(abspath $(NETLIST)) $(abspath scripts/reset/reset_check_tb.sv) > $(RESET_RUN)/files.f
	$(call simulate_netlist,$(RESET_RUN)/files.f,reset_check_tb,$(RESET_RUN)/reset.log)
	grep '^reset check\|is [xz] at' $(RESET_RUN)/reset.log
	grep -q '^reset check: [0-9]* passed, 0 failed' $(RESET_RUN)/reset.log

reset-check-placed: $(PLACED_NETLIST) | sim-tools
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check NETLIST=$(PLACED_NETLIST)

# a phase counter without its reset never leaves X, and out_clk with it
RESET_SELFTEST = $(RESET_DIR)/selftest

reset-check-selftest: $(NETLIST) | sim-tools
	mkdir -p $(RESET_SELFTEST)
	python3 tests/cases/spoil_netlist.py --cells 'u_fast_command\.phase_q' --pin RESET_B --value "1'b1" \
	  $(NETLIST) $(RESET_SELFTEST)/no_phase_reset.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check \
	  NETLIST=$(RESET_SELFTEST)/no_phase_reset.v RESET_RUN=$(RESET_SELFTEST)/no_phase_reset > /dev/null 2>&1
	grep -q '^out_clk is x' $(RESET_SELFTEST)/no_phase_reset/reset.log
	@echo "the reset check caught the phase counter without its reset"
