# Release 2.0: release 1.2's function with clock gating, laid out anew

LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/source
LP_RESULTS := $(LP_DIR)/flow/results
LP_PATCHES := $(ECO2_PATCHES) eco/clock_gating_rtl.patch
LP_CONFIG := signoff/sibillini-lp.toml

# Release 1.1's source and synthesis rules and release 1.0's layout rules run again in a sub-make, with
# release 2.0's folders, patches and netlist. The placed picture stays in the build folder.
LP_MAKE = $(MAKE) --no-print-directory ECO1_RELEASE=2.0 ECO1_DIR=$(LP_DIR) ECO1_PATCHES="$(LP_PATCHES)" \
  FLOW_DIR=$(LP_DIR)/flow LAYOUT_NETLIST=$(LP_DIR)/synth/sibillini_chip.v \
  LAYOUT_IMAGE=$(LP_RESULTS)/placed.png ROUTED_IMAGE=doc/layout_routed_2.0.png

lp-source:
	$(LP_MAKE) eco1-source

lp-synth:
	$(LP_MAKE) eco1-synth

# each layout stage, as release 1.0 names it
lp-floorplan lp-place lp-cts lp-global-route lp-route lp-eco lp-final lp-gds: lp-%:
	$(LP_MAKE) $*

# Files that sign-off and the hand-off read. The sub-make, whose own rules make the same files, leaves
# these rules out.
ifneq ($(ECO1_DIR),$(LP_DIR))
$(LP_SOURCE)/applied:
	$(LP_MAKE) eco1-source

$(LP_DIR)/synth/sibillini_chip.v: $(LP_SOURCE)/applied
	$(LP_MAKE) eco1-synth

$(LP_RESULTS)/final.def $(LP_RESULTS)/final.v $(LP_RESULTS)/final.gds &: $(LP_DIR)/synth/sibillini_chip.v
	$(LP_MAKE) gds
endif

$(BUILD)/signoff-db/lp.odb: $(LP_RESULTS)/final.def flow/def_to_odb.tcl
	$(def_to_odb)

# The whole sign-off, then the project's own checks on release 2.0's layout, netlist, sign-off run and RTL.
# LP_SIGNOFF_ARGS can add --release and --record.
LP_SIGNOFF_ARGS ?=
LP_CHECK_VARS := FINAL_DEF=$(LP_RESULTS)/final.def FINAL_NETLIST=$(LP_RESULTS)/final.v \
  SIGNOFF_RUN=$(BUILD)/signoff/sibillini-lp CHECKS_OUT=$(BUILD)/checks-lp TMR_RTL=$(LP_SOURCE)/rtl \
  RESET_SEEDS_SOURCE=$(LP_SOURCE)

signoff-run-lp: $(LP_SOURCE)/applied $(LP_DIR)/synth/sibillini_chip.v $(BUILD)/signoff-db/lp.odb $(LP_RESULTS)/final.gds
	signoff run $(LP_CONFIG) -j 8 $(LP_SIGNOFF_ARGS)

signoff-2.0: signoff-run-lp
	$(MAKE) --no-print-directory $(LP_CHECK_VARS) RELEASE_CHECKS="check-reset-seeds check-clock-gates" eco1-own-checks

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-route lp-eco lp-final lp-gds signoff-run-lp signoff-2.0
