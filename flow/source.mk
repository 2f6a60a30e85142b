# Release sources

# Release 2.1 is release 1.0's RTL and bench with these patches applied in order.
RELEASE := 2.1
SOURCE_DIR := $(BUILD)/release/source
RELEASE_PATCHES := eco/counter_write_bench.patch eco/counter_write_rtl.patch \
  eco/end_flag_rtl.patch eco/reset_check_rtl.patch eco/end_flag_bench.patch \
  eco/clock_gating_rtl.patch \
  eco/frame_layer_rtl.patch eco/frame_layer_bench.patch
BENCH_FILES := $(sort $(wildcard tb/*.sv))

$(SOURCE_DIR)/inputs.sha256: STAGE_TOOLS = patch --version
$(SOURCE_DIR)/inputs.sha256: STAGE_INPUTS = $(sort $(wildcard rtl/*.sv)) $(BENCH_FILES) design.json $(RELEASE_PATCHES)

# Copy the RTL, bench and design file and apply every patch, each of which must fit exactly. The design
# file's paths are moved to the copy, so that sign-off reads the patched sources.
$(SOURCE_DIR)/applied: $(SOURCE_DIR)/inputs.sha256
	@echo "release $(RELEASE) sources: $(RELEASE_PATCHES) into $(SOURCE_DIR)"
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/design.json $@
	cp -r rtl tb design.json $(SOURCE_DIR)/
	for patch_file in $(RELEASE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SOURCE_DIR) < $$patch_file || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(SOURCE_DIR)/\1/#' $(SOURCE_DIR)/design.json
	@touch $@

source: $(SOURCE_DIR)/applied

.PHONY: source
