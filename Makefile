# Jwaneng-TLW build
#
# Every result lands under build/. Stages rebuild when the content of their
# inputs changes, so a fresh checkout redoes only what differs.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := jwaneng_tlw
BUILD := build
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk

.PHONY: help model ci signoff clean

help:
	@echo "make sim        testbench runs on the RTL"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make ci         what CI runs"
	@echo "make signoff    every stage to GDS, then the sign-off run and own checks"

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
