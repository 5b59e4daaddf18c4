IR_RUN ?= build/signoff/whole-1
IR_MAP_DIR ?= build/ir_map
IR_SUPPLY_V = 1.2

# $(call ir_map,IR_FOLDER,PNG_PREFIX,LOG)
define ir_map
python3 scripts/ir_map.py --ir $(1) --def $(IR_RUN)/layout/final.def --lef $(FLOW_SRAM_LEFS) --supply $(IR_SUPPLY_V) \
  --power VDD --ground VSS --png-prefix $(2) $(if $(wildcard $(1)/VDD.tcl),--grid-power $(1)/VDD.tcl) > $(3) 2>&1
endef

.PHONY: ir-map ir-map-selftest

# The maps reach doc/ only when both rails were read in full.
ir-map:
	mkdir -p $(IR_MAP_DIR)
	status=0; $(call ir_map,$(IR_RUN)/ir,$(IR_MAP_DIR)/ir_map_,$(IR_MAP_DIR)/ir_map.log) || status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL)' $(IR_MAP_DIR)/ir_map.log > $(IR_MAP_DIR)/ir_map.txt; \
	  cat $(IR_MAP_DIR)/ir_map.txt; grep -A5 '^Traceback' $(IR_MAP_DIR)/ir_map.log; exit $$status
	cp $(IR_MAP_DIR)/ir_map_vdd.png doc/ir_map_vdd.png
	cp $(IR_MAP_DIR)/ir_map_vss.png doc/ir_map_vss.png

# a file cut inside a line, an empty one, a voltage that is no number and a missing rail must each fail
ir-map-selftest:
	mkdir -p $(IR_MAP_DIR)/selftest
	! $(call ir_map,tests/cases/ir_truncated,$(IR_MAP_DIR)/selftest/truncated_,$(IR_MAP_DIR)/selftest/truncated.log)
	grep -q '^FAIL .*VDD.voltage.csv line [0-9]*: unparsed' $(IR_MAP_DIR)/selftest/truncated.log
	grep -q '^FAIL .*VSS.voltage.csv is empty' $(IR_MAP_DIR)/selftest/truncated.log
	! $(call ir_map,tests/cases/ir_malformed,$(IR_MAP_DIR)/selftest/malformed_,$(IR_MAP_DIR)/selftest/malformed.log)
	grep -q '^FAIL .*VDD.voltage.csv line [0-9]*: unparsed' $(IR_MAP_DIR)/selftest/malformed.log
	grep -q '^FAIL .*VSS.voltage.csv is missing' $(IR_MAP_DIR)/selftest/malformed.log
	! $(call ir_map,tests/cases/ir_no_watts,$(IR_MAP_DIR)/selftest/no_watts_,$(IR_MAP_DIR)/selftest/no_watts.log)
	grep -q '^FAIL .*VDD.tcl: no instance powers' $(IR_MAP_DIR)/selftest/no_watts.log
	@echo "the IR map caught the cut, empty, malformed and missing voltage files, and a drop script with no powers"
