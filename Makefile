# Hokiva-XENG build and checks. `make ci` is the test command; `make signoff` rebuilds every level to GDS.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

LEVELS := xeng_part xeng_top
SIGNOFF := signoff run

.PHONY: ci check-lanes model-test bench bench-part bench-top mutants early floorplan-check clean

# CHECKS RUN IN CI
ci: check-lanes model-test bench gpl-part synth-top early floorplan-check

check-lanes:
	tests/check_lanes.sh

model-test:
	python3 model/test_xeng_model.py

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) signoff/xeng_part.toml --only lock,design,bench --out build/checks/xeng_part.bench

bench-top:
	$(SIGNOFF) signoff/xeng_top.toml --only lock,design,bench --out build/checks/xeng_top.bench

mutants:
	$(SIGNOFF) signoff/xeng_top.toml --only mutants --out build/checks/xeng_top.mutants

early: gpl-part synth-top
	$(SIGNOFF) signoff/xeng_part.toml --early $(PART_EARLY_DB) --out build/checks/xeng_part.early
	$(SIGNOFF) signoff/xeng_top.toml --early $(TOP_EARLY_NETLIST) --out build/checks/xeng_top.early

clean:
	rm -rf build/*

-include flow/flow.mk
