# Hokiva-XENG build and checks. `make ci` is the test command; `make signoff` rebuilds every level to GDS.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

LEVELS := xeng_part xeng_top
SIGNOFF := signoff run

.PHONY: signoff signoff-part signoff-top own-checks ci ci-function ci-part-bench ci-flow check-lanes model-test bench bench-part bench-top mutants-top mutants-part early check-gpl-part clean

# CHECKS RUN IN CI
# The bench and its mutants run beside the flow, which takes eight threads.
ci:
	$(MAKE) check-lanes model-test
	$(MAKE) -j 3 --output-sync=target ci-function ci-part-bench ci-flow

ci-function: bench-top mutants-top

ci-part-bench: bench-part mutants-part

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
# Both levels are built to GDS with their hand-off views, then judged by the signoff command and by the
# project's own checks. The partition's sign-off and its own checks run beside the top's flow, once the
# partition's GDS and timing views exist; the top's follow its views. Every check runs whatever the others
# give, and the target fails if any of them failed.
PART_CHECKS := scan-shift-part scan-shift-selftest flat-timing-part flat-timing-selftest clock-tree-part clock-tree-selftest
TOP_CHECKS := check-final check-floorplan-selftest scan-shift-top reset-x reset-x-selftest idle-power idle-power-selftest \
  flat-timing clock-tree
OWN_CHECKS := $(PART_CHECKS) $(TOP_CHECKS)
SIGNOFF_JOBS ?= 8

.PHONY: signoff-part-branch signoff-top-branch
signoff:
	$(MAKE) -k -j 2 --output-sync=recurse signoff-part-branch signoff-top-branch

# The partition's branch takes four sign-off jobs, since the top's flow runs beside it on eight threads.
signoff-part-branch: gds-part abstract-part
	status=0; \
	$(MAKE) signoff-part SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(PART_CHECKS)" || status=1; \
	exit $$status

signoff-top-branch: views
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(TOP_CHECKS)" || status=1; \
	exit $$status

signoff-part:
	$(SIGNOFF) signoff/xeng_part.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) signoff/xeng_top.toml -j $(SIGNOFF_JOBS)

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

clean:
	rm -rf build/*

-include flow/flow.mk
-include checks/*.mk
