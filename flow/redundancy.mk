# proof of the faults that the pattern generator classes redundant
# Neither the netlist nor the fault list is a prerequisite, so that the proof never starts the flow or the
# pattern generator. A missing file fails the proof.
REDUNDANCY_DIR := build/redundancy
REDUNDANCY_NETLIST ?= $(ATPG_NETLIST)
REDUNDANCY_FAULTS ?= $(ATPG_DIR)/faults.tsv
REDUNDANCY_COUNT ?= 20
REDUNDANCY_SEED ?= 1
REDUNDANCY_TIMEOUT ?= 600
REDUNDANCY_JOBS ?= 2
# set to compare two copies of the whole design instead of the fault's cone, about 40 s and 3 GB a fault
REDUNDANCY_WHOLE ?=

REDUNDANCY_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REDUNDANCY_LIBERTY := $(REDUNDANCY_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REDUNDANCY_BLACKBOXES := $(REDUNDANCY_LIBS)/sg13g2_io/lib/sg13g2_io_dummy.lib \
  $(REDUNDANCY_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(REDUNDANCY_LIBS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# $(call prove_redundant,NETLIST,FAULTS,CLASS,COUNT,FOLDER[,whole])
define prove_redundant
{ rm -rf $(5)/faults; mkdir -p $(5); python3 scripts/redundancy/prove_redundant.py --netlist $(1) --faults $(2) \
  --fault-class $(3) --count $(4) --seed $(REDUNDANCY_SEED) --jobs $(REDUNDANCY_JOBS) --timeout $(REDUNDANCY_TIMEOUT) \
  $(if $(6)$(REDUNDANCY_WHOLE),--whole) \
  --liberty $(REDUNDANCY_LIBERTY) $(addprefix --blackbox-liberty ,$(REDUNDANCY_BLACKBOXES)) \
  --work $(5) --summary $(5)/summary.tsv > $(5)/proof.log 2>&1; }
endef

.PHONY: redundancy-proof redundancy-proof-selftest

redundancy-proof:
	@status=0; $(call prove_redundant,$(REDUNDANCY_NETLIST),$(REDUNDANCY_FAULTS),RE,$(REDUNDANCY_COUNT),$(REDUNDANCY_DIR)) \
	  || status=$$?; cat $(REDUNDANCY_DIR)/proof.log; exit $$status

# Every redundant fault of the own case, in its cone and in the whole design, and every one of the small circuit
# must be proved, every detectable fault of the own case and one of the small circuit must give a distinguishing
# input, and a fault list that names the wrong cell must fail.
REDUNDANCY_SELFTEST := build/redundancy_small
REDUNDANCY_CASE := tests/cases/redundancy
REDUNDANCY_SMALL_NETLIST ?= $(ATPG_SMALL)/small.v
REDUNDANCY_SMALL_FAULTS ?= $(ATPG_SMALL_DIR)/faults.tsv

# $(call expect_all,FOLDER,RESULT): every fault of the summary has the result
expect_all = awk -F'\t' 'NR > 1 { rows++; if ($$6 != "$(2)") bad++ } END { exit !(rows > 0 && !bad) }' $(1)/summary.tsv \
  || { cat $(1)/proof.log; echo "$(1): not every fault is $(2)" >&2; exit 1; }

redundancy-proof-selftest:
	@$(call prove_redundant,$(REDUNDANCY_CASE)/redundant_case.v,$(REDUNDANCY_CASE)/faults.tsv,RE,0,$(REDUNDANCY_SELFTEST)/case_re) \
	  || { cat $(REDUNDANCY_SELFTEST)/case_re/proof.log; echo "a redundant fault of the own case was not proved" >&2; exit 1; }
	@$(call expect_all,$(REDUNDANCY_SELFTEST)/case_re,PROVED)
	@$(call prove_redundant,$(REDUNDANCY_CASE)/redundant_case.v,$(REDUNDANCY_CASE)/faults.tsv,RE,0,$(REDUNDANCY_SELFTEST)/case_whole,whole) \
	  || { cat $(REDUNDANCY_SELFTEST)/case_whole/proof.log; echo "a redundant fault of the own case failed on the whole design" >&2; exit 1; }
	@$(call expect_all,$(REDUNDANCY_SELFTEST)/case_whole,PROVED)
	@! $(call prove_redundant,$(REDUNDANCY_CASE)/redundant_case.v,$(REDUNDANCY_CASE)/faults.tsv,DT,0,$(REDUNDANCY_SELFTEST)/case_dt) \
	  || { cat $(REDUNDANCY_SELFTEST)/case_dt/proof.log; echo "the proof passed detectable faults" >&2; exit 1; }
	@$(call expect_all,$(REDUNDANCY_SELFTEST)/case_dt,SAT)
	@awk -F'\t' -v OFS='\t' 'NR == 2 { $$7 = "sg13g2_nor2_1" } { print }' $(REDUNDANCY_CASE)/faults.tsv \
	  > $(REDUNDANCY_SELFTEST)/wrong_cell.tsv
	@! $(call prove_redundant,$(REDUNDANCY_CASE)/redundant_case.v,$(REDUNDANCY_SELFTEST)/wrong_cell.tsv,RE,0,$(REDUNDANCY_SELFTEST)/wrong_cell) \
	  || { cat $(REDUNDANCY_SELFTEST)/wrong_cell/proof.log; echo "the proof passed a fault on the wrong cell" >&2; exit 1; }
	@grep -q '^ERROR .* is a sg13g2_nand2_1, the fault list says sg13g2_nor2_1' $(REDUNDANCY_SELFTEST)/wrong_cell/proof.log \
	  || { cat $(REDUNDANCY_SELFTEST)/wrong_cell/proof.log; echo "the wrong cell is not reported" >&2; exit 1; }
	@$(call prove_redundant,$(REDUNDANCY_SMALL_NETLIST),$(REDUNDANCY_SMALL_FAULTS),RE,0,$(REDUNDANCY_SELFTEST)/small_re) \
	  || { cat $(REDUNDANCY_SELFTEST)/small_re/proof.log; echo "a redundant fault of the small circuit was not proved" >&2; exit 1; }
	@$(call expect_all,$(REDUNDANCY_SELFTEST)/small_re,PROVED)
	@! $(call prove_redundant,$(REDUNDANCY_SMALL_NETLIST),$(REDUNDANCY_SMALL_FAULTS),DT,1,$(REDUNDANCY_SELFTEST)/small_dt) \
	  || { cat $(REDUNDANCY_SELFTEST)/small_dt/proof.log; echo "the proof passed a detected fault" >&2; exit 1; }
	@$(call expect_all,$(REDUNDANCY_SELFTEST)/small_dt,SAT)
	@echo "the proof passed the redundant faults of the own case and the small circuit, found inputs that detect" \
	  "the detectable ones and stopped on a fault of the wrong cell"
