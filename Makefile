# Sibillini-RTR build

BUILD ?= build
SHELL := /bin/bash

.PHONY: all test sim model synth floorplan place check-floorplan eqcheck early signoff gds clean

all: place

# tool commands and stage rules
include tools/tools.mk
include tools/layout.mk

-include model/model.mk

clean:
	rm -rf $(BUILD)/*
