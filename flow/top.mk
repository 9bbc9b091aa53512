# Top flow from the clock trees to the hand-off views

# From the clock tree on, the top is timed at SS and FF in every session, and the POST_CTS
# hook reads the functional SDC under a name of its own
FLOW_TOP_CORNERS = WC BC
FLOW_ORFS_TOP_LATE = $(FLOW_ORFS_TOP) CORNERS='$(FLOW_TOP_CORNERS)' FLOW_TOP_BLOCK_SDC=$(FLOW_TOP_SDC)
FLOW_TOP_CTS_SCRIPTS = flow/fte_top/clock_tree.tcl flow/fte_top/clock_balance.tcl
FLOW_TOP_GRT_SCRIPTS = flow/fte_top/global_route.tcl

.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-final handoff-top flow-top-clock-report \
	flow-top-route-timing top-power-sources

# Top: clock trees, balance against the partitions' latency, timing repair at both corners
flow-top-cts: flow-top-place
	$(call flow_restart,$(FLOW_TOP_RESULTS)/4_1_cts.odb,$(FLOW_TOP_CTS_SCRIPTS))
	$(FLOW_ORFS_TOP_LATE) cts
	$(MAKE) --no-print-directory flow-top-clock-report FLOW_CLOCK_STAGE=cts

# Top: global routing alone, to judge a change before detailed routing
flow-top-grt: flow-top-cts
	$(call flow_restart,$(FLOW_TOP_RESULTS)/5_1_grt.odb,$(FLOW_TOP_GRT_SCRIPTS))
	$(FLOW_ORFS_TOP_LATE) grt

# Top: global and detailed routing on M2 to M7
flow-top-route: flow-top-grt
	$(FLOW_ORFS_TOP_LATE) route

# Top: extraction, final report and the GDS with the partitions' GDS merged
flow-top-final: flow-top-route
	@test -e $(FLOW_STREAM_RESULTS)/6_final.gds || \
	  { echo "flow-top-final: no partition GDS $(FLOW_STREAM_RESULTS)/6_final.gds; route the partition first"; exit 1; }
	$(FLOW_ORFS_TOP_LATE) finish
	$(MAKE) --no-print-directory flow-top-clock-report FLOW_CLOCK_STAGE=final \
	  FLOW_CLOCK_SPEF=$(FLOW_TOP_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory flow-top-route-timing

# Clock report of one stage, one session a corner
FLOW_CLOCK_STAGE ?= cts
FLOW_CLOCK_SPEF ?=
flow-top-clock-report:
	rm -f $(FLOW_TOP_REPORTS)/clock_$(FLOW_CLOCK_STAGE).txt
	for corner in WC BC; do \
	  $(FLOW_ORFS_TOP) run RUN_SCRIPT=flow/lib/top_clock_report.tcl RUN_LOG_NAME_STEM=clock_$(FLOW_CLOCK_STAGE)_$$corner \
	    FLOW_CLOCK_CORNER=$$corner FLOW_CLOCK_ODB=$(FLOW_TOP_RESULTS)/$(if $(filter final,$(FLOW_CLOCK_STAGE)),6_final,4_cts).odb \
	    FLOW_CLOCK_SPEF=$(FLOW_CLOCK_SPEF) FLOW_CLOCK_SDC=$(FLOW_TOP_SDC) \
	    FLOW_CLOCK_OUT=$(FLOW_TOP_REPORTS)/clock_$(FLOW_CLOCK_STAGE).txt || exit 1; \
	done

# Routed timing at both corners, each corner annotated from the extracted parasitics
FLOW_TOP_TIMING_STEM ?= timing_final
flow-top-route-timing:
	$(FLOW_ORFS_TOP_LATE) run RUN_SCRIPT=flow/lib/route_timing.tcl RUN_LOG_NAME_STEM=$(FLOW_TOP_TIMING_STEM) \
	  FLOW_TIMING_ODB=$(FLOW_TOP_RESULTS)/6_final.odb FLOW_TIMING_SPEF=$(FLOW_TOP_RESULTS)/6_final.spef \
	  FLOW_TIMING_SDC=$(FLOW_TOP_SDC) FLOW_TIMING_OUT=$(FLOW_TOP_REPORTS)/$(FLOW_TOP_TIMING_STEM)

# Power sources of the bump map for the sign-off IR check, from the grid of a stage's database
FLOW_SOURCES_STAGE ?= 6_final
top-power-sources:
	$(FLOW_ORFS_TOP) run RUN_SCRIPT=flow/fte_top/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  FLOW_SOURCES_ODB=$(FLOW_TOP_RESULTS)/$(FLOW_SOURCES_STAGE).odb FLOW_SOURCES_OUT=$(FLOW_TOP_RESULTS)/power_sources.toml

# Top: final database. The hand-off views, the top's abstract among them, are collected by
# make handoff once sign-off has run (flow/handoff.mk).
handoff-top: flow-top-final

# Top: the ORFS steps named in FLOW_STEPS, without their dependencies, for example
# FLOW_STEPS=do-gds to merge the GDS again once the partition's GDS has changed
flow-top-steps:
	$(FLOW_ORFS_TOP_LATE) $(FLOW_STEPS)

# Top: ECO on the routed database against the partition's ECO views (lock-up latches, clock pin
# slew, port buffers, slew, and hold in shift mode), in two rounds. The first starts from the
# base layout and is finished in $(FLOW_VARIANT)-eco1; it changes nets of the clock trees
# (the lock-up latches' clock buffers on the core tree's tap nets), which it times on their old
# wires, and in the make signoff run of 8dc9662, which had the first round alone, the routed
# result missed shift-mode hold by 9.0 ps at FF on 73 paths from the fabric tree into the core
# tree that the ECO had left at +8.0 ps at BC. The second round repairs hold and slew on the
# first round's extracted parasitics, changes no clock net, and is finished in the variant
# that sign-off reads. The same two rounds serve the partition (flow/flow.mk).
FLOW_TOP_ECO_RESULTS = $(FLOW_WORK)/results/asap7/fte_top/$(FLOW_ECO_VARIANT)
.PHONY: flow-top-eco flow-top-eco-steps flow-top-eco-round1 flow-top-eco-round2 flow-top-eco-round \
	flow-top-eco-run flow-top-eco-timing
flow-top-eco: flow-top-final
	$(MAKE) --no-print-directory flow-top-eco-steps

# Both rounds; make signoff runs them as two steps, so that a stopped run goes on from the second
flow-top-eco-steps:
	$(MAKE) --no-print-directory flow-top-eco-round1
	$(MAKE) --no-print-directory flow-top-eco-round2

flow-top-eco-round1:
	$(MAKE) --no-print-directory flow-top-eco-round FLOW_ECO_VARIANT=$(FLOW_VARIANT)-eco1 \
	  FLOW_STREAM_ECO_RESULTS=$(FLOW_STREAM_ECO_RESULTS) FLOW_TOP_ECO_FINISH='do-6_report do-6_final.sdc'

flow-top-eco-round2:
	$(MAKE) --no-print-directory flow-top-eco-round FLOW_VARIANT=$(FLOW_VARIANT)-eco1 \
	  FLOW_ECO_VARIANT=$(FLOW_ECO_VARIANT) FLOW_STREAM_ECO_RESULTS=$(FLOW_STREAM_ECO_RESULTS)

# One round, from $(FLOW_VARIANT) into $(FLOW_ECO_VARIANT)
FLOW_TOP_ECO_FINISH ?= do-6_report do-6_final.sdc do-gds
flow-top-eco-round:
	@test -e $(FLOW_TOP_RESULTS)/6_final.odb || { echo "flow-top-eco: no $(FLOW_TOP_RESULTS)/6_final.odb"; exit 1; }
	@test -e $(FLOW_STREAM_ECO_RESULTS)/fte_stream_ss.lib || { echo "flow-top-eco: no partition ECO views in $(FLOW_STREAM_ECO_RESULTS)"; exit 1; }
	rm -rf $(FLOW_TOP_ECO_RESULTS)
	mkdir -p $(FLOW_TOP_ECO_RESULTS)
	$(MAKE) --no-print-directory flow-top-eco-run FLOW_STREAM_VIEWS_DIR=$(FLOW_STREAM_ECO_RESULTS)
	cp $(FLOW_TOP_RESULTS)/6_final.sdc $(FLOW_TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_TOP_RESULTS)/5_route.sdc $(FLOW_TOP_ECO_RESULTS)/5_route.sdc
	cp -p $(FLOW_TOP_RESULTS)/1_synth.v $(FLOW_TOP_ECO_RESULTS)/1_synth.v
	mkdir -p $(FLOW_WORK)/reports/asap7/fte_top/$(FLOW_ECO_VARIANT)
	cp $(FLOW_TOP_REPORTS)/scan_chains.rpt $(FLOW_WORK)/reports/asap7/fte_top/$(FLOW_ECO_VARIANT)/
	$(MAKE) --no-print-directory flow-top-steps FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
	  FLOW_STREAM_VIEWS_DIR=$(FLOW_STREAM_ECO_RESULTS) FLOW_STEPS='$(FLOW_TOP_ECO_FINISH)'
	$(MAKE) --no-print-directory flow-top-eco-timing FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
	  FLOW_STREAM_VIEWS_DIR=$(FLOW_STREAM_ECO_RESULTS)

FLOW_TOP_ECO_GUARD_PS ?= 150
FLOW_TOP_ECO_SETUP_MARGIN ?= 10
# Extra hold margin in ps on shift-mode paths from input ports, whose delay is referenced to the
# ideal clock edge: the route moved the fabric tree by about 14 ps at BC after the ECO's
# estimate (run 7), which a register-to-register path inside that tree does not see
FLOW_TOP_ECO_PORT_HOLD_EXTRA ?= 16
# The flow's general hold repair is left out: in shift mode it added 1,873 to 1,956 hold buffers,
# which cost the functional setup unguarded, and the ECO puts delay cells in front of the
# failing register pins alone instead (flow/fte_top/eco.tcl)
FLOW_TOP_ECO_SKIP_HOLD ?= 1
flow-top-eco-run:
	$(FLOW_ORFS_TOP_LATE) run RUN_SCRIPT=flow/fte_top/eco_guard.tcl RUN_LOG_NAME_STEM=eco_guard FLOW_LIB=$(CURDIR)/flow/lib \
	  FLOW_ECO_ODB=$(FLOW_TOP_RESULTS)/6_final.odb FLOW_ECO_SPEF=$(FLOW_TOP_RESULTS)/6_final.spef \
	  FLOW_ECO_SDC=$(FLOW_TOP_SDC) FLOW_ECO_GUARD_PS=$(FLOW_TOP_ECO_GUARD_PS) \
	  FLOW_ECO_GUARD_OUT=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_guard.txt \
	  FLOW_ECO_GUARD_PINS_OUT=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_guard_pins.txt \
	  FLOW_ECO_SETUP_MARGIN=$(FLOW_TOP_ECO_SETUP_MARGIN) FLOW_ECO_SWAPS_OUT=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_swaps.txt \
	  FLOW_ECO_OUT=unused
	$(FLOW_ORFS_TOP_LATE) run RUN_SCRIPT=flow/fte_top/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_LIB=$(CURDIR)/flow/lib \
	  FLOW_ECO_ODB=$(FLOW_TOP_RESULTS)/6_final.odb FLOW_ECO_SPEF=$(FLOW_TOP_RESULTS)/6_final.spef \
	  FLOW_ECO_SDC=constraints/fte_top_shift.sdc FLOW_ECO_HOLD_MARGIN=$(FLOW_TOP_ECO_HOLD_MARGIN) \
	  FLOW_ECO_PORT_HOLD_EXTRA=$(FLOW_TOP_ECO_PORT_HOLD_EXTRA) \
	  FLOW_ECO_GUARD=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_guard.txt FLOW_ECO_SKIP_HOLD=$(FLOW_TOP_ECO_SKIP_HOLD) \
	  FLOW_ECO_GUARD_PINS=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_guard_pins.txt \
	  FLOW_ECO_SWAPS=$(abspath $(FLOW_TOP_ECO_RESULTS))/eco_swaps.txt \
	  FLOW_ECO_OUT=$(abspath $(FLOW_TOP_ECO_RESULTS))/6_1_fill.odb

# Routed timing of the ECO result in both modes
flow-top-eco-timing:
	$(MAKE) --no-print-directory flow-top-route-timing
	$(MAKE) --no-print-directory flow-top-route-timing FLOW_TOP_SDC=constraints/fte_top_shift.sdc \
	  FLOW_TOP_TIMING_STEM=timing_final_shift
