# Sibillini-RTR layout settings

export DESIGN_NAME = sibillini_chip
export DESIGN_NICKNAME = sibillini
export PLATFORM = ihp-sg13g2

LAYOUT_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
ROOT_DIR := $(abspath $(LAYOUT_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/synth/sibillini_chip.v
export SDC_FILE ?= $(ROOT_DIR)/constraints/func.sdc

# SRAMs and pads
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export LOAD_ADDITIONAL_FILES = 1

# corners with cells, SRAMs and pads
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads serve as buffers once they may be used, so every pad cell stays out of repair.
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Outline fixed at RTL freeze: 53% core utilization gives a die of 2,567 um, above the
# 2,422 um that the pad ring needs. The core edges lie on the site and row grid.
export DIE_AREA = 0 0 2567 2567
export CORE_AREA = 360.00 362.88 2206.56 2203.74

# floorplan hooks
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# tracks on the cell grid and routing layers
export MAKE_TRACKS = $(LAYOUT_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl

export NUM_CORES = 8

# clock tree and routing
include $(LAYOUT_DIR)/clock_tree.mk
include $(LAYOUT_DIR)/routing.mk
