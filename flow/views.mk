VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS = 2
VIEWS_ODB = $(FLOW_RESULTS)/6_1_fill.odb
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift bist

# libraries of each corner, with the macros'
VIEWS_LIBS_slow_1p08V_125C = $(FINISH_LIBS_slow)
VIEWS_LIBS_fast_1p32V_m40C = $(FINISH_LIBS_fast)
VIEWS_LIBS_typ_1p20V_25C = $(FINISH_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(FINISH_CELL_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(FINISH_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/watton_sf,.gds .lef .v _scan_order.txt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/watton_sf_$(corner).spef $(VIEWS_DIR)/watton_sf_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/watton_sf_$(mode).sdc)

# stuck-at patterns and their coverage, for a netlist that has them
VIEWS_PATTERNS ?=
ifneq ($(VIEWS_PATTERNS),)
VIEWS_FILES += $(VIEWS_DIR)/watton_sf.stil $(VIEWS_DIR)/watton_sf_coverage.txt

$(VIEWS_DIR)/watton_sf.stil: $(VIEWS_PATTERNS)/watton_sf.stil
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/watton_sf_coverage.txt: $(VIEWS_PATTERNS)/coverage.txt
	mkdir -p $(@D)
	cp $< $@
endif

.PHONY: views views-check views-check-selftest views-patterns-selftest

views: $(VIEWS_FILES)
	@ls -l $^ | awk '{ printf "%-44s %12d\n", $$NF, $$5 }'

# Inputs that the layout flow makes are followed by their content alone, so that a view never starts
# the flow itself.
$(eval $(call content_stamp,views_gds,$(FINISH_GDS)))
$(eval $(call content_stamp,views_route,$(FINISH_DIR)/5_route.def))

# layout
$(VIEWS_DIR)/watton_sf.gds: $(STAMPS)/views_gds.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FINISH_GDS) $@.new
	mv $@.new $@

# $(call views_session,INPUTS,SCRIPT,LOG)
define views_session
mkdir -p $(VIEWS_WORK)
$(1) $(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $@; exit 1; }
endef

$(VIEWS_DIR)/watton_sf.lef: $(VIEWS_ODB) flow/views/abstract.tcl | flow-router
	$(call views_session,VIEWS_ODB=$(abspath $<) VIEWS_OUT=$(abspath $@) VIEWS_PORT_LAYER=$(call config_value,IO_PORT_LAYER),flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log)

$(VIEWS_DIR)/watton_sf.v: $(VIEWS_ODB) flow/views/netlist.tcl | flow-router
	$(call views_session,VIEWS_ODB=$(abspath $<) VIEWS_OUT=$(abspath $@),flow/views/netlist.tcl,$(VIEWS_WORK)/netlist.log)

# the scan chain order, one table a chain, traced in the netlist view
$(VIEWS_DIR)/watton_sf_scan_order.txt: $(VIEWS_DIR)/watton_sf.v scripts/scan/chain_order.py scripts/scan/chains.py
	$(MAKE) --no-print-directory scan-order SCAN_ORDER_NETLIST=$< SCAN_ORDER_OUT=$@ SCAN_ORDER_DIR=$(VIEWS_WORK)/scan_order

# parasitics
# The slow and fast files are those of the finish stage, and the typical one is extracted the same
# way, with the typical libraries for its timing report. The kit's extraction rules hold a single
# process corner, so the three carry the same parasitics.
$(VIEWS_WORK)/5_route_typ.txt: FLOW_CORES = $(VIEWS_THREADS)
$(VIEWS_WORK)/5_route_typ.txt: FINISH_LIBS_typ = $(VIEWS_LIBS_typ_1p20V_25C)
$(VIEWS_WORK)/5_route_typ.txt: $(STAMPS)/views_route.sha flow/stage_report.tcl
	mkdir -p $(VIEWS_WORK)
	$(call stage_report,$(FINISH_DIR)/5_route.def,extraction,$(FINISH_TIMER),typ,$@)
	mv $@.new $@

# SPEF has no field for the corner, so each copy names it in a comment below the title line.
# $(call views_spef,SOURCE,CORNER)
define views_spef
mkdir -p $(VIEWS_DIR)
sed '1a // corner $(2)' $(1) > $@.new
mv $@.new $@
endef

$(VIEWS_DIR)/watton_sf_slow_1p08V_125C.spef: $(FINISH_DIR)/5_route_slow.spef
	$(call views_spef,$<,slow_1p08V_125C)

$(VIEWS_DIR)/watton_sf_fast_1p32V_m40C.spef: $(FINISH_DIR)/5_route_fast.spef
	$(call views_spef,$<,fast_1p32V_m40C)

$(VIEWS_DIR)/watton_sf_typ_1p20V_25C.spef: $(VIEWS_WORK)/5_route_typ.txt
	$(call views_spef,$(<:.txt=.spef),typ_1p20V_25C)

# timing models, one corner a session
$(VIEWS_DIR)/watton_sf_%.lib: $(VIEWS_DIR)/watton_sf_%.spef $(VIEWS_ODB) constraints/func.sdc flow/views/timing_model.tcl | flow-router
	$(call views_session,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	  VIEWS_SDC=$(abspath constraints/func.sdc) VIEWS_SPEF=$(abspath $<) VIEWS_CORNER=$* VIEWS_OUT=$(abspath $@), \
	  flow/views/timing_model.tcl,$(VIEWS_WORK)/timing_model_$*.log)

# constraints, names resolved on the routed design
$(VIEWS_DIR)/watton_sf_%.sdc: constraints/%.sdc $(VIEWS_ODB) flow/views/constraints.tcl | flow-router
	$(call views_session,VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	  VIEWS_SDC=$(abspath $<) VIEWS_OUT=$(abspath $@),flow/views/constraints.tcl,$(VIEWS_WORK)/constraints_$*.log)

$(VIEWS_DIR)/watton_sf_bist.sdc: constraints/func.sdc

# own check of the views
VIEWS_DEF = $(FLOW_RESULTS)/6_final.def
VIEWS_SIGNAL_PINS = 72

# $(call check_views,FOLDER)
define check_views
CHECK_DIR=$(1) CHECK_DEF=$(VIEWS_DEF) CHECK_GDS=$(FINISH_GDS) CHECK_LIBS="$(VIEWS_LIBS_typ_1p20V_25C)" \
  CHECK_CORNERS="$(VIEWS_CORNERS)" CHECK_MODES="$(VIEWS_MODES)" CHECK_PINS=$(VIEWS_SIGNAL_PINS) CHECK_CHAINS=18 \
  CHECK_PATTERNS=$(if $(VIEWS_PATTERNS),1,0) \
  CHECK_TIMER=sta \
  tclsh flow/views/check.tcl
endef

views-check: $(VIEWS_FILES)
	$(call check_views,$(VIEWS_DIR)) > $(VIEWS_DIR)/check.txt; status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

# an abstract without one of its pins must fail the check, on that pin alone
views-check-selftest: $(VIEWS_FILES)
	rm -rf $(VIEWS_DIR)/selftest && mkdir -p $(VIEWS_DIR)/selftest
	ln -s $(abspath $(filter-out %.lef,$(VIEWS_FILES))) $(VIEWS_DIR)/selftest/
	SPOIL_IN=$(VIEWS_DIR)/watton_sf.lef SPOIL_OUT=$(VIEWS_DIR)/selftest/watton_sf.lef SPOIL_PIN=ring_out \
	  tclsh tests/cases/views_drop_pin.tcl
	! $(call check_views,$(VIEWS_DIR)/selftest) > $(VIEWS_DIR)/selftest/check.txt 2>&1
	grep -q '^watton_sf.lef  *FAIL  *missing ring_out$$' $(VIEWS_DIR)/selftest/check.txt \
	  || { cat $(VIEWS_DIR)/selftest/check.txt; exit 1; }
	test $$(grep -c '^\S\+ \+FAIL ' $(VIEWS_DIR)/selftest/check.txt) -eq 1 || { cat $(VIEWS_DIR)/selftest/check.txt; exit 1; }
	@echo "the views check caught the abstract's missing pin"

# a pattern file with one chain a flop too long must fail the check, on that file alone
views-patterns-selftest: $(VIEWS_FILES)
	test -n "$(VIEWS_PATTERNS)"
	rm -rf $(VIEWS_DIR)/selftest_patterns && mkdir -p $(VIEWS_DIR)/selftest_patterns
	ln -s $(abspath $(filter-out %.stil,$(VIEWS_FILES))) $(VIEWS_DIR)/selftest_patterns/
	sed -f tests/cases/stil_chain_length.sed $(VIEWS_DIR)/watton_sf.stil > $(VIEWS_DIR)/selftest_patterns/watton_sf.stil
	! $(call check_views,$(VIEWS_DIR)/selftest_patterns) > $(VIEWS_DIR)/selftest_patterns/check.txt 2>&1
	grep -q '^watton_sf.stil  *FAIL  *chain0 length 376, not 375$$' $(VIEWS_DIR)/selftest_patterns/check.txt \
	  || { cat $(VIEWS_DIR)/selftest_patterns/check.txt; exit 1; }
	test $$(grep -c '^\S\+ \+FAIL ' $(VIEWS_DIR)/selftest_patterns/check.txt) -eq 1 \
	  || { cat $(VIEWS_DIR)/selftest_patterns/check.txt; exit 1; }
	@echo "the views check caught the pattern file's chain of the wrong length"
