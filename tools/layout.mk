# Layout rules: the stock flow on laypnr from the netlist to the GDS

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
FLOW_DIR ?= $(BUILD)/release/flow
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

# Each stage hashes the scripts and settings of its own; a change redoes that stage and those after.
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk \
  flow/pad_ring.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/make_tracks.tcl \
  flow/scan_stitch.tcl flow/fastroute.tcl flow/write_def.tcl
CTS_INPUTS := flow/clock_tree.mk flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/clock_trunk_draw.tcl
ROUTE_INPUTS := flow/routing.mk flow/fastroute.tcl flow/routing_finish.tcl flow/clock_trunk_land.tcl flow/clock_trunk_wire.tcl
GDS_INPUTS := flow/metal_fill.py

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
$(FLOW_DIR)/cts/inputs.sha256: STAGE_TOOLS = laypnr --version
$(FLOW_DIR)/cts/inputs.sha256: STAGE_INPUTS = $(CTS_INPUTS)
$(FLOW_DIR)/route/inputs.sha256: STAGE_TOOLS = laypnr --version
$(FLOW_DIR)/route/inputs.sha256: STAGE_INPUTS = $(ROUTE_INPUTS)
$(FLOW_DIR)/gds/inputs.sha256: STAGE_TOOLS = klayout -v
$(FLOW_DIR)/gds/inputs.sha256: STAGE_INPUTS = $(GDS_INPUTS)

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

# clock trees, timing repair with the built trees and legalization
$(SAVED_DIR)/cts.odb: $(SAVED_DIR)/placed.odb $(FLOW_DIR)/cts/inputs.sha256
	@echo "clock tree: $(FLOW_STAGES)"
	rm -f $(FLOW_STAGES)/4_* $(FLOW_STAGES)/5_* $(FLOW_STAGES)/6_*
	$(ORFS) do-cts
	$(call save_stage,4_cts,cts)
	@grep -h -E "FLW-004|^(worst slack|tns)" $(FLOW_LOGS)/4_1_cts.log || true

$(SAVED_DIR)/cts.def: $(SAVED_DIR)/cts.odb

# global route with repair and antenna repair; the router stops on any overflow
$(SAVED_DIR)/global_routed.odb: $(SAVED_DIR)/cts.odb $(FLOW_DIR)/route/inputs.sha256
	@echo "global route: $(FLOW_STAGES)"
	rm -f $(FLOW_STAGES)/5_* $(FLOW_STAGES)/6_*
	$(ORFS) do-5_1_grt
	$(call save_stage,5_1_grt,global_routed)
	@grep -h -E "^\[INFO GRT-0096\]|Total overflow|^(worst slack|tns)" $(FLOW_LOGS)/5_1_grt.log || true

# detailed route on Metal1 to Metal5, then fill cells
$(SAVED_DIR)/routed.odb: $(SAVED_DIR)/global_routed.odb
	@echo "detailed route: $(FLOW_STAGES)"
	rm -f $(FLOW_STAGES)/5_2_* $(FLOW_STAGES)/5_3_* $(FLOW_STAGES)/5_route* $(FLOW_STAGES)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,5_route,routed)
	@grep -h -E "DRT-0199|violations" $(FLOW_LOGS)/5_2_route.log | tail -3 || true

$(SAVED_DIR)/routed.def: $(SAVED_DIR)/routed.odb

# Final database and reports from the ECO's output. The router's extraction prices each chip port
# net with its bond pad's metal, about 1.9 pF that sign-off leaves out, so the report times on
# global-route estimates and sign-off extracts the layout itself.
$(SAVED_DIR)/final.odb: $(SAVED_DIR)/eco.odb
	@echo "final: $(FLOW_STAGES)"
	rm -f $(FLOW_STAGES)/6_*
	cp $(SAVED_DIR)/eco.odb $(FLOW_STAGES)/5_route.odb
	$(ORFS) RCX_RULES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call save_stage,6_final,final)

$(SAVED_DIR)/final.def $(SAVED_DIR)/final.v: $(SAVED_DIR)/final.odb

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE = $(word 4,$(shell grep -m1 "^DIEAREA" $(SAVED_DIR)/final.def | tr -d '()'))

# GDS merged with the SRAM and pad layouts, the kit's seal ring and metal fill in the top cell
$(SAVED_DIR)/final.gds: $(SAVED_DIR)/final.odb $(FLOW_DIR)/gds/inputs.sha256
	@echo "GDS: $(FLOW_STAGES)"
	$(ORFS) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(( $(DIE_SIZE) / 1000 )) -rd height=$$(( $(DIE_SIZE) / 1000 )) \
	  -rd input=$(FLOW_STAGES)/6_final.gds -rd output=$(SAVED_DIR)/sealed.gds > $(SAVED_DIR)/sealring.log 2>&1 || { tail -20 $(SAVED_DIR)/sealring.log; exit 1; }
	python3 flow/metal_fill.py --input $(SAVED_DIR)/sealed.gds --def $(SAVED_DIR)/final.def \
	  --output $@ > $(SAVED_DIR)/metal_fill.log 2>&1 || { tail -20 $(SAVED_DIR)/metal_fill.log; exit 1; }
	@tail -12 $(SAVED_DIR)/metal_fill.log

# picture of the routed chip, drawn by the open tool from the DEF
ROUTED_IMAGE ?= doc/layout_routed.png
$(ROUTED_IMAGE): $(SAVED_DIR)/routed.def flow/routed_image.tcl
	TECH_LEF=$(word 1,$(LAYOUT_LEFS)) SC_LEF=$(word 2,$(LAYOUT_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(LAYOUT_LEFS)),$(LAYOUT_LEFS))" \
	  STAGE_DEF=$(SAVED_DIR)/routed.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/routed_image.tcl > $(SAVED_DIR)/routed_image.log 2>&1
	@test -s $@ || { tail -20 $(SAVED_DIR)/routed_image.log; exit 1; }
	@echo "picture: $@, $$(stat -c %s $@) bytes"

floorplan: $(SAVED_DIR)/floorplan.odb

place: $(SAVED_DIR)/placed.odb $(LAYOUT_IMAGE)

cts: $(SAVED_DIR)/cts.odb

global-route: $(SAVED_DIR)/global_routed.odb

route: $(SAVED_DIR)/routed.odb $(ROUTED_IMAGE)

final: $(SAVED_DIR)/final.def

gds: $(SAVED_DIR)/final.gds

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

.PHONY: floorplan place cts global-route route final gds check-floorplan
