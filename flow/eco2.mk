# Release 1.2: receive-buffer words keep their end flag

ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_RESULTS := $(ECO2_DIR)/results
ECO2_PATCHES := $(ECO1_PATCHES) eco/end_flag_rtl.patch eco/reset_check_rtl.patch eco/end_flag_bench.patch
ECO2_FROZEN := signoff/sibillini-eco2.frozen.toml

# Run release 1.1's rules on its final layout, with release 1.2's folder, patches, changed registers,
# cell prefix and frozen table. The frozen table's arguments hold quotes, which the flow's own make
# would take from the command line as targets, so they go in the environment, as does the request for
# supply rules: release 1.1's final layout was read from DEF and has none.
ECO2_MAKE = ECO1_SUPPLY_RULES=1 ECO1_FROZEN_ARGS="--start build/signoff-db/eco1.odb --logic 'of the logic that the change replaced' \
  --added $(ECO2_RESULTS)/eco1_added.txt --clock-buffers $(ECO2_RESULTS)/eco1_clock_buffers.txt --target eco2" $(MAKE) --no-print-directory ECO1_RELEASE=1.2 ECO1_DIR=$(ECO2_DIR) ECO1_PATCHES="$(ECO2_PATCHES)" \
  ECO1_START=$(ECO1_RESULTS)/final ECO1_REGISTERS=flow/eco2_registers.txt ECO1_PREFIX=eco2 ECO1_GUIDE_DB=$(ECO1_RESULTS)/eco.odb \
  ECO1_MATCH_LIBERTY=$(ECO_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  ECO1_FROZEN=$(ECO2_FROZEN) \
  ECO1_IMAGE=doc/eco2_cells.png

# the patched copy needs no layout
eco2-source:
	$(ECO2_MAKE) eco1-source

eco2-synth:
	$(ECO2_MAKE) eco1-synth

# the ECO's stages start from release 1.1's final layout
eco2-cone eco2-patch eco2-frozen eco2-repair eco2-hold eco2-gds eco2-image: eco2-%: $(ECO1_RESULTS)/final.odb
	$(ECO2_MAKE) eco1-$*

# Files that the sign-off and the hand-off read. The sub-make, whose release 1.1 rules make the same
# files, leaves these rules out.
ifneq ($(ECO1_DIR),$(ECO2_DIR))
$(ECO2_SOURCE)/applied:
	$(ECO2_MAKE) eco1-source

$(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.v $(ECO2_RESULTS)/final.gds &: $(ECO1_RESULTS)/final.odb
	$(ECO2_MAKE) eco1-gds
endif

.PHONY: eco2-source eco2-synth eco2-cone eco2-patch eco2-frozen eco2-repair eco2-hold eco2-gds eco2-image
