# IDLE POWER CHECK
# Standard-cell power of the top at the typical corner, from gate-level activity of the workload run's idle
# and full-load windows, against the specification's target of at most 15% of full load in idle. The final
# netlists and SPEF are taken once they exist, else the top's synthesized netlist without parasitics.

IDLE_POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
IDLE_POWER_WORK := $(IDLE_POWER_ROOT)/build/checks/idle_power
IDLE_POWER_LIMIT := 0.15

# Every output of a functional cell is traced in simulation, so a complete run annotates all of them, and the
# share at each level (the top, each partition) must reach 99%. Cells without activity are still given some by
# OpenSTA's propagation, and the ratio hardly moves even with no top cell annotated, so only this count shows
# a lost class of names, such as the flat names of a final netlist.
IDLE_POWER_LEAST_ANNOTATED := 0.99
IDLE_POWER_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

IDLE_POWER_PART_NETLIST ?= $(wildcard $(IDLE_POWER_ROOT)/build/flow/xeng_part/base/6_final.v)
IDLE_POWER_PART_SPEF ?= $(wildcard $(IDLE_POWER_ROOT)/build/flow/xeng_part/base/6_final.spef)
IDLE_POWER_TOP_NETLIST ?= $(firstword $(wildcard $(IDLE_POWER_ROOT)/build/flow/xeng_top/base/6_final.v \
  $(IDLE_POWER_ROOT)/build/flow/results/ihp-sg13g2/xeng_top/base/1_2_yosys.v))
IDLE_POWER_TOP_SPEF ?= $(if $(findstring 6_final,$(IDLE_POWER_TOP_NETLIST)),$(wildcard $(IDLE_POWER_ROOT)/build/flow/xeng_top/base/6_final.spef))

idle_power_run = cd $(IDLE_POWER_ROOT) && PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT) \
  IDLE_POWER_LEAST_ANNOTATED=$(IDLE_POWER_LEAST_ANNOTATED) IDLE_POWER_CELL_LIB=$(IDLE_POWER_CELL_LIB) \
  IDLE_POWER_TOP_NETLIST="$(IDLE_POWER_TOP_NETLIST)" IDLE_POWER_PART_NETLIST="$(IDLE_POWER_PART_NETLIST)" \
  IDLE_POWER_TOP_SPEF="$(IDLE_POWER_TOP_SPEF)" IDLE_POWER_PART_SPEF="$(IDLE_POWER_PART_SPEF)" \
  checks/idle_power/idle_power.sh $(1)

.PHONY: idle-power idle-power-selftest

idle-power:
	@$(call idle_power_run,$(IDLE_POWER_WORK))

# The selftest makes two bad inputs from the activity of a run of idle-power, and makes that run when there
# is none. In the first the full-load activity stands as the idle one, which must fail on the ratio. In the
# second the top's own cells lose their idle activity, which must fail on the annotated share.
IDLE_POWER_BAD := $(IDLE_POWER_WORK)/selftest

idle-power-selftest:
	@test -f $(IDLE_POWER_WORK)/gate/load.saif || { $(call idle_power_run,$(IDLE_POWER_WORK)) || true; }
	@cd $(IDLE_POWER_ROOT) && tests/cases/idle_power/load_as_idle.sh $(IDLE_POWER_WORK) $(IDLE_POWER_BAD)/load_as_idle
	@cd $(IDLE_POWER_ROOT) && python3 tests/cases/idle_power/drop_top_cells.py $(IDLE_POWER_WORK) $(IDLE_POWER_BAD)/top_cells_dropped \
	  idle_power_tb/bench/dut
	@for case in load_as_idle top_cells_dropped; do \
	  ($(call idle_power_run,$(IDLE_POWER_BAD)/$$case $(IDLE_POWER_WORK)/gate/load.saif \
	    $(IDLE_POWER_BAD)/$$case/idle_activity.saif)) > $(IDLE_POWER_BAD)/$$case/check.log 2>&1 & \
	done; wait; \
	status=0; \
	for case in load_as_idle:'over by' top_cells_dropped:'idle activity reaches too few cell outputs (top '; do \
	  log=$(IDLE_POWER_BAD)/$${case%%:*}/check.log; \
	  tail -n 1 $$log; \
	  tail -n 1 $$log | grep -q "^FAIL idle_power:.*$${case#*:}" || { echo "the check did not fail on $${case%%:*}"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS idle_power-selftest: the check fails on the full-load activity given as idle and on idle activity without the top's cells"; \
	else \
	  echo "FAIL idle_power-selftest: the check passed a bad input"; exit 1; \
	fi
