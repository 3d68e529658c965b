# Moonstone-IPF build. Stages restart from the one whose inputs changed;
# each fragment under mk/ owns one part of the flow.

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

.PHONY: all help
all: place

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

help:
	@echo "make model | sim | synth | floorplan | place | ci | signoff"
