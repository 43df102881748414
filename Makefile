# Trapani-RTD: RTL to GDS for the slice and the top, checks and hand-off views
.DEFAULT_GOAL := help
SHELL := /bin/bash

SIGNOFF_JOBS ?= 8

# the equivalence rules resolve build/ when they are read
$(shell mkdir -p build)

include tools/tools.mk
include tools/top.mk
-include tools/checks.mk
include mk/checks.mk
include mk/views.mk

.PHONY: help test test-function test-early test-flow model signoff views

help:
	@echo "make test       the checks that CI runs"
	@echo "make model      model check of the messages and the update pipeline"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make views      hand-off views of both levels"

# CI
test: test-function test-flow test-early

test-function:
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_slice_function
	signoff run signoff/rtd_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_top_function

test-flow: slice-ci

test-early: slice-global top-synth
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --early build/rtd_slice/global/rtd_slice.def --out build/signoff/ci_slice_early
	signoff run signoff/rtd_top.toml -j $(SIGNOFF_JOBS) --early build/rtd_top/synth/rtd_top.v --out build/signoff/ci_top_early

# model check, outside CI
model:
	$(MAKE) -C formal model

# every level from a clean checkout to GDS, the ECO, the sign-off runs and our
# own checks; every step runs, and the target fails at the end if any failed.
# The slice's ECO reads the parasitics of its first sign-off run, and the top
# needs the slice's passing run on the same GDS.
signoff:
	@failed=""; \
	$(MAKE) slice-gds slice-views || failed="$$failed slice-gds"; \
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/rtd_slice || true; \
	$(MAKE) slice-eco || failed="$$failed slice-eco"; \
	signoff run signoff/rtd_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/rtd_slice || failed="$$failed signoff-slice"; \
	$(MAKE) top-gds top-views || failed="$$failed top-gds"; \
	signoff run signoff/rtd_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/rtd_top || failed="$$failed signoff-top"; \
	for step in top-flat top-bus-check checks views; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
