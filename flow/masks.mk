# masks that differ between two final layouts
# The layouts are no prerequisites, so that neither target starts the flow. A missing file fails the
# comparison with exit 2.
MASK_DIR := build/masks
MASK_BASE ?= $(MASK_DIR)/base.gds
MASK_NEW ?= $(MASK_DIR)/new.gds
MASK_REPORT ?= $(MASK_DIR)/mask_diff.txt
MASK_JOBS ?= 8

# $(call mask_diff,BASE,NEW,REPORT)
mask_diff = python3 scripts/masks/mask_diff.py --base $(1) --new $(2) --report $(3) --jobs $(MASK_JOBS)

.PHONY: mask-diff mask-diff-selftest

mask-diff:
	@mkdir -p $(dir $(MASK_REPORT))
	$(call mask_diff,$(MASK_BASE),$(MASK_NEW),$(MASK_REPORT))

# The release layout must match itself, and a copy with an Activ square added must fail on Activ alone.
# Each comparison takes about a minute.
MASK_SELFTEST = $(MASK_DIR)/selftest
MASK_SELFTEST_GDS ?= build/final/watton_sf.gds

mask-diff-selftest:
	@mkdir -p $(MASK_SELFTEST)
	@status=0; $(call mask_diff,$(MASK_SELFTEST_GDS),$(MASK_SELFTEST)/missing.gds,$(MASK_SELFTEST)/missing.txt) \
	  > $(MASK_SELFTEST)/missing.log 2>&1 || status=$$?; \
	  test $$status -eq 2 || { cat $(MASK_SELFTEST)/missing.log; echo "exit $$status on a missing layout" >&2; exit 1; }
	@$(call mask_diff,$(MASK_SELFTEST_GDS),$(MASK_SELFTEST_GDS),$(MASK_SELFTEST)/same.txt) \
	  > $(MASK_SELFTEST)/same.log 2>&1 \
	  || { cat $(MASK_SELFTEST)/same.log; echo "the layout differs from itself" >&2; exit 1; }
	@grep -q '^masks that differ: none$$' $(MASK_SELFTEST)/same.txt \
	  || { cat $(MASK_SELFTEST)/same.txt; echo "masks listed between the layout and itself" >&2; exit 1; }
	python3 tests/cases/spoil_base_layer.py --layer 1/0 $(MASK_SELFTEST_GDS) $(MASK_SELFTEST)/activ.gds
	@status=0; $(call mask_diff,$(MASK_SELFTEST_GDS),$(MASK_SELFTEST)/activ.gds,$(MASK_SELFTEST)/activ.txt) \
	  > $(MASK_SELFTEST)/activ.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $(MASK_SELFTEST)/activ.log; echo "exit $$status, not a base-layer change" >&2; exit 1; }
	@grep -q '^FAIL base layers differ: Activ 1/0 drawing$$' $(MASK_SELFTEST)/activ.log \
	  || { cat $(MASK_SELFTEST)/activ.log; echo "the added square is not reported on Activ alone" >&2; exit 1; }
	@rm -f $(MASK_SELFTEST)/activ.gds
	@echo "the mask diff passed the layout against itself, caught the added Activ square and stopped on a missing file"
