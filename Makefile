SHELL := /bin/bash
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/watton_sf.toml
SIGNOFF_JOBS ?= 8
STAMPS := build/stamps

.PHONY: help FORCE

help:
	@echo "make ci           the checks that run on every landing"
	@echo "make bench        design and bench through the sign-off command"
	@echo "make synth        synthesis, cell counts and gated-flop share"
	@echo "make place        floorplan, pad ring, grid, scan swap and placement"
	@echo "make early        sign-off constraint check on the placed design"
	@echo "make picture      doc/layout.png from the routed design"
	@echo "make power-placed workload power and its ratios on the placed design"
	@echo "make finish       clock tree, routing, GDS with seal ring and fill"
	@echo "make signoff      the sources to the GDS, the own checks and a whole sign-off run"
	@echo "make spare-check  the spare cells of the final layout against their plan"
	@echo "make metal-trial  a metal-only change onto spare cells, on a copy of the final layout"
	@echo "make views        hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode"
	@echo "make pinout       doc/pinout.rst, the pad table of the final layout checked against the interface"
	@echo "make floorplan-picture doc/floorplan.png, the floorplan by unit from the final DEF"
	@echo "make power-doc    doc/power_table.rst, the hand-off power table of a routed power run"
	@echo "make drc-extra    the kit's extra DRC rules on the final GDS, outside the whole run"
	@echo "make wide-space   the kit's recommended TopMetal2 spacing (TM2.bR) on the final GDS"
	@echo "make enable-rules the bench runs on the RTL with the clock-gate and register enable rules asserted"

FORCE:

# a stamp whose date moves only when the content of its inputs changes
# $(call content_stamp,NAME,FILES)
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
include flow/synth.mk
include flow/place.mk
include flow/enable_rules.mk

build:
	mkdir -p build

# function checks
.PHONY: bench function

bench: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints on the placed design
.PHONY: early

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff/early

# the placed design: legal cells and macros, supplies in one piece
CHECK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
check_placed = CHECK_LIBS="$(CHECK_LIBS)" CHECK_ODB=$(abspath $(1)) $(OPENROAD_EXE) -exit -no_init flow/check_placed.tcl

.PHONY: check-placed check-placed-selftest

check-placed: $(FLOW_RESULTS)/3_place.odb
	$(call check_placed,$<)

# two macros on top of each other, and a ground grid cut from its ring, must both fail
check-placed-selftest: $(FLOW_RESULTS)/3_place.odb
	SPOIL_IN=$(abspath $<) SPOIL_OUT=$(abspath build/flow/spoiled.odb) $(OPENROAD_EXE) -exit -no_init tests/cases/spoil_placed.tcl
	! $(call check_placed,build/flow/spoiled.odb) > build/flow/spoiled.log 2>&1
	grep -q "overlaps" build/flow/spoiled.log
	SPOIL_IN=$(abspath $<) SPOIL_OUT=$(abspath build/flow/no_grid.odb) $(OPENROAD_EXE) -exit -no_init tests/cases/spoil_grid.tcl
	! $(call check_placed,build/flow/no_grid.odb) > build/flow/no_grid.log 2>&1
	grep -q "not connected in one piece" build/flow/no_grid.log
	@echo "the placed-design check caught the overlapping macros and the broken grid"

# the placed netlist against the RTL, scan held off
PLACED_NETLIST := build/flow/placed.v

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb flow/write_netlist.tcl
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

.PHONY: equivalence-placed

# the synthesized netlist is proved equal to the RTL, and the placed one to the synthesized one
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence
	EQUIVALENCE_CONSTANTS="scan_en: 0, test_mode: 0" \
	  $(call prove_pair,$(SYNTH_TOP),$(SYNTH_NETLIST),$(PLACED_NETLIST),$(EQUIVALENCE_DIR)/placed_synth)

# one gate swapped in a copy of the placed netlist must fail the comparison
.PHONY: equivalence-selftest

equivalence-selftest: $(PLACED_NETLIST)
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(PLACED_NETLIST) > $(EQUIVALENCE_DIR)/swapped_gate.v
	status=0; EQUIVALENCE_CONSTANTS="scan_en: 0, test_mode: 0" $(call prove_pair,$(SYNTH_TOP),$(SYNTH_NETLIST),$(EQUIVALENCE_DIR)/swapped_gate.v,$(EQUIVALENCE_DIR)/selftest) \
	  || status=$$?; test $$status -eq 1 || { echo "exit $$status, not a found difference" >&2; exit 1; }
	@echo "the netlist comparison caught the swapped gate"

# scan shift and four-state reset simulations
include flow/scan.mk

# standard-cell power of the three workloads and their ratios, outside CI (12 to 17 minutes)
include flow/power.mk

# every landing
.PHONY: ci

CI_STEPS := function enable-rules enable-rules-selftest idle-selftest eco-bench eco-bench-selftest atpg-selftest \
  redundancy-proof-selftest pattern-check-selftest synth place check-placed check-placed-selftest early \
  check-floorplan check-floorplan-selftest equivalence-placed equivalence-selftest scan-shift scan-shift-selftest reset-check \
  reset-check-placed reset-check-selftest spare-check-placed spare-check-placed-selftest wide-space-selftest

# make stops at the first step that fails, so reaching the end means that every step passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
include flow/finish.mk

# own checks of the routed design and the hand-off views
include flow/bist_sim.mk
include flow/clock_check.mk
include flow/ir_map.mk
include flow/views.mk
include flow/floorplan_picture.mk
include flow/pinout.mk
include flow/interface_slack.mk
include flow/idle_selftest.mk
include flow/spares.mk
include flow/metal_trial.mk
include flow/eco.mk
include flow/masks.mk
include flow/scan_order.mk
include flow/atpg.mk
include flow/redundancy.mk
include flow/patcheck.mk
include flow/spare_power.mk

# the whole sign-off, from the sources to the GDS
# The own checks of the final netlist and layout run first. The sign-off command's verdict decides the
# exit status, after the IR map has been drawn from its drop data.
.PHONY: signoff own-checks

SIGNOFF_RUN ?= build/signoff/whole

# Every own check runs, and the list of those that failed ends the output. A missed power ratio fails
# power-routed, and must not keep the other checks or the sign-off run from running.
OWN_CHECKS = "scan-shift NETLIST=$(FINAL_NETLIST)" "reset-check NETLIST=$(FINAL_NETLIST)" bist-final clock-check \
  spare-check power-routed views views-check wide-space

own-checks: final
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# release 1.3 first, then the metal-only ECO of release 1.4 on its routed database with the stuck-at
# patterns of release 1.5 among its own checks
signoff: final
	status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUN) || status=1; \
	  $(MAKE) --no-print-directory ir-map IR_RUN=$(SIGNOFF_RUN) || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  $(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_RUN=$(SIGNOFF_RUN)-eco || status=1; \
	  $(MAKE) --no-print-directory ir-map IR_RUN=$(SIGNOFF_RUN)-eco IR_MAP_DIR=$(ECO_DIR)/ir_map || status=1; \
	  exit $$status

# The kit's extra DRC rules are left out of the whole run, as at a release over 10,000 cells. They run here on
# the final GDS alone, from a copy of the configuration with them switched on (hours, mostly on one core).
.PHONY: drc-extra

drc-extra: final
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > build/signoff/extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/extra_rules.toml
	signoff run build/signoff/extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc-extra
