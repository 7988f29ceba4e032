# INTEGRATION AROUND RST_N
# The bench holds first stages of u_apb's synchronizers for one pclk edge, as a stage that rst_n reaches inside its
# setup window may do. It reaches inside the design, which the design's bench may not do and which sign-off's
# mutants, run on a flattened netlist, cannot build, so it runs here on the RTL.
INTEGRATION_RESET_DIR := build/checks/integration_reset
INTEGRATION_RESET_BENCH := tb/xeng_integration_tb.sv
integration_reset_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: integration-reset integration-reset-selftest

integration-reset:
	checks/integration_reset/integration_reset.sh $(INTEGRATION_RESET_DIR)/rtl $(INTEGRATION_RESET_BENCH) \
	  $(call integration_reset_rtl,designs/xeng_top.json)

# The selftest decodes INTEGRATION from the Gray synchronizers alone, without the third stage and the loaded flag's
# mask, which must fail with a count that never existed.
INTEGRATION_RESET_BAD := $(INTEGRATION_RESET_DIR)/selftest/xeng_apb.sv

integration-reset-selftest:
	mkdir -p $(dir $(INTEGRATION_RESET_BAD))
	python3 tests/cases/integration_reset/unmasked_count.py rtl/xeng_apb.sv $(INTEGRATION_RESET_BAD)
	checks/integration_reset/integration_reset.sh $(INTEGRATION_RESET_DIR)/selftest/bad $(INTEGRATION_RESET_BENCH) \
	  $(subst rtl/xeng_apb.sv,$(INTEGRATION_RESET_BAD),$(call integration_reset_rtl,designs/xeng_top.json)) \
	  > $(INTEGRATION_RESET_DIR)/selftest/bad.log; status=$$?; tail -n 4 $(INTEGRATION_RESET_DIR)/selftest/bad.log; \
	  if [ $$status -ne 0 ] && tail -n 1 $(INTEGRATION_RESET_DIR)/selftest/bad.log | grep -q '^FAIL integration_reset: .* reads '; then \
	    echo "PASS integration_reset-selftest: the check fails on INTEGRATION decoded without the loaded flag's mask"; \
	  else \
	    echo "FAIL integration_reset-selftest: the check did not fail on INTEGRATION decoded without the loaded flag's mask"; exit 1; \
	  fi
