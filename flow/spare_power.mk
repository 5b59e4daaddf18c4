# leakage of the spares at each corner, and their share of the idle workload's standard-cell power
SPARE_POWER_DIR := build/spares/leakage
SPARE_CORNERS := slow typ fast

.PHONY: spare-leakage

spare-leakage: $(SPARE_POWER_DIR)/leakage.txt
	@cat $<

$(SPARE_POWER_DIR)/%.log: $(FINAL_NETLIST) flow/spare_leakage.tcl | flow-router
	mkdir -p $(@D)
	LEAKAGE_LEFS="$(FLOW_LEFS)" LEAKAGE_LIBS="$(FINISH_LIBS_$*)" LEAKAGE_NETLIST=$(abspath $<) LEAKAGE_TOP=$(SYNTH_TOP) \
	  $(FINISH_TIMER) -exit -no_init -threads 1 flow/spare_leakage.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# the leakage column of every spare's row, in watts
$(SPARE_POWER_DIR)/leakage.txt: $(foreach corner,$(SPARE_CORNERS),$(SPARE_POWER_DIR)/$(corner).log)
	for corner in $(SPARE_CORNERS); do \
	  awk -v corner=$$corner '$$5 ~ /^spare_/ { sum += $$3; cells++ } \
	    END { if (cells == 0) exit 1; printf "%s %d cells %.4g uW\n", corner, cells, sum * 1e6 }' \
	    $(SPARE_POWER_DIR)/$$corner.log || { echo "no spare rows in $$corner.log" >&2; exit 1; }; \
	done > $@.new
	mv $@.new $@
