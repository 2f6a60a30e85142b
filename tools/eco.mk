# ECO rules

include flow/eco.mk
include flow/routing.mk

ECO_ROUTED ?= $(SAVED_DIR)/routed.odb
ECO_DIR ?= $(SAVED_DIR)
ECO_STATE ?= $(FLOW_DIR)/eco
ECO_INPUTS := flow/eco.tcl flow/eco_timing.tcl flow/eco.mk flow/routing.mk flow/fastroute.tcl constraints/func.sdc constraints/shift.sdc tools/eco.mk

# Without -skip_cell_moves, laypnr's repairs move kept cells for shorter wires, and each costs a
# reroute. -few_cells is left out: it gained nothing on a setup miss of 0.26 ns, where the full
# repair took back 0.1 ns.
ECO_SETUP_ARGS := -skip_cell_moves
ECO_HOLD_ARGS := -skip_cell_moves

$(ECO_STATE)/inputs.sha256: STAGE_TOOLS = laypnr --version
$(ECO_STATE)/inputs.sha256: STAGE_INPUTS = $(ECO_INPUTS)

# repair the routed layout and route the changes; stop on router markers, antennas or open nets
$(ECO_DIR)/eco.odb: $(ECO_ROUTED) $(ECO_STATE)/inputs.sha256
	@echo "ECO: $(ECO_ROUTED) into $(ECO_DIR)"
	@mkdir -p $(ECO_DIR)
	rm -f $@ $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.rpt $(ECO_DIR)/eco-work.odb $(ECO_DIR)/eco-work-failed.odb
	NUM_CORES=8 PLATFORM_DIR=$(ECO_PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(strip $(ECO_SLOW_LIB_FILES))" FAST_LIB_FILES="$(strip $(ECO_FAST_LIB_FILES))" \
	  ECO_MODES="$(ECO_MODES)" DONT_USE_CELLS="$(ECO_DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) \
	  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
	  DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_EXTRACTION_RULES=$(ECO_EXTRACTION_RULES) \
	  ECO_FREE_CELLS="$(ECO_FREE_CELLS)" ECO_INPUT=$(ECO_ROUTED) ECO_OUTPUT=$(ECO_DIR)/eco-work.odb ECO_REPORT=$(ECO_DIR)/eco.rpt \
	  laypnr -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	STAGE_ODB=$(ECO_DIR)/eco-work.odb STAGE_DEF=$(ECO_DIR)/eco.def STAGE_VERILOG=$(ECO_DIR)/eco.v \
	  laypnr -exit flow/write_def.tcl > $(ECO_DIR)/eco.write.log 2>&1 || { tail -20 $(ECO_DIR)/eco.write.log; exit 1; }
	mv $(ECO_DIR)/eco-work.odb $@
	@cat $(ECO_DIR)/eco.rpt

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.rpt: $(ECO_DIR)/eco.odb

eco: $(ECO_DIR)/eco.odb

.PHONY: eco
