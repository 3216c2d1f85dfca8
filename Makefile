# Betanzos-IBO build and checks. Tool commands live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/betanzos.toml
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: help ci bench mutants early check-floorplan check-floorplan-case check-floorplan-cts check-sram-clocks-case outline power-sources ir-check-case ir-sustained window-check window-check-case flow-gate flow-gate-case signoff views views-check views-check-case gate-count gate-count-case clean

help:
	@echo "make ci          the landing checks (README, Verification)"
	@echo "make bench       testbench and mutants on the RTL through the sign-off command"
	@echo "make synth       synthesis;  make place  floorplan and placement"
	@echo "make early       early sign-off of constraints and taps on the placed design"
	@echo "make model       Murphi models of the overlay protocol (outside CI)"
	@echo "make xcheck      four-state check of the outputs after reset"
	@echo "make core-reset-read  core reset swept over the end of a ring read"
	@echo "make gate-count  SRAM clock edges in the sustained run against the access schedule"
	@echo "make signoff     every level from a clean checkout, then the whole sign-off"
	@echo "make views       hand-off views;  make views-check  the views read at a top of two copies"
	@echo "make hold-eco    hold ECO trial on the routed layout, after a sign-off run (runs/hold-eco.rst)"

# Function checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Early sign-off of the placed design's constraints and taps
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_64x256

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

$(PLACED_DEF):
	$(MAKE) place

# Floorplan and scan targets on the placed design, or on the DEF of a later
# stage given as FLOORPLAN_DEF
FLOORPLAN_DEF ?= $(PLACED_DEF)

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST) \
	    $(foreach lef,$(CHECK_LEFS),--lef $(LEF_DIR)/$(lef).lef)

# The same after the tree, where every SRAM clock runs from its gate through
# the macro's own buffer
CTS_DEF := $(FLOW_RESULTS)/4_cts.def

check-floorplan-cts: $(CTS_DEF)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(CTS_DEF)

# The same check on a copy with every LVT cell made SLVT must fail
check-floorplan-case: $(PLACED_DEF)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(PLACED_DEF) > build/all_slvt.def
	python3 scripts/check_floorplan.py build/all_slvt.def --netlist $(SYNTH_NETLIST) \
	    $(foreach lef,$(CHECK_LEFS),--lef $(LEF_DIR)/$(lef).lef) | tee build/all_slvt.log; \
	    test $${PIPESTATUS[0]} -eq 1 && grep -q '^FAIL  SLVT share' build/all_slvt.log

# The tree's DEF with one macro clock pin moved onto an ungated leaf net, as
# the release 1.0 hooks hung it, must fail
check-sram-clocks-case: $(CTS_DEF)
	sed -e 's/ ( u_overlay\.u_market_bid\.u_macro clk )//' \
	    -e 's/( clkbuf_leaf_0_clk_core Y )/& ( u_overlay.u_market_bid.u_macro clk )/' $(CTS_DEF) > build/ungated_sram.def
	python3 scripts/check_floorplan.py build/ungated_sram.def --netlist $(SYNTH_NETLIST) \
	    $(foreach lef,$(CHECK_LEFS),--lef $(LEF_DIR)/$(lef).lef) | tee build/ungated_sram.log; \
	    test $${PIPESTATUS[0]} -eq 1 && grep -q '^FAIL  SRAM clocks   25 of 26' build/ungated_sram.log

# Outline from the synthesized cell area, and the bump feed points
outline: $(SYNTH_NETLIST)
	python3 flow/outline.py $(SYNTH_NETLIST) --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

power-sources: $(PLACED_DEF)
	python3 flow/power_sources.py $(PLACED_DEF) --update signoff/betanzos.design.toml

# Layout picture; drawn at 0.25 um a pixel so that cells show, then shrunk
doc/layout_placed.png: $(PLACED_DEF)
	LAYOUT_DEF=$(abspath $(PLACED_DEF)) LAYOUT_IMAGE=$(abspath build/flow/placed_full.png) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl
	convert build/flow/placed_full.png -resize 800x -strip -colors 64 $@

doc/layout_routed.png: $(ECO_RESULTS)/6_final.gds
	LAYOUT_DEF=$(abspath $(ECO_RESULTS)/6_final.def) LAYOUT_IMAGE=$(abspath build/flow/routed_full.png) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/routed_image.tcl
	convert build/flow/routed_full.png -resize 800x -strip -colors 64 $@

# The IR check must fail on a synthetic hot spot
ir-check-case:
	python3 tests/cases/ir_case.py build/ir_case --hot-spot
	python3 scripts/ir_check.py build/ir_case build/ir_case/maps virus; test $$? -eq 1

# Power windows against the force-open interval and the full-rate count
window-check: window-runs
	python3 scripts/window_check.py virus $(SIGNOFF_CONFIG) $(SIGNOFF_OUT)/activity/run.log $(WINDOW_DIR)/virus.log
	python3 scripts/window_check.py sustained signoff/betanzos-sustained.toml \
	    build/signoff/sustained/activity/run.log $(WINDOW_DIR)/sustained.log

# A window that opens before the gates are forced open must fail
window-check-case: window-runs
	python3 scripts/window_check.py virus tests/cases/window_outside.toml $(SIGNOFF_OUT)/activity/run.log \
	    $(WINDOW_DIR)/virus.log; test $$? -eq 1

# SRAM clock edges in the sustained run against the access schedule, on a copy
# of the RTL. GATE_RTL_REV takes the RTL from a git revision in place of the
# work tree, and GATE_PATCH is applied to the copy.
GATE_DIR ?= build/gate_count
GATE_RTL_REV ?=
GATE_PATCH ?=

gate-count: tests/gate_count.sv scripts/gate_count.py $(GATE_PATCH)
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/rtl
ifeq ($(GATE_RTL_REV),)
	cp --parents $(RTL_FILES) $(GATE_DIR)
else
	for file in $(RTL_FILES); do git show $(GATE_RTL_REV):$$file > $(GATE_DIR)/$$file || exit 1; done
endif
	$(if $(GATE_PATCH),patch -s -d $(GATE_DIR) -p1 < $(GATE_PATCH))
	$(call gate_count_sim,$(GATE_DIR),$(GATE_DIR)/sustained.log); \
	    python3 scripts/gate_count.py $(GATE_DIR)/sustained.log --status $$? | tee $(GATE_DIR)/report.txt; \
	    exit $${PIPESTATUS[0]}

# The gated RTL with the journal's access tied high must fail on the journal
# alone, in the window and while idle
gate-count-case:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-count \
	    GATE_PATCH=tests/cases/gate_count_journal_access.patch GATE_DIR=build/gate_count_case
	grep -qx 'GATE COUNT FAIL: full-rate journal, idle journal' build/gate_count_case/report.txt

# Router DRC of both routings and the ECO's final slack, against the pending list
flow-gate: eco
	python3 scripts/flow_gate.py $(FLOW_WORK)/logs/asap7/betanzos/base \
	    --eco $(FLOW_WORK)/logs/asap7/betanzos/eco --eco-drc $(ECO_RESULTS)/eco_route_drc.rpt

flow-gate-case:
	python3 scripts/flow_gate.py tests/cases/flow_gate --pending tests/cases/flow_gate/pending; test $$? -eq 1

# Hand-off views read as the chip reads them: two copies at the top, one corner
# a session, against the final layout's own port slack (views-block-timing)
VIEWS_CHECK_VIEWS ?= $(VIEWS_DIR)
VIEWS_TOLERANCE_PS := 10
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# One corner of the top: $(call views_top,ss,SS)
views_top = python3 scripts/views_check.py top-sdc $(VIEWS_CHECK_VIEWS)/betanzos_func_$(1).sdc \
        $(VIEWS_CHECK_VIEWS)/betanzos_$(1)_clocks.tsv -o $(VIEWS_CHECK_DIR)/top_$(1).sdc && \
    TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_CHECK_VIEWS)/betanzos.lef VIEW_LIB=$(VIEWS_CHECK_VIEWS)/betanzos_$(1).lib \
        CELL_LIBS="$(wildcard $(KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_2*.lib*)" TOP_NETLIST=tests/betanzos_pair.v \
        TOP_SDC=$(VIEWS_CHECK_DIR)/top_$(1).sdc SLACK_REPORT=$(VIEWS_CHECK_DIR)/top_$(1).tsv \
        openroad -no_splash -threads $(THREADS) -exit scripts/views_top.tcl > $(VIEWS_CHECK_DIR)/top_$(1).log

views-check: views-block-timing
	rm -f $(VIEWS_CHECK_DIR)/status $(VIEWS_CHECK_DIR)/report.txt
	$(call views_top,ss,SS)
	$(call views_top,ff,FF)
	python3 scripts/views_check.py compare --tolerance $(VIEWS_TOLERANCE_PS) --netlist $(VIEWS_CHECK_VIEWS)/betanzos.v \
	    --block-ss $(VIEWS_CHECK_DIR)/block_ss.tsv --block-ff $(VIEWS_CHECK_DIR)/block_ff.tsv \
	    --top-ss $(VIEWS_CHECK_DIR)/top_ss.tsv --top-ff $(VIEWS_CHECK_DIR)/top_ff.tsv | tee $(VIEWS_CHECK_DIR)/report.txt; \
	    echo $${PIPESTATUS[0]} > $(VIEWS_CHECK_DIR)/status; test "$$(cat $(VIEWS_CHECK_DIR)/status)" -eq 0

# A copy of the views with ack_valid's setup 50 ps short at SS and a pin
# missing from the LEF must fail on both
views-check-case:
	python3 tests/cases/views_case.py $(VIEWS_DIR) build/views_case
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check VIEWS_CHECK_VIEWS=build/views_case \
	    VIEWS_CHECK_DIR=build/views_check_case
	test "$$(cat build/views_check_case/status)" -eq 1
	grep -q '^FAIL  ack in setup SS' build/views_check_case/report.txt
	grep -q '^FAIL  SS: LEF pins (1192) and netlist ports (1193) differ: 1 missing (md_data\[0\])' \
	    build/views_check_case/report.txt

ci: bench place early check-floorplan final check-floorplan-cts eco flow-gate equivalence-final xcheck core-reset-read

# Whole sign-off: every stage from the netlist to the ECO's GDS, the sign-off
# command, then the project's own checks on the same layout
SIGNOFF_OUT := build/signoff/betanzos
SIGNOFF_JOBS ?= 4

# A release run: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

signoff: eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee build/signoff.log; \
	    echo $${PIPESTATUS[0]} > build/signoff.status
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv
	$(MAKE) xcheck
	$(MAKE) core-reset-read
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_RESULTS)/6_final.def
	python3 scripts/ir_check.py $(SIGNOFF_OUT) build/ir_maps virus
	$(MAKE) ir-sustained
	$(MAKE) window-check
	python3 scripts/hot_spots.py $(SIGNOFF_OUT) --regions flow/hot_spots.tcl
	test "$$(cat build/signoff.status)" -eq 0

# IR maps under the sustained workload, on the layout of the last sign-off run
ir-sustained:
	$(SIGNOFF) run signoff/betanzos-sustained.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/sustained
	python3 scripts/ir_check.py build/signoff/sustained build/ir_maps sustained

clean:
	rm -rf build/*
