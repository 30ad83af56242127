# Layout rules of the top, included after flow.mk

TOP_REPORTS = $(TOP_WORK)/reports/asap7/xchg_top/base
TOP_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)

.PHONY: floorplan-top place-top cts-top route-top final-top global-route-top timing-top picture-top picture-top-routed picture-top-markers ir-early-top bump-sources-top

floorplan-top: synth-top
	$(ORFS_TOP) floorplan

place-top: floorplan-top
	$(ORFS_TOP) place

cts-top: place-top
	$(ORFS_TOP) cts

route-top: cts-top
	$(ORFS_TOP) route

final-top: route-top
	$(ORFS_TOP) finish
	$(call select_final,$(TOP_WORK)/results/asap7/xchg_top)

global-route-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(XCHG_ROOT)/flow/top/global_route.tcl \
	  RUN_LOG_NAME_STEM=xchg_global_route

timing-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(XCHG_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=xchg_timing XCHG_STAGE=$(TIMING_STAGE) XCHG_MODE=$(TIMING_MODE)

picture-top:
	mkdir -p $(TOP_REPORTS)
	XCHG_DB=$(TOP_RESULTS)/3_place.odb XCHG_PICTURE=$(TOP_REPORTS)/xchg_top_placed.png \
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(XCHG_ROOT)/flow/top/picture.tcl

picture-top-routed:
	mkdir -p $(TOP_REPORTS)
	XCHG_DB=$(TOP_FINAL)/6_final.odb XCHG_PICTURE=$(TOP_REPORTS)/xchg_top_routed.png \
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(XCHG_ROOT)/flow/top/picture_routed.tcl
	test -s $(TOP_REPORTS)/xchg_top_routed.png

# The kept database of a top ECO route that ended with markers, drawn round
# the markers (MARKER_AREA in um) with the nets that they name highlighted
MARKER_AREA ?= 236 76 252 132
picture-top-markers:
	mkdir -p $(TOP_REPORTS)
	XCHG_DB=$(TOP_WORK)/results/asap7/xchg_top/eco/6_0_eco_route_failed.odb \
	XCHG_MARKERS=$(TOP_WORK)/reports/asap7/xchg_top/eco/6_0_eco_drc.rpt XCHG_AREA='$(MARKER_AREA)' \
	XCHG_PICTURE=$(TOP_REPORTS)/xchg_top_eco_markers.png \
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui $(XCHG_ROOT)/flow/top/picture_markers.tcl
	test -s $(TOP_REPORTS)/xchg_top_eco_markers.png

# Early grid analysis, from the slice's abstract alone
ir-early-top:
	XCHG_ROOT=$(XCHG_ROOT) FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(SLICE_VIEWS)/xchg_slice.lef IR_EARLY_DIR=$(TOP_WORK)/ir_early \
	$(TOP_OPENROAD) $(XCHG_ROOT)/scripts/ir_early.tcl

# Feed points for the sign-off configuration's [power] sources
bump-sources-top:
	TOP_DB=$(TOP_RESULTS)/$(BUMP_STAGE).odb BUMP_SOURCES=$(XCHG_ROOT)/signoff/xchg_top_bumps.toml \
	$(TOP_OPENROAD) $(XCHG_ROOT)/scripts/bump_sources.tcl

BUMP_STAGE ?= 6_final
