# KIT UPDATE ECO
# Each level is closed again on its signed-off database with the updated kit's views, which the target
# kit-views derives into build/kit_update. Stamps follow flow/flow.mk: a stage runs again only when the contents
# of what it reads change.
.PHONY: kit-eco kit-eco-part kit-eco-top
KIT_DIR := $(XENG_ROOT)/build/kit_update
# The partition's ECO runs beside the top's flow on four threads; the top's, the longest stage of the run, on
# eight, beside the frozen top's sign-off.
KIT_THREADS_xeng_part ?= 4
KIT_THREADS_xeng_top ?= 8
KIT_VIEWS_SOURCES := $(wildcard $(XENG_ROOT)/eco/derive_views.py $(XENG_ROOT)/eco/views.mk)
KIT_SCRIPTS := $(addprefix $(XENG_ROOT)/eco/,eco.mk kit_load.tcl kit_eco.tcl round_verdict.tcl) \
  $(addprefix $(XENG_ROOT)/flow/,common.tcl route_steps.tcl extracted_slew.tcl open_nets.tcl) \
  $(XENG_ROOT)/checks/flat_timing/sessions.sh $(wildcard $(XENG_ROOT)/checks/flat_timing/*.tcl)

# kit_stage: level, script, log name and any further environment. A functional ECO that starts from this ECO's
# result runs the same stages in a folder of its own (KIT_RUN_DIR), with its own environment (KIT_ENV) and
# repair script (KIT_REPAIR).
kit_run_dir = $(or $(KIT_RUN_DIR),$(KIT_DIR)/$(1))
kit_env = FLOW_LEVEL=$(1) FLOW_RUN_DIR=$(kit_run_dir) FLOW_THREADS=$(KIT_THREADS_$(1)) FLOW_BLOCK_DIR=$(KIT_DIR)/xeng_part \
  KIT_VIEW_DIR=$(KIT_DIR) KIT_START=$(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/6_final.odb FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
kit_stage = cd $(XENG_ROOT) && $(call kit_env,$(1)) $(KIT_ENV) $(4) \
  openroad -no_init -threads $(KIT_THREADS_$(1)) -exit $(2) > $(kit_run_dir)/$(3).log 2>&1 \
  || { tail -n 30 $(kit_run_dir)/$(3).log; exit 1; }
KIT_REPAIR ?= eco/kit_eco.tcl

# kit_rounds: level. Each round extracts the last result in a session of its own, then repairs and routes in a
# second. The first round always repairs, as it swaps the banned cells, with the level's first margins. Each
# later round repairs only where eco/round_verdict.tcl finds a miss on the last result: at the partition on the
# ECO's own timing, at the top also on flat timing with the partition's ECO netlist and parasitics, which the
# partition's views do not match exactly at the boundary. The rounds end at the first without a miss or once
# the fourth round's result is judged, and the final stage starts from the round whose result scored best.
kit_rounds = \
  $(call kit_stage,$(1),eco/kit_eco.tcl,kit_extract_1,KIT_ECO=extract KIT_ROUND=1) && \
  echo "repair $(KIT_FIRST_MARGINS_$(1))" > $(kit_run_dir)/kit_round_1.verdict && \
  $(call kit_stage,$(1),$(KIT_REPAIR),kit_eco_1,KIT_ECO=repair KIT_ROUND=1) && \
  for round in 2 3 4 5; do \
    ($(call kit_stage,$(1),eco/kit_eco.tcl,kit_extract_$$round,KIT_ECO=extract KIT_ROUND=$$round)) || exit 1; \
    $(call kit_flat_$(1),$$round) \
    tclsh $(XENG_ROOT)/eco/round_verdict.tcl $(kit_run_dir)/kit_round_$$round.timing $(KIT_TARGETS_$(1)) \
      $(kit_run_dir)/kit_round_$$round.verdict $(if $(kit_flat_$(1)),$(kit_run_dir)/kit_flat_$$round/xeng_top) || exit 1; \
    if grep -qx clean $(kit_run_dir)/kit_round_$$round.verdict || [ $$round = 5 ]; then break; fi; \
    ($(call kit_stage,$(1),$(KIT_REPAIR),kit_eco_$$round,KIT_ECO=repair KIT_ROUND=$$round)) || exit 1; \
  done

# Setup and hold targets of the round verdict, in ns: at the partition on its own timing, at the top on flat
# timing of the paths that cross the boundary. Flat timing reads hold on the partition's scan hops 10 to 15 ps
# below the partition's own figure, so the partition aims at 50 ps. The first round's setup and hold margins
# follow.
KIT_TARGETS_xeng_part := 0.05 0.05
KIT_TARGETS_xeng_top := 0.05 0.035
KIT_FIRST_MARGINS_xeng_part := 0.100 0.060
KIT_FIRST_MARGINS_xeng_top := 0.100 0.040

# kit_flat_xeng_top: round. Flat timing of the round's start in every mode and corner. A session that misses
# its slack is the verdict's to judge, so only a session that does not end counts as a failure, there.
kit_flat_xeng_top = $(MAKE) --no-print-directory -C $(XENG_ROOT) flat-timing FLAT_CELL_LIB_DIR=$(KIT_DIR)/lib \
  FLAT_CORNER_SPEF=yes FLAT_TIMING_DIR=$(call kit_run_dir,xeng_top)/kit_flat_$(1) \
  FLAT_TOP_NETLIST=$(call kit_run_dir,xeng_top)/kit_round_$(1).v FLAT_TOP_SPEF=$(call kit_run_dir,xeng_top)/kit_round_$(1).spef \
  FLAT_PART_NETLIST=$(KIT_DIR)/xeng_part/6_final.v FLAT_PART_SPEF=$(KIT_DIR)/xeng_part/6_final.spef \
  > $(call kit_run_dir,xeng_top)/kit_flat_$(1).log 2>&1;

# kit_synth: netlist. The synthesized netlist with each banned cell replaced as the ECO replaces it, for
# equivalence and the cell count of sign-off. Pin names of the pairs are alike.
kit_synth = mkdir -p $(@D) && sed -E -e 's/\<sg13g2_(buf_1|dlygate4sd[123]_1)\>/sg13g2_buf_2/g' \
  -e 's/\<sg13g2_inv_1\>/sg13g2_inv_2/g' $(1) > $@

# The banned cells' own Liberty, with which sign-off compares the ECO with its start, which still holds them.
.PHONY: kit-banned-libs
kit-banned-libs: kit-views
	cd $(XENG_ROOT) && python3 eco/banned_liberty.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 \
	  --banned $(KIT_DIR)/banned_cells.txt --out $(KIT_DIR)/banned

# STAGES
# Each level's ECO rounds, final stage and timing views. The top's ECO times the partition by its ECO views, and
# its GDS takes the partition's ECO layout.
KIT_PART_DIR := $(KIT_DIR)/xeng_part
KIT_PART_SYNTH := $(KIT_PART_DIR)/1_2_yosys.v
KIT_PART_ECO := $(KIT_PART_DIR)/eco.$(call stage_hash,$(PART_FINAL),$(KIT_VIEWS_SOURCES) $(KIT_SCRIPTS))
KIT_PART_FINAL := $(KIT_PART_DIR)/final.$(call stage_hash,$(KIT_PART_ECO),$(XENG_ROOT)/eco/kit_final.tcl)
KIT_PART_GDS := $(KIT_PART_DIR)/gds.$(call stage_hash,$(KIT_PART_FINAL),$(XENG_ROOT)/flow/stream.sh)
KIT_PART_ABSTRACT := $(KIT_PART_DIR)/abstract.$(call stage_hash,$(KIT_PART_FINAL),$(XENG_ROOT)/eco/kit_abstract.tcl $(XENG_ROOT)/flow/view_checks.tcl)

KIT_TOP_DIR := $(KIT_DIR)/xeng_top
KIT_TOP_SYNTH := $(KIT_TOP_DIR)/1_2_yosys.v
KIT_TOP_ECO := $(KIT_TOP_DIR)/eco.$(call stage_hash,$(TOP_FINAL) $(KIT_PART_ABSTRACT),$(KIT_VIEWS_SOURCES) $(KIT_SCRIPTS))
KIT_TOP_FINAL := $(KIT_TOP_DIR)/final.$(call stage_hash,$(KIT_TOP_ECO),$(XENG_ROOT)/eco/kit_final.tcl)
KIT_TOP_GDS := $(KIT_TOP_DIR)/gds.$(call stage_hash,$(KIT_TOP_FINAL) $(KIT_PART_GDS),$(XENG_ROOT)/flow/stream.sh)
KIT_TOP_ABSTRACT := $(KIT_TOP_DIR)/abstract.$(call stage_hash,$(KIT_TOP_FINAL),$(XENG_ROOT)/eco/kit_abstract.tcl $(XENG_ROOT)/flow/view_checks.tcl)

kit-eco: kit-eco-part kit-eco-top
kit-eco-part: $(KIT_PART_GDS) $(KIT_PART_ABSTRACT) $(KIT_PART_SYNTH) kit-banned-libs
kit-eco-top: $(KIT_TOP_GDS) $(KIT_TOP_ABSTRACT) $(KIT_TOP_SYNTH) kit-banned-libs

# kit_level_rules: level, stem of its variables (PART or TOP) and further prerequisites of its ECO. Each timing
# view is written in a session of its own.
define kit_level_rules
$$(KIT_$(2)_SYNTH): $$($(2)_SYNTH)
	$$(call kit_synth,$(FLOW_BUILD)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/1_2_yosys.v)

$$(KIT_$(2)_ECO): $$($(2)_FINAL) $(3) | kit-views
	@mkdir -p $$(KIT_$(2)_DIR)
	rm -f $$(KIT_$(2)_DIR)/eco.* $$(KIT_$(2)_DIR)/kit_eco_[0-9].odb $$(KIT_$(2)_DIR)/kit_round_*
	$$(call kit_rounds,$(1))
	touch $$@

$$(KIT_$(2)_FINAL): $$(KIT_$(2)_ECO)
	rm -f $$(KIT_$(2)_DIR)/final.*
	$$(call kit_stage,$(1),eco/kit_final.tcl,6_final)
	touch $$@

$$(KIT_$(2)_ABSTRACT): $$(KIT_$(2)_FINAL)
	rm -f $$(KIT_$(2)_DIR)/abstract.*
	$$(call kit_stage,$(1),eco/kit_abstract.tcl,6_abstract_slow,FLOW_CORNERS=slow)
	$$(call kit_stage,$(1),eco/kit_abstract.tcl,6_abstract_typ,FLOW_CORNERS=typ)
	$$(call kit_stage,$(1),eco/kit_abstract.tcl,6_abstract_fast,FLOW_CORNERS=fast)
	touch $$@
endef
$(eval $(call kit_level_rules,xeng_part,PART,))
$(eval $(call kit_level_rules,xeng_top,TOP,$(KIT_PART_ABSTRACT)))

# GDS
$(KIT_PART_GDS): $(KIT_PART_FINAL)
	rm -f $(KIT_PART_DIR)/gds.*
	cd $(XENG_ROOT) && flow/stream.sh xeng_part $(KIT_PART_DIR) $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds > $(KIT_PART_DIR)/6_stream.log 2>&1 \
	  || { tail -n 30 $(KIT_PART_DIR)/6_stream.log; exit 1; }
	touch $@

$(KIT_TOP_GDS): $(KIT_TOP_FINAL) $(KIT_PART_GDS)
	rm -f $(KIT_TOP_DIR)/gds.*
	$(call stream_top,$(KIT_TOP_DIR),$(KIT_PART_DIR))
	touch $@
