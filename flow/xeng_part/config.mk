export PLATFORM = ihp-sg13g2
export DESIGN_NAME = xeng_part
export DESIGN_NICKNAME = xeng_part

# SOURCES
export VERILOG_FILES = $(XENG_PART_FILES)
export SDC_FILE = $(XENG_ROOT)/constraints/xeng_part.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_512 = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_512).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_512)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_512)_typ_1p20V_25C.lib
export CORNERS = slow fast

# SYNTHESIS
# Map against the slow corner at the functional period. ABC's area script maps for delay and gives the
# faster logic on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Flops are mapped to the reset flop with both outputs, whose scan twin sg13g2_sdfrbp_1 then replaces it
# pin for pin. The Q-only flop would become sg13g2_sdfrbpq_1 instead.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
export SKIP_REPORT_METRICS = 1
