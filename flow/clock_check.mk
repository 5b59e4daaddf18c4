CLOCK_CHECK_DIR = build/clock_check
CLOCK_CHECK_SPEF = build/finish/5_route_slow.spef
CLOCK_GATED_MIN_PCT = 90
CLOCK_INSERTION_MAX_NS = 3.5

# $(call clock_check,ODB,INSERTION_MAX_NS,LOG)
define clock_check
CLOCK_CHECK_LIBS="$(FINISH_LIBS_slow)" CLOCK_CHECK_ODB=$(abspath $(1)) CLOCK_CHECK_SDC=$(abspath $(FLOW_SDC)) \
  CLOCK_CHECK_SPEF=$(abspath $(CLOCK_CHECK_SPEF)) CLOCK_CHECK_GATED_MIN_PCT=$(CLOCK_GATED_MIN_PCT) \
  CLOCK_CHECK_INSERTION_MAX_NS=$(2) $(OPENROAD_EXE) -exit -no_init -threads 2 flow/clock_check.tcl > $(3) 2>&1
endef

.PHONY: clock-check clock-check-selftest

clock-check: $(FLOW_RESULTS)/6_1_fill.odb $(CLOCK_CHECK_SPEF) | flow-router
	mkdir -p $(CLOCK_CHECK_DIR)
	status=0; $(call clock_check,$<,$(CLOCK_INSERTION_MAX_NS),$(CLOCK_CHECK_DIR)/clock_check.log) || status=$$?; \
	  grep -E '^(FIGURE|MISS|PASS|FAIL)' $(CLOCK_CHECK_DIR)/clock_check.log > $(CLOCK_CHECK_DIR)/clock_check.txt; \
	  cat $(CLOCK_CHECK_DIR)/clock_check.txt; grep '^Error' $(CLOCK_CHECK_DIR)/clock_check.log; exit $$status

# A copy with every clock gate bypassed must fail on the gated share, and the routed design must fail a
# 1 ns ceiling on the insertion, which even the earliest clk register is past.
clock-check-selftest: $(FLOW_RESULTS)/6_1_fill.odb $(CLOCK_CHECK_SPEF) | flow-router
	mkdir -p $(CLOCK_CHECK_DIR)
	CLOCK_CHECK_LIBS="$(FINISH_LIBS_slow)" SPOIL_IN=$(abspath $<) SPOIL_OUT=$(abspath $(CLOCK_CHECK_DIR)/bypassed.odb) \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 tests/cases/clock_bypass_gates.tcl > $(CLOCK_CHECK_DIR)/bypass.log 2>&1 \
	  || { tail -5 $(CLOCK_CHECK_DIR)/bypass.log; exit 1; }
	! $(call clock_check,$(CLOCK_CHECK_DIR)/bypassed.odb,$(CLOCK_INSERTION_MAX_NS),$(CLOCK_CHECK_DIR)/bypassed.log)
	grep -q '^MISS gated share' $(CLOCK_CHECK_DIR)/bypassed.log
	! $(call clock_check,$<,1.0,$(CLOCK_CHECK_DIR)/tight.log)
	grep -q '^MISS clk insertion .* above the 1.0 ns ceiling' $(CLOCK_CHECK_DIR)/tight.log
	rm -f $(CLOCK_CHECK_DIR)/bypassed.odb
	@echo "the clock check caught the bypassed clock gates and the insertion over a 1 ns ceiling"
