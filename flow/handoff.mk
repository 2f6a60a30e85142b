# Hand-off views

.PHONY: handoff handoff-check

HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(BUILD)/signoff/handoff
HANDOFF_RESULTS := $(SAVED_DIR)
HANDOFF_ODB := $(BUILD)/signoff-db/final.odb
HANDOFF_CONFIG := $(SIGNOFF_CONFIG)
HANDOFF_SOURCES := $(SOURCE_DIR)/applied

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PADS := 83

# cells, pads and SRAMs at each corner, as the layout reads them
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_IO_slow_1p08V_125C := slow_1p08V_3p0V_125C
HANDOFF_IO_typ_1p20V_25C := typ_1p2V_3p3V_25C
HANDOFF_IO_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C := fast_1p32V_m55C
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(HANDOFF_IO_$(1)).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_$(1)).lib)

HANDOFF_VIEWS := sibillini_chip.gds sibillini_chip.v sibillini_chip_lvs.v sibillini_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),sibillini_chip_$(corner).lib sibillini_chip_$(corner).spef) \
  func.sdc shift.sdc pad_list.csv ir_map.png em_map.png power_grid.txt lane_windows.txt

# see that every view is there and not empty, and that the pad list has a row for each pad
define handoff_check
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(1)/$$view || { echo "hand-off: $(1)/$$view is missing or empty"; exit 1; }; \
	done
	@rows=$$(tail -n +2 $(1)/pad_list.csv | grep -c .); \
	  if [ $$rows -ne $(HANDOFF_PADS) ]; then echo "hand-off: $(1)/pad_list.csv lists $$rows pads, $(HANDOFF_PADS) expected"; exit 1; fi
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views in $(1), $(HANDOFF_PADS) pads listed"
endef

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(call handoff_check,$(HANDOFF))
	@{ echo "commit $$(git describe --always --dirty)"; \
	   echo "final database $(HANDOFF_ODB) of $$(date -u -r $(HANDOFF_ODB) '+%Y-%m-%d %H:%M UTC')"; \
	   cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS); } > $(HANDOFF)/manifest.txt
	@cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS) | awk '{ printf "hand-off: %12d  %s\n", $$5, $$NF }'
	@echo
	@cat $(HANDOFF)/lane_windows.txt

HANDOFF_CHECK_DIR ?= $(HANDOFF)

handoff-check:
	$(call handoff_check,$(HANDOFF_CHECK_DIR))

# GDS and netlist as sign-off and the equivalence proof read them
$(HANDOFF)/sibillini_chip.gds: $(HANDOFF_RESULTS)/final.gds
	@mkdir -p $(@D)
	@echo "hand-off: GDS from $<"
	cp $< $@

$(HANDOFF)/sibillini_chip.v: $(HANDOFF_RESULTS)/final.v
	@mkdir -p $(@D)
	@echo "hand-off: netlist from $<"
	cp $< $@

# abstract with the bond pads as pins, and the netlist for LVS
$(HANDOFF)/sibillini_chip.lef $(HANDOFF)/sibillini_chip_lvs.v &: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "hand-off: abstract and LVS netlist from $(HANDOFF_ODB)"
	HANDOFF_DIR=$(HANDOFF) FINAL_ODB=$(HANDOFF_ODB) openroad -exit -no_init flow/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep "^hand-off:" $(HANDOFF_WORK)/abstract.log

# Sign-off's own parasitics, power and drop of the final layout. A failed run leaves no report,
# so that make runs it again. Release 1.1 simulates its patched copy of the sources for the power.
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_ODB) $(HANDOFF_CONFIG) $(HANDOFF_SOURCES)
	@echo "hand-off: sign-off parasitics, power and ir into $(HANDOFF_SIGNOFF)"
	signoff run $(HANDOFF_CONFIG) --only parasitics,power,ir --out $(HANDOFF_SIGNOFF) -j 4 || { rm -f $@; exit 1; }

$(HANDOFF)/sibillini_chip_%.spef: $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@echo "hand-off: $* parasitics from $(HANDOFF_SIGNOFF)"
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# The timing model counts the SDC's driving cell into every arc, and the board's driver is the
# model user's to set: write it from a copy of the functional SDC without set_driving_cell.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@if grep -n "set_driving_cell" $@; then echo "hand-off: $@ still sets a driving cell"; exit 1; fi

# one corner's timing model, in a session of its own
$(HANDOFF)/sibillini_chip_%.lib: $(HANDOFF)/sibillini_chip_%.spef $(HANDOFF_ODB) $(HANDOFF_WORK)/func_model.sdc flow/handoff.tcl
	@echo "hand-off: $* timing model"
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" FINAL_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$< \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_LIB=$@ openroad -exit -no_init flow/handoff.tcl \
	  > $(HANDOFF_WORK)/$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*.log; rm -f $@; exit 1; }
	@grep "^hand-off:" $(HANDOFF_WORK)/$*.log

# Lane bus windows of one corner, in a session of its own. The full functional SDC is read, so that
# the figures count from the lane_clk edge at the board, through the modelled driver, into 10 pF.
$(HANDOFF_WORK)/lane_windows_%.txt: $(HANDOFF)/sibillini_chip_%.spef $(HANDOFF_ODB) constraints/func.sdc flow/lane_windows.tcl
	@mkdir -p $(@D)
	@echo "hand-off: $* lane windows"
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" FINAL_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$< \
	  HANDOFF_SDC=constraints/func.sdc HANDOFF_WINDOWS=$@ openroad -exit -no_init flow/lane_windows.tcl \
	  > $(HANDOFF_WORK)/lane_windows_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lane_windows_$*.log; rm -f $@; exit 1; }
	@grep "^hand-off: $* lane windows" $(HANDOFF_WORK)/lane_windows_$*.log

# windows of every corner in one table
$(HANDOFF)/lane_windows.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lane_windows_$(corner).txt)
	@echo "hand-off: lane windows in $@"
	@{ echo "Sibillini-RTR lane bus windows, functional mode, from $(notdir $(HANDOFF_ODB)) and constraints/func.sdc"; \
	   echo; \
	   echo "Times are in ns from the rising lane_clk edge at the board, through the modelled board driver."; \
	   echo "Clock-to-out is into the 10 pF board load. Setup is the latest arrival before the capturing edge,"; \
	   echo "and hold the time after that edge for which the data must stay. Group pK_tx holds pK_tx_data[7:0]"; \
	   echo "and pK_tx_k, and group pK_rx holds pK_rx_data[7:0] and pK_rx_k."; \
	   echo; \
	   { echo "group corner pins clock_to_out_min clock_to_out_max setup_before_edge hold_after_edge"; cat $^; } | column -t; \
	} > $@

# constraints of each mode as sign-off reads them
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pads in ring order with their bond pad centres
$(HANDOFF)/pad_list.csv: $(HANDOFF_RESULTS)/final.def flow/pad_list.py
	@mkdir -p $(@D)
	python3 flow/pad_list.py $< $@ --pads $(HANDOFF_PADS) \
	  --lef $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef --lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef

# IR and EM maps at 1.25 times the workload, from the project's own check on that run
$(HANDOFF_WORK)/power_grid/summary.txt: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_RESULTS)/final.def
	@echo "hand-off: IR and EM maps from $(HANDOFF_SIGNOFF)"
	$(MAKE) --no-print-directory check-em SIGNOFF_RUN=$(HANDOFF_SIGNOFF) FINAL_DEF=$(HANDOFF_RESULTS)/final.def \
	  CHECKS_OUT=$(HANDOFF_WORK) || { rm -f $@; exit 1; }

$(HANDOFF)/ir_map.png $(HANDOFF)/em_map.png: $(HANDOFF)/%.png: $(HANDOFF_WORK)/power_grid/summary.txt
	cp $(<D)/$*.png $@

# power, window and rail currents beside the maps
$(HANDOFF)/power_grid.txt: $(HANDOFF_WORK)/power_grid/summary.txt $(HANDOFF_SIGNOFF)/report.json $(HANDOFF)/pad_list.csv
	@echo "hand-off: power grid figures in $@"
	python3 -c "$$HANDOFF_POWER_TEXT" $(HANDOFF_SIGNOFF)/report.json $< $(HANDOFF)/pad_list.csv \
	  $(HANDOFF_IO_slow_1p08V_125C) > $@ || { rm -f $@; exit 1; }
	@head -8 $@

# The core rails carry the core's power at 1.25 times over the workload corner's supply. Sign-off gives
# the pads' power apart and does not split it between their supplies, so the I/O rails get a bound.
define HANDOFF_POWER_TEXT
import collections, csv, json, re, sys
report = json.load(open(sys.argv[1]))
power = report["checks"]["power"]
total = next(item["text"] for item in power["items"] if item["name"] == "total")
window = next(re.search(r"from (\d+) to (\d+) ns of the run's (\d+)", note) for note in power["notes"] if "counted from" in note)
corner = re.search(r"corner \w*?(\d+)p(\d+)V", total)
supply = float(f"{corner[1]}.{corner[2]}")
io_corner = re.search(r"\d+p\d+V_(\d+)p(\d+)V", sys.argv[4])
io_supply = float(f"{io_corner[1]}.{io_corner[2]}")
pads = collections.Counter(row["function"] for row in csv.DictReader(open(sys.argv[3])))
figures = report["figures"]
pads_mw = figures["pad_power_mw"]
core_mw = figures["power_mw"] - pads_mw
print("Sibillini-RTR supply at the peak workload")
print()
print(f"workload power {figures['power_mw']:.2f} mW: core {core_mw:.2f} mW, pads {pads_mw:.2f} mW ({total})")
print(f"window {window[1]} to {window[2]} ns of the {window[3]} ns workload run")
for scale in (1.0, 1.25):
    current = scale * core_mw / supply
    print(f"VDD and VSS at {scale:g}x: {current:.1f} mA each at {supply} V, {current / pads['core supply']:.1f} mA a pad on average over {pads['core supply']} pads")
print(f"IOVDD and IOVSS at 1x: at most {pads_mw / io_supply:.1f} mA each over {pads['I/O supply']} pads, if all pad power came from the {io_supply} V I/O supply")
print()
print(open(sys.argv[2]).read(), end="")
endef
export HANDOFF_POWER_TEXT
