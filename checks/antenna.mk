# ANTENNA CHECK
# The kit's antenna deck counts a diode anywhere on a net, so it passes gates whose diode joins them only above
# the metal that breaks the rule, which is the case for nets across a hardened block's edge. This check runs a
# copy of the deck, derived at run time, in which a diode counts only from the layer where it joins the net,
# and fails on every marker. Its limits are the kit's (200 for cumulative metal).
ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ANTENNA_DIR := $(ANTENNA_ROOT)/build/checks/antenna
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_PART_GDS ?= build/flow/xeng_part/base/6_final.gds
ANTENNA_TOP_GDS ?= build/flow/xeng_top/base/6_final.gds
ANTENNA_LIMIT ?= 200
ANTENNA_TIMEOUT ?= 7200

# The extraction in the deck runs on one thread whatever it is given.
ANTENNA_THREADS ?= 1

antenna_run = cd $(ANTENNA_ROOT) && ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) \
  ANTENNA_LIMIT=$(ANTENNA_LIMIT) checks/antenna/antenna.sh $(1) $(ANTENNA_DECK) $(abspath $(2)) $(3) $(4)

.PHONY: antenna-deck antenna-part antenna-top antenna-selftest

antenna-deck:
	checks/antenna/strict_deck.sh $(ANTENNA_KIT_DECK) $(ANTENNA_DECK)

antenna-part: antenna-deck
	$(call antenna_run,antenna_part,$(ANTENNA_PART_GDS),xeng_part,$(ANTENNA_DIR)/xeng_part)

antenna-top: antenna-deck
	$(call antenna_run,antenna_top,$(ANTENNA_TOP_GDS),xeng_top,$(ANTENNA_DIR)/xeng_top)

# Three layouts are built from the kit's cells: an inverter with a long Metal1 wire on its input (bad), the same
# with an antenna diode joined on Metal1 (good), and the same with the diode joined only through Metal2, which
# the kit's deck passes (bad). The check must fail both bad ones on the ratio and pass the good one, and must
# fail on a report with a line that it cannot read.
ANTENNA_SELFTEST_DIR := $(ANTENNA_DIR)/selftest
ANTENNA_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-selftest: antenna-deck
	rm -rf $(ANTENNA_SELFTEST_DIR)
	mkdir -p $(ANTENNA_SELFTEST_DIR)
	cd $(ANTENNA_ROOT) && python3 tests/cases/antenna/long_wire.py $(ANTENNA_CELL_GDS) $(ANTENNA_SELFTEST_DIR)
	for case in bare diode_metal1 diode_metal2; do \
	  ($(call antenna_run,antenna_$$case,$(ANTENNA_SELFTEST_DIR)/$$case.gds,antenna_$$case,$(ANTENNA_SELFTEST_DIR)/$$case)) \
	    > $(ANTENNA_SELFTEST_DIR)/$$case.log 2>&1 || true; \
	done
	cd $(ANTENNA_ROOT) && python3 tests/cases/antenna/garble.py $(ANTENNA_SELFTEST_DIR)/bare/antenna.lyrdb \
	  $(ANTENNA_SELFTEST_DIR)/garbled.lyrdb
	cd $(ANTENNA_ROOT) && python3 checks/antenna/report.py --name antenna_garbled --report $(ANTENNA_SELFTEST_DIR)/garbled.lyrdb \
	  --top antenna_bare --limit $(ANTENNA_LIMIT) --out $(ANTENNA_SELFTEST_DIR)/garbled.rpt > $(ANTENNA_SELFTEST_DIR)/garbled.log 2>&1 || true
	@for case in bare diode_metal1 diode_metal2 garbled; do \
	  echo "$$case: $$(grep -E '^(PASS|FAIL) ' $(ANTENNA_SELFTEST_DIR)/$$case.log | tail -n 1)"; \
	done
	@cd $(ANTENNA_SELFTEST_DIR) && \
	  tail -n 1 bare.log | grep -q '^FAIL antenna_bare: 1 gate breaks the antenna rules, worst [0-9.]* (inverter near A)' && \
	  tail -n 1 diode_metal1.log | grep -q '^PASS antenna_diode_metal1: ' && \
	  tail -n 1 diode_metal2.log | grep -q '^FAIL antenna_diode_metal2: 1 gate breaks the antenna rules, worst [0-9.]* (inverter near A)' && \
	  tail -n 1 garbled.log | grep -q '^FAIL antenna_garbled: .*cannot read' && \
	  echo "PASS antenna_selftest: the check fails the bare wire, the diode joined above it and an unreadable report, and passes the diode joined on Metal1" \
	  || { echo "FAIL antenna_selftest: a case did not turn out as expected"; exit 1; }
