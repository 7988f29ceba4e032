# Hokiva-XENG build and checks. `make ci` is the test command; `make signoff` rebuilds every level to GDS.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

LEVELS := xeng_part xeng_top
SIGNOFF := signoff run

.PHONY: signoff signoff-part signoff-top own-checks ci ci-function ci-part-bench ci-bypass ci-flow check-lanes model-test bench bench-part bench-top mutants-top mutants-part early check-gpl-part clean

# CHECKS RUN IN CI
# The bench and its mutants run beside the flow, which takes eight threads.
ci:
	$(MAKE) check-lanes model-test kit-views-test kit-views-selftest integration-reset integration-reset-selftest
	$(MAKE) -j 4 --output-sync=target ci-function ci-part-bench ci-flow ci-bypass

ci-function: bench-top mutants-top

ci-part-bench: bench-part mutants-part

ci-bypass: bench-bypass mutants-bypass integration-reset-bypass

ci-flow: gpl-part synth-top
	$(MAKE) check-gpl-part early

check-lanes:
	tests/check_lanes.sh

model-test:
	python3 model/test_xeng_model.py

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) signoff/xeng_part.toml --only lock,design,bench,coverage --out build/checks/xeng_part.bench -j 2

bench-top:
	$(SIGNOFF) signoff/xeng_top.toml --only lock,design,bench,coverage --out build/checks/xeng_top.bench -j 2

mutants-top:
	$(SIGNOFF) signoff/xeng_top.toml --only mutants --out build/checks/xeng_top.mutants -j 4

mutants-part:
	$(SIGNOFF) signoff/xeng_part.toml --only mutants --out build/checks/xeng_part.mutants -j 3

# The partition is judged on its global placement, the top on its synthesized netlist.
early:
	$(SIGNOFF) signoff/xeng_part.toml --early build/flow/xeng_part/base/3_1_global_place.odb --out build/checks/xeng_part.early
	$(SIGNOFF) signoff/xeng_top.toml --early build/flow/results/ihp-sg13g2/xeng_top/base/1_2_yosys.v --out build/checks/xeng_top.early

check-gpl-part:
	$(MAKE) check-part CHECK_STAGE=3_1_global_place

# SIGN-OFF
# Both levels are built to GDS with their hand-off views, frozen and after the kit update's ECO, and the top
# again after the bypass ECO, then judged by the signoff command and by the project's own checks. Five branches
# run side by side: each level's sign-off starts once its layout and views exist, the partition's beside the
# top's flow, and each ECO's once its stage has run. Every check runs whatever the others give, and the target
# fails if any of them failed.
PART_CHECKS := scan-shift-part scan-shift-selftest flat-timing-part flat-timing-selftest clock-tree-part clock-tree-selftest \
  antenna-part antenna-selftest
TOP_CHECKS := check-final check-floorplan-selftest scan-shift-top reset-x reset-x-selftest idle-power idle-power-selftest \
  flat-timing clock-tree integration-reset integration-reset-selftest
KIT_PART_CHECKS := kit-views-test kit-views-selftest kit-scan-shift-part kit-flat-timing-part kit-clock-tree-part \
  kit-antenna-part
KIT_TOP_CHECKS := kit-banned kit-banned-selftest kit-check-final kit-check-floorplan-selftest kit-scan-shift-top kit-reset-x \
  kit-idle-power kit-flat-timing kit-clock-tree
OWN_CHECKS := $(PART_CHECKS) $(TOP_CHECKS) antenna-top
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--release judges every level with the release bars (make signoff SIGNOFF_FLAGS=--release).
SIGNOFF_FLAGS ?=

.PHONY: signoff-part-branch signoff-top-branch signoff-kit-part-branch signoff-kit-top-branch signoff-kit-part signoff-kit-top \
  signoff-bypass-branch signoff-bypass
signoff:
	$(MAKE) -k -j 5 --output-sync=recurse signoff-part-branch signoff-top-branch signoff-kit-part-branch \
	  signoff-kit-top-branch signoff-bypass-branch

# The partition's branch takes four sign-off jobs, since the top's flow runs beside it on eight threads.
signoff-part-branch: gds-part abstract-part
	status=0; \
	$(MAKE) signoff-part SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(PART_CHECKS)" || status=1; \
	exit $$status

# The top's antenna check runs on one thread for about an hour, so it starts first and runs beside the rest.
signoff-top-branch: views-frozen
	status=0; \
	mkdir -p build/checks; \
	$(MAKE) antenna-top > build/checks/antenna_top.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(TOP_CHECKS)" || status=1; \
	wait $$antenna || { echo "own check failed: antenna-top"; status=1; }; \
	cat build/checks/antenna_top.log; \
	exit $$status

signoff-kit-part-branch: kit-eco-part
	status=0; \
	$(MAKE) signoff-kit-part SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(KIT_PART_CHECKS)" || status=1; \
	exit $$status

signoff-kit-top-branch: views-kit
	status=0; \
	mkdir -p build/checks; \
	$(MAKE) kit-antenna-top > build/checks/kit_antenna_top.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-kit-top SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(KIT_TOP_CHECKS)" || status=1; \
	wait $$antenna || { echo "own check failed: kit-antenna-top"; status=1; }; \
	cat build/checks/kit_antenna_top.log; \
	exit $$status

signoff-bypass-branch: views-bypass
	status=0; \
	mkdir -p build/checks; \
	$(MAKE) bypass-antenna-top > build/checks/bypass_antenna_top.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-bypass SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(BYPASS_CHECKS)" || status=1; \
	wait $$antenna || { echo "own check failed: bypass-antenna-top"; status=1; }; \
	cat build/checks/bypass_antenna_top.log; \
	exit $$status

signoff-part:
	$(SIGNOFF) signoff/xeng_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) signoff/xeng_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-kit-part:
	$(SIGNOFF) signoff/xeng_part_kit_update.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-kit-top:
	$(SIGNOFF) signoff/xeng_top_kit_update.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-bypass:
	$(SIGNOFF) signoff/xeng_top_bypass.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

clean:
	rm -rf build/*

-include flow/flow.mk
-include checks/*.mk
# The bypass ECO starts from the kit update's stages, so its rules come last.
-include $(filter-out eco/bypass.mk,$(wildcard eco/*.mk)) eco/bypass.mk
