# BANNED CELLS AFTER THE KIT UPDATE
# Every database and netlist that the kit-update ECO writes must be free of the banned cells. The self-test runs
# the check on the frozen partition, which holds sg13g2_buf_1 and sg13g2_inv_1, and must see it fail.
BANNED_LIST := build/kit_update/banned_cells.txt
banned_check = cd $(XENG_ROOT) && BANNED_NAME=$(1) BANNED_LIST=$(BANNED_LIST) BANNED_ODB=$(2)/6_final.odb \
  BANNED_NETLIST=$(2)/6_final.v openroad -no_init -exit checks/banned_cells/check.tcl

.PHONY: kit-banned kit-banned-selftest
kit-banned: kit-views
	status=0; \
	$(call banned_check,banned_part,build/kit_update/xeng_part) || status=1; \
	$(call banned_check,banned_top,build/kit_update/xeng_top) || status=1; \
	exit $$status

kit-banned-selftest: kit-views
	$(call banned_check,banned_frozen_part,build/flow/xeng_part/base) > build/kit_update/banned_selftest.log; \
	status=$$?; cat build/kit_update/banned_selftest.log; test $$status -ne 0
	grep -q '^banned_frozen_part: [0-9]* database sg13g2_buf_1$$' build/kit_update/banned_selftest.log
	grep -q '^banned_frozen_part: [0-9]* netlist sg13g2_buf_1$$' build/kit_update/banned_selftest.log
	@echo "PASS kit_banned_selftest: the check fails the frozen partition on sg13g2_buf_1"
