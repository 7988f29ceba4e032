export PLATFORM = ihp-sg13g2
export DESIGN_NAME = xeng_top
export DESIGN_NICKNAME = xeng_top

# SOURCES
export VERILOG_FILES = $(XENG_TOP_FILES)
export SDC_FILE = $(XENG_ROOT)/constraints/xeng_top.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_256 = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_256).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_256)_typ_1p20V_25C.lib
export CORNERS = slow fast

# SYNTHESIS
# The partition is hardened on its own, so the top keeps it as a black box and synthesises only its own logic.
# Its RTL is still read for its ports, and the front end wants the partition's SRAM cell to be known too.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Flops are mapped to the reset flop with both outputs, whose scan twin sg13g2_sdfrbp_1 then replaces it
# pin for pin. The Q-only flop would become sg13g2_sdfrbpq_1 instead.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = xeng_part
export SYNTH_CANONICALIZE_TCL = $(XENG_ROOT)/flow/xeng_top/synth_canonicalize.tcl
export SKIP_REPORT_METRICS = 1
