# Tool commands for synthesis, layout, simulation and equivalence.
# The top Makefile includes this file from the project's root.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

design_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
empty :=
space := $(empty) $(empty)
comma := ,

# Repair settings of the layout tool, which the tree and ECO scripts source
export REPAIR_SETTINGS_TCL := $(CURDIR)/tools/repair_settings.tcl

# Synthesis
SYNTH_DIR := build/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/betanzos.v

$(SYNTH_NETLIST): tools/synth.tcl $(wildcard constraints/*.sdc) $(RTL_FILES) design.json
	mkdir -p $(SYNTH_DIR)
	NUM_CORES=$(THREADS) $(GATESYN) --run-record $(SYNTH_DIR)/run.json \
	    tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout flow
# The flow copies the netlist and runs every stage in the layout tool. A
# stage can be rerun alone, as in 'make flow-do-3_3_place_gp'.
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/betanzos/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	$(FLOW_MAKE) floorplan

place: $(SYNTH_NETLIST)
	$(FLOW_MAKE) place
	RESULTS_DIR=$(FLOW_RESULTS) $(LAYPNR) -exit flow/write_placed.tcl

flow-%: $(SYNTH_NETLIST)
	$(FLOW_MAKE) $*

# Clock tree, routing and the GDS merge, each from the database that the
# stage before it saved

$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl flow/wire_rc.tcl \
    flow/hot_spots.tcl flow/hot_spot_clock.tcl tools/repair_settings.tcl
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/route_pre.tcl flow/global_route_pre.tcl \
    flow/hot_spot_grid.tcl flow/hot_spots.tcl
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/layer_rc.tcl
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# The final netlist comes with the GDS merge
$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.gds
	test -f $@

# DEF of the tree and global route stages, for the floorplan check
$(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_1_grt.def: %.def: %.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl

.PHONY: cts grt route final
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Timing repair of the routed layout, as the flow variant eco, then its final
# report and GDS merge
ECO_RESULTS := $(FLOW_WORK)/results/asap7/betanzos/eco

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds flow/eco.tcl flow/hot_spots.tcl flow/hot_spot_clock.tcl tools/repair_settings.tcl
	$(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_FROM=$(FLOW_RESULTS)/6_final.odb TIMING_SDC=$(CURDIR)/constraints/betanzos_func.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Hold ECO at the scan stitches, on the ECO layout and the sign-off's
# parasitics of it (a trial stage; the sign-off's files still name the ECO
# layout). HOLD_TARGET in ps.
HOLD_RESULTS := $(FLOW_WORK)/results/asap7/betanzos/hold
HOLD_TARGET ?= 10

HOLD_SETUP_KEEP ?= 60

$(HOLD_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds flow/hold_eco.tcl flow/hold_setup.tcl flow/route_pre.tcl
	mkdir -p $(HOLD_RESULTS)
	$(call corner_session,flow/hold_setup.tcl,SS,LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/SS.spef TIMING_SDC=constraints/betanzos_func.sdc HOLD_SETUP_KEEP=$(HOLD_SETUP_KEEP) HOLD_SETUP_LIST=$(HOLD_RESULTS)/setup_critical.tsv,$(HOLD_RESULTS)/hold_setup.log)
	$(FLOW_MAKE) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold \
	    ECO_FROM=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_final.sdc \
	    HOLD_SPEF=$(CURDIR)/$(SIGNOFF_PARASITICS)/FF.spef HOLD_TARGET=$(HOLD_TARGET) \
	    HOLD_SETUP_LIST=$(HOLD_RESULTS)/setup_critical.tsv TIMING_SDC=$(CURDIR)/constraints/betanzos_func.sdc
	$(FLOW_MAKE) FLOW_VARIANT=hold do-6_report do-gds

.PHONY: hold-eco
hold-eco: $(HOLD_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.gds
	test -f $@

# Liberty of one corner: the LVT and SLVT cells and the SRAM views
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
    $(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_LIBS)/$(macro).lib)

# Setup at SS and hold at FF of the final layout, each corner in a session
# of its own
FINAL_DIR ?= $(ECO_RESULTS)
LAYOUT_FILES = LAYOUT_DB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(FINAL_DIR)/6_final.spef

# One session for each corner: $(call corner_session,SCRIPT,CORNER,VARIABLES,LOG)
corner_session = $(3) TIMING_LIBS="$(strip $(call corner_libs,$(2)))" \
    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(4)

.PHONY: timing
timing: $(FINAL_DIR)/6_final.gds
	$(call corner_session,flow/corner_timing.tcl,SS,$(LAYOUT_FILES) TIMING_REPORT=$(FINAL_DIR)/timing_ss.rpt,$(FINAL_DIR)/timing_ss.log)
	$(call corner_session,flow/corner_timing.tcl,FF,$(LAYOUT_FILES) TIMING_REPORT=$(FINAL_DIR)/timing_ff.rpt,$(FINAL_DIR)/timing_ff.log)
	head -n 6 $(FINAL_DIR)/timing_ss.rpt $(FINAL_DIR)/timing_ff.rpt

# Worst paths of the final layout on the sign-off's parasitics: setup at SS,
# hold at FF
PATHS_DIR ?= build/paths
SIGNOFF_PARASITICS ?= build/signoff/betanzos/parasitics
path_files = LAYOUT_DB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/$(1).spef PATHS_CORNER=$(1) PATHS_DIR=$(PATHS_DIR)

.PHONY: paths
paths:
	mkdir -p $(PATHS_DIR)
	$(call corner_session,flow/path_report.tcl,SS,$(call path_files,SS),$(PATHS_DIR)/paths_ss.log)
	$(call corner_session,flow/path_report.tcl,FF,$(call path_files,FF),$(PATHS_DIR)/paths_ff.log)
	head -n 2 $(PATHS_DIR)/setup_SS.rpt $(PATHS_DIR)/hold_FF.rpt

# Scan enable in the shift mode on the sign-off's parasitics: setup at SS,
# hold at FF
.PHONY: scan-enable-timing
scan-enable-timing:
	mkdir -p $(PATHS_DIR)
	$(call corner_session,flow/scan_enable_report.tcl,SS,$(call path_files,SS),$(PATHS_DIR)/scan_en_ss.log)
	$(call corner_session,flow/scan_enable_report.tcl,FF,$(call path_files,FF),$(PATHS_DIR)/scan_en_ff.log)
	head -n 4 $(PATHS_DIR)/scan_en_setup_SS.rpt $(PATHS_DIR)/scan_en_hold_FF.rpt

# Hand-off views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, and SDC
# for each mode and corner, on the sign-off's parasitics of the same layout.
# Each corner is written in a session of its own. The SDC is resolved at its
# own corner too: its port budgets count from the register at that corner's
# mean clock arrival, as the project's SDC does when a corner is timed alone.
VIEWS_DIR := build/views
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# One corner of the views: $(call views_corner,ss,SS)
views_corner = \
	$(call corner_session,flow/views_sdc.tcl,$(2),LAYOUT_DB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/$(2).spef MODE_SDC=constraints/betanzos_func.sdc VIEW_SDC=$(VIEWS_DIR)/betanzos_func_$(1).sdc,$(VIEWS_DIR)/sdc_func_$(1).log) && \
	$(call corner_session,flow/views_sdc.tcl,$(2),LAYOUT_DB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/$(2).spef MODE_SDC=constraints/betanzos_shift.sdc VIEW_SDC=$(VIEWS_DIR)/betanzos_shift_$(1).sdc,$(VIEWS_DIR)/sdc_shift_$(1).log) && \
	sed '/^set_driving_cell/d' $(VIEWS_DIR)/betanzos_func_$(1).sdc > $(VIEWS_DIR)/model_$(1).sdc && \
	$(call corner_session,flow/views.tcl,$(2),LAYOUT_DB=$(FINAL_DIR)/6_final.odb VIEW_SDC=$(VIEWS_DIR)/model_$(1).sdc VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SPEF=$(SIGNOFF_PARASITICS)/$(2).spef,$(VIEWS_DIR)/views_$(1).log) && \
	rm $(VIEWS_DIR)/model_$(1).sdc

.PHONY: views
views: $(FINAL_DIR)/6_final.gds
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/6_final.gds $(VIEWS_DIR)/betanzos.gds
	cp $(FINAL_DIR)/6_final.v $(VIEWS_DIR)/betanzos.v
	$(call views_corner,ss,SS)
	$(call views_corner,ff,FF)
	! grep -l '^source\|/opt/' $(VIEWS_DIR)/*.sdc
	ls -l $(VIEWS_DIR)

# Port slack of the final layout at SS and FF on the sign-off's parasitics,
# each corner in a session of its own, for the views check
VIEWS_CHECK_DIR ?= build/views_check
block_files = LAYOUT_DB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/$(1).spef \
    SLACK_REPORT=$(VIEWS_CHECK_DIR)/block_$(2).tsv

.PHONY: views-block-timing
views-block-timing:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call corner_session,scripts/views_block.tcl,SS,$(call block_files,SS,ss),$(VIEWS_CHECK_DIR)/block_ss.log)
	$(call corner_session,scripts/views_block.tcl,FF,$(call block_files,FF,ff),$(VIEWS_CHECK_DIR)/block_ff.log)

# Simulation of the RTL testbench, one run per plusargs entry of design.json
SIM_DIR := build/sim
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
.PHONY: sim
sim: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    $(POPPY) sim --timescale 1ns/1ps --top betanzos_tb $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) \
	        $$args +period_ns=0.7407 > $(SIM_DIR)/$$name.log 2>&1; \
	    echo "$$args: $$(tail -n 1 $(SIM_DIR)/$$name.log)"; \
	done | tee $(SIM_DIR)/summary.txt
	! grep -qv 'BENCH PASS$$' $(SIM_DIR)/summary.txt

# The virus and sustained tests with the window monitor bound in, for the
# power windows of the sign-off configurations
WINDOW_DIR := build/windows
.PHONY: window-runs
window-runs: $(RTL_FILES) $(BENCH_FILES) tests/window_monitor.sv
	mkdir -p $(WINDOW_DIR)
	for test in virus sustained; do \
	    $(POPPY) sim --timescale 1ns/1ps --top betanzos_tb $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) \
	        tests/window_monitor.sv +test=$$test +period_ns=0.7407 > $(WINDOW_DIR)/$$test.log 2>&1 || exit 1; \
	done

# The sustained test with the SRAM clock counter bound in, on the RTL copied
# to a folder: $(call gate_count_sim,FOLDER,LOG). GATE_SIMULATOR=verilator
# builds the same run as the sign-off does, into FOLDER/verilator.
GATE_SIMULATOR ?= poppy
GATE_SIM_FILES = $(BENCH_FILES) $(addprefix $(1)/,$(RTL_FILES)) $(SIM_MODELS) tests/gate_count.sv
GATE_SIM_ARGS := +test=sustained +period_ns=0.7407

gate_count_poppy = $(POPPY) sim --timescale 1ns/1ps --top betanzos_tb $(GATE_SIM_FILES) $(GATE_SIM_ARGS) \
    > $(2) 2>&1
gate_count_verilator = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
    --top betanzos_tb -Mdir $(1)/verilator $(GATE_SIM_FILES) > $(1)/verilator.log 2>&1 \
    && $(1)/verilator/Vbetanzos_tb $(GATE_SIM_ARGS) > $(2) 2>&1
gate_count_sim = $(call gate_count_$(GATE_SIMULATOR),$(1),$(2))

# Equivalence of the synthesized netlist with the RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real build folder with the inputs one folder below.
EQ_DIR = $(realpath build)/flow/eq
SYNTH_LIBRARIES = $(shell cat $(SYNTH_DIR)/libraries.txt)

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top betanzos --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBRARIES)) \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'betanzos'" \
	    "verilog_design2_top: 'betanzos'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBRARIES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_ring']" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# ---------------------------------------------------------------------------
# Simulation checks of our own: unknown outputs after reset, and scan shift
# ---------------------------------------------------------------------------

# Four-state run from an unknown start through both resets, the sweep and an
# idle period. XCHECK_PATCH is applied to a copy of the RTL first.
XCHECK_DIR := build/xcheck
XCHECK_PATCH ?=
XCHECK_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
    tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: xcheck xcheck-case
xcheck: tests/xcheck_tb.sv $(RTL_FILES) $(XCHECK_MODELS) $(XCHECK_PATCH)
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp --parents $(RTL_FILES) $(XCHECK_DIR)
	$(if $(XCHECK_PATCH),patch -s -d $(XCHECK_DIR) -p1 < $(XCHECK_PATCH))
	$(POPPY) sim --top xcheck_tb tests/xcheck_tb.sv $(XCHECK_MODELS) \
	    $(addprefix $(XCHECK_DIR)/,$(RTL_FILES)) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	    status=$$?; grep 'XCHECK' $(XCHECK_DIR)/xcheck.log || tail -n 20 $(XCHECK_DIR)/xcheck.log; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/xcheck.log

# The RTL with the skid buffer's count left unreset must fail.
xcheck-case:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_PATCH=tests/cases/xcheck_unreset_count.patch \
	    XCHECK_DIR=build/xcheck_case
	grep -q 'XCHECK FAIL' build/xcheck_case/xcheck.log

# Core reset swept one clk_core cycle at a time over the completion of a
# status read and a fan-out read on the ring, with and without held read data
CORE_RESET_READ_DIR := build/core_reset_read

.PHONY: core-reset-read
core-reset-read: tb/core_reset_read_tb.sv $(RTL_FILES) $(XCHECK_MODELS)
	rm -rf $(CORE_RESET_READ_DIR) && mkdir -p $(CORE_RESET_READ_DIR)
	$(POPPY) sim --timescale 1ns/1ps --top core_reset_read_tb tb/core_reset_read_tb.sv $(XCHECK_MODELS) \
	    $(RTL_FILES) +period_ns=0.7407 > $(CORE_RESET_READ_DIR)/core_reset_read.log 2>&1; \
	    status=$$?; grep '^SWEEP\|^CORE RESET READ' $(CORE_RESET_READ_DIR)/core_reset_read.log \
	    || tail -n 20 $(CORE_RESET_READ_DIR)/core_reset_read.log; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(CORE_RESET_READ_DIR)/core_reset_read.log)" = 'CORE RESET READ PASS'

# Scan shift through every chain of the stitched netlist, on the kit's cell
# models under LVT and SLVT names. The chain list that the stitching writes
# beside the netlist gives each chain's expected length.
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.tsv
SCAN_MAX_LENGTH ?= 4096
SCAN_DIR := build/scan_sim
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
chain_lengths = $$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' $(1))

.PHONY: scan-sim scan-sim-case
scan-sim: tests/scan_shift_tb.sv scripts/cell_aliases.py $(SCAN_MACRO_MODELS)
	test -f $(SCAN_NETLIST) || { echo "no stitched netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/cell_aliases.py $(KIT_CELL_MODELS) -o $(SCAN_DIR)/cell_aliases.v
	$(POPPY) sim --top scan_shift_tb -nospecify tests/scan_shift_tb.sv $(SCAN_DIR)/cell_aliases.v \
	    $(KIT_CELL_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) +max_length=$(SCAN_MAX_LENGTH) \
	    $(if $(wildcard $(SCAN_CHAINS)),$(call chain_lengths,$(SCAN_CHAINS))) \
	    > $(SCAN_DIR)/scan_sim.log 2>&1; \
	    status=$$?; grep 'SCAN' $(SCAN_DIR)/scan_sim.log || tail -n 20 $(SCAN_DIR)/scan_sim.log; \
	    test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_sim.log

# A small netlist with an open scan input and a stray inverter must fail.
scan-sim-case:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_NETLIST=tests/cases/scan_broken_chains.v \
	    SCAN_DIR=build/scan_sim_case SCAN_MAX_LENGTH=64
	grep -q 'SCAN SHIFT FAIL: 2 of 16 chains' build/scan_sim_case/scan_sim.log

# Equivalence of the flow's last netlist with the RTL, in functional mode:
# scan_en held low, and the scan outputs taken off both designs since the RTL
# drives them low and the layout drives them from the chains.
EQ_FINAL_DIR = $(realpath build)/flow/eq_final
EQ_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v

.PHONY: equivalence-final
equivalence-final: $(EQ_FINAL_NETLIST)
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	$(GATESYN) ref --top betanzos --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBRARIES)) \
	    --remove-port scan_out -o $(EQ_FINAL_DIR)/in/ref.v $(RTL_FILES)
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' \
	    -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(EQ_FINAL_NETLIST) > $(EQ_FINAL_DIR)/in/net.v
	grep -q '^ wire \[15:0\] scan_out;$$' $(EQ_FINAL_DIR)/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'betanzos'" \
	    "verilog_design2_top: 'betanzos'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBRARIES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_ring']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && $(EQCHECK) --config job.yaml
