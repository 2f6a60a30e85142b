# Scan stitching and shift checks

.PHONY: scan-stitch check-scan check-own-tests-scan

SCAN_DIR := $(BUILD)/scan
SCAN_CASES := tests/cases/scan_shift
STITCH_INPUT ?= $(BUILD)/release/flow/results/global_placed.def
STITCHED_NETLIST := $(SCAN_DIR)/stitched.v

# The final netlist is judged once it exists, then the flow's placed netlist once the flow
# stitches, and otherwise a stitched copy of the saved global placement.
ifndef SCAN_NETLIST
SCAN_NETLIST := $(firstword $(wildcard $(FINAL_NETLIST)) \
  $(shell grep -l -m 1 "scan_out_p1_0" $(BUILD)/release/flow/results/placed.v 2>/dev/null) $(STITCHED_NETLIST))
endif
SCAN_NEEDS := $(filter $(STITCHED_NETLIST),$(SCAN_NETLIST))
SCAN_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
scan_shift = python3 $(CHECKS_DIR)/scan_shift.py $(1) --liberty $(SCAN_LIBS) --out $(2) --jobs 8

# stitch a saved global placement outside the flow, as its hook does
$(STITCHED_NETLIST): $(STITCH_INPUT) flow/scan_stitch.tcl $(CHECKS_DIR)/scan_stitch_saved.tcl
	@mkdir -p $(SCAN_DIR)
	STITCH_LEFS="$(LAYOUT_LEFS)" STITCH_DEF=$(STITCH_INPUT) STITCH_SCRIPT=flow/scan_stitch.tcl \
	  STITCH_OUT_DEF=$(SCAN_DIR)/stitched.def STITCH_OUT_VERILOG=$@.new \
	  openroad -no_init -threads 4 -exit $(CHECKS_DIR)/scan_stitch_saved.tcl > $(SCAN_DIR)/stitch.log 2>&1 || { tail -20 $(SCAN_DIR)/stitch.log; exit 1; }
	@grep -E "FLW-002[58]" $(SCAN_DIR)/stitch.log
	@mv $@.new $@

scan-stitch: $(STITCHED_NETLIST)

# shift random bits through every chain of the final netlist, or the stitched one before it
check-scan: $(SCAN_NEEDS)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_OUT)/scan/$(basename $(notdir $(SCAN_NETLIST))))

# see the check fail on a netlist with one chain link cut, and on one with an inverted scan output
check-own-tests-scan: $(SCAN_NEEDS)
	@mkdir -p $(CHECKS_OUT)/cases/scan
	sed -f $(SCAN_CASES)/broken_link.sed $(SCAN_NETLIST) > $(CHECKS_OUT)/cases/scan/broken_link.v
	@! cmp -s $(SCAN_NETLIST) $(CHECKS_OUT)/cases/scan/broken_link.v || { echo "the edit changed nothing"; exit 1; }
	$(EXPECT_FAIL) "the pattern does not arrive intact" $(call scan_shift,$(CHECKS_OUT)/cases/scan/broken_link.v,$(CHECKS_OUT)/cases/scan/broken_link)
	sed -f $(SCAN_CASES)/inverted_output.sed $(SCAN_NETLIST) > $(CHECKS_OUT)/cases/scan/inverted_output.v
	@! cmp -s $(SCAN_NETLIST) $(CHECKS_OUT)/cases/scan/inverted_output.v || { echo "the edit changed nothing"; exit 1; }
	$(EXPECT_FAIL) "chain p1.0. breaks after .* reaches no scan input" $(call scan_shift,$(CHECKS_OUT)/cases/scan/inverted_output.v,$(CHECKS_OUT)/cases/scan/inverted_output)
	$(EXPECT_FAIL) "missing input: netlist" $(call scan_shift,$(SCAN_CASES)/absent.v,$(CHECKS_OUT)/cases/scan/absent)
