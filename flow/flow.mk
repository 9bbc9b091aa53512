# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The platform sets DONT_USE_CELLS after the design settings, so it is given on the command
# line. DFFHQx4 has no scan twin, and the instantiated ICG and the scan flops must stay legal.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# Functional constraints of each level, and extra ORFS settings for one run, for example
# FLOW_STREAM_ARGS='PLACE_DENSITY=0.6'
FLOW_STREAM_SDC ?= constraints/fte_stream_func.sdc
FLOW_TOP_SDC ?= constraints/fte_top_func.sdc
FLOW_STREAM_ARGS ?=
FLOW_TOP_ARGS ?=

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(FLOW_DONT_USE)'
# ORFS unsets SDC_FILE before the clock tree step, so the hooks that read the constraints
# again take them from FLOW_BLOCK_SDC
FLOW_ORFS_STREAM = $(FLOW_ORFS) DESIGN_CONFIG=flow/fte_stream/config.mk SDC_FILE=$(FLOW_STREAM_SDC) \
	FLOW_BLOCK_SDC=$(FLOW_STREAM_SDC) $(FLOW_STREAM_ARGS)
FLOW_ORFS_TOP = $(FLOW_ORFS) DESIGN_CONFIG=flow/fte_top/config.mk SDC_FILE=$(FLOW_TOP_SDC) \
	FLOW_STREAM_VIEWS=$(FLOW_STREAM_VIEWS_DIR) $(FLOW_TOP_ARGS)

FLOW_STREAM_RESULTS = $(FLOW_WORK)/results/asap7/fte_stream/$(FLOW_VARIANT)
# The top reads the partition's views from the same variant, except in its ECO
FLOW_STREAM_VIEWS_DIR ?= $(FLOW_STREAM_RESULTS)
FLOW_STREAM_LOGS = $(FLOW_WORK)/logs/asap7/fte_stream/$(FLOW_VARIANT)
FLOW_STREAM_REPORTS = $(FLOW_WORK)/reports/asap7/fte_stream/$(FLOW_VARIANT)
FLOW_TOP_RESULTS = $(FLOW_WORK)/results/asap7/fte_top/$(FLOW_VARIANT)
FLOW_TOP_LOGS = $(FLOW_WORK)/logs/asap7/fte_top/$(FLOW_VARIANT)
FLOW_TOP_REPORTS = $(FLOW_WORK)/reports/asap7/fte_top/$(FLOW_VARIANT)

# Remove a stage's database when its scripts' content differs from the content it was built
# with, so that ORFS restarts from that stage. The checksums are kept beside the database, and a
# database without them is built again.
define flow_restart
	@stamp=$(1).scripts; sums=$$(sha256sum $(2)); \
	if [ -e $(1) ] && { [ ! -e $$stamp ] || [ "$$(cat $$stamp)" != "$$sums" ]; }; then \
	  echo "$(2): content changed: restarting from $(notdir $(1))"; rm -f $(1); \
	fi; \
	mkdir -p $(dir $(1)); echo "$$sums" > $$stamp
endef

FLOW_STREAM_FLOORPLAN_SCRIPTS = flow/fte_stream/floorplan.tcl flow/fte_stream/pins.tcl flow/lib/scan_swap.tcl
FLOW_STREAM_MACRO_SCRIPTS = flow/fte_stream/macros.tcl flow/fte_stream/blockages.tcl
FLOW_STREAM_CLOCK_SCRIPTS = flow/lib/clock_prepare.tcl flow/lib/clock_finish.tcl
FLOW_TOP_FLOORPLAN_SCRIPTS = flow/fte_top/floorplan.tcl flow/fte_top/pins.tcl flow/lib/scan_swap.tcl
FLOW_TOP_MACRO_SCRIPTS = flow/fte_top/macros.tcl flow/fte_top/blockages.tcl

.PHONY: flow-stream-synth flow-stream-floorplan flow-stream-gp flow-stream-place flow-stream-timing \
	flow-stream-cts flow-stream-route flow-stream-final flow-stream-final-timing handoff-stream \
	flow-stream-abstract flow-stream-early flow-ci flow-ci-checks flow-top-synth flow-top-floorplan flow-top-place \
	flow-top-timing flow-top-early check-floorplan check-floorplan-selftest

# Partition: synthesis, with the netlist under the name that sign-off reads
flow-stream-synth:
	$(FLOW_ORFS_STREAM) synth
	cp -p $(FLOW_STREAM_RESULTS)/1_2_yosys.v $(FLOW_STREAM_RESULTS)/1_synth.v
	$(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/lib/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

# Partition: floorplan, macros, taps and power grid
flow-stream-floorplan: flow-stream-synth
	$(call flow_restart,$(FLOW_STREAM_RESULTS)/2_1_floorplan.odb,$(FLOW_STREAM_FLOORPLAN_SCRIPTS))
	$(call flow_restart,$(FLOW_STREAM_RESULTS)/2_2_floorplan_macro.odb,$(FLOW_STREAM_MACRO_SCRIPTS))
	$(FLOW_ORFS_STREAM) floorplan

# Partition: global placement with placed pins
flow-stream-gp: flow-stream-floorplan
	$(FLOW_ORFS_STREAM) $(FLOW_STREAM_RESULTS)/3_3_place_gp.odb

# Partition: resizing and detailed placement, then the slow-corner timing report
flow-stream-place: flow-stream-floorplan
	$(FLOW_ORFS_STREAM) place
	$(MAKE) --no-print-directory flow-stream-timing

FLOW_STREAM_TIMING_ODB ?= $(FLOW_STREAM_RESULTS)/3_place.odb
flow-stream-timing:
	$(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
	  FLOW_TIMING_ODB=$(FLOW_STREAM_TIMING_ODB) FLOW_TIMING_SDC=$(FLOW_STREAM_SDC) \
	  FLOW_TIMING_OUT=$(FLOW_STREAM_REPORTS)/timing_place

# Partition: clock tree with the SRAMs hung on the register tree, then setup and hold repair
# at both corners against the constraints read again
flow-stream-cts: flow-stream-floorplan
	$(call flow_restart,$(FLOW_STREAM_RESULTS)/4_1_cts.odb,$(FLOW_STREAM_CLOCK_SCRIPTS))
	$(FLOW_ORFS_STREAM) cts

# Partition: global route with repair, detailed route on M2 to M5, filler cells
flow-stream-route: flow-stream-cts
	$(FLOW_ORFS_STREAM) route

# Partition: final database, GDS, netlist and SPEF, then the routed timing at both corners
flow-stream-final: flow-stream-route
	$(FLOW_ORFS_STREAM) finish
	$(MAKE) --no-print-directory flow-stream-final-timing

flow-stream-final-timing:
	$(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/lib/route_timing.tcl RUN_LOG_NAME_STEM=timing_final \
	  FLOW_TIMING_ODB=$(FLOW_STREAM_RESULTS)/6_final.odb FLOW_TIMING_SPEF=$(FLOW_STREAM_RESULTS)/6_final.spef \
	  FLOW_TIMING_SDC=$(FLOW_STREAM_SDC) FLOW_TIMING_OUT=$(FLOW_STREAM_REPORTS)/timing_final

# Partition: abstract for the top, one session a corner, from an SDC without driving cells.
# A routed database is timed with its SPEF, a placed one with estimated parasitics.
FLOW_STREAM_ABSTRACT_ODB ?= $(FLOW_STREAM_RESULTS)/6_final.odb
FLOW_STREAM_ABSTRACT_SPEF ?= $(FLOW_STREAM_RESULTS)/6_final.spef
flow-stream-abstract:
	@test -e $(FLOW_STREAM_ABSTRACT_ODB) || { echo "flow-stream-abstract: no $(FLOW_STREAM_ABSTRACT_ODB)"; exit 1; }
	for corner in SS TT FF; do \
	  $(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    FLOW_ABSTRACT_CORNER=$$corner FLOW_ABSTRACT_ODB=$(FLOW_STREAM_ABSTRACT_ODB) \
	    FLOW_ABSTRACT_SPEF=$(FLOW_STREAM_ABSTRACT_SPEF) FLOW_ABSTRACT_SDC=$(FLOW_STREAM_SDC) || exit 1; \
	done

# Partition: final database and its abstract for the top. The hand-off views are collected
# by make handoff once sign-off has run (flow/handoff.mk).
handoff-stream: flow-stream-final
	$(MAKE) --no-print-directory flow-stream-abstract

# Partition: the globally placed database that 'signoff run --early' reads
flow-stream-early: flow-stream-gp
	mkdir -p $(FLOW_WORK)/early
	cp $(FLOW_STREAM_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/early/fte_stream.odb
	@echo "next: signoff run signoff/fte_stream.toml --early $(FLOW_WORK)/early/fte_stream.odb"

# CI: synthesis and global placement of the partition in a variant of its own, with the
# placer's timing and routability loops off to save time, then the checks of every mode
FLOW_CI_ARGS = FLOW_VARIANT=ci FLOW_STREAM_ARGS='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0'
flow-ci:
	$(MAKE) --no-print-directory flow-ci-checks $(FLOW_CI_ARGS)

flow-ci-checks: flow-stream-gp
	@test -e constraints/fte_stream_func.sdc || { echo "flow-ci: no constraints/fte_stream_func.sdc"; exit 1; }
	# OpenSTA passes no edge through an ICG whose SE is held at 1, so the shift
	# mode is judged by the early sign-off run alone
	for sdc in constraints/fte_stream_func.sdc; do \
	  $(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$(basename $$sdc .sdc) \
	    FLOW_CHECK_ODB=$(FLOW_STREAM_RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=$$sdc || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_LEVELS=fte_stream \
	  FLOW_CHECK_ODB=$(FLOW_STREAM_RESULTS)/3_3_place_gp.odb

# Top: synthesis against the partition's abstract
flow-top-synth:
	@test -e $(FLOW_STREAM_RESULTS)/fte_stream_ss.lib || { echo "flow-top-synth: run flow-stream-abstract first"; exit 1; }
	$(FLOW_ORFS_TOP) synth
	cp -p $(FLOW_TOP_RESULTS)/1_2_yosys.v $(FLOW_TOP_RESULTS)/1_synth.v
	$(FLOW_ORFS_TOP) run RUN_SCRIPT=flow/lib/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

# Top: floorplan, partitions, PLL keep-out and power grid
flow-top-floorplan: flow-top-synth
	$(call flow_restart,$(FLOW_TOP_RESULTS)/2_1_floorplan.odb,$(FLOW_TOP_FLOORPLAN_SCRIPTS))
	$(call flow_restart,$(FLOW_TOP_RESULTS)/2_2_floorplan_macro.odb,$(FLOW_TOP_MACRO_SCRIPTS))
	$(FLOW_ORFS_TOP) floorplan

# Top: placement, then the slow-corner timing report
flow-top-place: flow-top-floorplan
	$(FLOW_ORFS_TOP) place
	$(MAKE) --no-print-directory flow-top-timing

FLOW_TOP_TIMING_ODB ?= $(FLOW_TOP_RESULTS)/3_place.odb
flow-top-timing:
	$(FLOW_ORFS_TOP) run RUN_SCRIPT=flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
	  FLOW_TIMING_ODB=$(FLOW_TOP_TIMING_ODB) FLOW_TIMING_SDC=$(FLOW_TOP_SDC) \
	  FLOW_TIMING_OUT=$(FLOW_TOP_REPORTS)/timing_place

# Top: the placed database for 'signoff run --early'
flow-top-early: flow-top-place
	mkdir -p $(FLOW_WORK)/early
	cp $(FLOW_TOP_RESULTS)/3_place.odb $(FLOW_WORK)/early/fte_top.odb
	@echo "next: signoff run signoff/fte_top.toml --early $(FLOW_WORK)/early/fte_top.odb"

# Floorplan and scan check of each placed level
FLOW_CHECK_LEVELS ?= fte_stream fte_top
check-floorplan:
	for level in $(FLOW_CHECK_LEVELS); do \
	  FLOW_CHECK_LEVEL=$$level FLOW_CHECK_ODB=$${FLOW_CHECK_ODB:-$(FLOW_WORK)/results/asap7/$$level/$(FLOW_VARIANT)/3_place.odb} \
	    $(FLOW_OPENROAD) flow/check_floorplan.tcl || exit 1; \
	done

# The check passes on the placed partition, and fails on a copy with one bank moved and on a missing file
FLOW_SELFTEST = $(FLOW_WORK)/selftest
FLOW_SELFTEST_ODB ?= $(FLOW_STREAM_RESULTS)/3_3_place_gp.odb
check-floorplan-selftest:
	mkdir -p $(FLOW_SELFTEST)
	FLOW_CHECK_LEVEL=fte_stream FLOW_CHECK_ODB=$(FLOW_SELFTEST_ODB) \
	  $(FLOW_OPENROAD) flow/check_floorplan.tcl > $(FLOW_SELFTEST)/good.log 2>&1; \
	  status=$$?; cat $(FLOW_SELFTEST)/good.log; \
	  test $$status -eq 0 || { echo "selftest: the placed partition fails the check"; exit 1; }
	FLOW_SELFTEST_IN=$(FLOW_SELFTEST_ODB) FLOW_SELFTEST_OUT=$(FLOW_SELFTEST)/moved_bank.odb \
	  $(FLOW_OPENROAD) flow/lib/move_bank.tcl
	FLOW_CHECK_LEVEL=fte_stream FLOW_CHECK_ODB=$(FLOW_SELFTEST)/moved_bank.odb \
	  $(FLOW_OPENROAD) flow/check_floorplan.tcl > $(FLOW_SELFTEST)/moved.log 2>&1; \
	  status=$$?; cat $(FLOW_SELFTEST)/moved.log; \
	  test $$status -ne 0 && grep -q "FAIL macro-edge" $(FLOW_SELFTEST)/moved.log || \
	    { echo "selftest: the moved bank was not caught"; exit 1; }
	FLOW_CHECK_LEVEL=fte_stream FLOW_CHECK_ODB=$(FLOW_SELFTEST)/missing.odb \
	  $(FLOW_OPENROAD) flow/check_floorplan.tcl > $(FLOW_SELFTEST)/missing.log 2>&1; \
	  status=$$?; cat $(FLOW_SELFTEST)/missing.log; \
	  test $$status -ne 0 || { echo "selftest: a missing database passed"; exit 1; }
	@echo "check-floorplan-selftest: passed"

# Sizing trial: the partition synthesized with six hypotheses in a variant of its own,
# to compare its cell count with the default of eight (specification, Sizing parameter)
.PHONY: flow-size-trial
flow-size-trial:
	VERILOG_TOP_PARAMS="NUM_HYP 6" $(MAKE) --no-print-directory flow-stream-synth FLOW_VARIANT=hyp6

# Partition: the ORFS steps named in FLOW_STEPS, without their dependencies, to restart
# from a stage whose inputs are already built (for example FLOW_STEPS='do-cts do-route')
flow-stream-steps:
	$(FLOW_ORFS_STREAM) $(FLOW_STEPS)

# Partition: ECO on the routed database (hold, slew and the port tree's delay chain), finished
# in a variant of its own that sign-off reads
FLOW_ECO_VARIANT = $(FLOW_VARIANT)-eco
# Incremental routing of 397 hold buffers in the correlator's shadow lines left pins that the
# router could not reach (DRT-1231) on two D inputs there, which the file of kept pins names.
# The hold margin covers the drift of the route after the repair: a clean rebuild's second
# round left two correlator paths at -2.1 ps FF from +8 ps estimated
FLOW_STREAM_ECO_HOLD_MARGIN ?= 12
# Port register skew is aimed this many ps inside its limit, for the full reroute's drift
FLOW_STREAM_ECO_SKEW_GUARD ?= 12
FLOW_STREAM_ECO_KEEP_PINS ?= flow/fte_stream/eco_keep_pins.txt
FLOW_TOP_ECO_HOLD_MARGIN ?= 8
FLOW_STREAM_ECO_RESULTS = $(FLOW_WORK)/results/asap7/fte_stream/$(FLOW_ECO_VARIANT)
.PHONY: flow-stream-eco flow-stream-eco-steps
flow-stream-eco: flow-stream-final
	$(MAKE) --no-print-directory flow-stream-eco-steps

flow-stream-eco-steps:
	@test -e $(FLOW_STREAM_RESULTS)/6_final.odb || { echo "flow-stream-eco: no $(FLOW_STREAM_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(FLOW_STREAM_ECO_RESULTS)
	mkdir -p $(FLOW_STREAM_ECO_RESULTS)
	$(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/fte_stream/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_LIB=$(CURDIR)/flow/lib \
	  FLOW_ECO_ODB=$(FLOW_STREAM_RESULTS)/6_final.odb FLOW_ECO_SPEF=$(FLOW_STREAM_RESULTS)/6_final.spef \
	  FLOW_ECO_SDC=$(FLOW_STREAM_SDC) FLOW_ECO_HOLD_MARGIN=$(FLOW_STREAM_ECO_HOLD_MARGIN) \
	  FLOW_ECO_KEEP_PINS=$(FLOW_STREAM_ECO_KEEP_PINS) FLOW_ECO_SKEW_GUARD=$(FLOW_STREAM_ECO_SKEW_GUARD) \
	  FLOW_ECO_OUT=$(abspath $(FLOW_STREAM_ECO_RESULTS))/6_1_fill.odb
	cp $(FLOW_STREAM_RESULTS)/6_final.sdc $(FLOW_STREAM_ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_STREAM_RESULTS)/5_route.sdc $(FLOW_STREAM_ECO_RESULTS)/5_route.sdc
	cp -p $(FLOW_STREAM_RESULTS)/1_synth.v $(FLOW_STREAM_ECO_RESULTS)/1_synth.v
	mkdir -p $(FLOW_WORK)/reports/asap7/fte_stream/$(FLOW_ECO_VARIANT)
	cp $(FLOW_STREAM_REPORTS)/scan_chains.rpt $(FLOW_WORK)/reports/asap7/fte_stream/$(FLOW_ECO_VARIANT)/
	$(MAKE) --no-print-directory flow-stream-steps FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
	  FLOW_STEPS='do-6_report do-6_final.sdc do-gds'
	$(MAKE) --no-print-directory flow-stream-final-timing FLOW_VARIANT=$(FLOW_ECO_VARIANT)

# Partition: the ECO in two rounds. The first (port tree, slew and hold) is routed again in full
# by the flow's own global and detailed routing into $(FLOW_VARIANT)-eco1, since its changes reach
# the clock tree; the full route moves the clock wires, so the second round repairs hold and slew
# on those parasitics and routes its changes incrementally into $(FLOW_VARIANT)-eco, which
# sign-off and the top read.
FLOW_STREAM_REROUTE_VARIANT = $(FLOW_VARIANT)-eco1
FLOW_STREAM_REROUTE_RESULTS = $(FLOW_WORK)/results/asap7/fte_stream/$(FLOW_STREAM_REROUTE_VARIANT)
.PHONY: flow-stream-eco-reroute flow-stream-eco-round2
flow-stream-eco-reroute:
	@test -e $(FLOW_STREAM_RESULTS)/6_final.odb || { echo "flow-stream-eco-reroute: no $(FLOW_STREAM_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(FLOW_STREAM_REROUTE_RESULTS)
	mkdir -p $(FLOW_STREAM_REROUTE_RESULTS)
	$(FLOW_ORFS_STREAM) run RUN_SCRIPT=flow/fte_stream/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_LIB=$(CURDIR)/flow/lib \
	  FLOW_ECO_ODB=$(FLOW_STREAM_RESULTS)/6_final.odb FLOW_ECO_SPEF=$(FLOW_STREAM_RESULTS)/6_final.spef \
	  FLOW_ECO_SDC=$(FLOW_STREAM_SDC) FLOW_ECO_HOLD_MARGIN=$(FLOW_STREAM_ECO_HOLD_MARGIN) FLOW_ECO_REROUTE=1 \
	  FLOW_ECO_SKEW_GUARD=$(FLOW_STREAM_ECO_SKEW_GUARD) \
	  FLOW_ECO_OUT=$(abspath $(FLOW_STREAM_REROUTE_RESULTS))/4_cts.odb
	cp $(FLOW_STREAM_RESULTS)/4_cts.sdc $(FLOW_STREAM_REROUTE_RESULTS)/4_cts.sdc
	cp -p $(FLOW_STREAM_RESULTS)/1_synth.v $(FLOW_STREAM_REROUTE_RESULTS)/1_synth.v
	mkdir -p $(FLOW_WORK)/reports/asap7/fte_stream/$(FLOW_STREAM_REROUTE_VARIANT)
	cp $(FLOW_STREAM_REPORTS)/scan_chains.rpt $(FLOW_WORK)/reports/asap7/fte_stream/$(FLOW_STREAM_REROUTE_VARIANT)/
	$(MAKE) --no-print-directory flow-stream-steps FLOW_VARIANT=$(FLOW_STREAM_REROUTE_VARIANT) \
	  FLOW_STEPS='do-route do-finish do-gds' FLOW_STREAM_ARGS='SKIP_INCREMENTAL_REPAIR=1'
	$(MAKE) --no-print-directory flow-stream-final-timing FLOW_VARIANT=$(FLOW_STREAM_REROUTE_VARIANT)

flow-stream-eco-round2:
	$(MAKE) --no-print-directory flow-stream-eco-steps FLOW_VARIANT=$(FLOW_STREAM_REROUTE_VARIANT) \
	  FLOW_ECO_VARIANT=$(FLOW_VARIANT)-eco
