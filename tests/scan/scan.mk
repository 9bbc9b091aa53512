# Scan shift simulation

FLOW_VARIANT ?= base
SCAN_THREADS ?= 4
SCAN_WORK = build/scan/$(FLOW_VARIANT)
SCAN_SIM = python3 tests/scan/scan_sim.py --threads $(SCAN_THREADS)

.PHONY: scan-sim-stream scan-sim-top scan-selftest scan-selftest-top

# Shift through every chain of the placed or final netlist of each level
scan-sim-stream:
	$(SCAN_SIM) --level fte_stream --variant $(FLOW_VARIANT)

scan-sim-top:
	$(SCAN_SIM) --level fte_top --variant $(FLOW_VARIANT)

# The simulation passes on the partition, and fails on a copy with chain 1 cut and on a missing database
scan-selftest:
	mkdir -p $(SCAN_WORK)
	$(SCAN_SIM) --level fte_stream --variant $(FLOW_VARIANT) > $(SCAN_WORK)/selftest_good.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/selftest_good.log; \
	  test $$status -eq 0 || { echo "scan-selftest: the partition fails the simulation"; exit 1; }
	$(SCAN_SIM) --level fte_stream --variant $(FLOW_VARIANT) --break-chain 1 > $(SCAN_WORK)/selftest_broken.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/selftest_broken.log; \
	  test $$status -ne 0 && grep -q "chain 1 length FAILED" $(SCAN_WORK)/selftest_broken.log || \
	    { echo "scan-selftest: the cut chain was not caught"; exit 1; }
	$(SCAN_SIM) --level fte_stream --variant $(FLOW_VARIANT)-missing > $(SCAN_WORK)/selftest_missing.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/selftest_missing.log; \
	  test $$status -ne 0 || { echo "scan-selftest: a missing database passed"; exit 1; }
	@echo "scan-selftest: passed"

# At the top, the PLL check fails on a copy with the clamp bypassed on pll_enable
scan-selftest-top:
	mkdir -p $(SCAN_WORK)
	$(SCAN_SIM) --level fte_top --variant $(FLOW_VARIANT) --break-clamp > $(SCAN_WORK)/selftest_clamp.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/selftest_clamp.log; \
	  test $$status -ne 0 && grep -q "scan: PLL pins sampled [0-9]* times, [1-9][0-9]* changes" $(SCAN_WORK)/selftest_clamp.log || \
	    { echo "scan-selftest-top: the bypassed clamp was not caught"; exit 1; }
	@echo "scan-selftest-top: passed"
