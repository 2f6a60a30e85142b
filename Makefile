# Sibillini-RTR build

BUILD ?= build
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sibillini-2.1.toml

.PHONY: all ci handoff signoff signoff-run own-checks test-router-burst test-clock-gate test-router-spill source sim model synth floorplan place check-floorplan equivalence early gds clean

all: gds

# release sources, tool commands and stage rules
include flow/source.mk
include tools/tools.mk
include tools/layout.mk
include tools/eco.mk

-include model/model.mk

# the project's own sign-off checks
include signoff/checks/checks.mk
include signoff/checks/scan.mk
include tools/checks.mk

# continuous integration, the README's test command
CI_STEPS := ci-function ci-reset-seeds ci-reference ci-router-burst ci-router-spill ci-clock-gate ci-synth ci-place ci-equivalence ci-early ci-floorplan ci-clock-gates

ci:
	tests/ci_steps.sh $(CI_STEPS)

# bench, coverage, design and mutants through sign-off
ci-function: $(SOURCE_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the reset phase from sixteen random start states
ci-reset-seeds: check-reset-seeds

# reference model tests
ci-reference:
	python3 -m pytest -q tests

ci-router-burst: test-router-burst

ci-router-spill: test-router-spill

ci-clock-gate: test-clock-gate

ci-synth: synth

ci-place: place

ci-equivalence: equivalence

ci-early: early

ci-floorplan: check-floorplan

# the clock gates' test enables and the registers behind them, in the placed netlist
ci-clock-gates: $(SAVED_DIR)/placed.v
	$(MAKE) --no-print-directory FINAL_NETLIST=$(SAVED_DIR)/placed.v CHECKS_OUT=$(BUILD)/checks-placed check-clock-gates

# layout database with every view, for sign-off
SIGNOFF_DB := $(BUILD)/signoff-db

$(SIGNOFF_DB)/%.odb: $(SAVED_DIR)/%.def flow/def_to_odb.tcl
	@mkdir -p $(@D)
	STAGE_DEF=$< STAGE_ODB=$@ openroad -exit -no_init flow/def_to_odb.tcl > $(@D)/$(basename $(@F)).log 2>&1 || { tail -20 $(@D)/$(basename $(@F)).log; exit 1; }
	@tail -1 $(@D)/$(basename $(@F)).log

# The whole sign-off, then the project's own checks on the layout, netlist, sign-off run and RTL.
# SIGNOFF_ARGS can add --release and --record.
SIGNOFF_ARGS ?=
OWN_CHECKS := check-scan check-tmr check-reset-x check-em check-trunk check-clock-spacing check-clocks \
  check-reset-seeds check-clock-gates check-drc-windows check-own-tests check-own-tests-scan

signoff-run: $(SOURCE_DIR)/applied $(SYNTH_NETLIST) $(SIGNOFF_DB)/final.odb $(SAVED_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)

own-checks:
	tests/ci_steps.sh $(OWN_CHECKS)

signoff: signoff-run
	$(MAKE) --no-print-directory own-checks

# hand-off views from the final database
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
