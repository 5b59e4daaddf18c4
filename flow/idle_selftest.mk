# the idle-line check of the bench, which must fail on a copy of the RTL with the empty stub code of
# release 1.1 (12'hFF0), whose low bits toggle the stub lines while the chip is idle
IDLE_SELFTEST := build/idle_selftest
IDLE_OLD_CODE := tests/cases/old_empty_code.sed
IDLE_OLD_UNITS := stub_selector latency_ring

.PHONY: idle-selftest

idle-selftest: | rules-tools
	rm -rf $(IDLE_SELFTEST)
	mkdir -p $(IDLE_SELFTEST)
	for unit in $(IDLE_OLD_UNITS); do \
	  $(call rules_patch,$(IDLE_OLD_CODE),rtl/$$unit.sv,$(IDLE_SELFTEST)/$$unit.sv) || exit 1; \
	  diff rtl/$$unit.sv $(IDLE_SELFTEST)/$$unit.sv | grep '^[<>]'; \
	done
	python3 -c "$$RULES_LISTS" $(IDLE_SELFTEST) $(foreach unit,$(IDLE_OLD_UNITS),rtl/$(unit).sv=$(IDLE_SELFTEST)/$(unit).sv)
	grep -qx '+test=idle' $(IDLE_SELFTEST)/runs
	@status=0; $(call simulate_rtl,$(IDLE_SELFTEST)/files.f,$$(cat $(IDLE_SELFTEST)/top),$(IDLE_SELFTEST)/idle.log,+test=idle) \
	  || status=$$?; log=$(IDLE_SELFTEST)/idle.log; \
	  if [ $$status -eq 124 ]; then echo "the idle run timed out ($$log)"; exit 1; fi; \
	  if grep -q '^BENCH PASS$$' $$log; then echo "the idle run passed on the old code ($$log)"; exit 1; fi; \
	  if ! grep "$(SIMULATOR_ERROR)" $$log | grep -q 'idle lines: stub_data lines'; then \
	    echo "the idle run failed without the idle-line error ($$log)"; grep -m 1 '^BENCH FAIL' $$log; exit 1; fi; \
	  grep "$(SIMULATOR_ERROR)" $$log | grep -m 1 'idle lines:'; grep -m 1 '^idle lines: .* edges watched' $$log; \
	  echo "the idle-line check caught the old empty stub code (exit $$status)"
