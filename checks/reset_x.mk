# RESET X CHECK
# Four-state simulation of both resets at their minimum length, on the RTL of both levels and on the netlists
# that exist: the top's final netlist, else its synthesized one, linked with the partition's final netlist.

RESET_X_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_X_WORK := $(RESET_X_ROOT)/build/checks/reset_x
RESET_X_RTL = $(addprefix $(RESET_X_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_X_ROOT)/designs/$(1).json))
RESET_X_PART_NETLIST ?= $(wildcard $(RESET_X_ROOT)/build/flow/xeng_part/base/6_final.v)
RESET_X_TOP_NETLIST ?= $(firstword $(wildcard $(RESET_X_ROOT)/build/flow/xeng_top/base/6_final.v \
  $(RESET_X_ROOT)/build/flow/results/ihp-sg13g2/xeng_top/base/1_2_yosys.v))

RESET_X_CASES ?= rtl-top rtl-part net-part net-top

reset_x_run = cd $(RESET_X_ROOT) && PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  RESET_X_TOP_FILES="$(1)" RESET_X_PART_FILES="$(call RESET_X_RTL,xeng_part)" \
  RESET_X_TOP_NETLIST="$(RESET_X_TOP_NETLIST)" RESET_X_PART_NETLIST="$(RESET_X_PART_NETLIST)" \
  checks/reset_x/reset_x.sh $(2)

.PHONY: reset-x reset-x-selftest

reset-x:
	@$(call reset_x_run,$(call RESET_X_RTL,xeng_top),$(RESET_X_WORK) $(RESET_X_CASES))

# The selftest takes the dump merge without the reset of dump_valid, which must fail, after the good RTL passes.
RESET_X_BAD := $(RESET_X_WORK)/selftest/xeng_dump.sv

reset-x-selftest:
	@mkdir -p $(dir $(RESET_X_BAD))
	@$(call reset_x_run,$(call RESET_X_RTL,xeng_top),$(RESET_X_WORK)/selftest/good rtl-top)
	@cd $(RESET_X_ROOT) && python3 tests/cases/reset_x/drop_reset.py rtl/xeng_dump.sv $(RESET_X_BAD) dump_valid
	@$(call reset_x_run,$(subst $(RESET_X_ROOT)/rtl/xeng_dump.sv,$(RESET_X_BAD),$(call RESET_X_RTL,xeng_top)),$(RESET_X_WORK)/selftest/bad rtl-top) \
	  > $(RESET_X_WORK)/selftest/bad.log; status=$$?; tail -n 4 $(RESET_X_WORK)/selftest/bad.log; \
	  if [ $$status -ne 0 ] && tail -n 1 $(RESET_X_WORK)/selftest/bad.log | grep -q '^FAIL reset_x:'; then \
	    echo "PASS reset_x-selftest: the check fails on the dump merge without the reset of dump_valid"; \
	  else \
	    echo "FAIL reset_x-selftest: the check passed on the dump merge without the reset of dump_valid"; exit 1; \
	  fi
