SPARE_DIR = build/spares
SPARE_DEF ?= $(FINAL_DIR)/watton_sf.def
SPARE_NETLIST ?= $(FINAL_NETLIST)
# --placed for a DEF from before the clock tree, whose spares are not fixed yet
SPARE_OPTIONS ?=
SPARE_SPOIL_CLUSTER = b03x03

# $(call spare_check,DEF,LOG[,OPTIONS])
define spare_check
python3 scripts/spares/check_spares.py --def $(1) --netlist $(SPARE_NETLIST) --config flow/config.mk \
  --lef $(FLOW_LEFS) $(SPARE_OPTIONS) $(3) > $(2) 2>&1
endef

.PHONY: spare-check spare-check-selftest

spare-check: $(SPARE_DEF) $(SPARE_NETLIST)
	@mkdir -p $(SPARE_DIR)
	@status=0; $(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/spare_check.log) || status=$$?; \
	  cat $(SPARE_DIR)/spare_check.log; exit $$status

# One copy lacks a whole grid cluster and the other has one spare input off its tie net. Each must fail
# on the rule that names it, and the same rules must pass on the unspoiled layout, so that the failures
# come from the spoiling alone.
spare-check-selftest: $(SPARE_DEF) $(SPARE_NETLIST)
	@mkdir -p $(SPARE_DIR)
	@python3 tests/cases/spoil_spares.py --cluster $(SPARE_SPOIL_CLUSTER) \
	  --without-cluster $(SPARE_DIR)/no_cluster.def --floating-input $(SPARE_DIR)/floating_input.def $(SPARE_DEF)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/unspoiled.log) || true
	@for rule in clusters ties; do \
	  grep -q "^PASS $$rule:" $(SPARE_DIR)/unspoiled.log \
	    || { cat $(SPARE_DIR)/unspoiled.log; echo "check_spares fails $$rule on the unspoiled layout" >&2; exit 1; }; \
	done
	@! $(call spare_check,$(SPARE_DIR)/no_cluster.def,$(SPARE_DIR)/no_cluster.log) \
	  || { cat $(SPARE_DIR)/no_cluster.log; echo "check_spares passed a layout without $(SPARE_SPOIL_CLUSTER)" >&2; exit 1; }
	@grep "^FAIL clusters: .*no cluster at grid points .*$(SPARE_SPOIL_CLUSTER)" $(SPARE_DIR)/no_cluster.log \
	  || { cat $(SPARE_DIR)/no_cluster.log; echo "check_spares missed the lost cluster" >&2; exit 1; }
	@! $(call spare_check,$(SPARE_DIR)/floating_input.def,$(SPARE_DIR)/floating_input.log) \
	  || { cat $(SPARE_DIR)/floating_input.log; echo "check_spares passed a floating spare input" >&2; exit 1; }
	@grep "^FAIL ties: .*spare_$(SPARE_SPOIL_CLUSTER)_[a-z0-9]* [A-Z0-9_]* unconnected" $(SPARE_DIR)/floating_input.log \
	  || { cat $(SPARE_DIR)/floating_input.log; echo "check_spares missed the floating input" >&2; exit 1; }
	@! $(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/listed_free.log,--used spare_$(SPARE_SPOIL_CLUSTER)_inv) \
	  || { cat $(SPARE_DIR)/listed_free.log; echo "check_spares passed a free spare listed as used" >&2; exit 1; }
	@grep "^FAIL used: .*spare_$(SPARE_SPOIL_CLUSTER)_inv" $(SPARE_DIR)/listed_free.log \
	  || { cat $(SPARE_DIR)/listed_free.log; echo "check_spares missed the free spare listed as used" >&2; exit 1; }
	@rm -f $(SPARE_DIR)/no_cluster.def $(SPARE_DIR)/floating_input.def
	@echo "check_spares caught the lost cluster, the floating input and a free spare listed as used"

# the same on the placed design, for CI
.PHONY: spare-check-placed spare-check-placed-selftest

SPARE_PLACED = SPARE_DEF=$(FLOW_PLACED_DEF) SPARE_NETLIST=$(PLACED_NETLIST) SPARE_OPTIONS=--placed

spare-check-placed: $(FLOW_PLACED_DEF) $(PLACED_NETLIST)
	$(MAKE) --no-print-directory spare-check $(SPARE_PLACED)

spare-check-placed-selftest: $(FLOW_PLACED_DEF) $(PLACED_NETLIST)
	$(MAKE) --no-print-directory spare-check-selftest $(SPARE_PLACED)
