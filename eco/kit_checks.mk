# OWN CHECKS ON THE KIT UPDATE
# Each own check of the frozen design runs again on the ECO's results in build/kit_update, by its own rule
# with the inputs, the work folder and, where it times or simulates from Liberty, the cell Liberty moved. The
# derived Liberty lacks the banned cells, so a banned cell left in a netlist stops the timing and power checks.
# No check extracts, so the derived rules reach them only through the ECO's SPEF.
KIT_CHECK_DIR := $(XENG_ROOT)/build/checks/kit_update
KIT_CELL_LIB_DIR := $(KIT_DIR)/lib
KIT_PART := $(KIT_DIR)/xeng_part
KIT_TOP := $(KIT_DIR)/xeng_top
kit_check = $(MAKE) --no-print-directory -C $(XENG_ROOT) $(1)

KIT_CHECKS := kit-scan-shift-part kit-scan-shift-top kit-reset-x kit-idle-power kit-flat-timing-part kit-flat-timing \
  kit-clock-tree-part kit-clock-tree kit-antenna-part kit-antenna-top kit-check-final kit-check-floorplan-selftest

.PHONY: kit-checks $(KIT_CHECKS)

kit-checks:
	$(MAKE) own-checks OWN_CHECKS="$(KIT_CHECKS)"

# SCAN SHIFT
kit-scan-shift-part:
	$(call kit_check,scan-shift-part SCAN_SHIFT_DIR=$(KIT_CHECK_DIR)/scan_shift \
	  SCAN_SHIFT_PART_NETLIST=$(KIT_PART)/6_final.v)

kit-scan-shift-top:
	$(call kit_check,scan-shift-top SCAN_SHIFT_DIR=$(KIT_CHECK_DIR)/scan_shift \
	  SCAN_SHIFT_TOP_NETLIST=$(KIT_TOP)/6_final.v SCAN_SHIFT_PART_NETLIST=$(KIT_PART)/6_final.v)

# RESET AND IDLE POWER
# The RTL is the frozen design's, so only the netlists are simulated again.
kit-reset-x:
	$(call kit_check,reset-x RESET_X_WORK=$(KIT_CHECK_DIR)/reset_x RESET_X_CASES="net-part net-top" \
	  RESET_X_TOP_NETLIST=$(KIT_TOP)/6_final.v RESET_X_PART_NETLIST=$(KIT_PART)/6_final.v)

kit-idle-power:
	$(call kit_check,idle-power IDLE_POWER_WORK=$(KIT_CHECK_DIR)/idle_power \
	  IDLE_POWER_CELL_LIB=$(KIT_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  IDLE_POWER_TOP_NETLIST=$(KIT_TOP)/6_final.v IDLE_POWER_PART_NETLIST=$(KIT_PART)/6_final.v \
	  IDLE_POWER_TOP_SPEF=$(KIT_TOP)/6_final.spef IDLE_POWER_PART_SPEF=$(KIT_PART)/6_final.spef)

# FLAT TIMING AND CLOCK TREE
# The ECO writes a SPEF for each corner, scaled as sign-off scales its extraction, and each session reads the
# one of its corner.
kit_flat = FLAT_CELL_LIB_DIR=$(KIT_CELL_LIB_DIR) FLAT_CORNER_SPEF=yes \
  FLAT_TOP_NETLIST=$(KIT_TOP)/6_final.v FLAT_TOP_SPEF=$(KIT_TOP)/6_final.spef \
  FLAT_PART_NETLIST=$(KIT_PART)/6_final.v FLAT_PART_SPEF=$(KIT_PART)/6_final.spef \
  FLAT_TIMING_DIR=$(KIT_CHECK_DIR)/flat_timing CLOCK_TREE_DIR=$(KIT_CHECK_DIR)/clock_tree \
  CLOCK_TREE_TOP_ODB=$(KIT_TOP)/6_final.odb CLOCK_TREE_PART_ODB=$(KIT_PART)/6_final.odb

kit-flat-timing-part kit-flat-timing kit-clock-tree-part kit-clock-tree:
	$(call kit_check,$(@:kit-%=%) $(kit_flat))

# ANTENNA
kit-antenna-part:
	$(call kit_check,antenna-part ANTENNA_DIR=$(KIT_CHECK_DIR)/antenna ANTENNA_PART_GDS=$(KIT_PART)/6_final.gds)

kit-antenna-top:
	$(call kit_check,antenna-top ANTENNA_DIR=$(KIT_CHECK_DIR)/antenna ANTENNA_TOP_GDS=$(KIT_TOP)/6_final.gds)

# FLOORPLAN
# The final layouts are judged as the frozen ones are, with the partition's utilization taken from the frozen
# start of placement, which the ECO keeps. Each macro must also keep the frozen database's master, place and
# orientation. Pins and outline are left to sign-off, whose frozen group compares them with the same database.
# kit_floorplan: level, log name and any further environment
kit_floorplan = cd $(XENG_ROOT) && $(call stage_env,$(1)) FLOW_RUN_DIR=$(kit_run_dir) FLOW_BLOCK_DIR=$(KIT_PART) \
  FLOW_CHECK_STAGE=6_final FLOW_CHECK_START=$(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/2_2_scan.odb \
  FLOW_CHECK_FROZEN=$(FLOW_BUILD)/$(1)/$(FLOW_VARIANT)/6_final.odb $(3) \
  openroad -no_init -threads $(FLOW_THREADS) -exit flow/check_floorplan.tcl > $(kit_run_dir)/$(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(kit_run_dir)/$(2).log; exit $$status

kit-check-final: $(KIT_PART_FINAL) $(KIT_TOP_FINAL) $(PART_FINAL) $(TOP_FINAL)
	status=0; \
	($(call kit_floorplan,xeng_part,check_floorplan)) || status=1; \
	($(call kit_floorplan,xeng_top,check_floorplan)) || status=1; \
	exit $$status

# The partition's first macro is moved by 10 nm, and the check must fail on that alone.
kit-check-floorplan-selftest: $(KIT_PART_FINAL) $(PART_FINAL)
	($(call kit_floorplan,xeng_part,check_floorplan_shifted,FLOW_CHECK_CASE=tests/cases/check_floorplan/shifted_macro.tcl)) \
	  > $(KIT_DIR)/xeng_part/check_floorplan_shifted.verdicts; \
	status=$$?; grep -E '^FAIL|^check_floorplan' $(KIT_DIR)/xeng_part/check_floorplan_shifted.verdicts; \
	if [ $$status -ne 0 ] && grep -q '^FAIL macro/.*/frozen: ' $(KIT_DIR)/xeng_part/check_floorplan_shifted.verdicts \
	  && grep -q '^FAIL macros/frozen: 2 of 3 ' $(KIT_DIR)/xeng_part/check_floorplan_shifted.verdicts \
	  && grep -q '^check_floorplan: [0-9]* passed, 2 failed$$' $(KIT_DIR)/xeng_part/check_floorplan_shifted.verdicts; then \
	  echo "PASS kit_check_floorplan_selftest: the check fails a macro moved by 10 nm from its frozen place"; \
	else \
	  echo "FAIL kit_check_floorplan_selftest: the check passed a macro moved by 10 nm from its frozen place"; exit 1; \
	fi
