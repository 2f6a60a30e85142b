# Release 1.1 synthesis and layout rules

include flow/eco1.mk

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/sibillini_chip.v
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SOURCE)/applied
$(ECO1_SYNTH_DIR)/inputs.sha256: STAGE_TOOLS = gatesyn --version
$(ECO1_SYNTH_DIR)/inputs.sha256: STAGE_INPUTS = $(ECO1_RTL_FILES) constraints/func.sdc tools/synth.tcl $(SLOW_LIBS)

# synthesize the patched copy with the released script, from the copy's folder
$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	@echo "release 1.1 synthesis: $(ECO1_SOURCE) into $(ECO1_SYNTH_DIR)"
	@rm -f $@
	cd $(ECO1_SOURCE) && gatesyn $(abspath tools/synth.tcl) $(abspath $(ECO1_SYNTH_DIR)) $(abspath constraints/func.sdc) \
	  > $(abspath $(ECO1_SYNTH_DIR))/synth.log 2>&1 || { tail -40 $(abspath $(ECO1_SYNTH_DIR))/synth.log; exit 1; }
	@grep "FLOW-040" $(ECO1_SYNTH_DIR)/synth.log
	@cat $(ECO1_SYNTH_DIR)/cell_count.txt

eco1-synth: $(ECO1_NETLIST)

.PHONY: eco1-synth

# cone of the changed registers, from the patched netlist
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_CONE := $(ECO1_RESULTS)/cone.tcl
ECO1_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/lef/$(sram).lef)

$(ECO1_CONE): $(ECO1_NETLIST) flow/eco1_cone.py flow/eco1_registers.txt
	@mkdir -p $(@D)
	python3 flow/eco1_cone.py $(ECO1_NETLIST) --registers flow/eco1_registers.txt --lef $(ECO1_LEFS) --output $@

# copy the cones into the released final layout, place and route them
$(ECO1_RESULTS)/patched.odb: $(ECO1_CONE) $(SAVED_DIR)/final.odb flow/eco1_patch.tcl flow/fastroute.tcl flow/routing.mk
	@echo "functional ECO: $(SAVED_DIR)/final.odb into $(ECO1_RESULTS)"
	rm -f $@ $(ECO1_RESULTS)/patched-failed.odb
	NUM_CORES=8 PLATFORM_DIR=$(ECO_PLATFORM_DIR) SLOW_LIB_FILES="$(strip $(ECO_SLOW_LIB_FILES))" \
	  MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
	  DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO1_INPUT=$(SAVED_DIR)/final.odb ECO1_CONE=$(ECO1_CONE) \
	  ECO1_OUTPUT=$@ ECO1_REPORT=$(ECO1_RESULTS)/patched.rpt \
	  laypnr -exit flow/eco1_patch.tcl > $(ECO1_RESULTS)/patched.log 2>&1 || { tail -40 $(ECO1_RESULTS)/patched.log; exit 1; }
	@cat $(ECO1_RESULTS)/patched.rpt

eco1-patch: $(ECO1_RESULTS)/patched.odb

.PHONY: eco1-patch
