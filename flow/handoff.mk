# Hand-off views

# The views are collected from one flow variant of both levels, after sign-off has run on it
HANDOFF_VARIANT ?= base-eco
HANDOFF_THREADS = 4
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_VIEWS = $(HANDOFF_PYTHON) flow/handoff/views.py --root $(HANDOFF)
HANDOFF_STREAM_DB = build/flow/results/asap7/fte_stream/$(HANDOFF_VARIANT)
HANDOFF_TOP_DB = build/flow/results/asap7/fte_top/$(HANDOFF_VARIANT)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Every view that make handoff must deliver, relative to build/handoff
HANDOFF_LEVEL_VIEWS = $(foreach level,fte_top fte_stream,$(addprefix $(level)/$(level),.gds .lef .v \
	_ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc))
HANDOFF_PLL_VIEWS = $(addprefix fte_pll/fte_pll,.lef _ss.lib _tt.lib _ff.lib _blackbox.v _stub.v _model.v)
HANDOFF_BUDGET_VIEWS = budgets/fte_stream_budget_func.sdc budgets/fte_stream_budget_shift.sdc budgets/summary.txt \
	$(foreach index,0 1 2 3 4 5 6 7,budgets/u_stream$(index).txt)
HANDOFF_FLAT_VIEWS = $(foreach corner,ss ff,$(addprefix flat_timing/flat_$(corner),.summary.txt .paths.txt .log))
HANDOFF_ALL_VIEWS = $(HANDOFF_LEVEL_VIEWS) $(HANDOFF_PLL_VIEWS) $(HANDOFF_BUDGET_VIEWS) $(HANDOFF_FLAT_VIEWS)

.PHONY: handoff handoff-stream-views handoff-top-views handoff-pll-views handoff-budgets handoff-flat-timing \
	handoff-manifest handoff-selftest

# Every step runs whatever the one before gave, so that the manifest names every missing view
HANDOFF_STEPS = handoff-stream-views handoff-top-views handoff-pll-views handoff-budgets handoff-flat-timing
handoff:
	rm -rf $(HANDOFF)
	@echo "handoff: variant $(HANDOFF_VARIANT)"
	status=0; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff: $$step FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || status=1; \
	test $$status -eq 0 || { echo "handoff: FAILED, no complete set of views in $(HANDOFF)"; exit 1; }
	@echo "handoff: views and MANIFEST in $(HANDOFF)"

# Abstract of one level at one corner in a session of its own, written under the work folder.
# The top's session reads the partition's and the PLL's views of the same corner.
handoff_abstract = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(HANDOFF_VARIANT) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	DESIGN_CONFIG=flow/$(1)/config.mk SDC_FILE=constraints/$(1)_func.sdc FLOW_STREAM_VIEWS=$(HANDOFF)/fte_stream \
	RESULTS_DIR=$(HANDOFF_WORK)/$(1) LOG_DIR=$(HANDOFF_WORK)/$(1)/logs REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports \
	OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects $(2) \
	run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner FLOW_ABSTRACT_CORNER=$$corner \
	FLOW_ABSTRACT_ODB=build/flow/results/asap7/$(1)/$(HANDOFF_VARIANT)/6_final.odb \
	FLOW_ABSTRACT_SPEF=build/signoff/$(1)/parasitics/$$corner.spef FLOW_ABSTRACT_SDC=constraints/$(1)_func.sdc

# GDS, netlist, sign-off's SPEF of each corner, the abstract of each corner, and the SDC of each mode
handoff_level = \
	$(HANDOFF_VIEWS) signoff $(1) --variant $(HANDOFF_VARIANT) && \
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1) && \
	$(HANDOFF_VIEWS) copy $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds --variant $(HANDOFF_VARIANT) --database $(2)/6_final.odb && \
	$(HANDOFF_VIEWS) copy $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v --variant $(HANDOFF_VARIANT) --database $(2)/6_final.odb && \
	for corner in SS TT FF; do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  $(HANDOFF_VIEWS) copy build/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$suffix.spef \
	    --variant $(HANDOFF_VARIANT) --database $(2)/6_final.odb || exit 1; \
	  $(call handoff_abstract,$(1),$(3)) || exit 1; \
	  $(HANDOFF_VIEWS) copy $(HANDOFF_WORK)/$(1)/$(1)_$$suffix.lib $(HANDOFF)/$(1)/$(1)_$$suffix.lib \
	    --variant $(HANDOFF_VARIANT) --database $(2)/6_final.odb || exit 1; \
	done && \
	$(HANDOFF_VIEWS) copy $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lef --variant $(HANDOFF_VARIANT) --database $(2)/6_final.odb && \
	for mode in func shift; do \
	  $(HANDOFF_VIEWS) copy constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc --variant - --database - || exit 1; \
	done

handoff-stream-views:
	$(call handoff_level,fte_stream,$(HANDOFF_STREAM_DB),)

# The top's GDS must carry this partition's GDS in all eight placements, and its abstract
# reads the partition's views that handoff-stream-views wrote
handoff-top-views:
	for corner in ss tt ff; do \
	  test -s $(HANDOFF)/fte_stream/fte_stream_$$corner.lib || \
	    { echo "handoff-top-views: no $(HANDOFF)/fte_stream/fte_stream_$$corner.lib, run make handoff-stream-views first"; exit 1; }; \
	done
	$(HANDOFF_PYTHON) flow/handoff/views.py gds $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_STREAM_DB)/6_final.gds
	$(call handoff_level,fte_top,$(HANDOFF_TOP_DB),ADDITIONAL_LIBS="$(HANDOFF)/fte_stream/fte_stream_$$suffix.lib views/pll/fte_pll_$$suffix.lib")

# PLL: abstract, Liberty of each corner, the black box that synthesis reads, the port stub
# of the scan simulation and the behavioural model of the testbench
handoff-pll-views:
	rm -rf $(HANDOFF)/fte_pll
	for file in fte_pll.lef fte_pll_ss.lib fte_pll_tt.lib fte_pll_ff.lib; do \
	  $(HANDOFF_VIEWS) copy views/pll/$$file $(HANDOFF)/fte_pll/$$file --variant - --database - || exit 1; \
	done
	$(HANDOFF_VIEWS) copy views/pll/fte_pll.v $(HANDOFF)/fte_pll/fte_pll_blackbox.v --variant - --database -
	$(HANDOFF_VIEWS) copy tests/scan/fte_pll_stub.v $(HANDOFF)/fte_pll/fte_pll_stub.v --variant - --database -
	$(HANDOFF_VIEWS) copy tb/fte_pll_model.v $(HANDOFF)/fte_pll/fte_pll_model.v --variant - --database -

# Partition budgets: the partition's reference register and constraints at SS and FF, the
# top's timing at every placement in both modes and both corners, one session each, then
# the one budget set that covers them all
HANDOFF_BUDGET_WORK = $(HANDOFF_WORK)/budgets
handoff_timing = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_ODB=build/flow/results/asap7/$(1)/$(HANDOFF_VARIANT)/6_final.odb \
	HANDOFF_SPEF=build/signoff/$(1)/parasitics/$(3).spef HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_STREAM_LIB=$(HANDOFF)/fte_stream/fte_stream_$$(echo $(3) | tr A-Z a-z).lib \
	HANDOFF_OUT=$(HANDOFF_BUDGET_WORK)/$(1)_$(2)_$(3).tsv \
	$(HANDOFF_OPENROAD) flow/handoff/budgets.tcl > $(HANDOFF_BUDGET_WORK)/$(1)_$(2)_$(3).log 2>&1 || \
	{ grep -v 'STA-1212' $(HANDOFF_BUDGET_WORK)/$(1)_$(2)_$(3).log | tail -n 20; \
	  echo "handoff-budgets: $(1) $(2) $(3) FAILED, log in $(HANDOFF_BUDGET_WORK)/$(1)_$(2)_$(3).log"; exit 1; }; \
	grep '^budgets:' $(HANDOFF_BUDGET_WORK)/$(1)_$(2)_$(3).log

handoff-budgets:
	rm -rf $(HANDOFF)/budgets $(HANDOFF_BUDGET_WORK)
	mkdir -p $(HANDOFF_BUDGET_WORK)
	$(call handoff_timing,fte_stream,func,SS)
	$(call handoff_timing,fte_stream,func,FF)
	$(call handoff_timing,fte_stream,shift,SS)
	for mode in func shift; do for corner in SS FF; do \
	  $(call handoff_timing,fte_top,$${mode},$${corner}) || exit 1; \
	done; done
	$(HANDOFF_PYTHON) flow/handoff/budgets.py --work $(HANDOFF_BUDGET_WORK) --out $(HANDOFF)/budgets \
	  --variant $(HANDOFF_VARIANT) --database $(HANDOFF_TOP_DB)/6_final.odb
	for view in $(HANDOFF_BUDGET_VIEWS); do \
	  $(HANDOFF_VIEWS) record $(HANDOFF)/$$view --variant $(HANDOFF_VARIANT) --database $(HANDOFF_TOP_DB)/6_final.odb \
	    --source flow/handoff/budgets.py || exit 1; \
	done

# Flat timing of both levels at SS and FF, as make check-flat-timing wrote it for the variant
HANDOFF_FLAT = build/checks/$(HANDOFF_VARIANT)
handoff-flat-timing:
	rm -rf $(HANDOFF)/flat_timing
	$(HANDOFF_VIEWS) flat --variant $(HANDOFF_VARIANT)
	for corner in ss ff; do \
	  source=$$(echo $$corner | sed 's/ss/slow/; s/ff/fast/'); \
	  for kind in summary.txt paths.txt log; do \
	    $(HANDOFF_VIEWS) copy $(HANDOFF_FLAT)/flat_$$source.$$kind $(HANDOFF)/flat_timing/flat_$$corner.$$kind \
	      --variant $(HANDOFF_VARIANT) --database $(HANDOFF_TOP_DB)/6_final.v,$(HANDOFF_STREAM_DB)/6_final.v || exit 1; \
	  done; \
	done

handoff-manifest:
	$(HANDOFF_VIEWS) manifest $(HANDOFF_ALL_VIEWS)

# The collection's own checks must fail on doctored inputs and name the fault
HANDOFF_SELFTEST = $(HANDOFF)/selftest
handoff_caught = grep -q '$(2)' $(1) || { cat $(1); echo "handoff-selftest: $(3) was not caught, see $(1)"; exit 1; }; \
	echo "handoff-selftest: caught $(3)"

handoff-selftest:
	@test -s $(HANDOFF)/MANIFEST || { echo "handoff-selftest: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/views/work

	# List one empty and one missing view
	touch $(HANDOFF_SELFTEST)/views/empty.v
	printf 'empty.v\t-\t-\t-\nmissing.v\t-\t-\t-\n' > $(HANDOFF_SELFTEST)/views/work/ledger.tsv
	! $(HANDOFF_PYTHON) flow/handoff/views.py --root $(HANDOFF_SELFTEST)/views manifest empty.v missing.v \
	  > $(HANDOFF_SELFTEST)/manifest.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/manifest.log,FAIL $(HANDOFF_SELFTEST)/views/empty.v is empty,an empty view)
	$(call handoff_caught,$(HANDOFF_SELFTEST)/manifest.log,FAIL $(HANDOFF_SELFTEST)/views/missing.v does not exist,a missing view)
	test ! -e $(HANDOFF_SELFTEST)/views/MANIFEST || { echo "handoff-selftest: a manifest was written"; exit 1; }

	# Change the top's database after its sign-off run, and take sign-off's SPEF away
	$(HANDOFF_PYTHON) flow/handoff/doctor.py report build/signoff/fte_top/report.json $(HANDOFF_SELFTEST)/changed/fte_top/report.json
	! $(HANDOFF_VIEWS) signoff fte_top --variant $(HANDOFF_VARIANT) --signoff $(HANDOFF_SELFTEST)/changed \
	  > $(HANDOFF_SELFTEST)/signoff_changed.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/signoff_changed.log,changed after the sign-off run,a database newer than its sign-off)
	mkdir -p $(HANDOFF_SELFTEST)/nospef/fte_top
	cp build/signoff/fte_top/report.json $(HANDOFF_SELFTEST)/nospef/fte_top/
	! $(HANDOFF_VIEWS) signoff fte_top --variant $(HANDOFF_VARIANT) --signoff $(HANDOFF_SELFTEST)/nospef \
	  > $(HANDOFF_SELFTEST)/signoff_nospef.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/signoff_nospef.log,FAIL sign-off SPEF .*SS.spef does not exist,a missing sign-off SPEF)

	# Point the flat timing logs at other netlists
	$(HANDOFF_PYTHON) flow/handoff/doctor.py flat $(HANDOFF_FLAT) $(HANDOFF_SELFTEST)/checks/$(HANDOFF_VARIANT)
	! $(HANDOFF_VIEWS) flat --variant $(HANDOFF_VARIANT) --checks $(HANDOFF_SELFTEST)/checks \
	  > $(HANDOFF_SELFTEST)/flat.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/flat.log,does not time,flat timing of other netlists)

	# Leave one partition input at the top without an arrival
	cp -r $(HANDOFF_BUDGET_WORK) $(HANDOFF_SELFTEST)/budgets
	$(HANDOFF_PYTHON) flow/handoff/doctor.py timing $(HANDOFF_BUDGET_WORK)/fte_top_func_SS.tsv \
	  $(HANDOFF_SELFTEST)/budgets/fte_top_func_SS.tsv
	! $(HANDOFF_PYTHON) flow/handoff/budgets.py --work $(HANDOFF_SELFTEST)/budgets --out $(HANDOFF_SELFTEST)/budgets_out \
	  --variant $(HANDOFF_VARIANT) --database doctored > $(HANDOFF_SELFTEST)/budgets.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/budgets.log,FAIL func: 1 partition pins have no timing at the top,an untimed partition pin)

	# Take one partition out of the top's GDS, and one shape out of the partition's GDS
	$(HANDOFF_PYTHON) flow/handoff/doctor.py gds-instance $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_SELFTEST)/top.gds
	! $(HANDOFF_PYTHON) flow/handoff/views.py gds $(HANDOFF_SELFTEST)/top.gds $(HANDOFF_STREAM_DB)/6_final.gds \
	  > $(HANDOFF_SELFTEST)/gds_instance.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/gds_instance.log,places fte_stream 7 times,a missing partition)
	$(HANDOFF_PYTHON) flow/handoff/doctor.py gds-shape $(HANDOFF_STREAM_DB)/6_final.gds $(HANDOFF_SELFTEST)/stream.gds
	! $(HANDOFF_PYTHON) flow/handoff/views.py gds $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_SELFTEST)/stream.gds \
	  > $(HANDOFF_SELFTEST)/gds_shape.log 2>&1
	$(call handoff_caught,$(HANDOFF_SELFTEST)/gds_shape.log,differs from,a partition GDS that the top does not carry)
	rm -f $(HANDOFF_SELFTEST)/top.gds $(HANDOFF_SELFTEST)/stream.gds
	@echo "handoff-selftest: passed"
