# BLANKING BYPASS ECO
# CTRL.bypass is added as a functional ECO on the top's final database after the kit update. eco/bypass.patch
# changes the RTL, the reference model and the bench; it is applied to a copy of the sources in
# build/bypass/source, and the frozen sources stay as they are.
BYPASS_DIR := $(XENG_ROOT)/build/bypass
BYPASS_SOURCE := $(BYPASS_DIR)/source
BYPASS_TREES := rtl tb model tests/cases/model designs/xeng_top.json
BYPASS_INPUTS := eco/bypass.patch $(foreach tree,$(BYPASS_TREES),$(shell cd $(XENG_ROOT) && find $(tree) -type f | sort))
BYPASS_PATCHED := $(BYPASS_SOURCE)/patched.$(call stage_hash,$(BYPASS_SOURCE),$(addprefix $(XENG_ROOT)/,$(BYPASS_INPUTS)))

.PHONY: bypass-source bypass-diff bench-bypass mutants-bypass integration-reset-bypass

bypass-source: $(BYPASS_PATCHED)

# The patched model writes the model cases again, the bypass case among them, and build/bypass/design.json names
# the patched sources, bench and model for sign-off.
$(BYPASS_PATCHED):
	rm -rf $(BYPASS_SOURCE)
	mkdir -p $(BYPASS_SOURCE)
	cd $(XENG_ROOT) && cp -r --parents $(BYPASS_TREES) $(BYPASS_SOURCE)
	patch -p1 -s -d $(BYPASS_SOURCE) < $(XENG_ROOT)/eco/bypass.patch
	python3 $(BYPASS_SOURCE)/model/make_cases.py
	python3 -c 'import json, sys; \
	  prefix = "build/bypass/source/"; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  bench.update({key: [prefix + name for name in bench[key]] for key in ("files", "inc", "data")}); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(BYPASS_SOURCE)/designs/xeng_top.json $(BYPASS_DIR)/design.json
	touch $@

# Writes eco/bypass.patch again from an edited copy in build/bypass/source.
bypass-diff:
	rm -rf $(BYPASS_DIR)/frozen
	mkdir -p $(BYPASS_DIR)/frozen
	cd $(XENG_ROOT) && cp -r --parents $(BYPASS_TREES) $(BYPASS_DIR)/frozen
	cd $(BYPASS_DIR) && { diff -ruN -x 'patched.*' -x '*.hex' frozen source; test $$? -le 1; } \
	  | sed -E -e 's#^diff .* frozen/(\S+) source/\S+$$#diff -ruN a/\1 b/\1#' \
	    -e 's#^--- frozen/(\S+).*#--- a/\1#' -e 's#^\+\+\+ source/(\S+).*#+++ b/\1#' > $(XENG_ROOT)/eco/bypass.patch.new
	mv $(XENG_ROOT)/eco/bypass.patch.new $(XENG_ROOT)/eco/bypass.patch

# BENCH
# The patched model passes its own test, and the patched bench runs on the patched RTL in the bypass revision's
# own sign-off configuration.
bench-bypass: $(BYPASS_PATCHED) kit-banned-libs
	python3 $(BYPASS_SOURCE)/model/test_xeng_model.py
	$(SIGNOFF) signoff/xeng_top_bypass.toml --only lock,design,bench,coverage --out build/checks/xeng_top_bypass.bench -j 2

mutants-bypass: $(BYPASS_PATCHED) kit-banned-libs
	$(SIGNOFF) signoff/xeng_top_bypass.toml --only mutants --out build/checks/xeng_top_bypass.mutants -j 4

# INTEGRATION around rst_n, on the patched RTL with the patched copy of its bench
integration-reset-bypass: $(BYPASS_PATCHED)
	checks/integration_reset/integration_reset.sh $(BYPASS_CHECK_DIR)/integration_reset \
	  $(BYPASS_SOURCE)/tb/xeng_integration_tb.sv $(BYPASS_FILES)

# REFERENCE
# The patched RTL is synthesized with the frozen top's settings, and its banned cells are swapped as the kit
# update's reference swaps them. The result is the equivalence reference of the ECO.
BYPASS_FILES = $(addprefix $(XENG_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BYPASS_DIR)/design.json 2>/dev/null))
BYPASS_TOP_DIR := $(BYPASS_DIR)/xeng_top
BYPASS_NETLIST := $(FLOW_BUILD)/results/ihp-sg13g2/xeng_top/bypass/1_2_yosys.v
BYPASS_SYNTH := $(BYPASS_TOP_DIR)/synth.$(call stage_hash,$(BYPASS_PATCHED),$(XENG_ROOT)/constraints/xeng_top.sdc $(addprefix $(XENG_ROOT)/flow/xeng_top/,config.mk synth_canonicalize.tcl))
BYPASS_REFERENCE := $(BYPASS_TOP_DIR)/1_2_yosys.v

.PHONY: bypass-synth
bypass-synth: $(BYPASS_REFERENCE)

$(BYPASS_SYNTH): $(BYPASS_PATCHED)
	@mkdir -p $(BYPASS_TOP_DIR)
	rm -f $(BYPASS_TOP_DIR)/synth.*
	$(ORFS) FLOW_VARIANT=bypass XENG_TOP_FILES="$(BYPASS_FILES)" DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_top/config.mk clean_synth
	$(ORFS) FLOW_VARIANT=bypass XENG_TOP_FILES="$(BYPASS_FILES)" DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_top/config.mk $(BYPASS_NETLIST)
	touch $@

$(BYPASS_REFERENCE): $(BYPASS_SYNTH)
	$(call kit_synth,$(BYPASS_NETLIST))

# STAGES
# The ECO runs the kit update's rounds in build/bypass/xeng_top: its first round makes the logic change
# (eco/bypass_edit.tcl) on the kit-updated top, and each later one repairs the new cells' paths where the last
# round's extraction or flat timing shows a miss. The partitions and their kit-update views serve unchanged.
BYPASS_SCRIPTS := $(addprefix $(XENG_ROOT)/eco/,bypass.mk bypass_eco.tcl bypass_edit.tcl)
BYPASS_ECO := $(BYPASS_TOP_DIR)/eco.$(call stage_hash,$(KIT_TOP_FINAL) $(BYPASS_SYNTH),$(BYPASS_SCRIPTS) $(KIT_SCRIPTS))
BYPASS_FINAL := $(BYPASS_TOP_DIR)/final.$(call stage_hash,$(BYPASS_ECO),$(XENG_ROOT)/eco/kit_final.tcl)
BYPASS_GDS := $(BYPASS_TOP_DIR)/gds.$(call stage_hash,$(BYPASS_FINAL) $(KIT_PART_GDS),$(XENG_ROOT)/flow/stream.sh)
BYPASS_ABSTRACT := $(BYPASS_TOP_DIR)/abstract.$(call stage_hash,$(BYPASS_FINAL),$(XENG_ROOT)/eco/kit_abstract.tcl $(XENG_ROOT)/flow/view_checks.tcl)

.PHONY: bypass-eco views-bypass
bypass-eco: $(BYPASS_GDS) $(BYPASS_ABSTRACT) $(BYPASS_REFERENCE) kit-banned-libs

$(BYPASS_ECO) $(BYPASS_FINAL) $(BYPASS_ABSTRACT): KIT_RUN_DIR := $(BYPASS_TOP_DIR)
$(BYPASS_ECO): KIT_REPAIR := eco/bypass_eco.tcl
$(BYPASS_ECO): KIT_ENV := KIT_START=$(KIT_TOP_DIR)/6_final.odb BYPASS_FROZEN_CELLS=$(BYPASS_TOP_DIR)/start_cells.txt

$(BYPASS_ECO): $(KIT_TOP_FINAL) $(BYPASS_SYNTH) | kit-views
	@mkdir -p $(BYPASS_TOP_DIR)
	rm -f $(BYPASS_TOP_DIR)/eco.* $(BYPASS_TOP_DIR)/kit_eco_[0-9].odb $(BYPASS_TOP_DIR)/kit_round_* $(BYPASS_TOP_DIR)/start_cells.txt
	$(call kit_rounds,xeng_top)
	touch $@

$(BYPASS_FINAL): $(BYPASS_ECO)
	rm -f $(BYPASS_TOP_DIR)/final.*
	$(call kit_stage,xeng_top,eco/kit_final.tcl,6_final)
	touch $@

$(BYPASS_ABSTRACT): $(BYPASS_FINAL)
	rm -f $(BYPASS_TOP_DIR)/abstract.*
	$(call kit_stage,xeng_top,eco/kit_abstract.tcl,6_abstract_slow,FLOW_CORNERS=slow)
	$(call kit_stage,xeng_top,eco/kit_abstract.tcl,6_abstract_typ,FLOW_CORNERS=typ)
	$(call kit_stage,xeng_top,eco/kit_abstract.tcl,6_abstract_fast,FLOW_CORNERS=fast)
	touch $@

$(BYPASS_GDS): $(BYPASS_FINAL) $(KIT_PART_GDS)
	rm -f $(BYPASS_TOP_DIR)/gds.*
	$(call stream_top,$(BYPASS_TOP_DIR),$(KIT_PART_DIR))
	touch $@

# HAND-OFF VIEWS
views-bypass: bypass-eco
	$(call view,xeng_top,$(BYPASS_TOP_DIR),$(VIEW_DIR)/bypass/xeng_top,$(KIT_PART_DIR))
	ls -l $(VIEW_DIR)/bypass/xeng_top

# OWN CHECKS ON THE BYPASS TOP
# Each own check of the kit-updated top runs again on the bypass top with the kit update's partition, and the
# four-state reset check also on the patched RTL.
BYPASS_CHECK_DIR := $(XENG_ROOT)/build/checks/bypass
BYPASS_CHECKS := bypass-banned bypass-check-final bypass-scan-shift-top bypass-reset-x bypass-idle-power \
  bypass-flat-timing bypass-clock-tree integration-reset-bypass
bypass_check = $(MAKE) --no-print-directory -C $(XENG_ROOT) $(1)

.PHONY: bypass-checks $(BYPASS_CHECKS) bypass-antenna-top
bypass-checks:
	$(MAKE) own-checks OWN_CHECKS="$(BYPASS_CHECKS) bypass-antenna-top"

# The reference netlist is searched for each banned cell by name, and the search must find them in the
# patched synthesis before the swap (sg13g2_buf_1 and sg13g2_inv_1).
bypass_banned_in = grep -o -w -F -f $(BANNED_LIST) $(1) | sort | uniq -c

bypass-banned: kit-views $(BYPASS_REFERENCE)
	$(call banned_check,banned_bypass_top,$(BYPASS_TOP_DIR))
	found="$$($(call bypass_banned_in,$(BYPASS_NETLIST)))"; \
	  echo "$$found" | grep -q ' sg13g2_buf_1$$' && echo "$$found" | grep -q ' sg13g2_inv_1$$' \
	  || { echo "FAIL banned_bypass_reference: the search found no banned cell in $(BYPASS_NETLIST)"; exit 1; }
	found="$$($(call bypass_banned_in,$(BYPASS_REFERENCE)))"; \
	  if [ -n "$$found" ]; then echo "$$found"; echo "FAIL banned_bypass_reference: banned cells in $(BYPASS_REFERENCE)"; exit 1; fi
	@echo "PASS banned_bypass_reference: no banned cell in the reference, and the search finds them before the swap"

bypass-check-final: KIT_RUN_DIR = $(BYPASS_TOP_DIR)
bypass-check-final: $(BYPASS_FINAL) $(TOP_FINAL)
	$(call kit_floorplan,xeng_top,check_floorplan)

bypass-scan-shift-top:
	$(call bypass_check,scan-shift-top SCAN_SHIFT_DIR=$(BYPASS_CHECK_DIR)/scan_shift \
	  SCAN_SHIFT_TOP_NETLIST=$(BYPASS_TOP_DIR)/6_final.v SCAN_SHIFT_PART_NETLIST=$(KIT_PART)/6_final.v)

bypass-reset-x: RESET_X_TOP_NETLIST = $(BYPASS_TOP_DIR)/6_final.v
bypass-reset-x: RESET_X_PART_NETLIST = $(KIT_PART)/6_final.v
bypass-reset-x: $(BYPASS_PATCHED)
	@$(call reset_x_run,$(BYPASS_FILES),$(BYPASS_CHECK_DIR)/reset_x rtl-top net-top)

bypass-idle-power:
	$(call bypass_check,idle-power IDLE_POWER_WORK=$(BYPASS_CHECK_DIR)/idle_power \
	  IDLE_POWER_CELL_LIB=$(KIT_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  IDLE_POWER_TOP_NETLIST=$(BYPASS_TOP_DIR)/6_final.v IDLE_POWER_PART_NETLIST=$(KIT_PART)/6_final.v \
	  IDLE_POWER_TOP_SPEF=$(BYPASS_TOP_DIR)/6_final.spef IDLE_POWER_PART_SPEF=$(KIT_PART)/6_final.spef)

bypass-flat-timing bypass-clock-tree:
	$(call bypass_check,$(@:bypass-%=%) FLAT_CELL_LIB_DIR=$(KIT_CELL_LIB_DIR) FLAT_CORNER_SPEF=yes \
	  FLAT_TOP_NETLIST=$(BYPASS_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(BYPASS_TOP_DIR)/6_final.spef \
	  FLAT_PART_NETLIST=$(KIT_PART)/6_final.v FLAT_PART_SPEF=$(KIT_PART)/6_final.spef \
	  FLAT_TIMING_DIR=$(BYPASS_CHECK_DIR)/flat_timing CLOCK_TREE_DIR=$(BYPASS_CHECK_DIR)/clock_tree \
	  CLOCK_TREE_TOP_ODB=$(BYPASS_TOP_DIR)/6_final.odb CLOCK_TREE_PART_ODB=$(KIT_PART)/6_final.odb)

bypass-antenna-top:
	$(call bypass_check,antenna-top ANTENNA_DIR=$(BYPASS_CHECK_DIR)/antenna ANTENNA_TOP_GDS=$(BYPASS_TOP_DIR)/6_final.gds)
