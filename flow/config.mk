FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = betanzos
export DESIGN_NICKNAME = betanzos
export PLATFORM = asap7
export FLOW_VARIANT = base
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/betanzos_func.sdc

# The flow reads the functional constraints with scan_en left free, so that
# the enable is buffered like any other net. Held constant, it would get no
# buffer tree.
export SCAN_EN_FREE = 1

# Libraries
# The slow corner sets setup, the fast one hold. The SRAMs have one view,
# which serves both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and the placement tools may size the scan flops
# and the clock gates. The platform sets this list, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*DC* *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Floorplan
# The outline is 1.5 times as wide as high and sized so that the synthesized
# cells, with scan flops, fill 66% of the rows that the macros and their
# keep-outs leave. flow/outline.py derives it from the first synthesis
# (11,827 um2 of cells).
export DIE_AREA = 0 0 295.056 196.830
export CORE_AREA = 1.08 1.08 293.976 195.750
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Routing layers
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# Clock tree
# Clock wires are estimated on M5, where the tree runs. The tree is built of
# LVT buffers, with skew bounded so that the port registers stay near the
# mean arrival that the port budgets count from. Timing is repaired in the
# hook, after the constraints are read again, so the stage's own repair is
# skipped. The hook reads the SDC under its own name, since the flow unsets
# SDC_FILE by then.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)

# Global route
# The kit has no antenna rules, so no antenna repair runs here or after the
# detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finishing
# The platform's fill cells of both Vt flavours close the rows, and the GDS
# merge takes the fakerams as empty cells. The eco stage (flow/eco.tcl)
# repairs timing on the routed database as the flow variant eco.
export GDS_ALLOW_EMPTY = fakeram.*
