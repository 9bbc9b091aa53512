# Zaruma-FTE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model-check cases cases-check bench bench-stream mutants early ci signoff

all: ci

# Reference model and test cases
model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/fte_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/fte_top.bench

bench-stream:
	$(SIGNOFF) run signoff/fte_stream.toml --only lock,design,bench -j $(JOBS) --out build/signoff/fte_stream.bench

mutants:
	$(SIGNOFF) run signoff/fte_top.toml --only mutants -j $(JOBS) --out build/signoff/fte_top.mutants

-include flow/flow.mk

# CI: every step runs, and the summary says which failed
CI_STEPS ?= model-check cases-check bench bench-stream
ci:
	tests/run_ci.sh $(CI_STEPS)

# Four-state reset check (Icarus)
.PHONY: fourstate
fourstate:
	tests/fourstate/run.sh
