# retrack partition settings

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = retrack
export DESIGN_NICKNAME = retrack
export DESIGN_JSON    ?= designs/retrack.json
export VERILOG_FILES   = $(shell python3 flow/design_files.py $(DESIGN_JSON))
export SDC_FILE        = constraints/retrack.sdc

# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# cells kept out of synthesis and repair, as the kit lists them
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# corners
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
