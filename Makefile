# Zaruma-FTE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci-flow ci-floorplan-selftest ci-early-stream ci-early-top
.PHONY: all model-check cases cases-check bench bench-stream coverage mutants mutants-stream early ci signoff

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

mutants-stream:
	$(SIGNOFF) run signoff/fte_stream.toml --only mutants -j $(JOBS) --out build/signoff/fte_stream.mutants

# Line and branch coverage of the bench at both levels
coverage:
	$(SIGNOFF) run signoff/fte_top.toml --only coverage -j $(JOBS) --out build/signoff/fte_top.coverage
	$(SIGNOFF) run signoff/fte_stream.toml --only coverage -j $(JOBS) --out build/signoff/fte_stream.coverage

-include flow/flow.mk
-include flow/top.mk
-include tests/scan/scan.mk
-include tests/checks/checks.mk
-include flow/handoff.mk
-include doc/figures/pictures.mk

# CI: the partition through global placement in a variant of its own, its
# abstract from that database, and the top's synthesis against it
CI_FLOW = build/flow/results/asap7
ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-floorplan-selftest:
	$(MAKE) --no-print-directory check-floorplan-selftest FLOW_VARIANT=ci

ci-early-stream:
	$(SIGNOFF) run signoff/fte_stream.toml -D variant=ci --early $(CI_FLOW)/fte_stream/ci/3_3_place_gp.odb -j $(JOBS) --out build/signoff/fte_stream.early

ci-early-top:
	$(MAKE) --no-print-directory flow-stream-abstract FLOW_VARIANT=ci FLOW_STREAM_ABSTRACT_ODB=$(CI_FLOW)/fte_stream/ci/3_3_place_gp.odb
	$(MAKE) --no-print-directory flow-top-synth FLOW_VARIANT=ci
	$(SIGNOFF) run signoff/fte_top.toml -D variant=ci -D stream_variant=ci --early $(CI_FLOW)/fte_top/ci/1_synth.v -j $(JOBS) --out build/signoff/fte_top.early

# CI: every step runs, and the summary says which failed
CI_STEPS ?= model-check cases-check bench bench-stream coverage mutants mutants-stream mutant-proofs mutant-proofs-selftest fourstate fourstate-selftest resets resets-selftest ci-flow ci-floorplan-selftest ci-early-stream ci-early-top
ci:
	tests/run_ci.sh $(CI_STEPS)

# Four-state reset check (Icarus)
.PHONY: fourstate fourstate-selftest
fourstate:
	tests/fourstate/run.sh

# The four-state check fails on two faulty copies of the RTL
fourstate-selftest:
	tests/fourstate/selftest.sh

# Crossing FIFO and PLL register enables against resets asserted between clock edges (Icarus)
.PHONY: resets resets-selftest
resets:
	tests/resets/run.sh

# The reset check fails on faulty copies of the RTL and on a missing file
resets-selftest:
	tests/resets/selftest.sh

# The same four-state check on the final netlists of both levels (Icarus, two simulations side
# by side; 25 minutes in runs/2026-12-24-fourstate-netlist.rst)
.PHONY: fourstate-netlist fourstate-netlist-selftest signoff-fourstate
fourstate-netlist:
	FOURSTATE_NETLIST=$(FLOW_VARIANT) tests/fourstate/run.sh

# It fails on a top netlist whose rpt_valid flop loads an unknown value, and on a missing database
fourstate-netlist-selftest:
	FOURSTATE_NETLIST=$(FLOW_VARIANT) tests/fourstate/selftest.sh

# The same on the final netlists with every state element known at time 0, once from
# random values and once from their inverses: a report word that is right here and unknown
# in fourstate-netlist shows pessimism of the four-state gate models, not a power-up dependence
.PHONY: fourstate-netlist-known fourstate-netlist-random fourstate-netlist-inverted
fourstate-netlist-known:
	$(MAKE) --no-print-directory -k fourstate-netlist-random fourstate-netlist-inverted

fourstate-netlist-random:
	FOURSTATE_NETLIST=$(FLOW_VARIANT) FOURSTATE_INIT=random tests/fourstate/run.sh

fourstate-netlist-inverted:
	FOURSTATE_NETLIST=$(FLOW_VARIANT) FOURSTATE_INIT=random-inverted tests/fourstate/run.sh

# Run the three starts side by side, each in a folder of its own
signoff-fourstate:
	$(MAKE) --no-print-directory -k -j3 fourstate-netlist fourstate-netlist-random fourstate-netlist-inverted \
	  FLOW_VARIANT=$(FLOW_ECO_VARIANT)

# Proofs behind the partition's surviving mutants (sby, one thread)
.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	tests/formal/run.sh

# Each proof fails on a doctored copy of the RTL or of its check
mutant-proofs-selftest:
	tests/formal/run.sh --selftest

# Full build and sign-off: every level from a clean checkout to GDS, the routed-database ECO of
# each level, the sign-off command at both levels in every mode on the ECO results, the hand-off
# views and the project's own scripts. The top is built against the partition's routed views and
# finished against its ECO views. tests/run_signoff.sh runs the steps in four phases of lanes
# with pinned thread counts; every step runs whatever the one before gave, and the summary
# names the failures.
.PHONY: signoff
signoff:
	tests/run_signoff.sh

.PHONY: signoff-stream signoff-top flow-stream-eco-views signoff-scan-sim signoff-checks
signoff-stream:
	$(SIGNOFF) run signoff/fte_stream.toml -D variant=$(FLOW_ECO_VARIANT) --record -j $(JOBS) --out build/signoff/fte_stream

signoff-top:
	$(SIGNOFF) run signoff/fte_top.toml -D variant=$(FLOW_ECO_VARIANT) -D stream_variant=$(FLOW_ECO_VARIANT) --record -j $(JOBS) --out build/signoff/fte_top

flow-stream-eco-views:
	$(MAKE) --no-print-directory flow-stream-abstract FLOW_VARIANT=$(FLOW_ECO_VARIANT)

signoff-scan-sim:
	$(MAKE) --no-print-directory scan-sim-stream scan-sim-top FLOW_VARIANT=$(FLOW_ECO_VARIANT)

signoff-checks:
	$(MAKE) --no-print-directory -k checks FLOW_VARIANT=$(FLOW_ECO_VARIANT)

# The same checks one by one, so that make signoff runs each as soon as its inputs exist
# (the PLL check reads the top's sign-off voltages) and one failure stops none of the others
.PHONY: signoff-flat-timing signoff-figures signoff-pll
signoff-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLOW_VARIANT=$(FLOW_ECO_VARIANT)

signoff-figures:
	$(MAKE) --no-print-directory check-figures FLOW_VARIANT=$(FLOW_ECO_VARIANT)

signoff-pll:
	$(MAKE) --no-print-directory check-pll FLOW_VARIANT=$(FLOW_ECO_VARIANT)

# Layout picture for the README, from the routed top
# (the partition's SRAMs are drawn inside each partition, from the partition's own database)
PICTURE_ODB ?= build/flow/results/asap7/fte_top/$(FLOW_VARIANT)/6_final.odb
PICTURE_PNG ?= doc/figures/fte_top_routed.png
.PHONY: picture
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_STREAM_ODB) PICTURE_TXT=build/picture/partition.txt \
	  openroad -no_init -no_splash -threads 1 -exit doc/figures/dump_layout.tcl
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_TXT=build/picture/layout.txt \
	  openroad -no_init -no_splash -threads 1 -exit doc/figures/dump_layout.tcl
	$(PYTHON_EXE) doc/figures/layout_picture.py build/picture/layout.txt $(PICTURE_PNG) 1000 build/picture/partition.txt
