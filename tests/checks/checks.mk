# Checks beside sign-off

FLOW_VARIANT ?= base
CHECK_THREADS = 4
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OUT = build/checks/$(FLOW_VARIANT)
CHECK_STREAM = build/flow/results/asap7/fte_stream/$(FLOW_VARIANT)
CHECK_TOP = build/flow/results/asap7/fte_top/$(FLOW_VARIANT)

# Inputs are the flow's final files by default. Sign-off's own extraction can stand in, for
# example CHECK_STREAM_SPEF_SLOW=build/signoff/fte_stream/parasitics/SS.spef.
CHECK_STREAM_ODB ?= $(CHECK_STREAM)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP)/6_final.odb
CHECK_STREAM_NETLIST ?= $(CHECK_STREAM)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
CHECK_STREAM_SPEF ?= $(CHECK_STREAM)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
CHECK_STREAM_SPEF_SLOW ?= $(CHECK_STREAM_SPEF)
CHECK_STREAM_SPEF_FAST ?= $(CHECK_STREAM_SPEF)
CHECK_TOP_SPEF_SLOW ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_FAST ?= $(CHECK_TOP_SPEF)
CHECK_STREAM_SDC ?= constraints/fte_stream_func.sdc
CHECK_TOP_SDC ?= constraints/fte_top_func.sdc
CHECK_STREAM_VIEWS ?= $(CHECK_STREAM)

# The PLL supply is read from sign-off's voltage files. CHECK_IR_SOURCE=openroad runs the
# analysis in the check instead, as an estimate before sign-off has run.
CHECK_IR_SOURCE ?= signoff
CHECK_IR_DIR ?= build/signoff/fte_top/ir

.PHONY: checks check-flat-timing check-pll check-figures checks-selftest check-flat-timing-selftest \
  check-pll-selftest check-figures-selftest

checks: check-flat-timing check-pll check-figures

# Time setup flat at the slow corner and hold at the fast one, a session each
check_flat = CHECK_CORNER=$(1) CHECK_STREAM_NETLIST=$(CHECK_STREAM_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	CHECK_STREAM_SPEF=$(2) CHECK_TOP_SPEF=$(3) CHECK_SDC=$(4) CHECK_OUT=$(5) \
	$(CHECK_STA) tests/checks/flat_timing.tcl

check-flat-timing:
	mkdir -p $(CHECK_OUT)
	status=0; \
	$(call check_flat,slow,$(CHECK_STREAM_SPEF_SLOW),$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SDC),$(CHECK_OUT)) \
	  > $(CHECK_OUT)/flat_slow.log 2>&1 || status=1; grep '^flat_timing:' $(CHECK_OUT)/flat_slow.log; \
	$(call check_flat,fast,$(CHECK_STREAM_SPEF_FAST),$(CHECK_TOP_SPEF_FAST),$(CHECK_TOP_SDC),$(CHECK_OUT)) \
	  > $(CHECK_OUT)/flat_fast.log 2>&1 || status=1; grep '^flat_timing:' $(CHECK_OUT)/flat_fast.log; \
	test $$status -eq 0 || { echo "check-flat-timing: FAILED, logs in $(CHECK_OUT)/flat_*.log"; exit 1; }
	@echo "check-flat-timing: PASSED"

# Check the keep-out ring, the PLL body and the PLL supply on the top's database
check_pll = CHECK_ODB=$(1) CHECK_IR_SOURCE=$(2) CHECK_IR_DIR=$(3) CHECK_OUT=$(4) \
	CHECK_SDC=$(CHECK_TOP_SDC) CHECK_STREAM_LIB=$(CHECK_STREAM_VIEWS)/fte_stream_tt.lib \
	$(CHECK_OPENROAD) tests/checks/pll_keepout.tcl

check-pll:
	mkdir -p $(CHECK_OUT)
	$(call check_pll,$(CHECK_TOP_ODB),$(CHECK_IR_SOURCE),$(CHECK_IR_DIR),$(CHECK_OUT)) > $(CHECK_OUT)/pll.log 2>&1; \
	  status=$$?; grep '^pll_keepout:' $(CHECK_OUT)/pll.log; \
	  test $$status -eq 0 || { echo "check-pll: FAILED, log in $(CHECK_OUT)/pll.log"; exit 1; }
	@echo "check-pll: PASSED"

# Report the Vt mix, utilization and clocks of each level at both corners, then the Vt mix
# of the whole design and the readout latency on the linked netlists. The partition runs
# first, because the top adds its port registers' insertion to the clk pins.
check_level = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_ODB=$(3) CHECK_SDC=$(4) CHECK_SPEF=$(5) \
	CHECK_STREAM_LIB=$(6) CHECK_OUT=$(7) CHECK_STREAM_PORT_REGISTERS=$(7)/port_registers_fte_stream_$(2).txt \
	$(CHECK_OPENROAD) tests/checks/figures.tcl

check-figures:
	mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/port_registers_fte_stream_*.txt
	status=0; \
	$(call check_level,fte_stream,slow,$(CHECK_STREAM_ODB),$(CHECK_STREAM_SDC),$(CHECK_STREAM_SPEF_SLOW),,$(CHECK_OUT)) \
	  > $(CHECK_OUT)/figures_stream_slow.log 2>&1 || status=1; grep '^figures:' $(CHECK_OUT)/figures_stream_slow.log; \
	$(call check_level,fte_stream,fast,$(CHECK_STREAM_ODB),$(CHECK_STREAM_SDC),$(CHECK_STREAM_SPEF_FAST),,$(CHECK_OUT)) \
	  > $(CHECK_OUT)/figures_stream_fast.log 2>&1 || status=1; grep '^figures:' $(CHECK_OUT)/figures_stream_fast.log; \
	$(call check_level,fte_top,slow,$(CHECK_TOP_ODB),$(CHECK_TOP_SDC),$(CHECK_TOP_SPEF_SLOW),$(CHECK_STREAM_VIEWS)/fte_stream_ss.lib,$(CHECK_OUT)) \
	  > $(CHECK_OUT)/figures_top_slow.log 2>&1 || status=1; grep '^figures:' $(CHECK_OUT)/figures_top_slow.log; \
	$(call check_level,fte_top,fast,$(CHECK_TOP_ODB),$(CHECK_TOP_SDC),$(CHECK_TOP_SPEF_FAST),$(CHECK_STREAM_VIEWS)/fte_stream_ff.lib,$(CHECK_OUT)) \
	  > $(CHECK_OUT)/figures_top_fast.log 2>&1 || status=1; grep '^figures:' $(CHECK_OUT)/figures_top_fast.log; \
	CHECK_LEVEL=flat CHECK_STREAM_NETLIST=$(CHECK_STREAM_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_OUT=$(CHECK_OUT) $(CHECK_OPENROAD) tests/checks/figures.tcl \
	  > $(CHECK_OUT)/figures_design.log 2>&1 || status=1; grep '^figures:' $(CHECK_OUT)/figures_design.log; \
	test $$status -eq 0 || { echo "check-figures: FAILED, logs in $(CHECK_OUT)/figures_*.log"; exit 1; }
	@echo "check-figures: PASSED"

# Run each check on doctored copies of its inputs, where it must fail and name the fault
CHECK_SELFTEST = $(CHECK_OUT)/selftest
check_caught = grep -q '$(2)' $(1) || { echo "checks-selftest: $(3) was not caught, see $(1)"; exit 1; }; \
	echo "checks-selftest: caught $(3)"

checks-selftest: check-flat-timing-selftest check-pll-selftest check-figures-selftest
	@echo "checks-selftest: passed"

check-flat-timing-selftest: CHECK_CASE = $(CHECK_SELFTEST)/flat
check-flat-timing-selftest:
	rm -rf $(CHECK_CASE) && mkdir -p $(CHECK_CASE)

	# Time the flat design without its partition SPEF
	! $(call check_flat,slow,$(CHECK_CASE)/missing.spef,$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SDC),$(CHECK_CASE)) \
	  > $(CHECK_CASE)/flat_missing.log 2>&1
	$(call check_caught,$(CHECK_CASE)/flat_missing.log,FAIL missing-spef,a missing SPEF)

	# Drop every tenth net of the partition SPEF and set the core clock to 300 ps
	python3 tests/checks/doctor.py spef $(CHECK_STREAM_SPEF_SLOW) $(CHECK_CASE)/stream_cut.spef
	python3 tests/checks/doctor.py sdc $(CHECK_TOP_SDC) $(CHECK_CASE)/fte_top_fast_clock.sdc
	! $(call check_flat,slow,$(CHECK_CASE)/stream_cut.spef,$(CHECK_TOP_SPEF_SLOW),$(CHECK_CASE)/fte_top_fast_clock.sdc,$(CHECK_CASE)/cut) \
	  > $(CHECK_CASE)/flat_doctored.log 2>&1
	$(call check_caught,$(CHECK_CASE)/flat_doctored.log,FAIL unannotated,nets without parasitics)
	$(call check_caught,$(CHECK_CASE)/flat_doctored.log,FAIL setup-slack,negative setup slack)

	# Drop one net of the partition SPEF, which leaves its driver bare in all eight placements
	python3 tests/checks/doctor.py net $(CHECK_STREAM_SPEF_SLOW) $(CHECK_CASE)/stream_net.spef
	! $(call check_flat,slow,$(CHECK_CASE)/stream_net.spef,$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SDC),$(CHECK_CASE)/net) \
	  > $(CHECK_CASE)/flat_net.log 2>&1
	$(call check_caught,$(CHECK_CASE)/flat_net.log,FAIL unannotated: 8 drivers with a load,one net without parasitics)

check-pll-selftest: CHECK_CASE = $(CHECK_SELFTEST)/pll
check-pll-selftest:
	rm -rf $(CHECK_CASE) && mkdir -p $(CHECK_CASE)

	# Put a cell in the PLL ring and one on its body, route another net across the body
	# where the database has routing, and raise VSS at the PLL to 20 mV
	CHECK_DOCTOR=ring CHECK_DOCTOR_IN=$(CHECK_TOP_ODB) CHECK_DOCTOR_OUT=$(CHECK_CASE)/top_ring.odb \
	  $(CHECK_OPENROAD) tests/checks/doctor.tcl > $(CHECK_CASE)/doctor_ring.log 2>&1
	python3 tests/checks/doctor.py voltage $(CHECK_IR_DIR) $(CHECK_CASE)/ir
	! $(call check_pll,$(CHECK_CASE)/top_ring.odb,signoff,$(CHECK_CASE)/ir,$(CHECK_CASE)/ring) \
	  > $(CHECK_CASE)/pll_doctored.log 2>&1
	$(call check_caught,$(CHECK_CASE)/pll_doctored.log,FAIL ring-cells,a cell in the ring)
	$(call check_caught,$(CHECK_CASE)/pll_doctored.log,FAIL body-cells,a cell on the body)
	if grep -q 'planted \(wire\|guide\)' $(CHECK_CASE)/doctor_ring.log; then \
	  $(call check_caught,$(CHECK_CASE)/pll_doctored.log,FAIL body-routing,a net across the body); \
	else echo "checks-selftest: the database is not routed, so no net was planted across the body"; fi
	$(call check_caught,$(CHECK_CASE)/pll_doctored.log,FAIL pll-supply: VDD_PLL drop,the VSS rise)

	# Add a foreign net's wire segment to the ring on one copy and its via on another
	CHECK_DOCTOR=ring-wire CHECK_DOCTOR_IN=$(CHECK_TOP_ODB) CHECK_DOCTOR_OUT=$(CHECK_CASE)/top_ring_wire.odb \
	  $(CHECK_OPENROAD) tests/checks/doctor.tcl > $(CHECK_CASE)/doctor_ring_wire.log 2>&1
	! $(call check_pll,$(CHECK_CASE)/top_ring_wire.odb,$(CHECK_IR_SOURCE),$(CHECK_IR_DIR),$(CHECK_CASE)/ring_wire) \
	  > $(CHECK_CASE)/pll_ring_wire.log 2>&1
	$(call check_caught,$(CHECK_CASE)/pll_ring_wire.log,FAIL ring-routing: 1 nets other .*(M4),a wire in the ring)
	CHECK_DOCTOR=ring-via CHECK_DOCTOR_IN=$(CHECK_TOP_ODB) CHECK_DOCTOR_OUT=$(CHECK_CASE)/top_ring_via.odb \
	  $(CHECK_OPENROAD) tests/checks/doctor.tcl > $(CHECK_CASE)/doctor_ring_via.log 2>&1
	! $(call check_pll,$(CHECK_CASE)/top_ring_via.odb,$(CHECK_IR_SOURCE),$(CHECK_IR_DIR),$(CHECK_CASE)/ring_via) \
	  > $(CHECK_CASE)/pll_ring_via.log 2>&1
	$(call check_caught,$(CHECK_CASE)/pll_ring_via.log,FAIL ring-routing: 1 nets other .*(via VIA45),a via in the ring)

	# Judge the routing of the unmodified database, which must pass
	$(call check_pll,$(CHECK_TOP_ODB),$(CHECK_IR_SOURCE),$(CHECK_IR_DIR),$(CHECK_CASE)/unmodified) \
	  > $(CHECK_CASE)/pll_unmodified.log 2>&1 || true
	grep -q 'PASS body-routing: 0 signal nets routed over the PLL body (wires)' $(CHECK_CASE)/pll_unmodified.log && \
	  grep -q 'PASS ring-routing: 0 nets other' $(CHECK_CASE)/pll_unmodified.log || \
	  { echo "checks-selftest: the unmodified routed database fails the routing items, see $(CHECK_CASE)/pll_unmodified.log"; exit 1; }
	@echo "checks-selftest: the unmodified routed database passes the routing items"

check-figures-selftest: CHECK_CASE = $(CHECK_SELFTEST)/figures
check-figures-selftest:
	rm -rf $(CHECK_CASE) && mkdir -p $(CHECK_CASE)

	# Swap 40% of the partition's LVT cells to SLVT
	CHECK_DOCTOR=slvt CHECK_DOCTOR_IN=$(CHECK_STREAM_ODB) CHECK_DOCTOR_OUT=$(CHECK_CASE)/stream_slvt.odb \
	  $(CHECK_OPENROAD) tests/checks/doctor.tcl > $(CHECK_CASE)/doctor_slvt.log 2>&1
	! $(call check_level,fte_stream,slow,$(CHECK_CASE)/stream_slvt.odb,$(CHECK_STREAM_SDC),$(CHECK_STREAM_SPEF_SLOW),,$(CHECK_CASE)) \
	  > $(CHECK_CASE)/figures_slvt.log 2>&1
	$(call check_caught,$(CHECK_CASE)/figures_slvt.log,FAIL slvt-fte_stream,an SLVT share over 28%)
