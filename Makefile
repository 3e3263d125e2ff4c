FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
comma := ,

# Yosys's abc can hang when TMPDIR is a long path
export TMPDIR := /tmp

.PHONY: help kit-views pin-order pin-order-check
help:
	@echo "slice stages: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish"
	@echo "slice views: slice-views (ABSTRACT_SOURCE=4_cts or 6_final) slice-timing slice-outline"
	@echo "slice checks: slice-check slice-check-spoiled slice-picture (STAGE=2_floorplan)"
	@echo "views: kit-views pin-order pin-order-check"
	@echo "proofs: prove-queue prove-queue-pointer prove-queue-bug"
	@echo "release 1.1: top-spare top-metal slice-metal-trial slice-metal-paths spare-picture own-checks-spare own-checks-metal"
	@echo "release 1.3: slice-respin top-respin slice-respin-paths respin-picture own-checks-respin"
	@echo "release 1.4: power-sources top-power power-bench-files power-checks signoff-top-power own-checks-power signoff-power"
	@echo "release 1.4 stages: top-power-synth top-power-floorplan top-power-global-place top-power-place" \
		"top-power-cts top-power-grt top-power-detail-route top-power-route top-power-spares top-power-finish"
	@echo "sign-off: signoff (all ten configurations), handoff VARIANT=frozen|eco|spare|metal|respin|power"
	@echo "NUM_CORES=$(NUM_CORES) (override on the command line)"

# RUN-TIME KIT VIEWS
kit-views:
	$(PYTHON) flow/common/kit_views.py

# PIN ORDER
pin-order:
	$(PYTHON) flow/floorplan/pin_order.py

pin-order-check:
	$(PYTHON) flow/floorplan/pin_order.py --check

# MACROPIXEL SLICE
SLICE_BUILD = build/macropixel_slice
SLICE_RESULTS = $(SLICE_BUILD)/results/sky130hd/macropixel_slice/base
SLICE_STAMPS = $(SLICE_BUILD)/stamps
SLICE_CONFIG = flow/slice/config.mk
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) NUM_CORES=$(NUM_CORES)

SLICE_RTL = rtl/tdc_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/macropixel_slice.sv
SLICE_SYNTH_INPUTS = $(SLICE_RTL) constraints/macropixel_slice.sdc
SLICE_FLOORPLAN_INPUTS = flow/floorplan/geometry.json flow/floorplan/pin_order.tsv flow/common/floorplan.tcl \
	flow/slice/pins.tcl flow/slice/scan_swap.tcl flow/slice/pdn.tcl
SLICE_PLACE_INPUTS = flow/slice/scan_stitch.tcl flow/slice/padding.tcl
SLICE_CTS_INPUTS = flow/slice/post_cts.tcl flow/slice/padding.tcl
SLICE_GRT_INPUTS = flow/slice/pre_global_route.tcl flow/slice/post_global_route.tcl flow/slice/padding.tcl
SLICE_LYT = $(SLICE_BUILD)/kit/sky130hd.lyt
SLICE_FILL = $(SLICE_BUILD)/kit/fill.json

# stage, stage before, input files, config sections, results, ORFS targets
define slice_stage
$(PYTHON) flow/common/stamp.py $(SLICE_STAMPS)/$(1) $(if $(2),--after $(SLICE_STAMPS)/$(2)) \
	--inputs $(3) $(if $(4),--sections $(SLICE_CONFIG):$(4)) --output $(addprefix $(SLICE_RESULTS)/,$(5)) -- $(SLICE_ORFS) $(6)
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish
slice-synth:
	$(call slice_stage,synth,,$(SLICE_SYNTH_INPUTS),PREAMBLE$(comma)SOURCES$(comma)CORNERS$(comma)SYNTHESIS,1_synth.odb 1_synth.sdc,do-yosys-canonicalize do-yosys do-1_synth)

slice-floorplan: slice-synth pin-order-check
	$(call slice_stage,floorplan,synth,$(SLICE_FLOORPLAN_INPUTS),FLOORPLAN,2_floorplan.odb 2_floorplan.sdc,do-floorplan)

slice-place: slice-floorplan
	$(call slice_stage,place,floorplan,$(SLICE_PLACE_INPUTS),PLACEMENT,3_place.odb 3_place.sdc,do-place)

slice-cts: slice-place
	$(call slice_stage,cts,place,$(SLICE_CTS_INPUTS),CTS,4_cts.odb 4_cts.sdc,do-cts)

slice-grt: slice-cts
	$(call slice_stage,grt,cts,$(SLICE_GRT_INPUTS),ROUTING,5_1_grt.odb 5_1_grt.sdc,do-grt)

slice-route: slice-grt
	$(call slice_stage,route,grt,,,5_route.odb 5_route.sdc,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

slice-finish: slice-route $(SLICE_LYT) $(SLICE_FILL)
	$(call slice_stage,finish,route,$(SLICE_LYT) $(SLICE_FILL),FINISHING,6_final.odb 6_final.sdc 6_final.v 6_final.gds,\
		do-finish do-gds KLAYOUT_TECH_FILE=$(abspath $(SLICE_LYT)) FILL_CONFIG=$(abspath $(SLICE_FILL)))

# No fill on met5, where the top's supply straps cross the slice
$(SLICE_FILL): $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["layers"]["met5"]; json.dump(r, sys.stdout, indent=1)' $< > $@

# The stock layer map has no entry for the fill shapes, which then stream to layers of KLayout's choosing
SLICE_FILL_MAP = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
$(SLICE_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "s|<layer-map>layer_map('|<layer-map>layer_map($(SLICE_FILL_MAP)'|" $< > $@
	grep -q "met5.FILL : 59/28" $@

# SLICE VIEWS
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_CORNERS = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
SLICE_LOGS = $(SLICE_BUILD)/logs/sky130hd/macropixel_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports/sky130hd/macropixel_slice/base
SLICE_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ABSTRACT_SOURCE ?= 6_final

.PHONY: slice-outline slice-views slice-timing
slice-outline:
	$(SLICE_OPENROAD) flow/slice/outline.tcl | grep "^outline:"

# One openroad session a corner, then the antenna gate area on the abstract's inputs
slice-views:
	mkdir -p $(SLICE_VIEWS) $(SLICE_LOGS)
	$(foreach corner,$(SLICE_VIEW_CORNERS),\
		VIEW_CORNER=$(corner) VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_DIR=$(SLICE_VIEWS) VIEW_RESULTS=$(SLICE_RESULTS) \
		$(if $(filter ss_%,$(corner)),VIEW_LEF=$(SLICE_BUILD)/abstract.lef) \
		$(SLICE_OPENROAD) flow/slice/views.tcl > $(SLICE_LOGS)/views_$(corner).log 2>&1 \
		|| { tail -20 $(SLICE_LOGS)/views_$(corner).log; exit 1; };)
	$(PYTHON) flow/common/kit_views.py --abstract $(SLICE_BUILD)/abstract.lef $(SLICE_VIEWS)/macropixel_slice.lef
	printf "%s %s\n" $(ABSTRACT_SOURCE) "$$(sha256sum $(SLICE_RESULTS)/$(ABSTRACT_SOURCE).odb | cut -c1-16)" \
		> $(SLICE_VIEWS)/source.txt
	cat $(SLICE_VIEWS)/source.txt

# Setup and hold at each corner and mode of the routed slice, on the views' extracted parasitics
SLICE_TIMING_CORNERS = ss_100C_1v60 ff_n40C_1v95
slice-timing:
	$(foreach corner,$(SLICE_TIMING_CORNERS),$(foreach mode,func shift,\
		TIMING_CORNER=$(corner) TIMING_MODE=$(mode) \
		$(SLICE_OPENROAD) flow/slice/timing.tcl > $(SLICE_REPORTS)/6_timing_$(mode)_$(corner).txt 2>&1 \
		|| { tail -20 $(SLICE_REPORTS)/6_timing_$(mode)_$(corner).txt; exit 1; };))
	grep -h "^timing:" $(SLICE_REPORTS)/6_timing_*.txt

.PHONY: slice-check slice-check-spoiled slice-picture slice-clean
slice-check:
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/slice/check_placed.tcl

# The check must reject a copy with a misplaced pin and a cut chain
slice-check-spoiled:
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb SPOILED_DB=$(SLICE_BUILD)/spoiled.odb \
		CHAIN_REPORT=$(SLICE_BUILD)/reports/sky130hd/macropixel_slice/base/3_scan_chains.txt \
		openroad -no_init -no_splash -exit flow/slice/spoil_placed.tcl
	@if SLICE_DB=$(SLICE_BUILD)/spoiled.odb openroad -no_init -no_splash -exit flow/slice/check_placed.tcl; then \
		echo "slice-check-spoiled: the check passed a spoiled database"; exit 1; \
	else echo "slice-check-spoiled: the check rejected the spoiled database"; fi

slice-picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/slice/picture.tcl

slice-clean:
	rm -rf $(SLICE_BUILD)

# ==============================================================================
# TOP LEVEL (tdc_readout)
# ==============================================================================
# The slice's abstract and timing views can be overridden on the command line, for example with stand-in views
# while the slice is being hardened.
TOP_BUILD = build/tdc_readout
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = flow/top/config.mk
SLICE_VIEW_DIR ?= build/macropixel_slice/views
SLICE_LEF ?= $(SLICE_VIEW_DIR)/macropixel_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEW_DIR)/macropixel_slice_ss_100C_1v60.lib
SLICE_FAST_LIB ?= $(SLICE_VIEW_DIR)/macropixel_slice_ff_n40C_1v95.lib
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(TOP_REPORTS) OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects NUM_CORES=$(NUM_CORES) \
	SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_SLOW_LIB=$(abspath $(SLICE_SLOW_LIB)) SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB))
TOP_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

TOP_SYNTH_INPUTS = $(wildcard rtl/*.sv) designs/tdc_readout.json constraints/tdc_readout.sdc flow/top/floorplan.py \
	$(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TOP_FLOORPLAN_INPUTS = flow/floorplan/geometry.json flow/floorplan/pin_order.tsv flow/common/floorplan.tcl \
	flow/top/floorplan.py flow/top/plan.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/tapcell.tcl \
	flow/top/rows.tcl flow/top/post_tapcell.tcl flow/top/port_buffers.tcl flow/top/read_registers.tcl \
	flow/top/pdn.tcl flow/top/supply_pins.tcl flow/slice/scan_swap.tcl $(SLICE_LEF) build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
TOP_PLACE_INPUTS = flow/slice/scan_stitch.tcl flow/top/east_logic.tcl flow/top/post_global_place.tcl flow/top/sram_drivers.tcl \
	flow/top/scan_nets.tcl flow/slice/padding.tcl

# stage, stage before, input files, config sections, results, ORFS targets
define top_stage
$(PYTHON) flow/common/stamp.py $(TOP_STAMPS)/$(1) $(if $(2),--after $(TOP_STAMPS)/$(2)) \
	--inputs $(3) $(if $(4),--sections $(TOP_CONFIG):$(4)) --output $(addprefix $(TOP_RESULTS)/,$(5)) -- $(TOP_ORFS) $(6)
endef

.PHONY: top-synth top-floorplan top-global-place top-place top-cts
top-synth: kit-views
	$(call top_stage,synth,,$(TOP_SYNTH_INPUTS),PREAMBLE$(comma)SOURCES$(comma)VIEWS$(comma)CORNERS$(comma)SYNTHESIS,1_synth.odb 1_synth.sdc,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth pin-order-check
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_INPUTS),FLOORPLAN,2_floorplan.odb 2_floorplan.sdc,do-floorplan)

top-global-place: top-floorplan
	$(call top_stage,global-place,floorplan,$(TOP_PLACE_INPUTS),PLACEMENT,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-global-place
	$(call top_stage,place,global-place,,,3_place.odb 3_place.sdc,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

top-cts: top-place
	$(call top_stage,cts,place,flow/top/pre_cts.tcl flow/top/post_cts.tcl,CTS,4_cts.odb 4_cts.sdc,do-cts)

.PHONY: top-grt top-detail-route top-route top-finish
top-grt: top-cts
	$(call top_stage,grt,cts,flow/top/pre_global_route.tcl flow/slice/post_global_route.tcl,ROUTING,5_1_grt.odb 5_1_grt.sdc,do-5_1_grt)

top-detail-route: top-grt
	$(call top_stage,detail-route,grt,flow/slice/padding.tcl,,5_2_route.odb,do-5_2_route)

# The repair after routing is a stage of its own, so that a change to it starts from the routed database
top-route: top-detail-route
	$(call top_stage,route,detail-route,flow/slice/padding.tcl flow/top/route_eco.tcl flow/top/route_extract.tcl flow/top/pre_global_route.tcl,,5_route.odb 5_route.sdc,do-5_3_fillcell do-5_route do-5_route.sdc)

# The slices' GDS is merged in, so it must exist first
top-finish: top-route slice-finish
	$(call top_stage,finish,route,$(SLICE_RESULTS)/6_final.gds,FINISHING,6_final.odb 6_final.sdc 6_final.v 6_final.gds,do-finish do-gds)

# TOP CHECKS AND REPORTS
TOP_STAGE ?= 3_3_place_gp
.PHONY: top-check top-check-spoiled top-timing top-ir top-feed-points top-picture top-clean
top-check:
	TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb $(TOP_OPENROAD) flow/top/check_floorplan.tcl

# The check must reject a copy with a wide slice channel, a flipped SRAM and a north supply pin
top-check-spoiled:
	TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb SPOILED_DB=$(TOP_BUILD)/spoiled.odb $(TOP_OPENROAD) flow/top/spoil_floorplan.tcl
	@if TOP_DB=$(TOP_BUILD)/spoiled.odb $(TOP_OPENROAD) flow/top/check_floorplan.tcl; then \
		echo "top-check-spoiled: the check passed a spoiled floorplan"; exit 1; \
	else echo "top-check-spoiled: the check rejected the spoiled floorplan"; fi

top-timing:
	TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_REPORTS=$(TOP_REPORTS) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) \
		$(TOP_OPENROAD) flow/top/report_placed.tcl > $(TOP_REPORTS)/$(TOP_STAGE)_timing.txt 2>&1 \
		|| { tail -20 $(TOP_REPORTS)/$(TOP_STAGE)_timing.txt; exit 1; }
	grep -A3 "^cells:\|^wns\|^tns\|^worst slack\|Total\|overflow" $(TOP_REPORTS)/$(TOP_STAGE)_timing.txt | head -40

# Slice power is assumed until the slice's own run gives it (TOP_SLICE_MW, default 10)
top-ir:
	TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_REPORTS=$(TOP_REPORTS) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) \
		$(TOP_OPENROAD) flow/top/ir_estimate.tcl > $(TOP_REPORTS)/$(TOP_STAGE)_ir.txt 2>&1 \
		|| { tail -20 $(TOP_REPORTS)/$(TOP_STAGE)_ir.txt; exit 1; }
	grep "Worstcase\|Average\|^ir:\|^Total" $(TOP_REPORTS)/$(TOP_STAGE)_ir.txt

top-feed-points:
	TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb $(TOP_OPENROAD) flow/top/feed_points.tcl | grep "^sources"

top-picture:
	STAGE=$(TOP_STAGE) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/picture.tcl

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_STAMPS) \
		$(TOP_BUILD)/spoiled.odb

# ==============================================================================
# OWN CHECKS
# Each check fails when it cannot run. A -bug target runs its check on a deliberate fault from tests/faults and
# passes only when the check fails on that fault.
CHECKS = build/checks
PLACED_TOP = --database tdc_readout=$(TOP_RESULTS)/$(TOP_STAGE).odb
.PHONY: four-state four-state-rtl four-state-layout scan-shift-slice scan-shift-top flat-timing flat-timing-placed \
	ir-sum level-checks level-checks-placed budgets budgets-eco
.PHONY: check-bugs four-state-bug scan-shift-bug flat-timing-bug ir-sum-bug level-checks-bug budgets-bug pin-timing-bug

four-state: four-state-rtl
	$(PYTHON) scripts/four_state_reset.py netlist

four-state-rtl:
	$(PYTHON) scripts/four_state_reset.py rtl

four-state-layout:
	$(PYTHON) scripts/four_state_reset.py layout

scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py slice

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py top

flat-timing:
	$(PYTHON) scripts/flat_timing.py

flat-timing-placed:
	$(PYTHON) scripts/flat_timing.py --placed $(PLACED_TOP)

ir-sum:
	$(PYTHON) scripts/ir_sum.py

level-checks:
	$(PYTHON) scripts/level_checks.py

level-checks-placed:
	$(PYTHON) scripts/level_checks.py --placed $(PLACED_TOP)

# Slice port budgets from both levels' sign-off runs, written into the slice's budgets SDC and sign-off configuration
BUDGETS = build/budgets
budgets:
	$(PYTHON) scripts/derive_budgets.py --apply --scratch $(BUDGETS)/derivation

# The late change's slice budgets, from its own sign-off runs of both levels
budgets-eco:
	$(PYTHON) scripts/derive_budgets.py --variant eco --apply --scratch $(BUDGETS)/derivation_eco

# QUEUE PROOF
# k-induction (SymbiYosys, yices) that no buffer of the slice's round-robin queue takes a second entry while the
# array keeps its rule of at most one word per macropixel in any 4 consecutive cycles (tb/formal). It shows a
# mutant of the buffer's second-entry condition to be equivalent under that rule. The -bug target narrows the
# rule to 3 cycles and passes only when the proof finds a trace that fills a second entry.
FORMAL = build/formal
.PHONY: prove-queue prove-queue-bug prove-queue-pointer
prove-queue:
	rm -rf $(FORMAL)/queue_spacing4
	mkdir -p $(FORMAL)
	sby -d $(FORMAL)/queue_spacing4 tb/formal/slice_queue_entries.sby spacing4 > $(FORMAL)/queue_spacing4.log 2>&1 \
		|| { tail -20 $(FORMAL)/queue_spacing4.log; exit 1; }
	grep -q "^PASS" $(FORMAL)/queue_spacing4/status
	grep "successful proof by k-induction" $(FORMAL)/queue_spacing4.log

prove-queue-bug:
	rm -rf $(FORMAL)/queue_spacing3
	mkdir -p $(FORMAL)
	! sby -d $(FORMAL)/queue_spacing3 tb/formal/slice_queue_entries.sby spacing3 > $(FORMAL)/queue_spacing3.log 2>&1
	grep -q "^FAIL" $(FORMAL)/queue_spacing3/status
	grep -m1 "failed assertion slice_queue_entries.second_entry_" $(FORMAL)/queue_spacing3.log

# The slice draw's surviving round-robin pointer mutant keeps every buffer to one entry too, so it changes only the
# order in which ready buffers are served (tests/mutants)
prove-queue-pointer:
	rm -rf $(FORMAL)/pointer $(FORMAL)/queue_pointer
	mkdir -p $(FORMAL)/pointer/rtl
	cp rtl/slice_queue.sv $(FORMAL)/pointer/rtl/
	patch -p1 --forward --fuzz=0 --batch -d $(FORMAL)/pointer < tests/mutants/queue_pointer.patch
	! cmp -s rtl/slice_queue.sv $(FORMAL)/pointer/rtl/slice_queue.sv
	sby -d $(FORMAL)/queue_pointer tb/formal/slice_queue_entries.sby pointer > $(FORMAL)/queue_pointer.log 2>&1 \
		|| { tail -20 $(FORMAL)/queue_pointer.log; exit 1; }
	grep -q "^PASS" $(FORMAL)/queue_pointer/status
	grep "successful proof by k-induction" $(FORMAL)/queue_pointer.log

# Hand mutants of the overflow flag: the clean copy must pass and every mutant must fail or hang a run
OVERFLOW_MUTANTS ?= $(sort $(wildcard tests/mutants/overflow_*.patch))
OVERFLOW_SCRATCH = build/metal/mutants
OVERFLOW_RUNS = +test=overflow +test=workload
OVERFLOW_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
.PHONY: mutants-overflow
mutants-overflow: metal-sources
	rm -rf $(OVERFLOW_SCRATCH)
	mkdir -p $(OVERFLOW_SCRATCH)
	set -e; cd $(OVERFLOW_SCRATCH); survivors=0; \
	for mutant in clean $(abspath $(OVERFLOW_MUTANTS)); do \
		name=$$(basename $$mutant .patch); \
		rm -rf src obj; \
		cp -r $(CURDIR)/$(METAL_SRC) src; \
		[ $$mutant = clean ] || patch -p1 --forward --fuzz=0 --batch -s -d src < $$mutant; \
		verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
			-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
			--output-groups 3 --output-split-cfuncs 1000 --Mdir obj --top-module tdc_readout_tb --prefix Vbench \
			-o bench src/rtl/tdc_pkg.sv $$(ls src/rtl/*.sv | grep -v tdc_pkg) src/tb/tdc_readout_tb.sv \
			src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v -v $(OVERFLOW_CELLS)/primitives.v \
			-v $(OVERFLOW_CELLS)/sky130_fd_sc_hd.v > $$name.build.log 2>&1; \
		$(MAKE) -s -C obj -f Vbench.mk -j $(NUM_CORES) OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $$name.build.log 2>&1; \
		caught=""; \
		for run in $(OVERFLOW_RUNS); do \
			log=$$name.$${run#+test=}.log; \
			timeout 300 obj/bench +verilator+seed+1 $$run +cases=src/tests/cases +period_ns=13.333 > $$log 2>&1 \
				&& grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log \
				|| { caught=$$run; break; }; \
		done; \
		if [ $$mutant = clean ]; then \
			[ -z "$$caught" ] || { echo "clean copy fails $$caught, see $(OVERFLOW_SCRATCH)"; exit 1; }; \
		elif [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; \
		else echo "$$name: SURVIVED"; survivors=$$((survivors + 1)); fi; \
	done; \
	[ $$survivors -eq 0 ]

# POWER BREAKDOWN
# The top's power by part, from a sign-off run and the final database of the same run
# (POWER_RUN=tdc_readout_respin for the shipped top, tdc_readout_power for the lower-power top)
POWER_RUN ?= tdc_readout
POWER_SIGNOFF ?= build/signoff/$(POWER_RUN)
POWER_DATABASE ?= build/$(POWER_RUN)/results/6_final.odb
POWER_BREAKDOWN = build/power_breakdown
.PHONY: power-breakdown power-breakdown-bug
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) --database $(POWER_DATABASE) \
		--output $(POWER_BREAKDOWN)/$(POWER_RUN).tsv

# The breakdown must fail on an instance table whose last row is cut short
power-breakdown-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) --database $(POWER_DATABASE) \
		--instances scripts/faults/power_instances_cut.tsv --output $(CHECKS)/power_breakdown_fault.tsv \
		> $(CHECKS)/power_breakdown_bug.txt 2>&1
	grep "power_instances_cut.tsv line 6: 4 fields, not 6" $(CHECKS)/power_breakdown_bug.txt

# SCAN ENABLE PATHS
# The shift mode's sign-off report must time scan_en to every scan flop's and clock gate's SCE pin and to each
# slice's scan_en pin, setup at ss and hold at ff. The functional mode holds scan_en, so its report has none.
.PHONY: scan-enable-paths scan-enable-paths-bug $(addprefix scan-enable-paths-,eco spare metal respin power)
scan-enable-paths:
	$(PYTHON) scripts/scan_enable_paths.py $(SIGNOFF_OUT)/macropixel_slice $(SIGNOFF_OUT)/tdc_readout

scan-enable-paths-eco scan-enable-paths-spare scan-enable-paths-metal scan-enable-paths-respin: scan-enable-paths-%:
	$(PYTHON) scripts/scan_enable_paths.py $(SIGNOFF_OUT)/macropixel_slice_$* $(SIGNOFF_OUT)/tdc_readout_$*

scan-enable-paths-power:
	$(PYTHON) scripts/scan_enable_paths.py $(SIGNOFF_OUT)/macropixel_slice_respin $(SIGNOFF_OUT)/tdc_readout_power

scan-enable-paths-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/scan_enable_paths.py $(SIGNOFF_OUT)/macropixel_slice --mode func \
		> $(CHECKS)/scan_enable_paths_bug.txt 2>&1
	grep "macropixel_slice func ss_100C_1v60: 2546 of 2546 scan-enable pins have no setup path" \
		$(CHECKS)/scan_enable_paths_bug.txt

check-bugs: four-state-bug scan-shift-bug flat-timing-bug ir-sum-bug level-checks-bug budgets-bug pin-timing-bug \
	prove-queue-bug scan-enable-paths-bug

four-state-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/four_state_reset.py rtl --patch tests/faults/stream_valid_reset.patch \
		--scratch $(CHECKS)/four_state_fault > $(CHECKS)/four_state_bug.txt 2>&1
	grep -m1 "FOUR-STATE FAIL edge .*: m_axis_tvalid = x" $(CHECKS)/four_state_bug.txt

scan-shift-bug:
	openroad -no_init -no_splash -threads 1 -exit tests/faults/scan_chain_cut.tcl
	! $(PYTHON) scripts/scan_shift.py slice --netlist $(CHECKS)/faults/macropixel_slice_chain_cut.v \
		--scratch $(CHECKS)/scan_shift_fault > $(CHECKS)/scan_shift_bug.txt 2>&1
	grep "chain 2 is broken" $(CHECKS)/scan_shift_bug.txt

flat-timing-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/flat_timing.py --placed $(PLACED_TOP) --patch tests/faults/slice_array_budget.patch \
		--scratch $(CHECKS)/flat_timing_fault > $(CHECKS)/flat_timing_budget_bug.txt 2>&1
	grep -m1 "budget overrun .* at u_slice[0-3]/pix_win_" $(CHECKS)/flat_timing_budget_bug.txt
	! $(PYTHON) scripts/flat_timing.py --placed $(PLACED_TOP) --patch tests/faults/late_winner_words.patch \
		--scratch $(CHECKS)/flat_timing_fault > $(CHECKS)/flat_timing_slack_bug.txt 2>&1
	grep "setup array_in .*VIOLATED" $(CHECKS)/flat_timing_slack_bug.txt

ir-sum-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/ir_sum.py --top tests/faults/ir_top_report.json --slice tests/faults/ir_slice_report.json \
		> $(CHECKS)/ir_sum_bug.txt 2>&1
	grep "VGND .* over 45.0 mV" $(CHECKS)/ir_sum_bug.txt

level-checks-bug:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/level_checks.py --placed $(PLACED_TOP) --patch tests/faults/pin_order_moved.patch \
		> $(CHECKS)/level_checks_bug.txt 2>&1
	grep -F "pix_enable[300] on north met2 at 1941.430, listed north met2 1942.350" $(CHECKS)/level_checks_bug.txt

# The report must fail on a view whose cmd_ready has lost its clock-to-output arc
pin-timing-bug:
	mkdir -p $(CHECKS)/pin_timing_fault
	test -s $(HANDOFF_ROOT)/frozen/tdc_readout_ss_100C_1v60.lib
	sed '/pin("cmd_ready")/,/timing_type/s/rising_edge/falling_edge/' $(HANDOFF_ROOT)/frozen/tdc_readout_ss_100C_1v60.lib \
		> $(CHECKS)/pin_timing_fault/tdc_readout_ss_100C_1v60.lib
	! $(PYTHON) scripts/pin_timing.py $(CHECKS)/pin_timing_fault --corners ss_100C_1v60 > $(CHECKS)/pin_timing_bug.txt 2>&1
	grep "cmd_ready has no clock-to-output arc" $(CHECKS)/pin_timing_bug.txt

budgets-bug:
	mkdir -p $(BUDGETS)
	! $(PYTHON) scripts/derive_budgets.py --patch tests/faults/early_winner_words.patch \
		--scratch $(BUDGETS)/fault > $(BUDGETS)/budgets_bug.txt 2>&1
	grep -m1 "the slice cannot meet the top's boundary at pix_win_" $(BUDGETS)/budgets_bug.txt

# LATE CHANGE CHECKS
# The same checks on the late change's databases, views and sign-off runs. Their scratch folders end in _eco
# (build/checks/flat_timing_eco), so that a run never overwrites the frozen design's.
.PHONY: four-state-eco four-state-rtl-eco four-state-layout-eco scan-shift-slice-eco scan-shift-top-eco \
	flat-timing-eco ir-sum-eco level-checks-eco

four-state-eco: four-state-rtl-eco
	$(PYTHON) scripts/four_state_reset.py netlist --variant eco

four-state-rtl-eco: eco-sources
	$(PYTHON) scripts/four_state_reset.py rtl --variant eco

four-state-layout-eco:
	$(PYTHON) scripts/four_state_reset.py layout --variant eco

scan-shift-slice-eco:
	$(PYTHON) scripts/scan_shift.py slice --variant eco

scan-shift-top-eco:
	$(PYTHON) scripts/scan_shift.py top --variant eco

flat-timing-eco:
	$(PYTHON) scripts/flat_timing.py --variant eco

ir-sum-eco:
	$(PYTHON) scripts/ir_sum.py --variant eco

level-checks-eco:
	$(PYTHON) scripts/level_checks.py --variant eco

# ==============================================================================
# LATE CHANGE (ECO)
# The neighbour hold-off is kept as patches against the frozen sources, which make still builds as they are.
# eco-sources copies the sources to build/eco/src and applies eco/rtl.patch, then every other patch in eco/ in
# name order.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SOURCE_DIRS = rtl tb model tests
ECO_PATCHES = eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_HASH = $(ECO_BUILD)/sources.sha256
.PHONY: eco-sources eco-force

eco-sources: $(ECO_SRC)/sources.sha256

# The hash is rewritten only when a source or a patch changes in content, so dates alone never rebuild the copy
$(ECO_HASH): eco-force
	mkdir -p $(@D)
	find $(ECO_SOURCE_DIRS) -type f ! -path "*/__pycache__/*" | LC_ALL=C sort | xargs sha256sum > $@.new
	sha256sum $(ECO_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A patch must apply exactly, because a hunk placed by offset or fuzz can land in the wrong place
$(ECO_SRC)/sources.sha256: $(ECO_HASH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --fuzz=0 --batch -d $(ECO_SRC) < $$patch || exit 1; done
	! find $(ECO_SRC) -name "*.rej" -o -name "*.orig" | grep .
	cp $< $@

# OVERFLOW CODE (release 1.1)
# The metal-only change that drops the TDC's overflow code is carried as patches on top of the late change's:
# metal-sources copies the late change's sources to build/metal/src and applies eco/overflow/rtl.patch, then every
# other patch in eco/overflow in name order. The late change's copy and patches stay as they are.
METAL_BUILD = build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = eco/overflow/rtl.patch $(filter-out eco/overflow/rtl.patch,$(sort $(wildcard eco/overflow/*.patch)))
METAL_HASH = $(METAL_BUILD)/sources.sha256
.PHONY: metal-sources

metal-sources: $(METAL_SRC)/sources.sha256

$(METAL_HASH): $(ECO_SRC)/sources.sha256 eco-force
	mkdir -p $(@D)
	cat $< > $@.new
	sha256sum $(METAL_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_SRC)/sources.sha256: $(METAL_HASH)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_DIRS)) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 --forward --fuzz=0 --batch -d $(METAL_SRC) < $$patch || exit 1; done
	! find $(METAL_SRC) -name "*.rej" -o -name "*.orig" | grep .
	cp $< $@

# SLICE ECO
# The patched RTL is synthesised with the slice's own settings, the register cones that changed are copied into
# the frozen routed slice, and ORFS finishes the result from 5_route.odb as usual. The cones come from a second
# synthesis in which the macropixel keeps its frozen timer and enable logic as a module of its own
# (flow/eco/slice_macropixel_eco.sv), so that the patch selects past the nets that the slice already has. The
# patched netlist is then checked against the plain synthesis of the patched RTL.
SLICE_ECO_BUILD = build/macropixel_slice_eco
SLICE_ECO_RESULTS = $(SLICE_ECO_BUILD)/results/sky130hd/macropixel_slice/base
SLICE_ECO_REPORTS = $(SLICE_ECO_BUILD)/reports/sky130hd/macropixel_slice/base
SLICE_ECO_LOGS = $(SLICE_ECO_BUILD)/logs/sky130hd/macropixel_slice/base
SLICE_ECO_WORK = $(SLICE_ECO_BUILD)/eco
SLICE_ECO_SYNTH = $(ECO_BUILD)/slice_synth
SLICE_ECO_NETLIST = $(SLICE_ECO_SYNTH)/results/sky130hd/macropixel_slice/base/1_2_yosys.v
SLICE_ECO_OVERLAY = $(SLICE_ECO_SYNTH)/structured/results/sky130hd/macropixel_slice/base/1_2_yosys.v
SLICE_ECO_RTL = $(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(SLICE_RTL))
SLICE_ECO_OVERLAY_RTL = $(subst $(CURDIR)/$(ECO_SRC)/rtl/slice_macropixel.sv,$(CURDIR)/flow/eco/slice_macropixel_eco.sv,$(SLICE_ECO_RTL))
SLICE_ECO_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SLICE_ECO_HOLD_MARGIN = 0.05
SLICE_ECO_DENSITY = 0.72
SLICE_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE_ECO_BUILD) NUM_CORES=$(NUM_CORES)
SLICE_ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	NUM_CORES=$(NUM_CORES)
SLICE_ECO_CONES = --frozen-synth $(SLICE_RESULTS)/1_2_yosys.v --liberty $(SLICE_ECO_LIB)
.PHONY: slice-eco slice-eco-paths

slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory slice-eco-paths

# Like the sources' hash, this one changes only with the content of the slice's own RTL and settings, so that a
# patch to the bench or the model leaves the slice as it is
SLICE_ECO_HASH = $(SLICE_ECO_SYNTH)/slice.sha256
$(SLICE_ECO_HASH): $(ECO_SRC)/sources.sha256 flow/eco/slice_macropixel_eco.sv $(SLICE_CONFIG) constraints/macropixel_slice.sdc
	mkdir -p $(@D)
	cd $(ECO_SRC) && sha256sum $(SLICE_RTL) > $(CURDIR)/$@.new
	sha256sum $(filter-out $<,$^) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SLICE_ECO_NETLIST): $(SLICE_ECO_HASH)
	$(SLICE_ECO_SYNTH_ORFS) WORK_HOME=$(CURDIR)/$(SLICE_ECO_SYNTH) VERILOG_FILES="$(SLICE_ECO_RTL)" \
		do-yosys-canonicalize do-yosys

$(SLICE_ECO_OVERLAY): $(SLICE_ECO_HASH)
	$(SLICE_ECO_SYNTH_ORFS) WORK_HOME=$(CURDIR)/$(SLICE_ECO_SYNTH)/structured VERILOG_FILES="$(SLICE_ECO_OVERLAY_RTL)" \
		do-yosys-canonicalize do-yosys

$(SLICE_ECO_WORK)/patch.tcl: $(SLICE_ECO_OVERLAY) $(SLICE_RESULTS)/6_final.v flow/eco/cone_patch.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/cone_patch.py $(SLICE_ECO_CONES) --new $(SLICE_ECO_OVERLAY) --old $(SLICE_RESULTS)/6_final.v \
		--positions $(SLICE_RESULTS)/6_final.def --scratch $(SLICE_ECO_WORK) --tcl $@ --report $(@D)/patch.txt

# The patched netlist must match the new one at every register and output before it is routed
$(SLICE_ECO_WORK)/eco_placed.odb: $(SLICE_ECO_WORK)/patch.tcl $(SLICE_ECO_NETLIST) flow/eco/slice_eco.tcl $(SLICE_RESULTS)/5_route.odb
	mkdir -p $(SLICE_ECO_REPORTS) $(SLICE_ECO_LOGS)
	ECO_FROZEN=$(SLICE_RESULTS) ECO_PLACED=$@ ECO_REPORTS=$(SLICE_ECO_REPORTS) ECO_PATCH=$< \
		ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_DENSITY=$(SLICE_ECO_DENSITY) SLICE_FLOW_DIR=$(CURDIR)/flow/slice \
		$(SLICE_OPENROAD) flow/eco/slice_eco.tcl > $(SLICE_ECO_LOGS)/5_1_eco_place.log 2>&1 \
		|| { tail -20 $(SLICE_ECO_LOGS)/5_1_eco_place.log; exit 1; }
	$(PYTHON) flow/eco/cone_patch.py --check $(SLICE_ECO_CONES) --new $(SLICE_ECO_NETLIST) --old $(SLICE_ECO_REPORTS)/eco_patched.v \
		--scratch $(SLICE_ECO_WORK)/check

$(SLICE_ECO_WORK)/eco_routed.odb: $(SLICE_ECO_WORK)/eco_placed.odb flow/eco/eco_route.tcl
	ECO_FROZEN=$(SLICE_RESULTS) ECO_PLACED=$< ECO_ROUTED=$@ ECO_REPORTS=$(SLICE_ECO_REPORTS) \
		SLICE_FLOW_DIR=$(CURDIR)/flow/slice \
		$(SLICE_OPENROAD) flow/eco/eco_route.tcl > $(SLICE_ECO_LOGS)/5_2_eco_route.log 2>&1 \
		|| { tail -20 $(SLICE_ECO_LOGS)/5_2_eco_route.log; exit 1; }

# The repair after routing reads the routed slice's own extracted parasitics at both corners. Each later round
# repairs what the round before it left after routing and antenna diodes, and the last aims 25% under the limits,
# since the second round's rerouting put 43 pins 0.1 ns over the slew limit (run E3). Arguments: round, database
# in, database out, margin in percent, port budgets, and the edge clearance that the round's routing keeps (none
# when empty).
define slice_eco_repair
	ECO_FROZEN=$(SLICE_RESULTS) ECO_ROUTED=$(2) ECO_OUTPUT=$(3) ECO_ROUND=$(1) ECO_REPORTS=$(SLICE_ECO_REPORTS) \
		ECO_SLOW_SPEF=$(SLICE_ECO_WORK)/$(basename $(notdir $(2)))_ss_100C_1v60.spef \
		ECO_FAST_SPEF=$(SLICE_ECO_WORK)/$(basename $(notdir $(2)))_ff_n40C_1v95.spef \
		ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(4) SLICE_FLOW_DIR=$(CURDIR)/flow/slice \
		SLICE_SDC=constraints/macropixel_slice.sdc SLICE_BUDGETS=$(5) $(if $(6),ECO_EDGE_CLEARANCE=$(6)) \
		$(SLICE_OPENROAD) flow/eco/eco_repair.tcl > $(SLICE_ECO_LOGS)/5_3_eco_repair_$(1).log 2>&1 \
		|| { tail -20 $(SLICE_ECO_LOGS)/5_3_eco_repair_$(1).log; exit 1; }
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call slice_eco_paths,$(basename $(notdir $(3))),$(3),$(corner));)
endef
SLICE_ECO_REPAIR_INPUTS = flow/eco/eco_repair.tcl flow/eco/paths.tcl constraints/macropixel_slice.sdc \
	constraints/macropixel_slice.budgets.sdc

$(SLICE_ECO_WORK)/eco_repaired.odb: $(SLICE_ECO_WORK)/eco_routed.odb $(SLICE_ECO_REPAIR_INPUTS)
	mkdir -p $(SLICE_ECO_REPORTS) $(SLICE_ECO_LOGS)
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call slice_eco_paths,eco_routed,$<,$(corner));)
	$(call slice_eco_repair,1,$<,$@,10,constraints/macropixel_slice.budgets.sdc)

$(SLICE_ECO_WORK)/eco_repaired_2.odb: $(SLICE_ECO_WORK)/eco_repaired.odb $(SLICE_ECO_REPAIR_INPUTS)
	$(call slice_eco_repair,2,$<,$@,10,constraints/macropixel_slice.budgets.sdc)

$(SLICE_ECO_WORK)/eco_repaired_3.odb: $(SLICE_ECO_WORK)/eco_repaired_2.odb $(SLICE_ECO_REPAIR_INPUTS)
	$(call slice_eco_repair,3,$<,$@,25,constraints/macropixel_slice.budgets.sdc)

# EDGE CLEARANCE AND THE LAST ROUND
# The changed slice keeps the frozen slice's clearance at its west and east edges, beside which the top routes.
# The edge stage routes again the nets that the rounds above put into it. The fourth round then repairs what that
# left, against the port budgets first derived from the late change's own routed top (make budgets-eco on runs E5
# and TE2, kept in constraints/macropixel_slice_eco.repair_budgets.sdc, so that a new derivation for sign-off does
# not force the round again), with the margins blocked while it routes; rounds 1 to 3 ran before those budgets
# existed and keep the frozen slice's. The edge stage runs once more as the check that no wire lies in the margins.
SLICE_ECO_EDGE_CLEARANCE = 0.99
define slice_eco_edge
	ECO_ROUTED=$(1) ECO_OUTPUT=$(2) ECO_REPORTS=$(SLICE_ECO_REPORTS) ECO_EDGE_CLEARANCE=$(SLICE_ECO_EDGE_CLEARANCE) \
		SLICE_FLOW_DIR=$(CURDIR)/flow/slice $(SLICE_OPENROAD) flow/eco/eco_edge.tcl \
		> $(SLICE_ECO_LOGS)/$(3).log 2>&1 || { tail -20 $(SLICE_ECO_LOGS)/$(3).log; exit 1; }
endef

$(SLICE_ECO_WORK)/eco_edged.odb: $(SLICE_ECO_WORK)/eco_repaired_3.odb flow/eco/eco_edge.tcl flow/slice/pre_global_route.tcl
	$(call slice_eco_edge,$<,$@,5_4_eco_edge)

$(SLICE_ECO_WORK)/eco_repaired_4.odb: $(SLICE_ECO_WORK)/eco_edged.odb $(SLICE_ECO_REPAIR_INPUTS) \
		constraints/macropixel_slice_eco.repair_budgets.sdc
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call slice_eco_paths,eco_edged,$<,$(corner));)
	$(call slice_eco_repair,4,$<,$@,25,constraints/macropixel_slice_eco.repair_budgets.sdc,$(SLICE_ECO_EDGE_CLEARANCE))

$(SLICE_ECO_RESULTS)/5_route.odb: $(SLICE_ECO_WORK)/eco_repaired_4.odb flow/eco/eco_edge.tcl flow/slice/pre_global_route.tcl
	mkdir -p $(@D)
	$(call slice_eco_edge,$<,$@,5_5_eco_edge_check)
	cp $(SLICE_RESULTS)/5_route.sdc $(@D)/5_route.sdc

# Sign-off's equivalence check reads the reference synthesis beside the ECO's databases
$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/5_route.odb $(SLICE_ECO_NETLIST) $(SLICE_LYT) $(SLICE_FILL)
	mkdir -p $(SLICE_ECO_BUILD)/kit
	cp $(SLICE_LYT) $(SLICE_FILL) $(SLICE_ECO_BUILD)/kit/
	cp $(SLICE_ECO_NETLIST) $(SLICE_ECO_RESULTS)/1_2_yosys.v
	$(SLICE_ECO_ORFS) do-finish do-gds KLAYOUT_TECH_FILE=$(abspath $(SLICE_ECO_BUILD)/kit/sky130hd.lyt) \
		FILL_CONFIG=$(abspath $(SLICE_ECO_BUILD)/kit/fill.json)

# Capture-to-timer slack, each database on its own extracted parasitics (label, database, corner)
define slice_eco_paths
PATHS_LABEL=$(1) PATHS_DB=$(2) PATHS_CORNER=$(3) PATHS_SPEF=$(SLICE_ECO_WORK)/$(1)_$(3).spef \
	$(SLICE_OPENROAD) flow/eco/paths.tcl > $(SLICE_ECO_REPORTS)/paths_$(1)_$(3).txt 2>&1 \
	|| { tail -20 $(SLICE_ECO_REPORTS)/paths_$(1)_$(3).txt; exit 1; }
endef

slice-eco-paths:
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call slice_eco_paths,frozen,$(SLICE_RESULTS)/6_final.odb,$(corner)); \
		$(call slice_eco_paths,eco,$(SLICE_ECO_RESULTS)/6_final.odb,$(corner));)
	grep -h "^paths:" $(SLICE_ECO_REPORTS)/paths_*.txt

# TOP ECO
# The top keeps its routed database, netlist and pins, and takes the changed slice's views and GDS. Its database
# is written again with the slices on the changed slice's abstract, and its GDS with the changed slice merged in.
ECO_TOP_BUILD = build/tdc_readout_eco
ECO_TOP_RESULTS_DIR = $(ECO_TOP_BUILD)/results
ECO_SLICE_VIEWS = $(SLICE_ECO_BUILD)/views
.PHONY: top-eco slice-eco-views

slice-eco-views: slice-eco
	$(MAKE) --no-print-directory slice-views SLICE_BUILD=$(SLICE_ECO_BUILD) ABSTRACT_SOURCE=6_final

top-eco: top-finish slice-eco-views
	rm -rf $(ECO_TOP_BUILD)
	mkdir -p $(ECO_TOP_RESULTS_DIR) $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/reports $(ECO_TOP_BUILD)/objects
	cp $(TOP_RESULTS)/1_synth.v $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.v \
		$(ECO_TOP_RESULTS_DIR)/
	ECO_FROZEN_DB=$(TOP_RESULTS)/6_final.odb ECO_SLICE_LEF=$(ECO_SLICE_VIEWS)/macropixel_slice.lef \
		ECO_DB=$(ECO_TOP_RESULTS_DIR)/6_final.odb ECO_ABSTRACT=$(ECO_TOP_BUILD)/objects/macropixel_slice_eco.lef \
		$(TOP_OPENROAD) flow/eco/top_eco.tcl \
		> $(ECO_TOP_BUILD)/logs/6_eco.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/logs/6_eco.log; exit 1; }
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(ECO_TOP_RESULTS_DIR) \
		LOG_DIR=$(CURDIR)/$(ECO_TOP_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(ECO_TOP_BUILD)/reports \
		OBJECTS_DIR=$(CURDIR)/$(ECO_TOP_BUILD)/objects SLICE_GDS=$(CURDIR)/$(SLICE_ECO_RESULTS)/6_final.gds \
		SLICE_LEF=$(CURDIR)/$(ECO_SLICE_VIEWS)/macropixel_slice.lef \
		SLICE_SLOW_LIB=$(CURDIR)/$(ECO_SLICE_VIEWS)/macropixel_slice_ss_100C_1v60.lib \
		SLICE_FAST_LIB=$(CURDIR)/$(ECO_SLICE_VIEWS)/macropixel_slice_ff_n40C_1v95.lib do-gds
	test -s $(ECO_TOP_RESULTS_DIR)/6_final.gds

# ==============================================================================
# SPARE BASE (release 1.1)
# Spare cells go into the fill space of the late change's routed slice and top, their tie nets are routed, and
# the slice is finished by ORFS as the late change was. The mix, pitch and reach of each level are derived in the
# physical design plan, section "Spare cells". No cell of the late change moves.
SPARE_SLICE_BUILD = build/macropixel_slice_spare
SPARE_SLICE_RESULTS = $(SPARE_SLICE_BUILD)/results/sky130hd/macropixel_slice/base
SPARE_SLICE_REPORTS = $(SPARE_SLICE_BUILD)/reports/sky130hd/macropixel_slice/base
SPARE_SLICE_LOGS = $(SPARE_SLICE_BUILD)/logs/sky130hd/macropixel_slice/base
SPARE_SLICE_VIEWS = $(SPARE_SLICE_BUILD)/views
SPARE_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SPARE_SLICE_BUILD) NUM_CORES=$(NUM_CORES)
SPARE_REACH = 100
SPARE_SLICE_PITCH = SPARE_PITCH_X=146 SPARE_PITCH_Y=113
SPARE_TOP_PITCH = SPARE_PITCH_X=400 SPARE_PITCH_Y=300
SPARE_TOP_MIX = inv_2 nand2_2 nor2_2 dfrtp_2|a21oi_2 o21ai_2 nand4_2 buf_4|nand3_2 nor3_2 xor2_2 mux2_2|inv_2 a22oi_2 o22ai_2 dfxtp_2
.PHONY: slice-spare slice-spare-views top-spare

slice-spare: $(SPARE_SLICE_RESULTS)/6_final.gds

$(SPARE_SLICE_RESULTS)/5_route.odb: $(SLICE_ECO_RESULTS)/5_route.odb flow/spare/insert_spares.tcl flow/slice/pre_global_route.tcl
	mkdir -p $(@D) $(SPARE_SLICE_REPORTS) $(SPARE_SLICE_LOGS)
	SPARE_DB_IN=$< SPARE_DB_OUT=$@ SPARE_REPORTS=$(SPARE_SLICE_REPORTS) SPARE_REACH=$(SPARE_REACH) $(SPARE_SLICE_PITCH) \
		SPARE_SIGNAL_LAYERS=met1-met4 SPARE_CLOCK_LAYERS=met3-met4 SPARE_EDGE_CLEARANCE=$(SLICE_ECO_EDGE_CLEARANCE) \
		SPARE_PRE_GLOBAL_ROUTE=flow/slice/pre_global_route.tcl SLICE_FLOW_DIR=$(CURDIR)/flow/slice \
		$(SLICE_OPENROAD) flow/spare/insert_spares.tcl > $(SPARE_SLICE_LOGS)/5_6_spares.log 2>&1 \
		|| { tail -20 $(SPARE_SLICE_LOGS)/5_6_spares.log; exit 1; }
	cp $(SLICE_ECO_RESULTS)/5_route.sdc $(@D)/5_route.sdc

$(SPARE_SLICE_RESULTS)/6_final.gds: $(SPARE_SLICE_RESULTS)/5_route.odb $(SLICE_ECO_NETLIST) $(SLICE_LYT) $(SLICE_FILL)
	mkdir -p $(SPARE_SLICE_BUILD)/kit
	cp $(SLICE_LYT) $(SLICE_FILL) $(SPARE_SLICE_BUILD)/kit/
	cp $(SLICE_ECO_NETLIST) $(SPARE_SLICE_RESULTS)/1_2_yosys.v
	$(SPARE_SLICE_ORFS) do-finish do-gds KLAYOUT_TECH_FILE=$(abspath $(SPARE_SLICE_BUILD)/kit/sky130hd.lyt) \
		FILL_CONFIG=$(abspath $(SPARE_SLICE_BUILD)/kit/fill.json)

slice-spare-views: slice-spare
	$(MAKE) --no-print-directory slice-views SLICE_BUILD=$(SPARE_SLICE_BUILD) ABSTRACT_SOURCE=6_final

# The top's spares go into the late change's final top, after its slices take the spare slice's abstract. Its
# groups are smaller and take four mixes in turn, because the top's registers lie along channels several
# millimetres long and the reach alone needs about a hundred groups.
SPARE_TOP_BUILD = build/tdc_readout_spare
SPARE_TOP_RESULTS = $(SPARE_TOP_BUILD)/results
SPARE_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(SPARE_TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(SPARE_TOP_RESULTS) \
	LOG_DIR=$(CURDIR)/$(SPARE_TOP_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(SPARE_TOP_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(SPARE_TOP_BUILD)/objects SLICE_GDS=$(CURDIR)/$(SPARE_SLICE_RESULTS)/6_final.gds \
	SLICE_LEF=$(CURDIR)/$(SPARE_SLICE_VIEWS)/macropixel_slice.lef \
	SLICE_SLOW_LIB=$(CURDIR)/$(SPARE_SLICE_VIEWS)/macropixel_slice_ss_100C_1v60.lib \
	SLICE_FAST_LIB=$(CURDIR)/$(SPARE_SLICE_VIEWS)/macropixel_slice_ff_n40C_1v95.lib

top-spare: top-eco slice-spare-views
	rm -rf $(SPARE_TOP_BUILD)
	mkdir -p $(SPARE_TOP_RESULTS) $(SPARE_TOP_BUILD)/logs $(SPARE_TOP_BUILD)/reports $(SPARE_TOP_BUILD)/objects
	cp $(ECO_TOP_RESULTS_DIR)/1_synth.v $(TOP_RESULTS)/5_route.sdc $(SPARE_TOP_RESULTS)/
	ECO_FROZEN_DB=$(ECO_TOP_RESULTS_DIR)/6_final.odb ECO_SLICE_LEF=$(SPARE_SLICE_VIEWS)/macropixel_slice.lef \
		ECO_DB=$(SPARE_TOP_BUILD)/objects/slices.odb ECO_ABSTRACT=$(SPARE_TOP_BUILD)/objects/macropixel_slice_spare.lef \
		$(TOP_OPENROAD) flow/eco/top_eco.tcl \
		> $(SPARE_TOP_BUILD)/logs/5_5_slices.log 2>&1 || { tail -20 $(SPARE_TOP_BUILD)/logs/5_5_slices.log; exit 1; }
	SPARE_DB_IN=$(SPARE_TOP_BUILD)/objects/slices.odb SPARE_DB_OUT=$(SPARE_TOP_RESULTS)/5_route.odb \
		SPARE_REPORTS=$(SPARE_TOP_BUILD)/reports SPARE_REACH=$(SPARE_REACH) $(SPARE_TOP_PITCH) SPARE_MIX="$(SPARE_TOP_MIX)" \
		SPARE_SIGNAL_LAYERS=met1-met5 SPARE_CLOCK_LAYERS=met3-met5 SPARE_PRE_GLOBAL_ROUTE=flow/top/pre_global_route.tcl \
		PROJECT_DIR=$(CURDIR) $(TOP_OPENROAD) flow/spare/insert_spares.tcl \
		> $(SPARE_TOP_BUILD)/logs/5_6_spares.log 2>&1 || { tail -20 $(SPARE_TOP_BUILD)/logs/5_6_spares.log; exit 1; }
	$(SPARE_TOP_ORFS) do-finish do-gds
	test -s $(SPARE_TOP_RESULTS)/6_final.gds

# ==============================================================================
# METAL-ONLY CHANGE (release 1.1)
# The overflow code is dropped by logic built from the spare base's free spares (flow/spare/metal_change.tcl),
# with only the touched nets routed again. The sign-off compares the result with the synthesis of the changed
# RTL, which is made here with the slice's own settings.
METAL_SLICE_BUILD = build/macropixel_slice_metal
METAL_SLICE_RESULTS = $(METAL_SLICE_BUILD)/results/sky130hd/macropixel_slice/base
METAL_SLICE_REPORTS = $(METAL_SLICE_BUILD)/reports/sky130hd/macropixel_slice/base
METAL_SLICE_LOGS = $(METAL_SLICE_BUILD)/logs/sky130hd/macropixel_slice/base
METAL_SLICE_VIEWS = $(METAL_SLICE_BUILD)/views
METAL_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(METAL_SLICE_BUILD) NUM_CORES=$(NUM_CORES)
METAL_SLICE_SYNTH = $(METAL_BUILD)/slice_synth
METAL_SLICE_NETLIST = $(METAL_SLICE_SYNTH)/results/sky130hd/macropixel_slice/base/1_2_yosys.v
METAL_SLICE_RTL = $(patsubst rtl/%,$(CURDIR)/$(METAL_SRC)/rtl/%,$(SLICE_RTL))
.PHONY: slice-metal slice-metal-views top-metal slice-metal-paths

slice-metal: $(METAL_SLICE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory slice-metal-paths

METAL_SLICE_HASH = $(METAL_SLICE_SYNTH)/slice.sha256
$(METAL_SLICE_HASH): $(METAL_SRC)/sources.sha256 $(SLICE_CONFIG) constraints/macropixel_slice.sdc
	mkdir -p $(@D)
	cd $(METAL_SRC) && sha256sum $(SLICE_RTL) > $(CURDIR)/$@.new
	sha256sum $(filter-out $<,$^) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_SLICE_NETLIST): $(METAL_SLICE_HASH)
	$(SLICE_ECO_SYNTH_ORFS) WORK_HOME=$(CURDIR)/$(METAL_SLICE_SYNTH) VERILOG_FILES="$(METAL_SLICE_RTL)" \
		do-yosys-canonicalize do-yosys

METAL_ROUTING = METAL_REPORTS=$(METAL_SLICE_REPORTS) METAL_SIGNAL_LAYERS=met1-met4 METAL_CLOCK_LAYERS=met3-met4 \
	METAL_EDGE_CLEARANCE=$(SLICE_ECO_EDGE_CLEARANCE) METAL_PRE_GLOBAL_ROUTE=flow/slice/pre_global_route.tcl \
	SLICE_FLOW_DIR=$(CURDIR)/flow/slice \
	METAL_CHAIN_REPORT=build/macropixel_slice/reports/sky130hd/macropixel_slice/base/3_scan_chains.txt \
	METAL_CHAIN_RECORD=$(SLICE_ECO_REPORTS)/eco_record.txt

$(METAL_SLICE_BUILD)/objects/5_7_change.odb: $(SPARE_SLICE_RESULTS)/5_route.odb flow/spare/metal_change.tcl \
		flow/slice/pre_global_route.tcl
	mkdir -p $(@D) $(METAL_SLICE_REPORTS) $(METAL_SLICE_LOGS)
	METAL_DB_IN=$< METAL_DB_OUT=$@ $(METAL_ROUTING) $(SLICE_OPENROAD) flow/spare/metal_change.tcl \
		> $(METAL_SLICE_LOGS)/5_7_metal_change.log 2>&1 || { tail -20 $(METAL_SLICE_LOGS)/5_7_metal_change.log; exit 1; }

# The change's long new nets can break the antenna rule, and a diode would be a new cell, so each such net takes
# the input of a free spare beside its failing pin as extra gate area
# A trial of the spare choice, judged at global route: the chosen spares, the setup slack of the mapper's
# registers and the pins over the slew and capacitance limits on global-route parasitics, with no database
# written. The detailed routing that follows reads slower than this (M3 in runs/metal_change.rst).
.PHONY: slice-metal-trial
slice-metal-trial: $(SPARE_SLICE_RESULTS)/5_route.odb
	mkdir -p $(METAL_SLICE_BUILD)/trial
	METAL_DB_IN=$< METAL_DB_OUT=/dev/null $(METAL_ROUTING) METAL_REPORTS=$(METAL_SLICE_BUILD)/trial \
		METAL_TRIAL=constraints/macropixel_slice_eco.func.sdc $(SLICE_OPENROAD) flow/spare/metal_change.tcl \
		> $(METAL_SLICE_BUILD)/trial/trial.log 2>&1 || { tail -20 $(METAL_SLICE_BUILD)/trial/trial.log; exit 1; }
	grep "^metal_change\|^trial:" $(METAL_SLICE_BUILD)/trial/trial.log

# Logic that the choice had to put in a lower row of groups moves onto free top-row spares near its bits
$(METAL_SLICE_BUILD)/objects/5_7_slew.odb: $(METAL_SLICE_BUILD)/objects/5_7_change.odb flow/spare/metal_slew.tcl \
		flow/slice/pre_global_route.tcl
	METAL_DB_IN=$< METAL_DB_OUT=$@ $(METAL_ROUTING) $(SLICE_OPENROAD) flow/spare/metal_slew.tcl \
		> $(METAL_SLICE_LOGS)/5_7_metal_slew.log 2>&1 || { tail -20 $(METAL_SLICE_LOGS)/5_7_metal_slew.log; exit 1; }

$(METAL_SLICE_RESULTS)/5_route.odb: $(METAL_SLICE_BUILD)/objects/5_7_slew.odb flow/spare/metal_antenna.tcl \
		flow/slice/pre_global_route.tcl
	mkdir -p $(@D)
	METAL_DB_IN=$< METAL_DB_OUT=$@ $(METAL_ROUTING) $(SLICE_OPENROAD) flow/spare/metal_antenna.tcl \
		> $(METAL_SLICE_LOGS)/5_8_metal_antenna.log 2>&1 || { tail -20 $(METAL_SLICE_LOGS)/5_8_metal_antenna.log; exit 1; }
	cp $(SPARE_SLICE_RESULTS)/5_route.sdc $(@D)/5_route.sdc

$(METAL_SLICE_RESULTS)/6_final.gds: $(METAL_SLICE_RESULTS)/5_route.odb $(METAL_SLICE_NETLIST) $(SLICE_LYT) $(SLICE_FILL)
	mkdir -p $(METAL_SLICE_BUILD)/kit
	cp $(SLICE_LYT) $(SLICE_FILL) $(METAL_SLICE_BUILD)/kit/
	cp $(METAL_SLICE_NETLIST) $(METAL_SLICE_RESULTS)/1_2_yosys.v
	$(METAL_SLICE_ORFS) do-finish do-gds KLAYOUT_TECH_FILE=$(abspath $(METAL_SLICE_BUILD)/kit/sky130hd.lyt) \
		FILL_CONFIG=$(abspath $(METAL_SLICE_BUILD)/kit/fill.json)

slice-metal-views: slice-metal
	$(MAKE) --no-print-directory slice-views SLICE_BUILD=$(METAL_SLICE_BUILD) ABSTRACT_SOURCE=6_final

# The metal-only slice's cells with the free and the used spares highlighted, reduced to 16 colours for runs/
.PHONY: spare-picture
spare-picture:
	PICTURE_DB=$(METAL_SLICE_RESULTS)/6_final.odb PICTURE_OUT=$(METAL_SLICE_REPORTS)/spares.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/spare/picture.tcl
	convert $(METAL_SLICE_REPORTS)/spares.png -colors 16 -strip PNG8:runs/spare_slice.png

# Capture to mapper and mapper to queue, before (spare base) and after (metal-only change) at ss and ff
define metal_paths
PATHS_LABEL=$(1) PATHS_DB=$(2) PATHS_CORNER=$(3) PATHS_SPEF=$(METAL_SLICE_BUILD)/$(1)_$(3).spef \
	$(SLICE_OPENROAD) flow/spare/paths.tcl > $(METAL_SLICE_REPORTS)/paths_$(1)_$(3).txt 2>&1 \
	|| { tail -20 $(METAL_SLICE_REPORTS)/paths_$(1)_$(3).txt; exit 1; }
endef

slice-metal-paths:
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call metal_paths,spare,$(SPARE_SLICE_RESULTS)/6_final.odb,$(corner)); \
		$(call metal_paths,metal,$(METAL_SLICE_RESULTS)/6_final.odb,$(corner));)
	grep -h "^paths:" $(METAL_SLICE_REPORTS)/paths_*.txt

# The top keeps the spare top's netlist, placement, tree and wiring, and takes the changed slice's views and GDS
METAL_TOP_BUILD = build/tdc_readout_metal
METAL_TOP_RESULTS = $(METAL_TOP_BUILD)/results

top-metal: top-spare slice-metal-views
	rm -rf $(METAL_TOP_BUILD)
	mkdir -p $(METAL_TOP_RESULTS) $(METAL_TOP_BUILD)/logs $(METAL_TOP_BUILD)/reports $(METAL_TOP_BUILD)/objects
	cp $(SPARE_TOP_RESULTS)/1_synth.v $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_RESULTS)/6_final.sdc \
		$(SPARE_TOP_RESULTS)/6_final.v $(METAL_TOP_RESULTS)/
	ECO_FROZEN_DB=$(SPARE_TOP_RESULTS)/6_final.odb ECO_SLICE_LEF=$(METAL_SLICE_VIEWS)/macropixel_slice.lef \
		ECO_DB=$(METAL_TOP_RESULTS)/6_final.odb ECO_ABSTRACT=$(METAL_TOP_BUILD)/objects/macropixel_slice_metal.lef \
		$(TOP_OPENROAD) flow/eco/top_eco.tcl \
		> $(METAL_TOP_BUILD)/logs/6_eco.log 2>&1 || { tail -20 $(METAL_TOP_BUILD)/logs/6_eco.log; exit 1; }
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(METAL_TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(METAL_TOP_RESULTS) \
		LOG_DIR=$(CURDIR)/$(METAL_TOP_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(METAL_TOP_BUILD)/reports \
		OBJECTS_DIR=$(CURDIR)/$(METAL_TOP_BUILD)/objects SLICE_GDS=$(CURDIR)/$(METAL_SLICE_RESULTS)/6_final.gds \
		SLICE_LEF=$(CURDIR)/$(METAL_SLICE_VIEWS)/macropixel_slice.lef \
		SLICE_SLOW_LIB=$(CURDIR)/$(METAL_SLICE_VIEWS)/macropixel_slice_ss_100C_1v60.lib \
		SLICE_FAST_LIB=$(CURDIR)/$(METAL_SLICE_VIEWS)/macropixel_slice_ff_n40C_1v95.lib do-gds
	test -s $(METAL_TOP_RESULTS)/6_final.gds

# ==============================================================================
# BASE-LAYER CHANGE (release 1.3)
# The metal-only slice's routed database, with a buffer beside the driver of each net that breaks the slew limit
# at ss, placed in fill. The nets are found on the start database's own extraction, and only they are routed
# again. The netlist for the sign-off's equivalence is the metal-only change's synthesis of the changed RTL.
RESPIN_SLICE_BUILD = build/macropixel_slice_respin
RESPIN_SLICE_RESULTS = $(RESPIN_SLICE_BUILD)/results/sky130hd/macropixel_slice/base
RESPIN_SLICE_REPORTS = $(RESPIN_SLICE_BUILD)/reports/sky130hd/macropixel_slice/base
RESPIN_SLICE_LOGS = $(RESPIN_SLICE_BUILD)/logs/sky130hd/macropixel_slice/base
RESPIN_SLICE_VIEWS = $(RESPIN_SLICE_BUILD)/views
RESPIN_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(RESPIN_SLICE_BUILD) NUM_CORES=$(NUM_CORES)
RESPIN_REACH = 90
RESPIN_BUFFER = sky130_fd_sc_hd__buf_2
RESPIN_SETTINGS = RESPIN_REPORTS=$(RESPIN_SLICE_REPORTS) RESPIN_SDC=constraints/macropixel_slice_eco.func.sdc \
	RESPIN_REACH=$(RESPIN_REACH) RESPIN_BUFFER=$(RESPIN_BUFFER) RESPIN_EDGE_CLEARANCE=$(SLICE_ECO_EDGE_CLEARANCE) \
	RESPIN_PRE_GLOBAL_ROUTE=flow/slice/pre_global_route.tcl SLICE_FLOW_DIR=$(CURDIR)/flow/slice
.PHONY: slice-respin slice-respin-views top-respin slice-respin-paths

slice-respin: $(RESPIN_SLICE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory slice-respin-paths

$(RESPIN_SLICE_REPORTS)/respin_nets.tsv: $(METAL_SLICE_RESULTS)/5_route.odb flow/respin/slew_nets.tcl \
		constraints/macropixel_slice_eco.func.sdc
	mkdir -p $(@D) $(RESPIN_SLICE_LOGS)
	RESPIN_DB_IN=$< RESPIN_NETS=$@ RESPIN_SPEF=$(RESPIN_SLICE_BUILD)/metal_5_route_ss_100C_1v60.spef \
		$(RESPIN_SETTINGS) $(SLICE_OPENROAD) flow/respin/slew_nets.tcl \
		> $(RESPIN_SLICE_LOGS)/5_9_slew_nets.log 2>&1 || { tail -20 $(RESPIN_SLICE_LOGS)/5_9_slew_nets.log; exit 1; }
	grep "^respin:" $(RESPIN_SLICE_LOGS)/5_9_slew_nets.log

$(RESPIN_SLICE_RESULTS)/5_route.odb: $(RESPIN_SLICE_REPORTS)/respin_nets.tsv flow/respin/slew_buffers.tcl \
		flow/slice/pre_global_route.tcl
	mkdir -p $(@D)
	RESPIN_DB_IN=$(METAL_SLICE_RESULTS)/5_route.odb RESPIN_NETS=$< RESPIN_DB_OUT=$@ $(RESPIN_SETTINGS) \
		$(SLICE_OPENROAD) flow/respin/slew_buffers.tcl \
		> $(RESPIN_SLICE_LOGS)/5_9_slew_buffers.log 2>&1 || { tail -20 $(RESPIN_SLICE_LOGS)/5_9_slew_buffers.log; exit 1; }
	cp $(METAL_SLICE_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	grep "^respin:" $(RESPIN_SLICE_LOGS)/5_9_slew_buffers.log

$(RESPIN_SLICE_RESULTS)/6_final.gds: $(RESPIN_SLICE_RESULTS)/5_route.odb $(METAL_SLICE_NETLIST) $(SLICE_LYT) $(SLICE_FILL)
	mkdir -p $(RESPIN_SLICE_BUILD)/kit
	cp $(SLICE_LYT) $(SLICE_FILL) $(RESPIN_SLICE_BUILD)/kit/
	cp $(METAL_SLICE_NETLIST) $(RESPIN_SLICE_RESULTS)/1_2_yosys.v
	$(RESPIN_SLICE_ORFS) do-finish do-gds KLAYOUT_TECH_FILE=$(abspath $(RESPIN_SLICE_BUILD)/kit/sky130hd.lyt) \
		FILL_CONFIG=$(abspath $(RESPIN_SLICE_BUILD)/kit/fill.json)

slice-respin-views: slice-respin
	$(MAKE) --no-print-directory slice-views SLICE_BUILD=$(RESPIN_SLICE_BUILD) ABSTRACT_SOURCE=6_final

# The slew of the changed nets on the final database, and the overflow paths before (metal-only change) and
# after, at ss and ff
define respin_paths
PATHS_LABEL=$(1) PATHS_DB=$(2) PATHS_CORNER=$(3) PATHS_SPEF=$(RESPIN_SLICE_BUILD)/$(1)_$(3).spef \
	$(SLICE_OPENROAD) flow/spare/paths.tcl > $(RESPIN_SLICE_REPORTS)/paths_$(1)_$(3).txt 2>&1 \
	|| { tail -20 $(RESPIN_SLICE_REPORTS)/paths_$(1)_$(3).txt; exit 1; }
endef

slice-respin-paths:
	RESPIN_DB_IN=$(RESPIN_SLICE_RESULTS)/6_final.odb RESPIN_NETS=$(RESPIN_SLICE_REPORTS)/respin_nets_after.tsv \
		RESPIN_SPEF=$(RESPIN_SLICE_BUILD)/respin_ss_100C_1v60.spef $(RESPIN_SETTINGS) \
		$(SLICE_OPENROAD) flow/respin/slew_nets.tcl > $(RESPIN_SLICE_LOGS)/slew_after.log 2>&1 \
		|| { tail -20 $(RESPIN_SLICE_LOGS)/slew_after.log; exit 1; }
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call respin_paths,metal,$(METAL_SLICE_RESULTS)/6_final.odb,$(corner)); \
		$(call respin_paths,respin,$(RESPIN_SLICE_RESULTS)/6_final.odb,$(corner));)
	grep -h "^respin:" $(RESPIN_SLICE_LOGS)/slew_after.log
	grep -h "^paths:" $(RESPIN_SLICE_REPORTS)/paths_*.txt

# The base-layer slice with the spares in use, the changed nets and the new buffers highlighted, reduced to 16
# colours for runs/
.PHONY: respin-picture
respin-picture:
	PICTURE_DB=$(RESPIN_SLICE_RESULTS)/6_final.odb PICTURE_OUT=$(RESPIN_SLICE_REPORTS)/respin.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/respin/picture.tcl
	convert $(RESPIN_SLICE_REPORTS)/respin.png -colors 16 -strip PNG8:runs/respin_slice.png

# The top keeps the spare top's netlist, placement, tree and wiring, and takes the changed slice's views and GDS
RESPIN_TOP_BUILD = build/tdc_readout_respin
RESPIN_TOP_RESULTS = $(RESPIN_TOP_BUILD)/results

top-respin: top-spare slice-respin-views
	rm -rf $(RESPIN_TOP_BUILD)
	mkdir -p $(RESPIN_TOP_RESULTS) $(RESPIN_TOP_BUILD)/logs $(RESPIN_TOP_BUILD)/reports $(RESPIN_TOP_BUILD)/objects
	cp $(SPARE_TOP_RESULTS)/1_synth.v $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_RESULTS)/6_final.sdc \
		$(SPARE_TOP_RESULTS)/6_final.v $(RESPIN_TOP_RESULTS)/
	ECO_FROZEN_DB=$(SPARE_TOP_RESULTS)/6_final.odb ECO_SLICE_LEF=$(RESPIN_SLICE_VIEWS)/macropixel_slice.lef \
		ECO_DB=$(RESPIN_TOP_RESULTS)/6_final.odb ECO_ABSTRACT=$(RESPIN_TOP_BUILD)/objects/macropixel_slice_respin.lef \
		$(TOP_OPENROAD) flow/eco/top_eco.tcl \
		> $(RESPIN_TOP_BUILD)/logs/6_eco.log 2>&1 || { tail -20 $(RESPIN_TOP_BUILD)/logs/6_eco.log; exit 1; }
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(RESPIN_TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(RESPIN_TOP_RESULTS) \
		LOG_DIR=$(CURDIR)/$(RESPIN_TOP_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(RESPIN_TOP_BUILD)/reports \
		OBJECTS_DIR=$(CURDIR)/$(RESPIN_TOP_BUILD)/objects SLICE_GDS=$(CURDIR)/$(RESPIN_SLICE_RESULTS)/6_final.gds \
		SLICE_LEF=$(CURDIR)/$(RESPIN_SLICE_VIEWS)/macropixel_slice.lef \
		SLICE_SLOW_LIB=$(CURDIR)/$(RESPIN_SLICE_VIEWS)/macropixel_slice_ss_100C_1v60.lib \
		SLICE_FAST_LIB=$(CURDIR)/$(RESPIN_SLICE_VIEWS)/macropixel_slice_ff_n40C_1v95.lib do-gds
	test -s $(RESPIN_TOP_RESULTS)/6_final.gds

# ==============================================================================
# LOWER-POWER TOP (release 1.4)
# The power changes are carried as patches on top of the overflow change's: power-sources copies the overflow
# change's sources to build/power/src and applies eco/power/rtl.patch, then every other patch in eco/power in
# name order. The overflow change's copy and patches stay as they are.
POWER_BUILD = build/power
POWER_SRC = $(POWER_BUILD)/src
POWER_PATCHES = eco/power/rtl.patch $(filter-out eco/power/rtl.patch,$(sort $(wildcard eco/power/*.patch)))
POWER_HASH = $(POWER_BUILD)/sources.sha256
.PHONY: power-sources power-bench-files

power-sources: $(POWER_SRC)/sources.sha256

$(POWER_HASH): $(METAL_SRC)/sources.sha256 eco-force
	@test -f eco/power/rtl.patch || { echo "power-sources: eco/power/rtl.patch is missing"; exit 1; }
	mkdir -p $(@D)
	cat $< > $@.new
	sha256sum $(POWER_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(POWER_SRC)/sources.sha256: $(POWER_HASH)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_SOURCE_DIRS)) $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do patch -p1 --forward --fuzz=0 --batch -d $(POWER_SRC) < $$patch || exit 1; done
	! find $(POWER_SRC) -name "*.rej" -o -name "*.orig" | grep .
	cp $< $@

# The bench is the overflow change's with no patch of its own. The checks of the new enables in eco/power/checks
# are bound into the design, and the sign-off's design check rejects a bind in a bench file (bench/inside), so
# they run in a bench of their own: the same bench with the check files, through the sign-off's bench check alone
# (make power-checks). power-bench-files keeps the two design files apart and the second one complete.
POWER_DESIGN = designs/tdc_readout_power.json
POWER_CHECKS_DESIGN = designs/tdc_readout_power_checks.json
POWER_BENCH_CHECKS = $(sort $(wildcard eco/power/checks/*.sv))
POWER_LISTED_CHECKS = import json, sys; bench = json.load(open(sys.argv[1]))["bench"]["files"]; \
	print(*sorted(name for name in bench if name.startswith("eco/power/checks/")))
power-bench-files:
	@listed="$$($(PYTHON) -c '$(POWER_LISTED_CHECKS)' $(POWER_DESIGN))" && [ -z "$$listed" ] \
		|| { echo "power-bench-files: $(POWER_DESIGN) lists \"$$listed\""; exit 1; }
	@listed="$$($(PYTHON) -c '$(POWER_LISTED_CHECKS)' $(POWER_CHECKS_DESIGN))" && [ "$$listed" = "$(POWER_BENCH_CHECKS)" ] \
		|| { echo "power-bench-files: $(POWER_CHECKS_DESIGN) lists \"$$listed\", eco/power/checks holds \"$(POWER_BENCH_CHECKS)\""; \
		exit 1; }

.PHONY: power-checks
power-checks: power-sources power-bench-files
	signoff run signoff/tdc_readout_power_checks.toml --only bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/tdc_readout_power_checks

# The top is built again from synthesis by the frozen top's own scripts, with its RTL from build/power/src and
# the slices on R1's views and GDS (flow/power/config.mk). Spare cells go into the routed top with the settings
# of make top-spare, and ORFS then finishes it. The slice's views and GDS can be overridden on the command line
# (POWER_SLICE_VIEWS, POWER_SLICE_GDS), for example with the frozen slice's while R1 is being built.
POWER_TOP_BUILD = build/tdc_readout_power
POWER_TOP_RESULTS = $(POWER_TOP_BUILD)/results
POWER_TOP_REPORTS = $(POWER_TOP_BUILD)/reports
POWER_TOP_LOGS = $(POWER_TOP_BUILD)/logs
POWER_TOP_STAMPS = $(POWER_TOP_BUILD)/stamps
POWER_CONFIG = flow/power/config.mk
POWER_SLICE_VIEWS ?= $(RESPIN_SLICE_VIEWS)
POWER_SLICE_GDS ?= $(RESPIN_SLICE_RESULTS)/6_final.gds
POWER_SLICE_LEF = $(POWER_SLICE_VIEWS)/macropixel_slice.lef
POWER_SLICE_SLOW_LIB = $(POWER_SLICE_VIEWS)/macropixel_slice_ss_100C_1v60.lib
POWER_SLICE_FAST_LIB = $(POWER_SLICE_VIEWS)/macropixel_slice_ff_n40C_1v95.lib
POWER_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(POWER_CONFIG) \
	WORK_HOME=$(CURDIR)/$(POWER_TOP_BUILD) RESULTS_DIR=$(CURDIR)/$(POWER_TOP_RESULTS) \
	LOG_DIR=$(CURDIR)/$(POWER_TOP_LOGS) REPORTS_DIR=$(CURDIR)/$(POWER_TOP_REPORTS) \
	OBJECTS_DIR=$(CURDIR)/$(POWER_TOP_BUILD)/objects NUM_CORES=$(NUM_CORES) \
	SLICE_LEF=$(abspath $(POWER_SLICE_LEF)) SLICE_SLOW_LIB=$(abspath $(POWER_SLICE_SLOW_LIB)) \
	SLICE_FAST_LIB=$(abspath $(POWER_SLICE_FAST_LIB)) SLICE_GDS=$(abspath $(POWER_SLICE_GDS))

# The RTL files are named by the list that flow/power/sources.py writes at synthesis, since the copy may not
# exist yet when make reads this file
POWER_SOURCES = $(POWER_TOP_BUILD)/sources.txt
POWER_SYNTH_INPUTS = $(POWER_SOURCES) $$(cat $(POWER_SOURCES)) flow/power/sources.py constraints/tdc_readout.sdc \
	$(POWER_SLICE_SLOW_LIB) $(POWER_SLICE_FAST_LIB) build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
POWER_FLOORPLAN_INPUTS = $(filter-out $(SLICE_LEF),$(TOP_FLOORPLAN_INPUTS)) $(POWER_SLICE_LEF)
POWER_SYNTH_SECTIONS = $(TOP_CONFIG):PREAMBLE$(comma)SOURCES$(comma)VIEWS$(comma)CORNERS$(comma)SYNTHESIS \
	$(POWER_CONFIG):PREAMBLE$(comma)SOURCES$(comma)VIEWS

# stage, stage before, input files, config sections, results, ORFS targets
define power_stage
$(PYTHON) flow/common/stamp.py $(POWER_TOP_STAMPS)/$(1) $(if $(2),--after $(POWER_TOP_STAMPS)/$(2)) \
	--inputs $(3) $(if $(4),--sections $(4)) --output $(addprefix $(POWER_TOP_RESULTS)/,$(5)) -- $(POWER_TOP_ORFS) $(6)
endef

.PHONY: top-power top-power-synth top-power-floorplan top-power-global-place top-power-place top-power-cts
top-power-synth: kit-views power-sources
	mkdir -p $(POWER_TOP_BUILD)
	$(PYTHON) flow/power/sources.py > $(POWER_SOURCES)
	$(call power_stage,synth,,$(POWER_SYNTH_INPUTS),$(POWER_SYNTH_SECTIONS),1_synth.odb 1_synth.sdc,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(POWER_TOP_RESULTS)/1_2_yosys.v $(POWER_TOP_RESULTS)/1_synth.v

top-power-floorplan: top-power-synth pin-order-check
	$(call power_stage,floorplan,synth,$(POWER_FLOORPLAN_INPUTS),$(TOP_CONFIG):FLOORPLAN,2_floorplan.odb 2_floorplan.sdc,do-floorplan)

top-power-global-place: top-power-floorplan
	$(call power_stage,global-place,floorplan,$(TOP_PLACE_INPUTS),$(TOP_CONFIG):PLACEMENT,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-power-place: top-power-global-place
	$(call power_stage,place,global-place,,,3_place.odb 3_place.sdc,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

top-power-cts: top-power-place
	$(call power_stage,cts,place,flow/top/pre_cts.tcl flow/top/post_cts.tcl,$(TOP_CONFIG):CTS flow/power/config.mk:CTS,4_cts.odb 4_cts.sdc,do-cts)

.PHONY: top-power-grt top-power-detail-route top-power-route top-power-spares top-power-finish
top-power-grt: top-power-cts
	$(call power_stage,grt,cts,flow/top/pre_global_route.tcl flow/slice/post_global_route.tcl,$(TOP_CONFIG):ROUTING,5_1_grt.odb 5_1_grt.sdc,do-5_1_grt)

top-power-detail-route: top-power-grt
	$(call power_stage,detail-route,grt,flow/slice/padding.tcl,,5_2_route.odb,do-5_2_route)

# The routed and filled database stays as ORFS wrote it, and the spare cells' stage writes 5_route.odb from it
top-power-route: top-power-detail-route
	$(call power_stage,route,detail-route,flow/slice/padding.tcl flow/top/route_eco.tcl flow/top/route_extract.tcl flow/top/pre_global_route.tcl,,5_3_fillcell.odb 5_route.sdc,do-5_3_fillcell do-5_route.sdc)

# The settings go into a file of their own, so that the stamp sees a change to them
POWER_SPARES = SPARE_DB_IN=$(POWER_TOP_RESULTS)/5_3_fillcell.odb SPARE_DB_OUT=$(POWER_TOP_RESULTS)/5_route.odb \
	SPARE_REPORTS=$(POWER_TOP_REPORTS) SPARE_REACH=$(SPARE_REACH) $(SPARE_TOP_PITCH) SPARE_MIX="$(SPARE_TOP_MIX)" \
	SPARE_SIGNAL_LAYERS=met1-met5 SPARE_CLOCK_LAYERS=met3-met5 SPARE_PRE_GLOBAL_ROUTE=flow/top/pre_global_route.tcl \
	PROJECT_DIR=$(CURDIR)
top-power-spares: top-power-route
	mkdir -p $(POWER_TOP_BUILD)/objects $(POWER_TOP_LOGS)
	echo '$(POWER_SPARES)' > $(POWER_TOP_BUILD)/objects/spares.txt
	$(PYTHON) flow/common/stamp.py $(POWER_TOP_STAMPS)/spares --after $(POWER_TOP_STAMPS)/route \
		--inputs flow/spare/insert_spares.tcl flow/top/pre_global_route.tcl flow/slice/padding.tcl \
		$(POWER_TOP_BUILD)/objects/spares.txt --output $(POWER_TOP_RESULTS)/5_route.odb -- sh -c \
		'$(POWER_SPARES) $(TOP_OPENROAD) flow/spare/insert_spares.tcl > $(POWER_TOP_LOGS)/5_6_spares.log 2>&1 \
		|| { tail -20 $(POWER_TOP_LOGS)/5_6_spares.log; exit 1; }'

# R1's GDS is merged in, so it must exist first (make slice-respin)
top-power-finish: top-power-spares
	$(call power_stage,finish,spares,$(POWER_SLICE_GDS),$(TOP_CONFIG):FINISHING $(POWER_CONFIG):FINISHING,6_final.odb 6_final.sdc 6_final.v 6_final.gds,do-finish do-gds)

top-power: top-power-finish

# RELEASE 1.1 CHECKS
# The same checks on the spare base (spare) and on the metal-only change built on it (metal), from their own
# databases, views and sign-off runs. Both are timed on the late change's slice budgets. Their scratch folders end
# in _spare and _metal (build/checks/flat_timing_metal), so that a run never overwrites another variant's.
.PHONY: four-state-spare four-state-rtl-spare four-state-layout-spare scan-shift-slice-spare scan-shift-top-spare \
	flat-timing-spare ir-sum-spare level-checks-spare own-checks-spare
.PHONY: four-state-metal four-state-rtl-metal four-state-layout-metal scan-shift-slice-metal scan-shift-top-metal \
	flat-timing-metal ir-sum-metal level-checks-metal own-checks-metal

four-state-spare: four-state-rtl-spare
	$(PYTHON) scripts/four_state_reset.py netlist --variant spare

# The spare base has the late change's RTL
four-state-rtl-spare: eco-sources
	$(PYTHON) scripts/four_state_reset.py rtl --variant spare

four-state-layout-spare:
	$(PYTHON) scripts/four_state_reset.py layout --variant spare

scan-shift-slice-spare:
	$(PYTHON) scripts/scan_shift.py slice --variant spare

scan-shift-top-spare:
	$(PYTHON) scripts/scan_shift.py top --variant spare

flat-timing-spare:
	$(PYTHON) scripts/flat_timing.py --variant spare

ir-sum-spare:
	$(PYTHON) scripts/ir_sum.py --variant spare

level-checks-spare:
	$(PYTHON) scripts/level_checks.py --variant spare

own-checks-spare:
	$(MAKE) --no-print-directory -k four-state-spare four-state-layout-spare scan-shift-slice-spare \
		scan-shift-top-spare flat-timing-spare ir-sum-spare level-checks-spare \
		scan-enable-paths-spare

four-state-metal: four-state-rtl-metal
	$(PYTHON) scripts/four_state_reset.py netlist --variant metal

four-state-rtl-metal: metal-sources
	$(PYTHON) scripts/four_state_reset.py rtl --variant metal

four-state-layout-metal:
	$(PYTHON) scripts/four_state_reset.py layout --variant metal

scan-shift-slice-metal:
	$(PYTHON) scripts/scan_shift.py slice --variant metal

scan-shift-top-metal:
	$(PYTHON) scripts/scan_shift.py top --variant metal

flat-timing-metal:
	$(PYTHON) scripts/flat_timing.py --variant metal

ir-sum-metal:
	$(PYTHON) scripts/ir_sum.py --variant metal

level-checks-metal:
	$(PYTHON) scripts/level_checks.py --variant metal

own-checks-metal:
	$(MAKE) --no-print-directory -k four-state-metal four-state-layout-metal scan-shift-slice-metal \
		scan-shift-top-metal flat-timing-metal ir-sum-metal level-checks-metal \
		scan-enable-paths-metal

# RELEASE 1.3 CHECKS
# The base-layer change has the metal-only change's RTL and chains
.PHONY: four-state-respin four-state-layout-respin scan-shift-slice-respin scan-shift-top-respin \
	flat-timing-respin ir-sum-respin level-checks-respin own-checks-respin

four-state-respin: four-state-rtl-metal
	$(PYTHON) scripts/four_state_reset.py netlist --variant respin

four-state-layout-respin:
	$(PYTHON) scripts/four_state_reset.py layout --variant respin

scan-shift-slice-respin:
	$(PYTHON) scripts/scan_shift.py slice --variant respin

scan-shift-top-respin:
	$(PYTHON) scripts/scan_shift.py top --variant respin

flat-timing-respin:
	$(PYTHON) scripts/flat_timing.py --variant respin

ir-sum-respin:
	$(PYTHON) scripts/ir_sum.py --variant respin

level-checks-respin:
	$(PYTHON) scripts/level_checks.py --variant respin

own-checks-respin:
	$(MAKE) --no-print-directory -k four-state-respin four-state-layout-respin scan-shift-slice-respin \
		scan-shift-top-respin flat-timing-respin ir-sum-respin level-checks-respin \
		scan-enable-paths-respin

# RELEASE 1.4 CHECKS
# The lower-power top on R1's slice. The slice's checks read the same databases as the base-layer change's, and
# the top has chains, timing and drop of its own.
.PHONY: four-state-power four-state-rtl-power four-state-layout-power scan-shift-slice-power scan-shift-top-power \
	flat-timing-power ir-sum-power level-checks-power own-checks-power

four-state-power: four-state-rtl-power
	$(PYTHON) scripts/four_state_reset.py netlist --variant power

four-state-rtl-power: power-sources
	$(PYTHON) scripts/four_state_reset.py rtl --variant power

four-state-layout-power:
	$(PYTHON) scripts/four_state_reset.py layout --variant power

scan-shift-slice-power:
	$(PYTHON) scripts/scan_shift.py slice --variant power

scan-shift-top-power:
	$(PYTHON) scripts/scan_shift.py top --variant power

flat-timing-power:
	$(PYTHON) scripts/flat_timing.py --variant power

ir-sum-power:
	$(PYTHON) scripts/ir_sum.py --variant power

level-checks-power:
	$(PYTHON) scripts/level_checks.py --variant power

own-checks-power:
	$(MAKE) --no-print-directory -k four-state-power four-state-layout-power scan-shift-slice-power \
		scan-shift-top-power flat-timing-power ir-sum-power level-checks-power \
		scan-enable-paths-power

# RELEASE 1.1 SIGN-OFF
# SIGNOFF_RECORD=--record writes the figures of these runs to runs/signoff.csv, which the record check of every
# later run compares with
SIGNOFF_RECORD ?=
.PHONY: signoff-slice-spare signoff-top-spare signoff-slice-metal signoff-top-metal
signoff-slice-spare: slice-spare-views
	signoff run signoff/macropixel_slice_spare.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/macropixel_slice_spare

signoff-top-spare: top-spare
	signoff run signoff/tdc_readout_spare.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout_spare

signoff-slice-metal: metal-sources slice-metal-views
	signoff run signoff/macropixel_slice_metal.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/macropixel_slice_metal

signoff-top-metal: metal-sources top-metal
	signoff run signoff/tdc_readout_metal.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout_metal

.PHONY: signoff-slice-respin signoff-top-respin
signoff-slice-respin: metal-sources slice-respin-views
	signoff run signoff/macropixel_slice_respin.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/macropixel_slice_respin

signoff-top-respin: metal-sources top-respin
	signoff run signoff/tdc_readout_respin.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout_respin

.PHONY: signoff-top-power
signoff-top-power: metal-sources power-sources power-bench-files top-power
	signoff run signoff/tdc_readout_power.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout_power

# ==============================================================================
# CONTINUOUS INTEGRATION
# Function checks, the slice through placement with its floorplan and scan check, and the early constraint
# checks of both levels. A sign-off verdict of FAIL stops the run; PARTIAL is the best that these subsets give.
CI_OUT = build/signoff/ci

# Threads of the two halves, 14 in all on the 15-core CI machine
CI_FUNCTION_CORES ?= 6
CI_FLOW_CORES ?= 8
.PHONY: ci ci-function ci-slice ci-top

# The function checks run beside the flow as a shell job and not under make -j, because the jobserver would reach
# ORFS and start its steps together. Their log is printed once both halves are done.
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function NUM_CORES=$(CI_FUNCTION_CORES) > $(CI_OUT)/function.log 2>&1 & \
	function_job=$$!; \
	$(MAKE) --no-print-directory ci-top NUM_CORES=$(CI_FLOW_CORES); flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat $(CI_OUT)/function.log; \
	echo "ci: function checks exit $$function_status, slice and top exit $$flow_status"; \
	[ $$function_status -eq 0 ] && [ $$flow_status -eq 0 ]

# The metal-only change's bench, coverage and mutants run on its own sources (release 1.1)
ci-function: prove-queue prove-queue-bug prove-queue-pointer metal-sources
	signoff run signoff/tdc_readout.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/function
	signoff run signoff/macropixel_slice_metal.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out $(CI_OUT)/function_metal

ci-slice: slice-place
	$(MAKE) --no-print-directory slice-check
	signoff run signoff/macropixel_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/slice_early

# The top's synthesis needs the slice's views, so CI writes them from the placed slice
ci-top: ci-slice
	$(MAKE) --no-print-directory slice-views ABSTRACT_SOURCE=3_place
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/tdc_readout.toml --early $(TOP_RESULTS)/1_synth.v -j $(NUM_CORES) --out $(CI_OUT)/top_early

# ==============================================================================
# SIGN-OFF AND HAND-OFF
# All ten configurations from a clean checkout: the frozen design, the late change, the spare base, the
# metal-only change and its base-layer change, each at both levels, with the project's own checks of each. In each pair the slice signs off
# first, because the top's levels check reads its verdict. The critical path is the late change's slice chain
# (routing and four repair rounds), which needs only the routed frozen slice, so the slice branch starts beside
# the frozen top at ECO_CORES threads (log in build/signoff_eco_branch.log). Once the late change's slice is
# routed, that branch finishes it beside the spare base, the metal-only change and the base-layer change of the
# slice. After both halves, the late change's top is built, and three jobs run together, each at NUM_CORES: the
# late change's sign-off and checks, the slice sign-offs of releases 1.1 and 1.3, and the three tops of those
# releases with their sign-offs and checks (logs in build/signoff_*.log). Each run keeps the thread count that its records were made
# at; release 1.0's are those of run C1 (NUM_CORES=7, ECO_CORES=8).
SIGNOFF_OUT = build/signoff
ECO_CORES ?= $(NUM_CORES)
.PHONY: signoff signoff-frozen signoff-slice signoff-top own-checks signoff-slice-eco signoff-top-eco own-checks-eco \
	signoff-slice-branch signoff-late signoff-late-eco signoff-slice-later signoff-top-later handoff
signoff:
	$(MAKE) --no-print-directory slice-finish
	$(MAKE) --no-print-directory signoff-slice-branch NUM_CORES=$(ECO_CORES) > build/signoff_eco_branch.log 2>&1 & \
	eco_job=$$!; \
	$(MAKE) --no-print-directory signoff-frozen; frozen_status=$$?; \
	wait $$eco_job; eco_status=$$?; \
	echo "signoff: frozen design exit $$frozen_status, slice branch exit $$eco_status"; \
	[ $$eco_status -eq 0 ] || tail -20 build/signoff_eco_branch.log; \
	[ $$frozen_status -eq 0 ] && [ $$eco_status -eq 0 ]
	$(MAKE) --no-print-directory signoff-late

# The late change's routed slice, and what both of its users read, are made once before the branch splits. The
# second make then takes eco-force as made, so that the two never write the same source hashes at once.
signoff-slice-branch:
	$(MAKE) --no-print-directory $(SLICE_ECO_RESULTS)/5_route.odb metal-sources $(METAL_SLICE_NETLIST)
	$(MAKE) --no-print-directory slice-eco-views > build/signoff_eco_views.log 2>&1 & views_job=$$!; \
	$(MAKE) --no-print-directory -o eco-force slice-spare-views slice-metal-views slice-respin-views; spare_status=$$?; \
	wait $$views_job; views_status=$$?; \
	echo "signoff-slice-branch: late change's views exit $$views_status, spare base and later slices exit $$spare_status"; \
	[ $$views_status -eq 0 ] || tail -20 build/signoff_eco_views.log; \
	[ $$views_status -eq 0 ] && [ $$spare_status -eq 0 ]

signoff-late:
	$(MAKE) --no-print-directory -o slice-eco-views top-eco
	rm -f build/signoff_slice_later.status
	$(MAKE) --no-print-directory signoff-late-eco > build/signoff_late_eco.log 2>&1 & eco_job=$$!; \
	$(MAKE) --no-print-directory signoff-slice-later > build/signoff_slice_later.log 2>&1 & slice_job=$$!; \
	$(MAKE) --no-print-directory signoff-top-later; top_status=$$?; \
	wait $$eco_job; eco_status=$$?; wait $$slice_job; slice_status=$$?; \
	echo "signoff: late change exit $$eco_status, later slices exit $$slice_status, tops exit $$top_status"; \
	[ $$eco_status -eq 0 ] || tail -20 build/signoff_late_eco.log; \
	[ $$slice_status -eq 0 ] || tail -20 build/signoff_slice_later.log; \
	[ $$eco_status -eq 0 ] && [ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]

SIGNOFF_LATE_MADE = -o eco-force -o slice-eco-views -o top-eco -o slice-spare-views -o slice-metal-views \
	-o slice-respin-views
signoff-late-eco:
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) signoff-slice-eco signoff-top-eco own-checks-eco

# The tops' sign-offs read the slices' verdicts, so they wait for this job's exit status
signoff-slice-later:
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) signoff-slice-spare signoff-slice-metal signoff-slice-respin; \
	status=$$?; echo $$status > build/signoff_slice_later.status; exit $$status

signoff-top-later:
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) top-metal
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) -o top-spare top-respin
	while [ ! -e build/signoff_slice_later.status ]; do sleep 30; done
	test "$$(cat build/signoff_slice_later.status)" = 0
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) -o top-spare signoff-top-spare > build/signoff_top_spare.log 2>&1 & \
	spare_job=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_LATE_MADE) -o top-spare -o top-metal -o top-respin signoff-top-metal \
		signoff-top-respin; later_status=$$?; \
	wait $$spare_job; spare_status=$$?; cat build/signoff_top_spare.log; \
	[ $$spare_status -eq 0 ] && [ $$later_status -eq 0 ]
	$(MAKE) --no-print-directory -k own-checks-spare own-checks-metal own-checks-respin

signoff-frozen: signoff-slice signoff-top own-checks

signoff-slice: slice-finish
	$(MAKE) --no-print-directory slice-views ABSTRACT_SOURCE=6_final
	signoff run signoff/macropixel_slice.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/macropixel_slice

signoff-top: top-finish
	signoff run signoff/tdc_readout.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout

own-checks:
	$(MAKE) --no-print-directory -k four-state four-state-layout scan-shift-slice scan-shift-top flat-timing ir-sum level-checks \
		scan-enable-paths

signoff-slice-eco: slice-eco-views
	signoff run signoff/macropixel_slice_eco.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/macropixel_slice_eco

signoff-top-eco: top-eco
	signoff run signoff/tdc_readout_eco.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdc_readout_eco

own-checks-eco:
	$(MAKE) --no-print-directory -k four-state-eco four-state-layout-eco scan-shift-slice-eco scan-shift-top-eco \
		flat-timing-eco ir-sum-eco level-checks-eco \
		scan-enable-paths-eco

# RELEASE 1.4 SIGN-OFF
# The lower-power top from a clean checkout, with what it reads: R1's views, GDS and sign-off, and TR1's database
# as its [frozen] start. The power sources come first, so that a missing patch stops the run at once. R1 is built
# as make signoff builds it, by the slice branch at ECO_CORES threads beside the frozen top, and TR1 from the late
# change's top at NUM_CORES, so that both come out as recorded. Three jobs then run together at NUM_CORES each:
# TR1's chain, R1's sign-off (logs in build/signoff_power_*.log) and the new top, whose sign-off and own checks
# follow.
POWER_LATER_MADE = $(SIGNOFF_LATE_MADE) -o kit-views -o metal-sources -o power-sources
.PHONY: signoff-power
signoff-power:
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory slice-finish
	$(MAKE) --no-print-directory signoff-slice-branch NUM_CORES=$(ECO_CORES) > build/signoff_power_branch.log 2>&1 & \
	branch_job=$$!; \
	$(MAKE) --no-print-directory slice-views ABSTRACT_SOURCE=6_final && $(MAKE) --no-print-directory top-finish; \
	top_status=$$?; \
	wait $$branch_job; branch_status=$$?; \
	echo "signoff-power: frozen top exit $$top_status, slice branch exit $$branch_status"; \
	[ $$branch_status -eq 0 ] || tail -20 build/signoff_power_branch.log; \
	[ $$top_status -eq 0 ] && [ $$branch_status -eq 0 ]
	$(MAKE) --no-print-directory -o slice-eco-views top-eco
	$(MAKE) --no-print-directory $(POWER_LATER_MADE) top-respin > build/signoff_power_respin.log 2>&1 & respin_job=$$!; \
	$(MAKE) --no-print-directory $(POWER_LATER_MADE) signoff-slice-respin > build/signoff_power_slice.log 2>&1 & \
	slice_job=$$!; \
	$(MAKE) --no-print-directory $(POWER_LATER_MADE) top-power; power_status=$$?; \
	wait $$respin_job; respin_status=$$?; wait $$slice_job; slice_status=$$?; \
	echo "signoff-power: TR1 exit $$respin_status, R1's sign-off exit $$slice_status, new top exit $$power_status"; \
	[ $$respin_status -eq 0 ] || tail -20 build/signoff_power_respin.log; \
	[ $$slice_status -eq 0 ] || tail -20 build/signoff_power_slice.log; \
	[ $$respin_status -eq 0 ] && [ $$slice_status -eq 0 ] && [ $$power_status -eq 0 ]
	$(MAKE) --no-print-directory $(POWER_LATER_MADE) -o top-power signoff-top-power
	$(MAKE) --no-print-directory -k own-checks-power

# HAND-OFF
# VARIANT=eco writes the views of the late change from the databases under ECO_SLICE_RESULTS and ECO_TOP_RESULTS,
# which make slice-eco and make top-eco build; VARIANT=spare those of the spare base (make slice-spare, top-spare)
# VARIANT=metal those of the metal-only change (make slice-metal, top-metal), VARIANT=respin those of its
# base-layer change (make slice-respin, top-respin) and VARIANT=power those of the lower-power top on that slice
# (make slice-respin, top-power).
VARIANT ?= frozen
ECO_SLICE_RESULTS ?= build/macropixel_slice_eco/results/sky130hd/macropixel_slice/base
ECO_TOP_RESULTS ?= build/tdc_readout_eco/results
HANDOFF_ROOT ?= build/handoff
HANDOFF = $(HANDOFF_ROOT)/$(VARIANT)
HANDOFF_LOGS = $(HANDOFF_ROOT)/logs/$(VARIANT)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SLICE_RESULTS_frozen = $(SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_eco = $(ECO_SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_spare = $(SPARE_SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_metal = $(METAL_SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_respin = $(RESPIN_SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_power = $(RESPIN_SLICE_RESULTS)
HANDOFF_TOP_RESULTS_frozen = $(TOP_RESULTS)
HANDOFF_TOP_RESULTS_eco = $(ECO_TOP_RESULTS)
HANDOFF_TOP_RESULTS_spare = $(SPARE_TOP_RESULTS)
HANDOFF_TOP_RESULTS_metal = $(METAL_TOP_RESULTS)
HANDOFF_TOP_RESULTS_respin = $(RESPIN_TOP_RESULTS)
HANDOFF_TOP_RESULTS_power = $(POWER_TOP_RESULTS)
HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_RESULTS_$(VARIANT))
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_RESULTS_$(VARIANT))
HANDOFF_SOURCES = $(foreach results,$(HANDOFF_SLICE_RESULTS) $(HANDOFF_TOP_RESULTS),\
	$(results)/6_final.odb $(results)/6_final.gds $(results)/6_final.v)
# Every SDC goes along, so that the mode files find whatever they source
HANDOFF_SDC = $(wildcard constraints/*.sdc)
HANDOFF_VIEWS = $(foreach design,macropixel_slice tdc_readout,$(design).gds $(design).lef $(design).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(design)_$(corner).lib $(design)_$(corner).spef)) \
	$(HANDOFF_SDC) pin_order.tsv budgets.rst sources.sha256
.PHONY: handoff-views pin-timing handoff-timing

# Setup at ss and hold at ff of both designs, read from the views alone, each corner in a session of its own. The
# late change's slice, and the spare base's and metal-only change's built on it, are timed against the late
# change's port budgets.
HANDOFF_SDC_STEM_tdc_readout = tdc_readout
HANDOFF_SDC_STEM_macropixel_slice = macropixel_slice$(if $(filter eco spare metal respin power,$(VARIANT)),_eco)
handoff-timing:
	$(foreach design,macropixel_slice tdc_readout,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
		cd $(HANDOFF) && VIEW_DESIGN=$(design) VIEW_CORNER=$(corner) VIEW_SDC=constraints/$(HANDOFF_SDC_STEM_$(design)).func.sdc \
		VIEW_SRAM_LIB=$(CURDIR)/build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
		sta -no_splash -exit $(CURDIR)/flow/handoff/view_timing.tcl \
		> $(CURDIR)/$(HANDOFF_LOGS)/view_timing_$(design)_$(corner).log 2>&1 \
		|| { tail -20 $(CURDIR)/$(HANDOFF_LOGS)/view_timing_$(design)_$(corner).log; exit 1; }; cd $(CURDIR);))
	grep -h "^view_timing:" $(HANDOFF_LOGS)/view_timing_*.log


# Link timing at the top's pins, from the hand-off Liberty views
pin-timing:
	$(PYTHON) scripts/pin_timing.py $(HANDOFF)

handoff: $(if $(filter frozen,$(VARIANT)),top-finish)
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON) scripts/pin_timing.py $(HANDOFF) | tee $(HANDOFF_LOGS)/pin_timing.txt
	$(MAKE) --no-print-directory handoff-timing

# Extraction and one openroad session a corner, the slice first, since the top's Liberty reads the slice's
handoff-views:
	@case "$(VARIANT)" in frozen|eco|spare|metal|respin|power) ;; \
		*) echo "handoff: VARIANT must be frozen, eco, spare, metal, respin or power, not $(VARIANT)"; exit 1;; esac
	@for source in $(HANDOFF_SOURCES); do \
		test -s $$source || { echo "handoff: $$source is missing or empty ($(VARIANT) databases)"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_LOGS)
	sha256sum $(HANDOFF_SOURCES) > $(HANDOFF)/sources.sha256

	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF)/macropixel_slice.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/tdc_readout.gds
	cp $(HANDOFF_SDC) $(HANDOFF)/constraints/
	cp flow/floorplan/pin_order.tsv doc/budgets.rst $(HANDOFF)/

	$(foreach corner,$(HANDOFF_CORNERS),\
		HANDOFF_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
		$(if $(filter ss_%,$(corner)),HANDOFF_LEF=$(HANDOFF_LOGS)/macropixel_slice_abstract.lef) \
		$(TOP_OPENROAD) flow/slice/handoff.tcl > $(HANDOFF_LOGS)/macropixel_slice_$(corner).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/macropixel_slice_$(corner).log; exit 1; };)
	$(PYTHON) flow/common/kit_views.py --abstract $(HANDOFF_LOGS)/macropixel_slice_abstract.lef \
		$(HANDOFF)/macropixel_slice.lef

	$(foreach corner,$(HANDOFF_CORNERS),\
		HANDOFF_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
		$(if $(filter ss_%,$(corner)),HANDOFF_LEF=$(HANDOFF)/tdc_readout.lef) \
		$(TOP_OPENROAD) flow/top/handoff.tcl > $(HANDOFF_LOGS)/tdc_readout_$(corner).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/tdc_readout_$(corner).log; exit 1; };)

	@cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $(HANDOFF)/$$view is missing or empty"; exit 1; }; done
	@cd $(HANDOFF) && for sourced in $$(sed -n 's|^\s*source \(constraints/[^ ]*\).*|\1|p' constraints/*.sdc); do \
		test -s $$sourced || { echo "handoff: $$sourced is sourced by an SDC but missing"; exit 1; }; done
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) > manifest.sha256
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS) manifest.sha256
