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
	@echo "release $(ECO1_RELEASE) synthesis: $(ECO1_SOURCE) into $(ECO1_SYNTH_DIR)"
	@rm -f $@
	cd $(ECO1_SOURCE) && gatesyn $(abspath tools/synth.tcl) $(abspath $(ECO1_SYNTH_DIR)) $(abspath constraints/func.sdc) \
	  > $(abspath $(ECO1_SYNTH_DIR))/synth.log 2>&1 || { tail -40 $(abspath $(ECO1_SYNTH_DIR))/synth.log; exit 1; }
	@grep "FLOW-040" $(ECO1_SYNTH_DIR)/synth.log
	@cat $(ECO1_SYNTH_DIR)/cell_count.txt

eco1-synth: $(ECO1_NETLIST)

.PHONY: eco1-synth

# cone of the changed registers, from the patched netlist, less what the released layout computes
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_CONE := $(ECO1_RESULTS)/cone.tcl
ECO1_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/lef/$(sram).lef)

# Each ECO stage runs again when the content of one of its inputs changes, not its date: a stage's
# hash file lists its scripts and the results of the stage before it, and changes only with them.
$(ECO1_DIR)/cone-state/inputs.sha256: $(ECO1_NETLIST) $(ECO1_START).v
$(ECO1_DIR)/cone-state/inputs.sha256: STAGE_TOOLS = python3 --version
$(ECO1_DIR)/cone-state/inputs.sha256: STAGE_INPUTS = $(ECO1_NETLIST) $(ECO1_START).v flow/eco1_cone.py \
  $(ECO1_REGISTERS) $(ECO1_MATCH_LIBERTY) $(ECO1_LEFS)

$(ECO1_CONE): $(ECO1_DIR)/cone-state/inputs.sha256
	@mkdir -p $(@D)
	python3 flow/eco1_cone.py $(ECO1_NETLIST) --registers $(ECO1_REGISTERS) --lef $(ECO1_LEFS) \
	  --released $(ECO1_START).v --output $@ --summary $(ECO1_RESULTS)/size.txt \
	  $(if $(ECO1_MATCH_LIBERTY),--liberty $(ECO1_MATCH_LIBERTY))

eco1-cone: $(ECO1_CONE)

.PHONY: eco1-cone

# copy the cones into the released final layout, place and route them
ECO1_PATCH_INPUTS := flow/eco1_patch.tcl flow/eco1_route.tcl flow/write_guides.tcl flow/fastroute.tcl flow/routing.mk \
  tools/eco1.mk

$(ECO1_DIR)/patch-state/inputs.sha256: $(ECO1_CONE) $(ECO1_START).odb $(ECO1_GUIDE_DB)
$(ECO1_DIR)/patch-state/inputs.sha256: STAGE_TOOLS = laypnr --version
$(ECO1_DIR)/patch-state/inputs.sha256: STAGE_INPUTS = $(ECO1_PATCH_INPUTS) $(ECO1_CONE) $(ECO1_START).odb $(ECO1_GUIDE_DB)

$(ECO1_RESULTS)/patched.odb: $(ECO1_DIR)/patch-state/inputs.sha256
	@echo "functional ECO: $(ECO1_START).odb into $(ECO1_RESULTS)"
	rm -f $@ $(ECO1_RESULTS)/patched-failed.odb
	$(if $(ECO1_GUIDE_DB),STAGE_ODB=$(ECO1_GUIDE_DB) GUIDE_FILE=$(ECO1_RESULTS)/start.guide \
	  laypnr -exit flow/write_guides.tcl > $(ECO1_RESULTS)/start_guides.log 2>&1 || { tail -20 $(ECO1_RESULTS)/start_guides.log; exit 1; })
	NUM_CORES=8 PLATFORM_DIR=$(ECO_PLATFORM_DIR) SLOW_LIB_FILES="$(strip $(ECO_SLOW_LIB_FILES))" \
	  MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
	  DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO1_INPUT=$(ECO1_START).odb ECO1_CONE=$(ECO1_CONE) ECO1_PREFIX=$(ECO1_PREFIX) ECO1_GUIDES=$(if $(ECO1_GUIDE_DB),$(ECO1_RESULTS)/start.guide) \
	  ECO1_OUTPUT=$@ ECO1_REPORT=$(ECO1_RESULTS)/patched.rpt \
	  laypnr -exit flow/eco1_patch.tcl > $(ECO1_RESULTS)/patched.log 2>&1 || { tail -40 $(ECO1_RESULTS)/patched.log; exit 1; }
	@cat $(ECO1_RESULTS)/patched.rpt

eco1-patch: $(ECO1_RESULTS)/patched.odb

.PHONY: eco1-patch

# Repair setup, hold, slew and antennas on the patched layout with the released timing ECO, every
# released cell held: only the cones' cells and the buffers that repair adds are sized or placed.
# The sub-make sets ECO_FREE_CELLS, which leaves this rule out there. Setup is repaired to 0.4 ns:
# sign-off times the slow corner at 1.12 times the extraction's capacitance, and on the new counter
# paths it read 0.32 ns less than the layout session's extraction (runs 022 and 023).
# The repair keeps release 1.0's rule, which goes by the patched layout's date; the patch stage
# rewrites that layout only when its inputs' content changes.
ECO1_REPAIRED := $(ECO1_RESULTS)/eco.odb
ECO1_SETUP_SLACK_MARGIN := 0.4

ifndef ECO_FREE_CELLS
$(ECO1_REPAIRED): $(ECO1_RESULTS)/patched.odb FORCE
	$(MAKE) --no-print-directory $@ ECO_ROUTED=$(ECO1_RESULTS)/patched.odb ECO_DIR=$(ECO1_RESULTS) \
	  ECO_STATE=$(ECO1_DIR)/eco-state ECO_FREE_CELLS='$(ECO1_PREFIX)*' ECO_SETUP_SLACK_MARGIN=$(ECO1_SETUP_SLACK_MARGIN)
endif

eco1-repair: $(ECO1_REPAIRED)

# Held routing. The router re-wires released nets beside new wires although none of their pins
# changed (482 such nets in run 023). This stage routes the nets that the ECO added or changed once
# more, in a scratch session in which every other net keeps its released wiring as special wiring.
# Where the router's markers name a held net (its released wire crosses a new cell's pin, say),
# that net is routed too in the next round; where they name none, the held nets within a micron of
# a marker are. The spliced layout is checked and timed again as a whole.
ECO1_HOLD_DIR := $(ECO1_RESULTS)/hold
ECO1_HELD := $(ECO1_RESULTS)/held.odb
ECO1_HOLD_ROUNDS := 8
ECO1_HOLD_LEFS := $(ECO_PLATFORM_DIR)/lef/sg13g2_tech.lef $(ECO1_LEFS) $(ECO_PLATFORM_DIR)/lef/bondpad_70x70.lef
ECO1_HOLD_ENV = NUM_CORES=8 PLATFORM_DIR=$(ECO_PLATFORM_DIR) ECO1_HOLD_LEFS="$(strip $(ECO1_HOLD_LEFS))" \
  MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
  DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ROUNDS)
ECO1_HOLD_SPLICE_ARGS = --start $(ECO1_START).def --base $(ECO1_RESULTS)/eco.def --held $(ECO1_HOLD_DIR)/held.txt

$(ECO1_DIR)/hold-state/inputs.sha256: $(ECO1_REPAIRED) $(ECO1_START).def
$(ECO1_DIR)/hold-state/inputs.sha256: STAGE_TOOLS = laypnr --version
$(ECO1_DIR)/hold-state/inputs.sha256: STAGE_INPUTS = flow/eco1_hold.py flow/eco1_hold_route.tcl flow/eco1_hold_db.tcl \
  flow/eco1_route.tcl flow/eco_timing.tcl flow/fastroute.tcl flow/routing.mk constraints/func.sdc constraints/shift.sdc \
  tools/eco1.mk $(ECO1_RESULTS)/eco.def $(ECO1_START).def

$(ECO1_HELD): $(ECO1_DIR)/hold-state/inputs.sha256
	@echo "held routing: $(ECO1_RESULTS)/eco.def into $(ECO1_HOLD_DIR)"
	rm -rf $@ $(ECO1_HOLD_DIR) && mkdir -p $(ECO1_HOLD_DIR) && : > $(ECO1_HOLD_DIR)/free.txt
	for round in $$(seq 1 $(ECO1_HOLD_ROUNDS)); do \
	  python3 flow/eco1_hold.py scratch $(ECO1_HOLD_SPLICE_ARGS) --free $(ECO1_HOLD_DIR)/free.txt \
	    --output $(ECO1_HOLD_DIR)/scratch.def --summary $(ECO1_HOLD_DIR)/summary.txt \
	    --spacing $(ECO1_HOLD_DIR)/spacing.txt > /dev/null || exit 1; \
	  $(ECO1_HOLD_ENV) ECO1_HOLD_INPUT=$(ECO1_HOLD_DIR)/scratch.def ECO1_HOLD_NETS=$(ECO1_HOLD_DIR)/held.txt \
	    ECO1_HOLD_SPACING=$(ECO1_HOLD_DIR)/spacing.txt \
	    ECO1_HOLD_OUTPUT=$(ECO1_HOLD_DIR)/routed.def ECO1_HOLD_REPORT=$(ECO1_HOLD_DIR)/route.rpt \
	    laypnr -exit flow/eco1_hold_route.tcl > $(ECO1_HOLD_DIR)/route-$$round.log 2>&1 \
	    || { tail -40 $(ECO1_HOLD_DIR)/route-$$round.log; exit 1; }; \
	  echo "round $$round: $$(grep "^router markers" $(ECO1_HOLD_DIR)/route.rpt)"; \
	  grep -q "^router markers *0$$" $(ECO1_HOLD_DIR)/route.rpt && break; \
	  python3 flow/eco1_hold.py free --start $(ECO1_START).def --markers $(ECO1_HOLD_DIR)/hold_markers.rpt \
	    --held $(ECO1_HOLD_DIR)/held.txt --free $(ECO1_HOLD_DIR)/free.txt || exit 1; \
	done
	cat $(ECO1_HOLD_DIR)/summary.txt
	python3 flow/eco1_hold.py splice $(ECO1_HOLD_SPLICE_ARGS) --routed $(ECO1_HOLD_DIR)/routed.def \
	  --report $(ECO1_HOLD_DIR)/route.rpt --output $(ECO1_HOLD_DIR)/spliced.def
	$(ECO1_HOLD_ENV) SLOW_LIB_FILES="$(strip $(ECO_SLOW_LIB_FILES))" FAST_LIB_FILES="$(strip $(ECO_FAST_LIB_FILES))" \
	  ECO_MODES="$(ECO_MODES)" ECO_EXTRACTION_RULES=$(ECO_EXTRACTION_RULES) \
	  ECO1_HOLD_INPUT=$(ECO1_HOLD_DIR)/spliced.def ECO1_HOLD_OUTPUT=$@.new ECO1_HOLD_REPORT=$(ECO1_RESULTS)/held.rpt \
	  laypnr -exit flow/eco1_hold_db.tcl > $(ECO1_RESULTS)/held.log 2>&1 || { tail -40 $(ECO1_RESULTS)/held.log; exit 1; }
	mv $@.new $@
	@cat $(ECO1_RESULTS)/held.rpt

eco1-hold: $(ECO1_HELD)

# Final database, fill and report of the held routing's layout, in a flow work folder of its own.
# The route constraints are the released layout's. That layout was read from DEF and has no global
# routes, so the report extracts its wires; its own drop analysis is left to the project's IR check.
ECO1_WORK := $(ECO1_DIR)/work
ECO1_STAGES := $(ECO1_WORK)/results/ihp-sg13g2/sibillini/base
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO1_WORK)) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=8 \
  -o $(abspath $(ECO1_STAGES))/1_2_yosys.v \
  -o $(abspath $(ECO1_STAGES))/1_2_yosys.sdc

$(ECO1_DIR)/final-state/inputs.sha256: $(ECO1_HELD)
$(ECO1_DIR)/final-state/inputs.sha256: STAGE_TOOLS = laypnr --version
$(ECO1_DIR)/final-state/inputs.sha256: STAGE_INPUTS = $(ECO1_HELD) $(FLOW_STAGES)/5_route.sdc flow/config.mk \
  flow/write_def.tcl tools/eco1.mk

$(ECO1_RESULTS)/final.odb: $(ECO1_DIR)/final-state/inputs.sha256
	@echo "release $(ECO1_RELEASE) final: $(ECO1_STAGES)"
	rm -rf $(ECO1_STAGES) && mkdir -p $(ECO1_STAGES)
	cp $(ECO1_HELD) $(ECO1_STAGES)/5_route.odb
	cp $(FLOW_STAGES)/5_route.sdc $(ECO1_STAGES)/5_route.sdc
	$(ECO1_ORFS) RCX_RULES=$(ECO_EXTRACTION_RULES) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO1_STAGES)/6_final.odb $@.new
	STAGE_ODB=$@.new STAGE_DEF=$(ECO1_RESULTS)/final.def STAGE_VERILOG=$(ECO1_RESULTS)/final.v \
	  laypnr -exit flow/write_def.tcl > $(ECO1_RESULTS)/final.write.log 2>&1 || { tail -20 $(ECO1_RESULTS)/final.write.log; exit 1; }
	mv $@.new $@

$(ECO1_RESULTS)/final.def $(ECO1_RESULTS)/final.v: $(ECO1_RESULTS)/final.odb

ECO1_DIE_SIZE = $(word 4,$(shell grep -m1 "^DIEAREA" $(ECO1_RESULTS)/final.def | tr -d '()'))

# GDS of the release, merged, sealed and filled as release 1.0's
$(ECO1_DIR)/gds-state/inputs.sha256: $(ECO1_RESULTS)/final.odb $(FLOW_DIR)/gds/inputs.sha256
$(ECO1_DIR)/gds-state/inputs.sha256: STAGE_TOOLS = klayout -v
$(ECO1_DIR)/gds-state/inputs.sha256: STAGE_INPUTS = $(ECO1_RESULTS)/final.odb $(ECO1_RESULTS)/final.def \
  $(FLOW_DIR)/gds/inputs.sha256 tools/eco1.mk

$(ECO1_RESULTS)/final.gds: $(ECO1_DIR)/gds-state/inputs.sha256
	@echo "release $(ECO1_RELEASE) GDS: $(ECO1_STAGES)"
	$(ECO1_ORFS) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(( $(ECO1_DIE_SIZE) / 1000 )) -rd height=$$(( $(ECO1_DIE_SIZE) / 1000 )) \
	  -rd input=$(ECO1_STAGES)/6_final.gds -rd output=$(ECO1_RESULTS)/sealed.gds > $(ECO1_RESULTS)/sealring.log 2>&1 || { tail -20 $(ECO1_RESULTS)/sealring.log; exit 1; }
	python3 flow/metal_fill.py --input $(ECO1_RESULTS)/sealed.gds --def $(ECO1_RESULTS)/final.def \
	  --output $@ > $(ECO1_RESULTS)/metal_fill.log 2>&1 || { tail -20 $(ECO1_RESULTS)/metal_fill.log; exit 1; }
	@tail -12 $(ECO1_RESULTS)/metal_fill.log

eco1-gds: $(ECO1_RESULTS)/final.gds

.PHONY: eco1-repair eco1-hold eco1-gds
