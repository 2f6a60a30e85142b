# Sibillini-RTR build

BUILD ?= build
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sibillini.toml

.PHONY: all ci test sim model synth floorplan place check-floorplan eqcheck early signoff gds clean

all: place

# tool commands and stage rules
include tools/tools.mk
include tools/layout.mk

-include model/model.mk

# the project's own sign-off checks
include signoff/checks/checks.mk
include tools/checks.mk

# continuous integration, the README's test command
CI_STEPS := ci-function ci-reference ci-synth ci-place ci-eqcheck ci-early ci-floorplan

ci:
	tests/ci_steps.sh $(CI_STEPS)

# bench, design and mutants through sign-off
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# reference model tests
ci-reference:
	python3 -m pytest -q tests

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan

clean:
	rm -rf $(BUILD)/*
