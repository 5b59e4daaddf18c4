# scan chain order of the final netlist, for the test engineer
# The netlist is no prerequisite, so that the table never starts the flow.
SCAN_ORDER_DIR := build/scan_order
SCAN_ORDER_NETLIST ?= build/final/watton_sf.v
SCAN_ORDER_OUT ?= $(SCAN_ORDER_DIR)/watton_sf_scan_order.txt

# $(call chain_order,NETLIST,OUT,LOG)
chain_order = python3 scripts/scan/chain_order.py --netlist $(1) --out $(2) > $(3) 2>&1

.PHONY: scan-order scan-order-selftest

scan-order:
	@mkdir -p $(SCAN_ORDER_DIR) $(dir $(SCAN_ORDER_OUT))
	@status=0; $(call chain_order,$(SCAN_ORDER_NETLIST),$(SCAN_ORDER_OUT),$(SCAN_ORDER_DIR)/scan_order.log) \
	  || status=$$?; cat $(SCAN_ORDER_DIR)/scan_order.log; exit $$status

# The final netlist must trace, and a copy with the scan input of one flop tied low must not.
SCAN_ORDER_SELFTEST = $(SCAN_ORDER_DIR)/selftest
SCAN_ORDER_CUT = $(SCAN_ORDER_SELFTEST)/chain_cut

scan-order-selftest:
	@mkdir -p $(SCAN_ORDER_SELFTEST)
	@$(call chain_order,$(SCAN_ORDER_NETLIST),$(SCAN_ORDER_SELFTEST)/unspoiled.txt,$(SCAN_ORDER_SELFTEST)/unspoiled.log) \
	  || { cat $(SCAN_ORDER_SELFTEST)/unspoiled.log; echo "the chains of $(SCAN_ORDER_NETLIST) do not trace" >&2; exit 1; }
	python3 tests/cases/spoil_netlist.py --cells u_core --count 1 --pin SCD --value "1'b0" \
	  $(SCAN_ORDER_NETLIST) $(SCAN_ORDER_CUT).v
	@! $(call chain_order,$(SCAN_ORDER_CUT).v,$(SCAN_ORDER_CUT).txt,$(SCAN_ORDER_CUT).log) \
	  || { cat $(SCAN_ORDER_CUT).log; echo "the chain order passed a cut chain" >&2; exit 1; }
	@grep -q '^FAIL chain [0-9]* .* stops at ' $(SCAN_ORDER_CUT).log \
	  && grep -q '^FAIL [0-9]* scan flops in no chain' $(SCAN_ORDER_CUT).log && test ! -e $(SCAN_ORDER_CUT).txt \
	  || { cat $(SCAN_ORDER_CUT).log; echo "the cut is not reported where it is" >&2; exit 1; }
	@rm -f $(SCAN_ORDER_CUT).v
	@echo "the chain order traced the final netlist and stopped at the cut chain"
