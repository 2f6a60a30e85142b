# Layout rules: the stock flow on laypnr through placement

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
FLOW_DIR ?= $(BUILD)/flow
FLOW_STAGES := $(FLOW_DIR)/work/results/ihp-sg13g2/sibillini/base
FLOW_LOGS := $(FLOW_DIR)/work/logs/ihp-sg13g2/sibillini/base
SAVED_DIR := $(FLOW_DIR)/results
LAYOUT_IMAGE ?= doc/layout_placed.png

PLACED_DEF := $(SAVED_DIR)/placed.def
EQCHECK_NETLIST := $(SAVED_DIR)/placed.v

# The netlist stands in for synthesis: -o keeps the flow from remaking 1_2_yosys.v and .sdc,
# so only the content rules below decide when a stage is redone.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_DIR)/work) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=8 \
  -o $(abspath $(FLOW_STAGES))/1_2_yosys.v \
  -o $(abspath $(FLOW_STAGES))/1_2_yosys.sdc

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk flow/chip_size.py \
  flow/pad_ring.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/make_tracks.tcl \
  flow/fastroute.tcl flow/write_def.tcl tools/layout.mk

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef)

$(FLOW_DIR)/inputs.sha256: $(LAYOUT_NETLIST)
$(FLOW_DIR)/inputs.sha256: STAGE_TOOLS = laypnr --version
$(FLOW_DIR)/inputs.sha256: STAGE_INPUTS = $(FLOORPLAN_INPUTS)

# write a saved stage's DEF and netlist
define save_stage
	@mkdir -p $(SAVED_DIR)
	cp $(FLOW_STAGES)/$(1).odb $(SAVED_DIR)/$(2).odb
	STAGE_ODB=$(SAVED_DIR)/$(2).odb STAGE_DEF=$(SAVED_DIR)/$(2).def STAGE_VERILOG=$(SAVED_DIR)/$(2).v \
	  laypnr -exit flow/write_def.tcl > $(SAVED_DIR)/$(2).write.log 2>&1 || { tail -20 $(SAVED_DIR)/$(2).write.log; exit 1; }
endef

# Every stage starts again from the netlist once an input of the floorplan has changed.
$(SAVED_DIR)/floorplan.odb: $(FLOW_DIR)/inputs.sha256
	@echo "floorplan: $(LAYOUT_NETLIST) into $(FLOW_STAGES)"
	rm -rf $(FLOW_STAGES) $(FLOW_LOGS) $(SAVED_DIR)
	mkdir -p $(FLOW_STAGES)
	cp $(LAYOUT_NETLIST) $(FLOW_STAGES)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(FLOW_STAGES)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(call save_stage,2_floorplan,floorplan)

# global placement, resizing and detailed placement
$(SAVED_DIR)/placed.odb: $(SAVED_DIR)/floorplan.odb
	@echo "placement: $(FLOW_STAGES)"
	$(ORFS) place
	$(call save_stage,3_3_place_gp,global_placed)
	$(call save_stage,3_place,placed)
	@grep -h -E "^(design__instance__utilization|timing__setup__ws|timing__setup__tns)" \
	  $(FLOW_DIR)/work/reports/ihp-sg13g2/sibillini/base/3_*.rpt 2>/dev/null || true

$(PLACED_DEF) $(SAVED_DIR)/placed.v: $(SAVED_DIR)/placed.odb

# picture of the placed chip, drawn by the open tool from the DEF
$(LAYOUT_IMAGE): $(PLACED_DEF) flow/layout_image.tcl
	TECH_LEF=$(word 1,$(LAYOUT_LEFS)) SC_LEF=$(word 2,$(LAYOUT_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(LAYOUT_LEFS)),$(LAYOUT_LEFS))" \
	  STAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl > $(SAVED_DIR)/layout_image.log 2>&1
	@test -s $@ || { tail -20 $(SAVED_DIR)/layout_image.log; exit 1; }
	@echo "picture: $@, $$(stat -c %s $@) bytes"

floorplan: $(SAVED_DIR)/floorplan.odb

place: $(SAVED_DIR)/placed.odb $(LAYOUT_IMAGE)

CHECK_FLOORPLAN = python3 flow/check_floorplan.py $(LAYOUT_LEFS)

# Hold the placed chip to the floorplan and scan targets, then see the check fail on each bad
# input for the reason that the input was made for.
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --config flow/config.mk
	@echo "check of settings with signal routing on TopMetal1, which must fail"
	@$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --config tests/cases/check_floorplan/config_top_metal.mk \
	  > $(SAVED_DIR)/bad_layers.log; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the check passed bad settings"; exit 1; fi; \
	  grep "FAILED  routing layers" $(SAVED_DIR)/bad_layers.log
	@echo "check of a layout with the port 1 retry buffer unrotated, which must fail"
	@sed -f tests/cases/check_floorplan/retry_buffer_unrotated.sed $(PLACED_DEF) > $(SAVED_DIR)/bad_orientation.def
	@cmp -s $(PLACED_DEF) $(SAVED_DIR)/bad_orientation.def && { echo "the edit changed nothing"; exit 1; } || true
	@$(CHECK_FLOORPLAN) --def $(SAVED_DIR)/bad_orientation.def --config flow/config.mk \
	  > $(SAVED_DIR)/bad_orientation.log; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the check passed a bad layout"; exit 1; fi; \
	  grep "FAILED  .*g_port.1.\.u_retry_buffer.* is R0, R90 expected" $(SAVED_DIR)/bad_orientation.log
	@echo "check of a layout without the straps from the ring to the pads, which must fail"
	@sed -f tests/cases/check_floorplan/pad_straps_removed.sed $(PLACED_DEF) > $(SAVED_DIR)/bad_straps.def
	@$(CHECK_FLOORPLAN) --def $(SAVED_DIR)/bad_straps.def --config flow/config.mk \
	  > $(SAVED_DIR)/bad_straps.log; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the check passed a bad layout"; exit 1; fi; \
	  grep -o "FAILED  every core supply pad has a strap toward the ring: u_pad_v[a-z_0-9]*" $(SAVED_DIR)/bad_straps.log
	@echo "check-floorplan: layout passed, all three bad inputs failed"

.PHONY: floorplan place check-floorplan
