# the idle-line check of the patched bench, which must fail on the release 1.1 RTL
ECO_IDLE_SELFTEST := $(ECO_DIR)/idle_selftest
ECO_RELEASE_RTL = $(foreach file,$(ECO_SOURCES),$(file)=$(patsubst $(ECO_SRC)/%,%,$(file)))

.PHONY: eco-idle-selftest

eco-idle-selftest: $(ECO_SRC)/applied | rules-tools
	rm -rf $(ECO_IDLE_SELFTEST)
	mkdir -p $(ECO_IDLE_SELFTEST)
	test -n "$(ECO_SOURCES)"
	RULES_DESIGN=eco/design.json RULES_CHECKER=$(ECO_SRC)/tb/enable_rules.sv \
	  python3 -c "$$RULES_LISTS" $(ECO_IDLE_SELFTEST) $(ECO_RELEASE_RTL)
	grep -qx '+test=idle' $(ECO_IDLE_SELFTEST)/runs
	! grep -q '^$(abspath $(ECO_SRC))/rtl/' $(ECO_IDLE_SELFTEST)/files.f
	@status=0; $(call simulate_rtl,$(ECO_IDLE_SELFTEST)/files.f,$$(cat $(ECO_IDLE_SELFTEST)/top),$(ECO_IDLE_SELFTEST)/idle.log,+test=idle) \
	  || status=$$?; log=$(ECO_IDLE_SELFTEST)/idle.log; \
	  if [ $$status -eq 124 ]; then echo "the idle run timed out ($$log)"; exit 1; fi; \
	  if grep -q '^BENCH PASS$$' $$log; then echo "the idle run passed on the release RTL ($$log)"; exit 1; fi; \
	  if ! grep "$(SIMULATOR_ERROR)" $$log | grep -q 'idle lines: stub_data lines'; then \
	    echo "the idle run failed without the idle-line error ($$log)"; grep -m 1 '^BENCH FAIL' $$log; exit 1; fi; \
	  grep "$(SIMULATOR_ERROR)" $$log | grep -m 1 'idle lines:'; grep -m 1 '^idle lines: .* edges watched' $$log; \
	  echo "the idle-line check caught the release RTL (exit $$status)"
