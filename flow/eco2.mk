# Release 1.2: receive-buffer words keep their end flag

ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(ECO1_PATCHES) $(wildcard eco/end_flag_rtl.patch eco/end_flag_bench.patch)

$(ECO2_SOURCE)/inputs.sha256: STAGE_TOOLS = patch --version
$(ECO2_SOURCE)/inputs.sha256: STAGE_INPUTS = $(RTL_FILES) $(ECO1_BENCH_FILES) design.json $(ECO2_PATCHES)

# apply release 1.1's patches, then 1.2's
$(ECO2_SOURCE)/applied: $(ECO2_SOURCE)/inputs.sha256
	@echo "release 1.2 sources: $(ECO2_PATCHES) into $(ECO2_SOURCE)"
	$(call apply_patches,$(ECO2_SOURCE),$(ECO2_PATCHES))

eco2-source: $(ECO2_SOURCE)/applied

.PHONY: eco2-source
