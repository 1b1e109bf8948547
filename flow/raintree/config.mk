# raintree top-level settings

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = raintree
export DESIGN_NICKNAME = raintree
export DESIGN_JSON    ?= designs/raintree.json
export VERILOG_FILES   = $(shell python3 flow/design_files.py $(DESIGN_JSON))
export SDC_FILE        = constraints/raintree_flow.sdc

# synthesis, with the partition as a black box and every module kept,
# since the size threshold cannot be applied to a black box
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_BLACKBOXES        = retrack
export SYNTH_CANONICALIZE_TCL  = flow/raintree/synth_canonicalize.tcl
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333

# macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
# the partition's decay table is listed too, since its wrapper is read with the RTL
MACROS   = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                              $(IO_DIR)/lef/sg13g2_io.lef $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# the placed partition's abstract, read by the physical stages only
BLOCK_DIR = $(FLOW_BUILD)/retrack/views
export BLOCK_LEFS      = $(BLOCK_DIR)/retrack.lef
export BLOCK_SLOW_LIBS = $(BLOCK_DIR)/retrack_slow.lib
export BLOCK_FAST_LIBS = $(BLOCK_DIR)/retrack_fast.lib
export BLOCK_TYP_LIBS  = $(BLOCK_DIR)/retrack_typ.lib

# cells kept out of synthesis and repair: the kit's list, and the pads,
# which synthesis would otherwise take for buffers
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# the pads are the ports' buffers
export DONT_BUFFER_PORTS = 1

# corners
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
