# Release 1.1: counter fields subtract a written value

ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source

# Release 1.2 runs these rules again in a sub-make that sets the release, its folder, patches, start
# layout, changed registers, cell prefix and frozen table, the layout whose global routes its start layout takes, and the cells' Liberty, with
# which the cone tool also matches nets by their function.
ECO1_RELEASE := 1.1
ECO1_START := $(SAVED_DIR)/final
ECO1_REGISTERS := flow/eco1_registers.txt
ECO1_PREFIX := eco1
ECO1_GUIDE_DB :=
ECO1_MATCH_LIBERTY :=
ECO1_PATCHES := eco/counter_write_bench.patch eco/counter_write_rtl.patch
ECO1_BENCH_FILES := $(sort $(wildcard tb/*.sv))

$(ECO1_SOURCE)/inputs.sha256: STAGE_TOOLS = patch --version
$(ECO1_SOURCE)/inputs.sha256: STAGE_INPUTS = $(RTL_FILES) $(ECO1_BENCH_FILES) design.json $(ECO1_PATCHES)

# Copy the released RTL, bench and design file into $(1) and apply patches $(2) in order, each of which must fit
# exactly. The design file's paths are moved to the copy, so that sign-off reads the patched sources.
define apply_patches
	rm -rf $(1)/rtl $(1)/tb $(1)/design.json $(1)/applied
	cp -r rtl tb design.json $(1)/
	for patch_file in $(2); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(1)/\1/#' $(1)/design.json
	@touch $(1)/applied
endef

$(ECO1_SOURCE)/applied: $(ECO1_SOURCE)/inputs.sha256
	@echo "release $(ECO1_RELEASE) sources: $(ECO1_PATCHES) into $(ECO1_SOURCE)"
	$(call apply_patches,$(ECO1_SOURCE),$(ECO1_PATCHES))

eco1-source: $(ECO1_SOURCE)/applied

.PHONY: eco1-source

# The frozen table lists the cells that the ECO swept; a build whose sweep differs stops here, with
# the new table beside the committed one.
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_FROZEN := signoff/sibillini-eco1.frozen.toml

# write the table of sweep list $(1) to $(2) and compare it with $(3)
ECO1_FROZEN_ARGS ?=
define eco1_frozen_compare
	python3 flow/eco1_frozen.py $(1) --output $(2) $(ECO1_FROZEN_ARGS)
	@cmp -s $(2) $(3) || { echo "$(3) differs from this build's sweep: diff $(2) $(3)"; exit 1; }
endef

eco1-frozen: $(ECO1_RESULTS)/patched.odb
	$(call eco1_frozen_compare,$(ECO1_RESULTS)/eco1_swept.txt,$(ECO1_RESULTS)/frozen.toml,$(ECO1_FROZEN))

# see the table's writer fail on bad sweep lists, and the comparison fail on another sweep's table
ECO1_FROZEN_CASES := tests/cases/eco1_frozen
ECO1_FROZEN_OUT := $(BUILD)/checks/cases/eco1_frozen
eco1_frozen = python3 flow/eco1_frozen.py $(ECO1_FROZEN_CASES)/$(1).txt --output $(ECO1_FROZEN_OUT)/$(1).toml

check-own-tests-eco1:
	@mkdir -p $(ECO1_FROZEN_OUT)
	$(call eco1_frozen,good)
	$(EXPECT_FAIL) "not a cell name and master" $(call eco1_frozen,bad_line)
	$(EXPECT_FAIL) "lists no cell" $(call eco1_frozen,empty)
	$(EXPECT_FAIL) "lists a cell twice" $(call eco1_frozen,twice)
	$(EXPECT_FAIL) "differs from this build's sweep" $(MAKE) --no-print-directory eco1-frozen-case
	$(call eco1_frozen,good) --start build/signoff-db/eco1.odb --added $(ECO1_FROZEN_CASES)/added.txt
	grep -q "the 2 new registers join the clock tree" $(ECO1_FROZEN_OUT)/good.toml
	grep -q 'start = "build/signoff-db/eco1.odb"' $(ECO1_FROZEN_OUT)/good.toml
	$(EXPECT_FAIL) "or a swept cell" $(call eco1_frozen,good) --added $(ECO1_FROZEN_CASES)/added_swept.txt
	$(call eco1_frozen,good) --added $(ECO1_FROZEN_CASES)/added.txt --clock-buffers $(ECO1_FROZEN_CASES)/clock.txt
	grep -q "on 1 copy of its leaf buffer" $(ECO1_FROZEN_OUT)/good.toml
	grep -q "^  'eco2_clkbuf_leaf_1_clk',$$" $(ECO1_FROZEN_OUT)/good.toml
	$(EXPECT_FAIL) "or an added register" $(call eco1_frozen,good) --added $(ECO1_FROZEN_CASES)/added.txt \
	  --clock-buffers $(ECO1_FROZEN_CASES)/added.txt
	$(EXPECT_FAIL) "but no register was added" $(call eco1_frozen,good) --clock-buffers $(ECO1_FROZEN_CASES)/clock.txt
	$(MAKE) --no-print-directory check-own-tests-eco1-hold

eco1-frozen-case:
	$(call eco1_frozen_compare,$(ECO1_FROZEN_CASES)/one_more.txt,$(ECO1_FROZEN_OUT)/one_more.toml,$(ECO1_FROZEN_OUT)/good.toml)

# the held routing's DEF steps on a three-net layout: n1 keeps its pins, n2 gains a reader, n3 goes
# and n4 comes; the router may add a diode (routed_diode) but change no other pin; in rule_start n1
# is a clock net with a non-default rule, whose two segments past its taper piece are kept apart
ECO1_HOLD_CASES := tests/cases/eco1_hold
ECO1_HOLD_OUT := $(BUILD)/checks/cases/eco1_hold
eco1_hold_splice = python3 flow/eco1_hold.py splice --start $(ECO1_HOLD_CASES)/start.def --base $(ECO1_HOLD_CASES)/base.def \
  --held $(ECO1_HOLD_CASES)/held.txt --routed $(ECO1_HOLD_CASES)/$(1).def --report $(ECO1_HOLD_CASES)/$(2).rpt \
  --output $(ECO1_HOLD_OUT)/$(1).def
eco1_hold_scratch = python3 flow/eco1_hold.py scratch --start $(ECO1_HOLD_CASES)/$(1).def --base $(ECO1_HOLD_CASES)/base.def \
  --output $(ECO1_HOLD_OUT)/$(1).def --held $(ECO1_HOLD_OUT)/$(1)_held.txt --summary $(ECO1_HOLD_OUT)/$(1)_summary.txt \
  --spacing $(ECO1_HOLD_OUT)/$(1).txt
eco1_hold_free = python3 flow/eco1_hold.py free \
  --start $(ECO1_HOLD_CASES)/start.def --held $(ECO1_HOLD_CASES)/held.txt --markers $(ECO1_HOLD_CASES)/$(1).rpt \
  --free $(ECO1_HOLD_OUT)/$(1).txt

check-own-tests-eco1-hold:
	@rm -rf $(ECO1_HOLD_OUT) && mkdir -p $(ECO1_HOLD_OUT)
	python3 flow/eco1_hold.py scratch --start $(ECO1_HOLD_CASES)/start.def --base $(ECO1_HOLD_CASES)/base.def \
	  --output $(ECO1_HOLD_OUT)/scratch.def --held $(ECO1_HOLD_OUT)/held.txt --summary $(ECO1_HOLD_OUT)/summary.txt \
	  --spacing $(ECO1_HOLD_OUT)/spacing.txt
	cmp $(ECO1_HOLD_OUT)/scratch.def $(ECO1_HOLD_CASES)/expected_scratch.def
	cmp $(ECO1_HOLD_OUT)/held.txt $(ECO1_HOLD_CASES)/held.txt
	test ! -s $(ECO1_HOLD_OUT)/spacing.txt
	$(call eco1_hold_scratch,rule_start) && cmp $(ECO1_HOLD_OUT)/rule_start.txt $(ECO1_HOLD_CASES)/expected_spacing.txt
	$(EXPECT_FAIL) "names rule CTS_NDR_9" $(call eco1_hold_scratch,rule_missing)
	$(call eco1_hold_splice,routed,route_clean)
	cmp $(ECO1_HOLD_OUT)/routed.def $(ECO1_HOLD_CASES)/expected_spliced.def
	$(call eco1_hold_splice,routed_diode,route_clean)
	$(EXPECT_FAIL) "is not clean" $(call eco1_hold_splice,routed,route_markers)
	$(EXPECT_FAIL) "lacks some" $(call eco1_hold_splice,routed,route_short)
	$(EXPECT_FAIL) "other pins" $(call eco1_hold_splice,routed_other_pins,route_clean)
	$(EXPECT_FAIL) "have wiring" $(call eco1_hold_splice,routed_held_wired,route_clean)
	$(call eco1_hold_free,markers) && grep -qx n1 $(ECO1_HOLD_OUT)/markers.txt
	$(call eco1_hold_free,markers_unnamed) && grep -qx n1 $(ECO1_HOLD_OUT)/markers_unnamed.txt
	$(EXPECT_FAIL) "without sources" $(call eco1_hold_free,markers_bad)

.PHONY: eco1-frozen check-own-tests-eco1 eco1-frozen-case check-own-tests-eco1-hold

# picture of the release's layout with its ECO's cells highlighted, drawn by the open tool from the DEF
ECO1_IMAGE := doc/eco1_cells.png
$(ECO1_IMAGE): $(ECO1_RESULTS)/final.def flow/eco1_image.tcl
	TECH_LEF=$(word 1,$(LAYOUT_LEFS)) SC_LEF=$(word 2,$(LAYOUT_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(LAYOUT_LEFS)),$(LAYOUT_LEFS))" \
	  STAGE_DEF=$< IMAGE_FILE=$(abspath $@) ECO_CELLS='$(ECO1_PREFIX)*' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/eco1_image.tcl > $(ECO1_RESULTS)/eco1_image.log 2>&1
	@test -s $@ || { tail -20 $(ECO1_RESULTS)/eco1_image.log; exit 1; }
	@echo "picture: $@, $$(stat -c %s $@) bytes"

eco1-image: $(ECO1_IMAGE)

.PHONY: eco1-image
