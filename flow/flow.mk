# Layout flow rules, included by the top Makefile

XCHG_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    ?= $(XCHG_ROOT)/build
SLICE_WORK   ?= $(BUILD_DIR)/slice
TOP_WORK     ?= $(BUILD_DIR)/top
SLICE_VIEWS  ?= $(SLICE_WORK)/views
FLOW_CORES   ?= 4

# The routed slice that the views, the target checks, the gate-level tests and
# the top read: base, or eco once make eco-slice has finished. Sign-off reads
# the files that its configurations name.
export SLICE_FINAL_VARIANT ?= base
SLICE_FINAL = $(SLICE_WORK)/results/asap7/xchg_slice/$(SLICE_FINAL_VARIANT)

SLICE_CONFIG := $(XCHG_ROOT)/flow/slice/config.mk
TOP_CONFIG   := $(XCHG_ROOT)/flow/top/config.mk
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/xchg_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/xchg_slice/base
TOP_RESULTS   = $(TOP_WORK)/results/asap7/xchg_top/base

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 is the only flip-flop without a scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_SLICE = TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)
ORFS_TOP   = TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice \
	place-gp-slice timing-slice views-slice picture-slice check-floorplan-slice \
	check-floorplan-bad synth-top clean-slice

# Slice
synth-slice:
	$(ORFS_SLICE) synth

floorplan-slice: synth-slice
	$(ORFS_SLICE) floorplan

# global placement only, for CI
place-gp-slice: floorplan-slice
	$(ORFS_SLICE) $(SLICE_RESULTS)/3_3_place_gp.odb

place-slice: floorplan-slice
	$(ORFS_SLICE) place

cts-slice: place-slice
	$(ORFS_SLICE) cts

route-slice: cts-slice
	$(ORFS_SLICE) route

final-slice: route-slice
	$(ORFS_SLICE) finish

timing-slice:
	$(ORFS_SLICE) run RUN_SCRIPT=$(XCHG_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=xchg_timing XCHG_STAGE=$(TIMING_STAGE) XCHG_MODE=$(TIMING_MODE)

TIMING_STAGE ?= 3_place
TIMING_MODE  ?= func

# One session per corner, written into $(SLICE_VIEWS)
views-slice:
	for corner in slow fast typical; do \
	  $(ORFS_SLICE) run RUN_SCRIPT=$(XCHG_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=xchg_views_$$corner XCHG_CORNER=$$corner FLOW_VARIANT=$(VIEW_VARIANT) \
	    XCHG_STAGE=$(VIEW_STAGE) XCHG_VIEWS=$(SLICE_VIEWS) || exit 1; \
	done

VIEW_STAGE ?= 3_place
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_STAGE)),$(SLICE_FINAL_VARIANT),base)

PICTURE_STAGE ?= 3_place

picture-slice:
	mkdir -p $(SLICE_REPORTS)
	XCHG_DB=$(SLICE_RESULTS)/$(PICTURE_STAGE).odb XCHG_PICTURE=$(SLICE_REPORTS)/xchg_slice_$(PICTURE_STAGE).png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  $(XCHG_ROOT)/flow/scripts/save_picture.tcl
	test -s $(SLICE_REPORTS)/xchg_slice_$(PICTURE_STAGE).png

CHECK_DB ?= $(SLICE_RESULTS)/3_place.odb

check-floorplan-slice:
	python3 $(XCHG_ROOT)/scripts/check_floorplan.py \
	  --db $(CHECK_DB) \
	  --settings $(XCHG_ROOT)/flow/slice/floorplan.json

# The checker must reject a settings file whose pins sit on another side.
check-floorplan-bad:
	@if python3 $(XCHG_ROOT)/scripts/check_floorplan.py \
	  --db $(CHECK_DB) \
	  --settings $(XCHG_ROOT)/tests/cases/floorplan_bad_pin_side.json; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan as expected"; \
	fi

clean-slice:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects

# Change on the routed slice
# The ECO variant starts from the base variant's final database and ends in
# its own final database and GDS, which the views, the top and sign-off read.
SLICE_BASE    = $(SLICE_WORK)/results/asap7/xchg_slice/base
SLICE_ECO     = $(SLICE_WORK)/results/asap7/xchg_slice/eco
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN  ?= 5

eco-slice: final-slice
	mkdir -p $(SLICE_ECO)
	cp $(SLICE_BASE)/6_final.odb $(SLICE_ECO)/6_0_eco_in.odb
	cp $(SLICE_BASE)/6_final.sdc $(SLICE_ECO)/6_0_eco_in.sdc
	cp $(SLICE_BASE)/6_final.spef $(SLICE_ECO)/6_0_eco_in.spef
	cp $(SLICE_BASE)/scan_chains.tsv $(SLICE_ECO)/scan_chains.tsv
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(XCHG_ROOT)/flow/slice/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(XCHG_ROOT)/flow/slice/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(SLICE_ECO)/6_0_eco_in.sdc $(SLICE_ECO)/6_1_fill.sdc
	cp $(SLICE_ECO)/6_0_eco_in.sdc $(SLICE_ECO)/6_final.sdc
	$(ORFS_SLICE) FLOW_VARIANT=eco do-6_report do-gds

# Top
synth-top:
	$(ORFS_TOP) synth
include $(XCHG_ROOT)/flow/top/top.mk
