# FLAT TIMING
# Both levels are timed as one netlist in OpenSTA, each partition with its own SPEF, in one session for each mode
# and corner. FLAT_PARASITICS=no leaves the top's SPEF out (a placed top has none), which gives an estimate
# under another name and never a pass of this check. FLAT_CORNER_SPEF=yes reads at the slow and fast corners
# the copies of each SPEF that end in _slow.spef and _fast.spef.

# The clock tree check includes this file too, so it is read once.
ifeq ($(flat_timing_included),)
flat_timing_included := yes

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_TIMING_DIR := $(FLAT_ROOT)/build/checks/flat_timing

FLAT_TOP_NETLIST ?= build/flow/xeng_top/base/6_final.v
FLAT_TOP_SPEF ?= build/flow/xeng_top/base/6_final.spef
FLAT_PART_NETLIST ?= build/flow/xeng_part/base/6_final.v
FLAT_PART_SPEF ?= build/flow/xeng_part/base/6_final.spef
FLAT_TOP_SDC ?= constraints/xeng_top.sdc
FLAT_PART_SDC ?= constraints/xeng_part.sdc
FLAT_PARASITICS ?= yes
FLAT_CORNER_SPEF ?= no
FLAT_CELL_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 4
FLAT_TIMEOUT ?= 2700

# A top database without a netlist, such as the placed one, is written out first.
ifneq ($(FLAT_TOP_ODB),)
FLAT_TOP_NETLIST := $(FLAT_TIMING_DIR)/xeng_top_from_odb.v
endif

ifeq ($(FLAT_PARASITICS),no)
FLAT_TOP_NAME := flat_timing_unextracted
FLAT_TOP_PARASITICS :=
else
FLAT_TOP_NAME := flat_timing
FLAT_TOP_PARASITICS := $(FLAT_TOP_SPEF)
endif

# flat_sessions: name, session script, verdict script, work folder, design, netlists, SPEF, block, block SPEF,
# SDC and the verdict script's further arguments
flat_sessions = cd $(FLAT_ROOT) && mkdir -p $(strip $(4)) && \
  FLAT_DIR=$(strip $(4)) FLAT_DESIGN=$(strip $(5)) FLAT_NETLISTS="$(strip $(6))" FLAT_SPEF="$(strip $(7))" \
  FLAT_BLOCK="$(strip $(8))" FLAT_BLOCK_SPEF="$(strip $(9))" FLAT_SDC=$(strip $(10)) FLAT_MODES="$(FLAT_MODES)" \
  FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
  FLAT_CORNER_SPEF=$(FLAT_CORNER_SPEF) FLAT_CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR) \
  checks/flat_timing/sessions.sh $(strip $(1)) $(strip $(2)) $(strip $(3)) $(strip $(11))

.PHONY: flat-timing flat-timing-part flat-timing-selftest

flat-timing: $(if $(FLAT_TOP_ODB),$(FLAT_TIMING_DIR)/xeng_top_from_odb.v)
	$(call flat_sessions,$(FLAT_TOP_NAME),checks/flat_timing/flat_timing.tcl,checks/flat_timing/verdict.tcl,\
	  $(FLAT_TIMING_DIR)/xeng_top,xeng_top,$(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST),$(FLAT_TOP_PARASITICS),\
	  xeng_part,$(FLAT_PART_SPEF),$(FLAT_TOP_SDC))

flat-timing-part:
	$(call flat_sessions,flat_timing_part,checks/flat_timing/flat_timing.tcl,checks/flat_timing/verdict.tcl,\
	  $(FLAT_TIMING_DIR)/xeng_part,xeng_part,$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),,,$(FLAT_PART_SDC))

$(FLAT_TIMING_DIR)/xeng_top_from_odb.v: $(FLAT_TOP_ODB)
	mkdir -p $(FLAT_TIMING_DIR)
	cd $(FLAT_ROOT) && FLAT_ODB=$< FLAT_NETLIST=$@ openroad -no_init -threads 1 -exit checks/flat_timing/netlist.tcl \
	  > $(FLAT_TIMING_DIR)/xeng_top_from_odb.log 2>&1 || { tail -n 20 $(FLAT_TIMING_DIR)/xeng_top_from_odb.log; exit 1; }

# The partition is timed in functional mode at the slow corner as constrained, with every clock period cut to 60%,
# and with one net left out of its SPEF. The check must fail the second on setup and the third on annotation, and
# must fail the first on neither.
FLAT_SELFTEST_DIR := $(FLAT_TIMING_DIR)/selftest
flat_selftest_run = $(MAKE) --no-print-directory flat-timing-part FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 \
  FLAT_TIMING_DIR=$(FLAT_SELFTEST_DIR)/$(1) $(2) > $(FLAT_SELFTEST_DIR)/$(1).log 2>&1
# expect: case, text that its last line must hold or must not hold (not)
flat_selftest_expect = line="$$(grep -E "^(PASS|FAIL) " $(FLAT_SELFTEST_DIR)/$(1).log | tail -n 1)"; \
  if [[ "$$line" == FAIL*"$(2)"* ]]; then found=1; else found=0; fi; \
  if [[ "$(3)" == not ]]; then [[ $$found == 0 && "$$line" == ?(PASS|FAIL)" flat_timing_part: "*"func/slow setup "[0-9-]* ]]; \
  else [[ $$found == 1 ]]; fi \
  || { echo "FAIL flat_timing_selftest: $(1) did not turn out as expected"; exit 1; }

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	cd $(FLAT_ROOT) && tclsh tests/cases/flat_timing/short_period.tcl $(FLAT_PART_SDC) 0.6 $(FLAT_SELFTEST_DIR)/short_period.sdc
	cd $(FLAT_ROOT) && tclsh tests/cases/flat_timing/drop_net.tcl $(FLAT_PART_SPEF) $(FLAT_SELFTEST_DIR)/drop_net.spef
	$(call flat_selftest_run,good) & \
	  $(call flat_selftest_run,period,FLAT_PART_SDC=$(FLAT_SELFTEST_DIR)/short_period.sdc) & \
	  $(call flat_selftest_run,annotation,FLAT_PART_SPEF=$(FLAT_SELFTEST_DIR)/drop_net.spef) & \
	  wait
	@for case in good period annotation; do \
	  echo "$$case: $$(grep -E '^(PASS|FAIL) ' $(FLAT_SELFTEST_DIR)/$$case.log | tail -n 1)"; \
	done
	@cd $(FLAT_ROOT) && \
	  $(call flat_selftest_expect,good,setup slack,not) && \
	  $(call flat_selftest_expect,good,not fully annotated,not) && \
	  $(call flat_selftest_expect,period,func/slow setup slack -) && \
	  $(call flat_selftest_expect,annotation,not fully annotated) && \
	  echo "PASS flat_timing_selftest: the check fails each bad case on its own cause and the partition on neither"

endif
