# Sibillini-RTR build

BUILD ?= build
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sibillini.toml

.PHONY: all ci handoff signoff-all check-releases ci-lp-function ci-clock-gate test-clock-gate ci-router-spill test-router-spill signoff-run signoff-run-eco1 signoff-eco1 eco1-own-checks signoff-run-eco2 signoff-eco2 signoff-1.0 signoff-1.1 signoff-1.2 test-router-burst test sim model synth floorplan place check-floorplan equivalence early signoff gds clean

all: place

# tool commands and stage rules
include tools/tools.mk
include tools/layout.mk
include tools/eco.mk
include tools/eco1.mk
include flow/eco2.mk
include flow/lp.mk

-include model/model.mk

# the project's own sign-off checks
include signoff/checks/checks.mk
include signoff/checks/scan.mk
include tools/checks.mk

# continuous integration, the README's test command
CI_STEPS := ci-function ci-eco1-function ci-eco2-function ci-lp-function ci-reset-seeds ci-eco1-frozen ci-reference ci-router-burst ci-router-spill ci-clock-gate ci-synth ci-place ci-equivalence ci-early ci-floorplan

ci:
	tests/ci_steps.sh $(CI_STEPS)

# bench, coverage, design and mutants through sign-off
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# release 1.1 bench on the patched copy
ci-eco1-function: eco1-source
	signoff run signoff/sibillini-eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1-function

ci-eco1-frozen: check-own-tests-eco1

# release 1.2 bench on its patched copy, and its reset phase from sixteen random start states
ci-eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2-function

# release 2.0 bench on its patched copy
ci-lp-function: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lp-function

ci-reset-seeds: eco2-source
	$(MAKE) --no-print-directory check-reset-seeds

# reference model tests
ci-reference:
	python3 -m pytest -q tests

ci-router-burst: test-router-burst

ci-clock-gate: test-clock-gate

ci-router-spill: test-router-spill

ci-synth: synth

ci-place: place

ci-equivalence: equivalence

ci-early: early

ci-floorplan: check-floorplan

# layout database with every view, for sign-off
SIGNOFF_DB := $(BUILD)/signoff-db

define def_to_odb
	@mkdir -p $(@D)
	STAGE_DEF=$< STAGE_ODB=$@ openroad -exit -no_init flow/def_to_odb.tcl > $(@D)/$(basename $(@F)).log 2>&1 || { tail -20 $(@D)/$(basename $(@F)).log; exit 1; }
	@tail -1 $(@D)/$(basename $(@F)).log
endef

$(SIGNOFF_DB)/%.odb: $(BUILD)/flow/results/%.def flow/def_to_odb.tcl
	$(def_to_odb)

# release 1.1, from the functional ECO's final layout
$(SIGNOFF_DB)/eco1.odb: $(ECO1_RESULTS)/final.def flow/def_to_odb.tcl
	$(def_to_odb)

# The whole sign-off, then the project's own checks. SIGNOFF_ARGS can add --release and --record.
SIGNOFF_ARGS ?=

signoff-run: $(SIGNOFF_DB)/final.odb $(BUILD)/flow/results/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)

OWN_CHECKS := check-scan check-tmr check-reset-x check-em check-trunk check-clock-spacing check-clocks check-own-tests check-own-tests-scan

# Release 1.1: its own configuration, and the own checks on its layout, netlist, sign-off run and RTL.
# ECO1_SIGNOFF_ARGS can add --release and --record.
ECO1_CONFIG := signoff/sibillini-eco1.toml
ECO1_SIGNOFF_ARGS ?=
ECO1_CHECK_VARS := FINAL_DEF=$(ECO1_RESULTS)/final.def FINAL_NETLIST=$(ECO1_RESULTS)/final.v \
  SIGNOFF_RUN=$(BUILD)/signoff/sibillini-eco1 CHECKS_OUT=$(BUILD)/checks-eco1 TMR_RTL=$(ECO1_SOURCE)/rtl

signoff-run-eco1: eco1-frozen $(ECO1_SOURCE)/applied $(ECO1_NETLIST) $(SIGNOFF_DB)/eco1.odb $(ECO1_RESULTS)/final.gds
	signoff run $(ECO1_CONFIG) -j 8 $(ECO1_SIGNOFF_ARGS)

signoff-eco1: signoff-run-eco1
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) eco1-own-checks

eco1-own-checks:
	tests/ci_steps.sh $(OWN_CHECKS) $(RELEASE_CHECKS)

# Release 1.2: the same, from the second ECO's layout. ECO2_SIGNOFF_ARGS can add --release and --record.
ECO2_CONFIG := signoff/sibillini-eco2.toml
ECO2_SIGNOFF_ARGS ?=
ECO2_CHECK_VARS := FINAL_DEF=$(ECO2_RESULTS)/final.def FINAL_NETLIST=$(ECO2_RESULTS)/final.v \
  SIGNOFF_RUN=$(BUILD)/signoff/sibillini-eco2 CHECKS_OUT=$(BUILD)/checks-eco2 TMR_RTL=$(ECO2_SOURCE)/rtl

$(SIGNOFF_DB)/eco2.odb: $(ECO2_RESULTS)/final.def flow/def_to_odb.tcl
	$(def_to_odb)

signoff-run-eco2: eco2-frozen eco2-source eco2-synth eco2-gds $(SIGNOFF_DB)/eco2.odb
	signoff run $(ECO2_CONFIG) -j 8 $(ECO2_SIGNOFF_ARGS)

signoff-eco2: signoff-run-eco2
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) RELEASE_CHECKS=check-reset-seeds eco1-own-checks

# each release alone, and all three in order
signoff-1.0: signoff-run
	tests/ci_steps.sh $(OWN_CHECKS)

signoff-1.1: signoff-eco1

signoff-1.2: signoff-eco2

# the newest release, and every release in order
signoff: signoff-2.0

signoff-all: signoff-1.0
	$(MAKE) --no-print-directory signoff-eco1
	$(MAKE) --no-print-directory signoff-eco2
	$(MAKE) --no-print-directory signoff-2.0

# Rebuild the older releases' final DEF and netlist and compare their SHA-256 with the released ones, so
# that their sign-off need not run again while nothing of theirs has changed.
RELEASE_HASHES := signoff/releases.sha256

check-releases: $(BUILD)/flow/results/final.def $(BUILD)/flow/results/final.v
	$(MAKE) --no-print-directory eco1-gds eco2-gds
	sha256sum --check $(RELEASE_HASHES)

# hand-off views from the final database
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
