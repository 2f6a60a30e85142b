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
