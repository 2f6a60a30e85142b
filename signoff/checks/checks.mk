# Project sign-off checks

.PHONY: checks-always check-drc-windows check-own-tests-drc-windows check-em check-trunk check-clock-spacing check-clocks check-tmr check-clock-gates check-own-tests-clock-gates check-own-tests check-own-tests-em check-own-tests-trunk check-own-tests-clock-spacing check-own-tests-clocks check-own-tests-tmr check-python-packages

CHECKS_DIR := signoff/checks
CHECKS_OUT ?= $(BUILD)/checks
CASES := tests/cases
EXPECT_FAIL := tests/expect_fail.sh
SIGNOFF_RUN ?= $(BUILD)/signoff/sibillini-2.1
FINAL_DEF ?= $(BUILD)/release/flow/results/final.def
FINAL_NETLIST ?= $(BUILD)/release/flow/results/final.v
TMR_RTL ?= $(SOURCE_DIR)/rtl
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# install the plotting package
check-python-packages:
	@python3 -c "import matplotlib" 2>/dev/null || python3 -m pip install --quiet matplotlib

# judge supply IR drop and EM at 1.25 times the workload
check-em: check-python-packages
	python3 $(CHECKS_DIR)/power_grid_em.py $(SIGNOFF_RUN) --def $(FINAL_DEF) --out $(CHECKS_OUT)/power_grid

# judge the core_clk trunk width and current
check-trunk:
	python3 $(CHECKS_DIR)/clock_trunk.py $(FINAL_DEF) --spef $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef --sdc constraints/func.sdc

# judge the spacing of the wires drawn with a non-default rule
check-clock-spacing:
	python3 $(CHECKS_DIR)/clock_spacing.py $(FINAL_DEF)

# the kit's full rules in windows of the GDS where pads, rings, straps, seal ring and fill meet, and the
# space beside wide TopMetal2 lines on the whole die
FINAL_GDS ?= $(BUILD)/release/flow/results/final.gds
check-drc-windows:
	python3 $(CHECKS_DIR)/drc_windows.py $(FINAL_GDS) --out $(CHECKS_OUT)/drc_windows --workers 8

DRC_CASES := $(CASES)/drc_windows
DRC_CASE_OUT := $(CHECKS_OUT)/cases/drc_windows
drc_case = python3 $(CHECKS_DIR)/drc_windows.py $(DRC_CASE_OUT)/$(1).gds --top case_chip --out $(DRC_CASE_OUT)/$(1) --workers 4

check-own-tests-drc-windows:
	@mkdir -p $(DRC_CASE_OUT)
	for fault in topvia2_wide topmetal1_wide gatpoly_flush topmetal2_close; do \
	  python3 $(DRC_CASES)/make_case.py $$fault $(DRC_CASE_OUT)/$$fault.gds || exit 1; done
	$(EXPECT_FAIL) "FAIL: supply_00: TV2.a" $(call drc_case,topvia2_wide)
	$(EXPECT_FAIL) "FAIL: supply_00: Slt.c.TM1" $(call drc_case,topmetal1_wide)
	$(EXPECT_FAIL) "FAIL: supply_00: GFil.j" $(call drc_case,gatpoly_flush)
	$(EXPECT_FAIL) "FAIL: whole die, wide_space.drc: TM2.bR" $(call drc_case,topmetal2_close)
	$(EXPECT_FAIL) "FAIL: missing input" $(call drc_case,absent)

# judge the triplicated registers
check-tmr:
	python3 $(CHECKS_DIR)/tmr_copies.py $(FINAL_NETLIST) --rtl $(TMR_RTL) --out $(CHECKS_OUT)/tmr_copies.txt

# judge the clock gates' test enables and the registers behind them
check-clock-gates:
	python3 $(CHECKS_DIR)/clock_gates.py $(FINAL_NETLIST) --out $(CHECKS_OUT)/clock_gates.txt --registers $(CHECKS_OUT)/clock_gate_registers.tsv

GATE_CASES := $(CASES)/clock_gates
gates_check = python3 $(CHECKS_DIR)/clock_gates.py $(GATE_CASES)/$(1).v --out $(CHECKS_OUT)/cases/clock_gates/$(1).txt

check-own-tests-clock-gates:
	$(call gates_check,good)
	$(EXPECT_FAIL) "triplicated copy or synchronizer stage behind gate" $(call gates_check,copy_gated)
	$(EXPECT_FAIL) "test enable SCE on tie_low is not u_pad_scan_enable" $(call gates_check,test_enable_tied)
	$(EXPECT_FAIL) "missing netlist" $(call gates_check,absent)

check-own-tests: check-own-tests-clock-gates

# report clocks for each mode and corner, one corner a session
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_MODES := func shift
IO_CORNER_slow_1p08V_125C := slow_1p08V_3p0V_125C
IO_CORNER_typ_1p20V_25C := typ_1p2V_3p3V_25C
IO_CORNER_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
SRAM_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CLOCK_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
              $(PLATFORM_LEF)/bondpad_70x70.lef $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
clock_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(IO_CORNER_$(1)).lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
CLOCK_PORTS := 1 p1_rx_* p1_tx_* 2 p2_rx_* p2_tx_* 3 p3_rx_* p3_tx_*
# Repair and the trees may add up to 8 points to the 53% of the outline, as the floorplan check allows.
UTILIZATION_LIMIT := 61.0
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_OUT)/clocks/$(mode)_$(corner).log))

report_mode = $(firstword $(subst _, ,$(1)))
report_corner = $(patsubst $(call report_mode,$(1))_%,%,$(1))

$(CHECKS_OUT)/clocks/%.log: checks-always
	@mkdir -p $(@D)
	@echo "clock report: mode $(call report_mode,$*), corner $(call report_corner,$*)"
	@CLOCK_REPORT_MODE=$(call report_mode,$*) CLOCK_REPORT_CORNER=$(call report_corner,$*) \
	CLOCK_REPORT_ROLE=$(firstword $(subst _, ,$(call report_corner,$*))) \
	CLOCK_REPORT_DEF=$(FINAL_DEF) CLOCK_REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(call report_corner,$*).spef \
	CLOCK_REPORT_SDC=constraints/$(call report_mode,$*).sdc CLOCK_REPORT_LANE_CLOCK=lane_clk CLOCK_REPORT_LANE_LIMIT_NS=3.0 CLOCK_REPORT_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	CLOCK_REPORT_PORTS="$(CLOCK_PORTS)" CLOCK_REPORT_LEFS="$(CLOCK_LEFS)" CLOCK_REPORT_LIBS="$(call clock_libs,$(call report_corner,$*))" \
	openroad -exit -no_init -threads 4 $(CHECKS_DIR)/clock_report.tcl > $@.new 2>&1; status=$$?; \
	grep "clock_report:" $@.new; mv $@.new $@; exit $$status

checks-always:

check-clocks: $(CLOCK_REPORTS)

# see each check fail on its bad inputs
check-own-tests: check-own-tests-em check-own-tests-trunk check-own-tests-clock-spacing check-own-tests-clocks check-own-tests-tmr check-own-tests-drc-windows
	@echo "own check tests: every check failed on its bad inputs"

GRID_CASES := $(CASES)/power_grid
grid_check = python3 $(CHECKS_DIR)/power_grid_em.py $(GRID_CASES)/$(1) --def $(GRID_CASES)/chip.def --out $(CHECKS_OUT)/cases/power_grid/$(1)

check-own-tests-em: check-python-packages
	$(call grid_check,good)
	$(EXPECT_FAIL) "segments over 35.0% of the DC limit" $(call grid_check,em_over)
	$(EXPECT_FAIL) "IR drop 2.315% over 2.0%" $(call grid_check,ir_over)
	$(EXPECT_FAIL) "missing input" $(call grid_check,missing_file)
	$(EXPECT_FAIL) "is not a number" $(call grid_check,bad_line)
	$(EXPECT_FAIL) "no TopMetal1 shape of VDD" $(call grid_check,no_shape)
	$(EXPECT_FAIL) "fed at its pads only" $(call grid_check,not_at_pads)
	$(EXPECT_FAIL) "lies outside the rail" $(call grid_check,wrong_supply)

TRUNK_CASES := $(CASES)/clock_trunk
trunk_check = python3 $(CHECKS_DIR)/clock_trunk.py $(TRUNK_CASES)/$(1).def --spef $(TRUNK_CASES)/$(2).spef --sdc constraints/func.sdc

check-own-tests-trunk:
	$(call trunk_check,double_width,light)
	$(EXPECT_FAIL) "under 2 times the minimum" $(call trunk_check,single_width,light)
	$(EXPECT_FAIL) "tapered to the default width" $(call trunk_check,tapered,light)
	$(EXPECT_FAIL) "has no non-default rule" $(call trunk_check,no_rule,light)
	$(EXPECT_FAIL) "of the DC limit, over 35.0%" $(call trunk_check,double_width,heavy)
	$(EXPECT_FAIL) "no \*D_NET for core_clk_core" $(call trunk_check,double_width,no_net)

SPACING_CASES := $(CASES)/clock_spacing
spacing_check = python3 $(CHECKS_DIR)/clock_spacing.py $(SPACING_CASES)/$(1).def

check-own-tests-clock-spacing:
	$(call spacing_check,good)
	$(EXPECT_FAIL) "closer than the rule's spacing" $(call spacing_check,close)
	$(EXPECT_FAIL) "has no NONDEFAULTRULES section" $(call spacing_check,no_rule)
	$(EXPECT_FAIL) "'WIGGLE ( \* 50000 )' on Metal4" $(call spacing_check,unparsed)
	$(EXPECT_FAIL) "missing input" $(call spacing_check,absent)

CLOCK_CASES := $(CASES)/clock_report
clock_case = env CLOCK_REPORT_MODE=case CLOCK_REPORT_CORNER=slow_1p08V_125C CLOCK_REPORT_ROLE=slow \
	CLOCK_REPORT_DEF=$(CLOCK_CASES)/port_side.def CLOCK_REPORT_SPEF=$(CLOCK_CASES)/$(2) CLOCK_REPORT_SDC=$(CLOCK_CASES)/$(1).sdc \
	CLOCK_REPORT_LANE_CLOCK=lane_clk CLOCK_REPORT_LANE_LIMIT_NS=3.0 CLOCK_REPORT_PORTS="1 p1_rx_* p1_tx_*" \
	CLOCK_REPORT_UTILIZATION_LIMIT=$(3) \
	CLOCK_REPORT_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef" \
	CLOCK_REPORT_LIBS="$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	openroad -exit -no_init -threads 4 $(CHECKS_DIR)/clock_report.tcl

check-own-tests-clocks:
	@mkdir -p $(CHECKS_OUT)/cases
	$(call clock_case,plain,port_side.spef,$(UTILIZATION_LIMIT)) > $(CHECKS_OUT)/cases/clock_report_plain.log 2>&1 || { tail -20 $(CHECKS_OUT)/cases/clock_report_plain.log; exit 1; }
	@grep "clock_report:" $(CHECKS_OUT)/cases/clock_report_plain.log
	$(EXPECT_FAIL) "clock-tree pins over the slew limit" $(call clock_case,tight_slew,port_side.spef,$(UTILIZATION_LIMIT))
	$(EXPECT_FAIL) "lane_clk insertion 3.5.. ns over 3.0 ns" $(call clock_case,slow_tree,port_side.spef,$(UTILIZATION_LIMIT))
	$(EXPECT_FAIL) "missing input" $(call clock_case,plain,absent.spef,$(UTILIZATION_LIMIT))
	$(EXPECT_FAIL) "core utilization .* over 0.0%" $(call clock_case,plain,port_side.spef,0.0)

TMR_CASES := $(CASES)/tmr
tmr_check = python3 $(CHECKS_DIR)/tmr_copies.py $(TMR_CASES)/$(1).v --rtl $(TMR_CASES)/rtl --out $(CHECKS_OUT)/cases/tmr/$(1).txt

check-own-tests-tmr:
	$(call tmr_check,complete)
	$(EXPECT_FAIL) "copies a,b only" $(call tmr_check,merged_copy)
	$(EXPECT_FAIL) "copies 0,1 only" $(call tmr_check,merged_block)
	$(EXPECT_FAIL) "missing netlist" $(call tmr_check,absent)
