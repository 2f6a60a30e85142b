# Release 1.1: counter fields subtract a written value

ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BENCH_FILES := $(sort $(wildcard tb/*.sv))

$(ECO1_SOURCE)/inputs.sha256: STAGE_TOOLS = patch --version
$(ECO1_SOURCE)/inputs.sha256: STAGE_INPUTS = $(RTL_FILES) $(ECO1_BENCH_FILES) design.json $(ECO1_PATCHES)

# Copy the released RTL, bench and design file and apply the patches, which must fit exactly. The design
# file's paths are moved to the copy, so that sign-off reads the patched sources.
$(ECO1_SOURCE)/applied: $(ECO1_SOURCE)/inputs.sha256
	@echo "release 1.1 sources: $(ECO1_PATCHES) into $(ECO1_SOURCE)"
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/design.json $@
	cp -r rtl tb design.json $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch_file || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(ECO1_SOURCE)/\1/#' $(ECO1_SOURCE)/design.json
	@touch $@

eco1-source: $(ECO1_SOURCE)/applied

.PHONY: eco1-source
