# Synthesis, equivalence and early sign-off rules

.PHONY: FORCE
FORCE:

.SECONDEXPANSION:

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# list the release's RTL with the package first
RTL_PACKAGE := rtl/sibillini_pkg.sv
RTL_FILES := $(addprefix $(SOURCE_DIR)/,$(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv))))

SYNTH_DIR := $(BUILD)/release/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sibillini_chip.v
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(SLOW_LIBS)

# The hash file changes only when an input's content or the tool changes, so a checkout that only
# touches dates redoes nothing.
%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(STAGE_TOOLS); sha256sum $(STAGE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

$(SYNTH_DIR)/inputs.sha256: $(SOURCE_DIR)/applied
$(SYNTH_DIR)/inputs.sha256: STAGE_TOOLS = gatesyn --version
$(SYNTH_DIR)/inputs.sha256: STAGE_INPUTS = $(SYNTH_INPUTS)

# synthesize the flat chip at the slow corner, from the source copy's folder
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "release $(RELEASE) synthesis: $(SOURCE_DIR) into $(SYNTH_DIR)"
	@rm -f $@
	cd $(SOURCE_DIR) && gatesyn $(abspath tools/synth.tcl) $(abspath $(SYNTH_DIR)) $(abspath constraints/func.sdc) \
	  > $(abspath $(SYNTH_DIR))/synth.log 2>&1 || { tail -40 $(abspath $(SYNTH_DIR))/synth.log; exit 1; }
	@grep "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_count.txt

synth: $(SYNTH_NETLIST)

# The layout sets EQCHECK_NETLIST to its placed or routed netlist; the hints of synthesis serve both.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NAME = $(basename $(notdir $(EQCHECK_NETLIST)))
EQCHECK_DIR = $(BUILD)/eqcheck/$(EQCHECK_NAME)
EQCHECK_WALL_S ?= 600

# The checker compares pads as boxes, so a constant on the scan_enable or test_mode pin stops at the pad
# and the scan flops' SCE pins stay free. These two pads are read as their library function (p2c follows
# pad) in the reference, the netlist and every synthesis stage alike, and all other pads stay boxes.
EQCHECK_HELD_PADS := u_pad_scan_enable u_pad_test_mode
EQCHECK_PAD_MODEL := tools/held_pad.v
empty :=
space := $(empty) $(empty)
EQCHECK_PAD_PATTERN := ^( *)sg13g2_IOPadIn( +($(subst $(space),|,$(EQCHECK_HELD_PADS))) )

.PRECIOUS: %/inputs.sha256 $(BUILD)/eqcheck/%/passed

$(BUILD)/eqcheck/%/inputs.sha256: STAGE_TOOLS = gatesyn --version; eqcheck --version
$(BUILD)/eqcheck/%/inputs.sha256: STAGE_INPUTS = $(RTL_FILES) $(EQCHECK_NETLIST) $(SYNTH_DIR)/stages/ladder.txt $(SLOW_LIBS) tools/tools.mk $(EQCHECK_PAD_MODEL)

# Prove the netlist against the RTL, functional mode, both clocks. The reference names array bits over
# the whole array, as synthesis does, so that registers pair by name.
$(BUILD)/eqcheck/%/passed: $(BUILD)/eqcheck/%/inputs.sha256 $(SYNTH_NETLIST) $$(EQCHECK_NETLIST) $(EQCHECK_PAD_MODEL)
	@echo "equivalence: $(EQCHECK_NETLIST) against the RTL"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	gatesyn ref --top sibillini_chip --names flat $(addprefix --lib ,$(SLOW_LIBS)) -o $(@D)/in/reference.v --findings $(@D)/in/reference.findings $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	cp $(EQCHECK_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	cp $(EQCHECK_PAD_MODEL) $(@D)/in/held_pad.v
	@for file in $(@D)/in/reference.v $(@D)/in/netlist.v $(@D)/in/stages/*.v; do \
	  sed -i -E 's/$(EQCHECK_PAD_PATTERN)/\1held_pad_in\2/' $$file; \
	  count=$$(grep -c -E '^ *held_pad_in +($(subst $(space),|,$(EQCHECK_HELD_PADS))) ' $$file); \
	  if [ $$count -ne $(words $(EQCHECK_HELD_PADS)) ]; then echo "equivalence: $$file holds $$count of the pads $(EQCHECK_HELD_PADS)"; exit 1; fi; \
	done
	@for file in $(@D)/in/stages/*.v; do cat $(EQCHECK_PAD_MODEL) >> $$file; done
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes', 'in/held_pad.v']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes', 'in/held_pad.v']"; \
	   echo "verilog_design1_top: 'sibillini_chip'"; \
	   echo "verilog_design2_top: 'sibillini_chip'"; \
	   echo "liberty_files:"; \
	   for lib in $(SLOW_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [core_clk, lane_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_enable: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 8"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	cd $(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed: exit $$status (only 0 passes)"; exit 1; fi
	@touch $@

equivalence: $$(EQCHECK_DIR)/passed

# The layout sets PLACED_DEF; before a placement exists the synthesized netlist is judged.
PLACED_DEF ?= $(BUILD)/release/flow/results/placed.def
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

# hold the constraints of every mode to the limits before routing
early: $$(EARLY_INPUT)
	@echo "early sign-off on $(EARLY_INPUT)"
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# router alone in the simulator, one word per cycle per crossbar output
ROUTER_FILES := $(addprefix $(SOURCE_DIR)/rtl/,sibillini_pkg.sv router.sv router_input.sv router_output.sv round_robin_arbiter.sv clock_gate.sv)
ROUTER_BURST_DIR := $(BUILD)/unit/router_burst

test-router-burst: $(SOURCE_DIR)/applied
	@mkdir -p $(ROUTER_BURST_DIR)
	printf "%s\n" $(abspath $(ROUTER_FILES) tests/unit/router_burst_tb.sv) $(CELL_MODELS) > $(ROUTER_BURST_DIR)/files.f
	poppy sim -f $(ROUTER_BURST_DIR)/files.f --top router_burst_tb --threads 4 | tee $(ROUTER_BURST_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -qx "BENCH PASS" $(ROUTER_BURST_DIR)/run.log
	@! grep -q "BENCH FAIL" $(ROUTER_BURST_DIR)/run.log

# clock gate wrapper with the kit's cell model, and a wrapper whose test enable is left open, which must fail
CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
CLOCK_GATE_DIR := $(BUILD)/unit/clock_gate
clock_gate_list = printf "%s\n" $(abspath $(1) tests/unit/clock_gate_tb.sv) $(CELL_MODELS) > $(CLOCK_GATE_DIR)/$(2).f
clock_gate_sim = poppy sim -f $(CLOCK_GATE_DIR)/$(1).f --top clock_gate_tb

test-clock-gate: $(SOURCE_DIR)/applied
	@mkdir -p $(CLOCK_GATE_DIR)
	$(call clock_gate_list,$(SOURCE_DIR)/rtl/clock_gate.sv,good)
	$(call clock_gate_sim,good) | tee $(CLOCK_GATE_DIR)/good.log; test $${PIPESTATUS[0]} -eq 0
	@grep -qx "BENCH PASS" $(CLOCK_GATE_DIR)/good.log
	$(call clock_gate_list,tests/cases/clock_gate/clock_gate_no_test_enable.sv,bad)
	$(EXPECT_FAIL) "FAIL test enable" $(call clock_gate_sim,bad)

# router alone on the release source, and a copy with the spill entry load of mutant 102, which must fail
ROUTER_SPILL_DIR := $(BUILD)/unit/router_spill
ROUTER_SPILL_FILES = $(addprefix $(SOURCE_DIR)/rtl/,sibillini_pkg.sv router.sv router_output.sv round_robin_arbiter.sv clock_gate.sv)
router_spill_list = printf "%s\n" $(abspath $(ROUTER_SPILL_FILES) $(1) tests/unit/router_spill_tb.sv) $(CELL_MODELS) > $(ROUTER_SPILL_DIR)/$(2).f
router_spill_sim = poppy sim -f $(ROUTER_SPILL_DIR)/$(1).f --top router_spill_tb --threads 3

test-router-spill: $(SOURCE_DIR)/applied
	@mkdir -p $(ROUTER_SPILL_DIR)
	$(call router_spill_list,$(SOURCE_DIR)/rtl/router_input.sv,good)
	$(call router_spill_sim,good) | tee $(ROUTER_SPILL_DIR)/good.log; test $${PIPESTATUS[0]} -eq 0
	@grep -qx "BENCH PASS" $(ROUTER_SPILL_DIR)/good.log
	@! grep -q "BENCH FAIL" $(ROUTER_SPILL_DIR)/good.log
	sed -f tests/cases/router_spill/mutant_102.sed $(SOURCE_DIR)/rtl/router_input.sv > $(ROUTER_SPILL_DIR)/router_input.sv
	@! cmp -s $(SOURCE_DIR)/rtl/router_input.sv $(ROUTER_SPILL_DIR)/router_input.sv
	$(call router_spill_list,$(ROUTER_SPILL_DIR)/router_input.sv,mutant)
	$(EXPECT_FAIL) "BENCH FAIL" $(call router_spill_sim,mutant)
