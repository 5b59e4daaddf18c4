PINOUT_DIR = build/pinout
PINOUT_DEF = build/final/watton_sf.def
PINOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)
PINOUT_PADS = 86
PINOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(call pinout,DEF,INTERFACE,OUTPUT,LOG)
define pinout
python3 scripts/pinout.py --def $(1) --interface $(2) --lef $(PINOUT_LEFS) --pads $(PINOUT_PADS) \
  --commit $(PINOUT_COMMIT) --output $(3) > $(4) 2>&1
endef

.PHONY: pinout pinout-selftest

# The final layout is read as it stands, so that the table never starts the layout flow.
pinout:
	mkdir -p $(PINOUT_DIR)
	status=0; $(call pinout,$(PINOUT_DEF),doc/interface.rst,doc/pinout.rst,$(PINOUT_DIR)/pinout.log) || status=$$?; \
	  cat $(PINOUT_DIR)/pinout.log; exit $$status

# self-test cases
PINOUT_CASES = $(PINOUT_DIR)/selftest

# $(call pinout_fails,DEF,INTERFACE,CASE)
define pinout_fails
! $(call pinout,$(1),$(2),$(PINOUT_CASES)/$(3).rst,$(PINOUT_CASES)/$(3).log)
test ! -e $(PINOUT_CASES)/$(3).rst
endef

# $(call pinout_said,CASE,LINE), with $(pinout_comma) for a comma in the line
pinout_comma := ,
pinout_said = grep -qx '$(2)' $(PINOUT_CASES)/$(1).log || { cat $(PINOUT_CASES)/$(1).log; exit 1; }

# Two signals with their sides traded in the pin table, a misspelt side, a renamed bond pad and a layout
# cut short must each fail, and the traded sides on exactly their two rows.
pinout-selftest:
	rm -rf $(PINOUT_CASES) && mkdir -p $(PINOUT_CASES)
	sed -f tests/cases/pinout_swap_sides.sed doc/interface.rst > $(PINOUT_CASES)/swapped_interface.rst
	$(call pinout_fails,$(PINOUT_DEF),$(PINOUT_CASES)/swapped_interface.rst,swapped)
	$(call pinout_said,swapped,FAIL hit_clk: interface input IOPadIn south (west end)$(pinout_comma) layout input IOPadIn west)
	$(call pinout_said,swapped,FAIL hit_cmd: interface input IOPadIn west (south end)$(pinout_comma) layout input IOPadIn south)
	test $$(grep -c '^FAIL [^ ]*: interface ' $(PINOUT_CASES)/swapped.log) -eq 2
	sed 's/^     - IOPadOut4mA, north$$/     - IOPadOut4mA, nort/' doc/interface.rst > $(PINOUT_CASES)/typo_interface.rst
	$(call pinout_fails,$(PINOUT_DEF),$(PINOUT_CASES)/typo_interface.rst,typo)
	grep -qx "FAIL $(PINOUT_CASES)/typo_interface.rst line [0-9]*: unparsed side 'nort'" $(PINOUT_CASES)/typo.log \
	  || { cat $(PINOUT_CASES)/typo.log; exit 1; }
	sed 's/^    - IO_BOND_u_pad_ring_out /    - IO_BOND_u_pad_ring_out_moved /' $(PINOUT_DEF) > $(PINOUT_CASES)/renamed.def
	$(call pinout_fails,$(PINOUT_CASES)/renamed.def,doc/interface.rst,renamed)
	$(call pinout_said,renamed,FAIL u_pad_ring_out has no bond pad IO_BOND_u_pad_ring_out)
	$(call pinout_said,renamed,FAIL the layout has 85 pads with bond pads$(pinout_comma) not 86)
	sed '/^END COMPONENTS/q' $(PINOUT_DEF) | head -n -1 | head -c -20 > $(PINOUT_CASES)/cut.def
	$(call pinout_fails,$(PINOUT_CASES)/cut.def,doc/interface.rst,cut)
	$(call pinout_said,cut,FAIL $(PINOUT_CASES)/cut.def ends inside COMPONENTS)
	rm $(PINOUT_CASES)/renamed.def $(PINOUT_CASES)/cut.def
	@echo "the pinout caught the traded sides, the misspelt side, the renamed bond pad and the cut layout"
