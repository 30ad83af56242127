# Top level with four hardened slices

include $(dir $(lastword $(MAKEFILE_LIST)))../scripts/settings.mk
TOP_DIR := $(PROJECT_ROOT)/flow/top

export DESIGN_NAME     = xchg_top
export DESIGN_NICKNAME = xchg_top
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES   = $(filter-out $(RTL_DIR)/xchg_slice.sv $(RTL_DIR)/slice_%.sv,\
                           $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/xchg_top.sdc
export XCHG_SDC        = $(SDC_FILE)

# Slice and ping-pong macros
# The slice enters as its abstract and its timing views, one per corner. The kit gives the
# ping-pong macro a typical view only, so both corners read it.
# The top is laid out from the slice's early views, written from its global route (make
# views-slice-early), so that it runs while the slice's detailed route does. The abstract is
# the routed slice's (obstructions over the outline, supply straps merged).
# The top's ECO stage reads the routed slice's views (SLICE_VIEWS on its command line), and
# so does sign-off.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views_early
SLICE_LEF    = $(SLICE_VIEWS)/xchg_slice.lef
PING_PONG_LIB = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/xchg_slice_slow.lib $(PING_PONG_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xchg_slice_slow.lib $(PING_PONG_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xchg_slice_fast.lib $(PING_PONG_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xchg_slice_typical.lib $(PING_PONG_LIB)
SLICE_FINAL_VARIANT ?= final
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/slice/results/asap7/xchg_slice/$(SLICE_FINAL_VARIANT)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Outline
# The south row holds S2 and S3 side by side with 12 um channels between them and at either
# die edge, so 2Q = 2 x slice width + 36 um. The rows stop four rows (1.08 um) inside the die.
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(SLICE_LEF) 2>/dev/null)
ifeq ($(SLICE_WIDTH),)
$(error no slice abstract at $(SLICE_LEF): build the slice views first)
endif
TOP_SIDE := $(shell awk 'BEGIN {printf "%.3f", 2 * ($(SLICE_WIDTH) + 18)}')
TOP_CORE := $(shell awk 'BEGIN {printf "%.3f", $(TOP_SIDE) - 1.08}')
export DIE_AREA  = 0 0 $(TOP_SIDE) $(TOP_SIDE)
export CORE_AREA = 1.08 1.08 $(TOP_CORE) $(TOP_CORE)

# Floorplan
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_DIR)/pins.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/scan_swap.tcl

# Pins
# 107 test, clock and reset pins share the 12 um channel between S2 and S3, which needs M7 as
# well as M5 at two tracks apart.
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Placement and scan
# Chain 10k+j runs through chain j of slice k and then through top flip-flops,
# so the slice's own chain table sets the length of every chain.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TOP_DIR)/link_repeaters.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl
# Away from S0's links, extracted slews came out 1.4 to 2.3 times the placement estimate
# (coupling, and detours around the ping-pong macros), so repair_design aims 25% under the
# 320 ps limit.
export SLEW_MARGIN           = 25
export SCAN_CHAINS           = 48
export SLICE_SCAN_CHAINS     = 10
export SLICE_CHAIN_TABLE    ?= $(PROJECT_ROOT)/build/slice/results/asap7/xchg_slice/base/scan_chains.tsv

# Clock tree
# The core clock runs on a trunk of its own from the clock controller to one
# tap at each slice's clock pin and one at the centre of the top's registers.
# The trunk script also builds the port leaves and the TAP clock, and hands
# the tree builder the top root and every clock gate below it (-clk_nets).
# After the tree, the leaf groups are set to one arrival and the common delay
# stage brings the top's registers to the slices' own insertion.
export PRE_CTS_TCL  = $(TOP_DIR)/clock_trunk.tcl
# The tree's non-default rule stops the repair after it (ODB-0445), so the top's
# tree is built without one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
# Clock nets above the leaves (trunk, stage and tree levels) route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
# The repair's buffer removal ends on signal 11 in the tree of buffered nets
# that it rebuilds (rsz::Resizer::stitchTrees), so it is left out at the top.
export SKIP_BUFFER_REMOVAL = 1
# The aim is 10% of the cells. The repair stops with an error at its bound
# (RSZ-0060), so the bound stays well above the aim and a run that needs more
# still ends and shows by how much.
export HOLD_MAX_BUFFER_PERCENT = 60

# Routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FASTROUTE_TCL       = $(TOP_DIR)/fastroute.tcl
# S0's links across S1 took nine extra iterations to clear in run top-grt-3,
# and the top laid out from the routed slice's views still had 1 region over
# after fifteen (top-grt-6), so thirty are allowed.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Layer assignment weighs resistance, which keeps long runs in the top region off M2.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/pre_detail_route.tcl
export DETAILED_ROUTE_ARGS  = -drc_report_iter_step 5 -verbose 1

# Reports
# The kit gives M8 and M9 no resistance, which stops the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
