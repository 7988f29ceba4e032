# BLANKING BYPASS ECO
# CTRL.bypass is added as a functional ECO on the top's final database after the kit update. eco/bypass.patch
# changes the RTL, the reference model and the bench; it is applied to a copy of the sources in
# build/bypass/source, and the frozen sources stay as they are.
BYPASS_DIR := $(XENG_ROOT)/build/bypass
BYPASS_SOURCE := $(BYPASS_DIR)/source
BYPASS_TREES := rtl tb model tests/cases/model designs/xeng_top.json
BYPASS_INPUTS := $(XENG_ROOT)/eco/bypass.patch $(foreach tree,$(BYPASS_TREES),$(shell cd $(XENG_ROOT) && find $(tree) -type f | sort))
BYPASS_PATCHED := $(BYPASS_SOURCE)/patched.$(call stage_hash,$(BYPASS_SOURCE),$(addprefix $(XENG_ROOT)/,$(BYPASS_INPUTS)))

.PHONY: bypass-source bypass-diff bench-bypass mutants-bypass

bypass-source: $(BYPASS_PATCHED)

# build/bypass/design.json names the patched sources, bench and model for sign-off.
$(BYPASS_PATCHED):
	rm -rf $(BYPASS_SOURCE)
	mkdir -p $(BYPASS_SOURCE)
	cd $(XENG_ROOT) && cp -r --parents $(BYPASS_TREES) $(BYPASS_SOURCE)
	patch -p1 -s -d $(BYPASS_SOURCE) < $(XENG_ROOT)/eco/bypass.patch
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
	cd $(BYPASS_DIR) && { diff -ruN -x 'patched.*' frozen source; test $$? -le 1; } \
	  | sed -E -e 's#^diff .* frozen/(\S+) source/\S+$$#diff -ruN a/\1 b/\1#' \
	    -e 's#^--- frozen/(\S+).*#--- a/\1#' -e 's#^\+\+\+ source/(\S+).*#+++ b/\1#' > $(XENG_ROOT)/eco/bypass.patch.new
	mv $(XENG_ROOT)/eco/bypass.patch.new $(XENG_ROOT)/eco/bypass.patch

# BENCH
# The patched bench runs on the patched RTL in the bypass revision's own sign-off configuration.
bench-bypass: $(BYPASS_PATCHED) kit-banned-libs
	$(SIGNOFF) signoff/xeng_top_bypass.toml --only lock,design,bench,coverage --out build/checks/xeng_top_bypass.bench -j 2

mutants-bypass: $(BYPASS_PATCHED) kit-banned-libs
	$(SIGNOFF) signoff/xeng_top_bypass.toml --only mutants --out build/checks/xeng_top_bypass.mutants -j 4
