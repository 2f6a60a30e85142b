# ECO settings

# corners with cells, pads and SRAMs, as in the layout settings
ECO_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
ECO_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
ECO_SLOW_LIB_FILES = $(ECO_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(ECO_IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
ECO_FAST_LIB_FILES = $(ECO_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(ECO_IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# modes and their constraints
ECO_MODES = func constraints/func.sdc shift constraints/shift.sdc

# pads and the platform's own list stay out of repair, as in the flow
ECO_DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# repair margins, as in the clock tree step
ECO_SETUP_SLACK_MARGIN = 0
ECO_HOLD_SLACK_MARGIN = 0.1

# routing layers and antenna rounds, as in the flow
ECO_MIN_ROUTING_LAYER = Metal1
ECO_MAX_ROUTING_LAYER = Metal5
ECO_ANTENNA_ROUNDS = 5

# extraction rules for the timing report
ECO_EXTRACTION_RULES = $(ECO_PLATFORM_DIR)/IHP_rcx_patterns.rules
