comma := ,
XENG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_BUILD := $(XENG_ROOT)/build/flow

design_files = $(addprefix $(XENG_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XENG_ROOT)/designs/$(1).json 2>/dev/null))
XENG_PART_FILES ?= $(call design_files,xeng_part)
XENG_TOP_FILES ?= $(call design_files,xeng_top)

# Every stage leaves a stamp named by a hash of its inputs' contents and of the stage before it, so a stage is
# run again only when something it reads has changed, whatever the file dates say.
# stage_hash: the hash of a text (the stage before and the settings) and of the named files' names and contents
stage_hash = $(firstword $(shell { echo '$(1)'; for file in $(2); do echo "$$file"; cat "$$file"; done; } 2>&1 | sha256sum))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  XENG_ROOT=$(XENG_ROOT) XENG_PART_FILES="$(XENG_PART_FILES)" XENG_TOP_FILES="$(XENG_TOP_FILES)"

# stage: level, script, log name and any further environment
stage_env = FLOW_LEVEL=$(1) FLOW_RUN_DIR=$(FLOW_BUILD)/$(1)/$(FLOW_VARIANT) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_BLOCK_DIR=$(FLOW_BUILD)/xeng_part/$(FLOW_VARIANT) \
  FLOW_SYNTH_DIR=$(FLOW_BUILD)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
stage = cd $(XENG_ROOT) && $(4) $(call stage_env,$(1)) \
  openroad -no_init -threads $(FLOW_THREADS) -exit $(2) > $(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/$(3).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/$(3).log; exit 1; }

# check: level; prints every verdict and fails with the script. CHECK_STAGE=3_2_detail_place judges the
# legalized placement that place-part or place-top left.
CHECK_STAGE ?= 3_1_global_place
check = cd $(XENG_ROOT) && $(call stage_env,$(1)) FLOW_CHECK_STAGE=$(CHECK_STAGE) \
  $(if $(FLOW_CHECK_CASE),FLOW_CHECK_CASE=$(FLOW_CHECK_CASE)) \
  openroad -no_init -threads $(FLOW_THREADS) -exit flow/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/check_floorplan.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/check_floorplan.log; exit $$status

.PHONY: synth-part floorplan-part gpl-part place-part cts-part grt-part route-part final-part gds-part abstract-part check-part
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
.PHONY: synth-top floorplan-top gpl-top place-top cts-top grt-top route-top eco-top final-top gds-top abstract-top check-top

# PARTITION
PART_DIR := $(FLOW_BUILD)/xeng_part/$(FLOW_VARIANT)
PART_SYNTH := $(PART_DIR)/synth.$(call stage_hash,$(FLOW_VARIANT),$(XENG_PART_FILES) $(XENG_ROOT)/constraints/xeng_part.sdc $(XENG_ROOT)/flow/xeng_part/config.mk)
PART_FLOORPLAN := $(PART_DIR)/floorplan.$(call stage_hash,$(PART_SYNTH),$(addprefix $(XENG_ROOT)/flow/,load.tcl common.tcl xeng_part/settings.tcl xeng_part/floorplan.tcl))
PART_SCAN := $(PART_DIR)/scan.$(call stage_hash,$(PART_FLOORPLAN),$(XENG_ROOT)/flow/scan_replace.tcl)
PART_PDN := $(PART_DIR)/pdn.$(call stage_hash,$(PART_SCAN),$(addprefix $(XENG_ROOT)/flow/,grid.tcl xeng_part/pdn.tcl))
PART_GPL := $(PART_DIR)/gpl.$(call stage_hash,$(PART_PDN),$(addprefix $(XENG_ROOT)/flow/,global_place.tcl scan_stitch.tcl))
PART_DPL := $(PART_DIR)/dpl.$(call stage_hash,$(PART_GPL),$(XENG_ROOT)/flow/detail_place.tcl)
PART_CTS := $(PART_DIR)/cts.$(call stage_hash,$(PART_DPL),$(addprefix $(XENG_ROOT)/flow/,tree.tcl xeng_part/cts.tcl cts_repair.tcl))
PART_GRT := $(PART_DIR)/grt.$(call stage_hash,$(PART_CTS),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl xeng_part/route.tcl))
PART_ROUTE := $(PART_DIR)/route.$(call stage_hash,$(PART_GRT),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl xeng_part/route.tcl))
PART_ECO := $(PART_DIR)/eco.$(call stage_hash,$(PART_ROUTE),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl eco.tcl))
PART_FINAL := $(PART_DIR)/final.$(call stage_hash,$(PART_ECO),$(XENG_ROOT)/flow/final.tcl)
PART_GDS := $(PART_DIR)/gds.$(call stage_hash,$(PART_FINAL),$(XENG_ROOT)/flow/stream.sh)
PART_ABSTRACT := $(PART_DIR)/abstract.$(call stage_hash,$(PART_FINAL),$(addprefix $(XENG_ROOT)/flow/,abstract.tcl view_checks.tcl))

synth-part: $(PART_SYNTH)
floorplan-part: $(PART_FLOORPLAN)
gpl-part: $(PART_GPL)
place-part: $(PART_DPL)
abstract-part: $(PART_ABSTRACT)
cts-part: $(PART_CTS)
grt-part: $(PART_GRT)
route-part: $(PART_ROUTE)
eco-part: $(PART_ECO)
final-part: $(PART_FINAL)
gds-part: $(PART_GDS)

$(PART_SYNTH):
	@test -n "$(XENG_PART_FILES)" || { echo "flow: no source files for xeng_part"; exit 1; }
	@mkdir -p $(PART_DIR)
	rm -f $(PART_DIR)/synth.*
	$(ORFS) DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_part/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_part/config.mk $(FLOW_BUILD)/results/ihp-sg13g2/xeng_part/$(FLOW_VARIANT)/1_2_yosys.v
	touch $@

$(PART_FLOORPLAN): $(PART_SYNTH)
	rm -f $(PART_DIR)/floorplan.*
	$(call stage,xeng_part,flow/xeng_part/floorplan.tcl,2_1_floorplan)
	touch $@

$(PART_SCAN): $(PART_FLOORPLAN)
	rm -f $(PART_DIR)/scan.*
	$(call stage,xeng_part,flow/scan_replace.tcl,2_2_scan)
	touch $@

$(PART_PDN): $(PART_SCAN)
	rm -f $(PART_DIR)/pdn.*
	$(call stage,xeng_part,flow/xeng_part/pdn.tcl,2_3_pdn)
	touch $@

$(PART_GPL): $(PART_PDN)
	rm -f $(PART_DIR)/gpl.*
	$(call stage,xeng_part,flow/global_place.tcl,3_1_global_place)
	touch $@

$(PART_DPL): $(PART_GPL)
	rm -f $(PART_DIR)/dpl.*
	$(call stage,xeng_part,flow/detail_place.tcl,3_2_detail_place)
	touch $@

# Each timing view is written in a session of its own.
$(PART_ABSTRACT): $(PART_FINAL)
	rm -f $(PART_DIR)/abstract.*
	$(call stage,xeng_part,flow/abstract.tcl,6_abstract_slow,FLOW_CORNERS=slow)
	$(call stage,xeng_part,flow/abstract.tcl,6_abstract_typ,FLOW_CORNERS=typ)
	$(call stage,xeng_part,flow/abstract.tcl,6_abstract_fast,FLOW_CORNERS=fast)
	touch $@

# The tree is built in one session and timed and repaired in a second.
$(PART_CTS): $(PART_DPL)
	rm -f $(PART_DIR)/cts.*
	$(call stage,xeng_part,flow/xeng_part/cts.tcl,4_1_cts_tree)
	$(call stage,xeng_part,flow/cts_repair.tcl,4_1_cts)
	touch $@

# One script serves both routing stages, which FLOW_ROUTE picks.
$(PART_GRT): $(PART_CTS)
	rm -f $(PART_DIR)/grt.*
	$(call stage,xeng_part,flow/xeng_part/route.tcl,5_1_grt,FLOW_ROUTE=global)
	touch $@

$(PART_ROUTE): $(PART_GRT)
	rm -f $(PART_DIR)/route.*
	$(call stage,xeng_part,flow/xeng_part/route.tcl,5_2_route,FLOW_ROUTE=detail)
	touch $@

# The last slew misses of sign-off are mended on the routed database.
$(PART_ECO): $(PART_ROUTE)
	rm -f $(PART_DIR)/eco.*
	$(call stage,xeng_part,flow/eco.tcl,5_3_eco)
	touch $@

$(PART_FINAL): $(PART_ECO)
	rm -f $(PART_DIR)/final.*
	$(call stage,xeng_part,flow/final.tcl,6_final,FLOW_FINAL_FROM=5_3_eco)
	touch $@

$(PART_GDS): $(PART_FINAL)
	rm -f $(PART_DIR)/gds.*
	cd $(XENG_ROOT) && flow/stream.sh xeng_part $(PART_DIR) $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds > $(PART_DIR)/6_stream.log 2>&1 || { tail -n 30 $(PART_DIR)/6_stream.log; exit 1; }
	touch $@

check-part: $(PART_GPL)
	$(call check,xeng_part)

# TOP
TOP_DIR := $(FLOW_BUILD)/xeng_top/$(FLOW_VARIANT)
TOP_SYNTH := $(TOP_DIR)/synth.$(call stage_hash,$(FLOW_VARIANT),$(XENG_TOP_FILES) $(XENG_ROOT)/constraints/xeng_top.sdc $(addprefix $(XENG_ROOT)/flow/xeng_top/,config.mk synth_canonicalize.tcl))

# The top follows the partition's outline and pins, which are fixed once the partition is routed. A later
# metal ECO of the partition changes neither, so it does not run the top's stages again; sign-off and flat
# timing read the partition's final views.
TOP_FLOORPLAN := $(TOP_DIR)/floorplan.$(call stage_hash,$(TOP_SYNTH) $(PART_ABSTRACT),$(addprefix $(XENG_ROOT)/flow/,load.tcl common.tcl xeng_top/settings.tcl xeng_top/floorplan.tcl))
TOP_SCAN := $(TOP_DIR)/scan.$(call stage_hash,$(TOP_FLOORPLAN),$(XENG_ROOT)/flow/scan_replace.tcl)
TOP_PDN := $(TOP_DIR)/pdn.$(call stage_hash,$(TOP_SCAN),$(addprefix $(XENG_ROOT)/flow/,grid.tcl xeng_top/pdn.tcl))
TOP_GPL := $(TOP_DIR)/gpl.$(call stage_hash,$(TOP_PDN),$(addprefix $(XENG_ROOT)/flow/,global_place.tcl scan_stitch.tcl))
TOP_DPL := $(TOP_DIR)/dpl.$(call stage_hash,$(TOP_GPL),$(XENG_ROOT)/flow/detail_place.tcl)
TOP_CTS := $(TOP_DIR)/cts.$(call stage_hash,$(TOP_DPL),$(addprefix $(XENG_ROOT)/flow/,tree.tcl xeng_top/cts.tcl cts_repair.tcl))
TOP_GRT := $(TOP_DIR)/grt.$(call stage_hash,$(TOP_CTS),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl xeng_top/route.tcl xeng_top/diode_names.tcl))
TOP_ROUTE := $(TOP_DIR)/route.$(call stage_hash,$(TOP_GRT),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl xeng_top/route.tcl xeng_top/diode_names.tcl))
TOP_ECO := $(TOP_DIR)/eco.$(call stage_hash,$(TOP_ROUTE),$(addprefix $(XENG_ROOT)/flow/,route_steps.tcl extracted_slew.tcl open_nets.tcl xeng_top/eco.tcl xeng_top/diode_names.tcl))
TOP_FINAL := $(TOP_DIR)/final.$(call stage_hash,$(TOP_ECO),$(XENG_ROOT)/flow/final.tcl)
TOP_ABSTRACT := $(TOP_DIR)/abstract.$(call stage_hash,$(TOP_FINAL),$(addprefix $(XENG_ROOT)/flow/,abstract.tcl view_checks.tcl))
TOP_GDS := $(TOP_DIR)/gds.$(call stage_hash,$(TOP_FINAL) $(PART_GDS),$(XENG_ROOT)/flow/stream.sh)

synth-top: $(TOP_SYNTH)
floorplan-top: $(TOP_FLOORPLAN)
gpl-top: $(TOP_GPL)
place-top: $(TOP_DPL)
cts-top: $(TOP_CTS)
grt-top: $(TOP_GRT)
route-top: $(TOP_ROUTE)
eco-top: $(TOP_ECO)
final-top: $(TOP_FINAL)
gds-top: $(TOP_GDS)
abstract-top: $(TOP_ABSTRACT)

$(TOP_SYNTH):
	@test -n "$(XENG_TOP_FILES)" || { echo "flow: no source files for xeng_top"; exit 1; }
	@mkdir -p $(TOP_DIR)
	rm -f $(TOP_DIR)/synth.*
	$(ORFS) DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_top/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(XENG_ROOT)/flow/xeng_top/config.mk $(FLOW_BUILD)/results/ihp-sg13g2/xeng_top/$(FLOW_VARIANT)/1_2_yosys.v
	touch $@

$(TOP_FLOORPLAN): $(TOP_SYNTH) | $(PART_ABSTRACT)
	rm -f $(TOP_DIR)/floorplan.*
	$(call stage,xeng_top,flow/xeng_top/floorplan.tcl,2_1_floorplan)
	touch $@

$(TOP_SCAN): $(TOP_FLOORPLAN)
	rm -f $(TOP_DIR)/scan.*
	$(call stage,xeng_top,flow/scan_replace.tcl,2_2_scan)
	touch $@

$(TOP_PDN): $(TOP_SCAN)
	rm -f $(TOP_DIR)/pdn.*
	$(call stage,xeng_top,flow/xeng_top/pdn.tcl,2_3_pdn)
	touch $@

$(TOP_GPL): $(TOP_PDN)
	rm -f $(TOP_DIR)/gpl.*
	$(call stage,xeng_top,flow/global_place.tcl,3_1_global_place)
	touch $@

$(TOP_DPL): $(TOP_GPL)
	rm -f $(TOP_DIR)/dpl.*
	$(call stage,xeng_top,flow/detail_place.tcl,3_2_detail_place)
	touch $@

# The tree is built in one session and timed and repaired in a second, as at the partition.
$(TOP_CTS): $(TOP_DPL)
	rm -f $(TOP_DIR)/cts.*
	$(call stage,xeng_top,flow/xeng_top/cts.tcl,4_1_cts_tree)
	$(call stage,xeng_top,flow/cts_repair.tcl,4_1_cts)
	touch $@

$(TOP_GRT): $(TOP_CTS)
	rm -f $(TOP_DIR)/grt.*
	$(call stage,xeng_top,flow/xeng_top/route.tcl,5_1_grt,FLOW_ROUTE=global)
	touch $@

$(TOP_ROUTE): $(TOP_GRT)
	rm -f $(TOP_DIR)/route.*
	$(call stage,xeng_top,flow/xeng_top/route.tcl,5_2_route,FLOW_ROUTE=detail)
	touch $@

# The last hold and slew misses are repaired on the routed database, from parasitics extracted in a session
# of their own.
$(TOP_ECO): $(TOP_ROUTE)
	rm -f $(TOP_DIR)/eco.*
	$(call stage,xeng_top,flow/xeng_top/eco.tcl,5_3_eco_extract,FLOW_ECO=extract)
	$(call stage,xeng_top,flow/xeng_top/eco.tcl,5_3_eco,FLOW_ECO=repair)
	touch $@

$(TOP_FINAL): $(TOP_ECO)
	rm -f $(TOP_DIR)/final.*
	$(call stage,xeng_top,flow/final.tcl,6_final,FLOW_FINAL_FROM=5_3_eco)
	touch $@

$(TOP_ABSTRACT): $(TOP_FINAL)
	rm -f $(TOP_DIR)/abstract.*
	$(call stage,xeng_top,flow/abstract.tcl,6_abstract_slow,FLOW_CORNERS=slow)
	$(call stage,xeng_top,flow/abstract.tcl,6_abstract_typ,FLOW_CORNERS=typ)
	$(call stage,xeng_top,flow/abstract.tcl,6_abstract_fast,FLOW_CORNERS=fast)
	touch $@

# Clock wire length by layer on the final database, and the clock nets that leave their layer range.
.PHONY: clock-layers-part clock-layers-top
clock-layers-part: $(PART_FINAL)
	$(call stage,xeng_part,flow/clock_layers.tcl,6_clock_layers)
	grep '^clock_layers:' $(PART_DIR)/6_clock_layers.log

clock-layers-top: $(TOP_FINAL)
	$(call stage,xeng_top,flow/clock_layers.tcl,6_clock_layers)
	grep '^clock_layers:' $(TOP_DIR)/6_clock_layers.log

# stream_top: the top's run folder and the partition's run folder, whose LEF and GDS it places
stream_top = cd $(XENG_ROOT) && flow/stream.sh xeng_top $(1) \
  "$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(2)/xeng_part.lef" \
  "$(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(2)/6_final.gds" \
  > $(1)/6_stream.log 2>&1 || { tail -n 30 $(1)/6_stream.log; exit 1; }

$(TOP_GDS): $(TOP_FINAL) $(PART_GDS)
	rm -f $(TOP_DIR)/gds.*
	$(call stream_top,$(TOP_DIR),$(PART_DIR))
	touch $@

check-top: $(TOP_GPL)
	$(call check,xeng_top)

# The final layouts, and the cases on which the check must fail.
.PHONY: check-final check-floorplan-selftest
check-final: $(PART_FINAL) $(TOP_FINAL)
	$(MAKE) check-part check-top CHECK_STAGE=6_final

check-floorplan-selftest: $(PART_GPL) $(TOP_DPL)
	! $(MAKE) check-part FLOW_CHECK_CASE=tests/cases/check_floorplan/rotated_macro.tcl
	! $(MAKE) check-top CHECK_STAGE=3_2_detail_place FLOW_CHECK_CASE=tests/cases/check_floorplan/stretched_die.tcl
	{ $(MAKE) check-top CHECK_STAGE=3_2_detail_place FLOW_CHECK_CASE=tests/cases/check_floorplan/synchronizer_tail.tcl || true; } \
	  | grep '^FAIL scan/synchronizers'

# LAYOUT PICTURES
# Small PNGs of the levels for runs/, drawn by KLayout from a DEF of the detailed placement (pictures) or of the
# final database (pictures-final), with the routed Metal5 and TopMetal1 wires of the latter, and of the top's
# final GDS with the partitions' cells and SRAMs (pictures-gds).
.PHONY: pictures pictures-final pictures-gds
PICTURE_DIR := $(FLOW_BUILD)/pictures
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
picture_lefs = $(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(1)
# picture: level, macro LEFs, width in pixels, stage, name of the picture
picture = mkdir -p $(PICTURE_DIR) && \
  echo "read_db $(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/$(4).odb; write_def $(PICTURE_DIR)/$(1)_$(5).def" > $(PICTURE_DIR)/$(1)_$(5).tcl && \
  openroad -no_init -exit $(PICTURE_DIR)/$(1)_$(5).tcl > $(PICTURE_DIR)/$(1)_$(5).log 2>&1 && \
  klayout -zz -r $(XENG_ROOT)/flow/layout_picture.py -rd def=$(PICTURE_DIR)/$(1)_$(5).def \
    -rd lefs=$(call picture_lefs,$(2)) -rd png=$(XENG_ROOT)/runs/$(1)_$(5).png -rd width=$(3)
PART_PICTURE_LEFS := $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_PICTURE_LEFS := $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef$(comma)$(PART_DIR)/xeng_part.lef

pictures: $(PART_DPL) $(TOP_DPL)
	$(call picture,xeng_part,$(PART_PICTURE_LEFS),900,3_2_detail_place,placed)
	$(call picture,xeng_top,$(TOP_PICTURE_LEFS),700,3_2_detail_place,placed)

pictures-final: $(TOP_FINAL)
	$(call picture,xeng_top,$(TOP_PICTURE_LEFS),700,6_final,routed)

pictures-gds: $(TOP_GDS)
	klayout -zz -r $(XENG_ROOT)/flow/gds_picture.py -rd gds=$(TOP_DIR)/6_final.gds \
	  -rd png=$(XENG_ROOT)/runs/xeng_top_final.png -rd width=1200

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF for each corner and the constraints of each mode, for
# both levels, frozen (build/views/LEVEL) and after the kit update's ECO (build/views/kit_update/LEVEL). The SPEF
# of each corner is the nominal extraction with its capacitance unit scaled as sign-off times the corner, and
# with | as its divider, since the flat netlists' instance names hold /.
.PHONY: views views-frozen views-kit
VIEW_DIR := $(XENG_ROOT)/build/views
# view: level, result folder, view folder, folder of the partition's views
view = rm -rf $(3) && mkdir -p $(3) && \
  cp $(2)/6_final.gds $(3)/$(1).gds && \
  cp $(2)/$(1).lef $(3)/$(1).lef && \
  for corner in slow typ fast; do cp $(2)/$(1)_$$corner.lib $(3)/; done && \
  cp $(2)/6_final.v $(3)/$(1).v && \
  sed '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $(2)/6_final.spef > $(3)/$(1)_typ.spef && \
  for corner in slow fast; do sed '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $(2)/6_final_$$corner.spef > $(3)/$(1)_$$corner.spef; done && \
  for mode in func shift; do \
    cd $(XENG_ROOT) && FLOW_LEVEL=$(1) FLOW_RUN_DIR=$(2) FLOW_THREADS=$(FLOW_THREADS) FLOW_BLOCK_DIR=$(4) \
      FLOW_SYNTH_DIR=$(FLOW_BUILD)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
      SIGNOFF_MODE=$$mode FLOW_VIEW_DIR=$(3) openroad -no_init -threads $(FLOW_THREADS) -exit flow/write_sdc.tcl \
      > $(2)/6_sdc_$$mode.log 2>&1 || { tail -n 30 $(2)/6_sdc_$$mode.log; exit 1; }; \
  done

views: views-frozen views-kit

views-frozen: $(PART_GDS) $(PART_ABSTRACT) $(TOP_GDS) $(TOP_ABSTRACT)
	$(call view,xeng_part,$(PART_DIR),$(VIEW_DIR)/xeng_part,$(PART_DIR))
	$(call view,xeng_top,$(TOP_DIR),$(VIEW_DIR)/xeng_top,$(PART_DIR))
	ls -l $(VIEW_DIR)/xeng_part $(VIEW_DIR)/xeng_top

views-kit: kit-eco-part kit-eco-top
	$(call view,xeng_part,$(KIT_PART_DIR),$(VIEW_DIR)/kit_update/xeng_part,$(KIT_PART_DIR))
	$(call view,xeng_top,$(KIT_TOP_DIR),$(VIEW_DIR)/kit_update/xeng_top,$(KIT_PART_DIR))
	ls -l $(VIEW_DIR)/kit_update/*
