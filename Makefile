# Trapani-RTD: RTL to GDS for the slice and the top, checks and hand-off views
.DEFAULT_GOAL := help
SHELL := /bin/bash

SIGNOFF_JOBS ?= 8

include tools/tools.mk
-include tools/top.mk

.PHONY: help test test-function test-early test-flow model signoff views

help:
	@echo "make test       the checks that CI runs"
	@echo "make model      model check of the messages and the update pipeline"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make views      hand-off views of both levels"

# CI
test: test-function test-flow test-early

test-function:
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_slice_function
	signoff run signoff/rtd_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_top_function

test-flow: slice-ci

test-early: slice-global top-synth
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --early build/rtd_slice/global/rtd_slice.def --out build/signoff/ci_slice_early
	signoff run signoff/rtd_top.toml -j $(SIGNOFF_JOBS) --early build/rtd_top/synth/rtd_top.v --out build/signoff/ci_top_early

# model check, outside CI
model:
	$(MAKE) -C formal model
