# worst slack of each interface, for the integration notes
#   make interface-slack SLACK_RUN=build/signoff/whole
.PHONY: interface-slack

SLACK_RUN ?= $(SIGNOFF_RUN)
SLACK_DIR = build/interface_slack
SLACK_CASES = func:slow func:typ func:fast shift:slow shift:typ shift:fast
slack_corner = $(word 2,$(subst :, ,$(1)))
slack_mode = $(word 1,$(subst :, ,$(1)))
slack_spef = $(firstword $(wildcard $(SLACK_RUN)/parasitics/$(1)_*.spef))

$(SLACK_DIR)/%.txt:
	mkdir -p $(@D)
	@spef="$(call slack_spef,$(call slack_corner,$(subst -,:,$*)))"; test -n "$$spef" \
	  || { echo "interface-slack: no $(call slack_corner,$(subst -,:,$*)) parasitics in $(SLACK_RUN)" >&2; exit 1; }; \
	SLACK_LIBS="$(FINISH_LIBS_$(call slack_corner,$(subst -,:,$*)))" SLACK_ODB=$(SLACK_RUN)/layout/final.odb SLACK_SPEF=$$spef \
	  SLACK_SDC=constraints/$(call slack_mode,$(subst -,:,$*)).sdc SLACK_MODE=$(call slack_mode,$(subst -,:,$*)) \
	  SLACK_CORNER=$(call slack_corner,$(subst -,:,$*)) \
	  $(FINISH_TIMER) -exit -no_init -threads 2 flow/interface_slack.tcl > $(SLACK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(SLACK_DIR)/$*.log; exit 1; }
	grep '^SLACK\|^PATH' $(SLACK_DIR)/$*.log > $@
	test $$(wc -l < $@) -ge 3

interface-slack:
	rm -f $(SLACK_DIR)/*.txt
	$(MAKE) --no-print-directory -j 6 $(foreach case,$(SLACK_CASES),$(SLACK_DIR)/$(subst :,-,$(case)).txt)
	@printf 'mode\tcorner\tinterface\tsetup_ns\thold_ns\n' > $(SLACK_DIR)/table.tsv
	@cat $(foreach case,$(SLACK_CASES),$(SLACK_DIR)/$(subst :,-,$(case)).txt) | grep '^SLACK' | cut -f2- >> $(SLACK_DIR)/table.tsv
	@column -t -s '	' $(SLACK_DIR)/table.tsv
	@grep -h '^PATH' $(foreach case,$(SLACK_CASES),$(SLACK_DIR)/$(subst :,-,$(case)).txt) | cut -f2- | column -t -s '	' 

# setup at the slow corner and hold at the fast one of the worst path through each pin of SLACK_PINS
#   make path-slack SLACK_RUN=build/signoff/eco-5 SLACK_PINS="spare_b02x06_mux2/X" [SLACK_MODE=bist]
SLACK_PINS ?=
SLACK_MODE ?= func

.PHONY: path-slack

path-slack:
	test -n "$(SLACK_PINS)"
	mkdir -p $(SLACK_DIR)
	@for case in slow:max fast:min; do corner=$${case%:*}; spef=$$(ls $(SLACK_RUN)/parasitics/$${corner}_*.spef | head -1); \
	  test -n "$$spef" || { echo "path-slack: no $$corner parasitics in $(SLACK_RUN)" >&2; exit 1; }; \
	  libs="$(FINISH_LIBS_slow)"; if [ $$corner = fast ]; then libs="$(FINISH_LIBS_fast)"; fi; \
	  SLACK_LIBS="$$libs" SLACK_ODB=$(SLACK_RUN)/layout/final.odb SLACK_SPEF=$$spef SLACK_SDC=constraints/$(SLACK_MODE).sdc \
	    SLACK_CORNER=$$corner SLACK_DELAY=$${case#*:} SLACK_PINS="$(SLACK_PINS)" \
	    $(FINISH_TIMER) -exit -no_init -threads 2 flow/path_slack.tcl > $(SLACK_DIR)/path_$$corner.log 2>&1 \
	    || { tail -20 $(SLACK_DIR)/path_$$corner.log; exit 1; }; \
	  grep '^THROUGH' $(SLACK_DIR)/path_$$corner.log | cut -f2- | column -t -s '	'; \
	done
