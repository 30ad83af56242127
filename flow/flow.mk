# Layout flow rules, included by the top Makefile

XCHG_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    ?= $(XCHG_ROOT)/build
SLICE_WORK   ?= $(BUILD_DIR)/slice
TOP_WORK     ?= $(BUILD_DIR)/top
SLICE_VIEWS  ?= $(SLICE_WORK)/views
FLOW_CORES   ?= 4

# The routed database of each level that the views, the target checks, the
# gate-level tests, the hand-off, the top and sign-off read: the variant
# 'final', a link to the base variant when make final-LEVEL has finished and
# to the eco variant when make eco-LEVEL has (select_final below).
export SLICE_FINAL_VARIANT ?= final
SLICE_FINAL = $(SLICE_WORK)/results/asap7/xchg_slice/$(SLICE_FINAL_VARIANT)
TOP_FINAL   = $(TOP_WORK)/results/asap7/xchg_top/final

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

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice \
	place-gp-slice timing-slice views-slice views-slice-early views-slice-final picture-slice check-floorplan-slice \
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

# global route only, for the early views
grt-slice: cts-slice
	$(ORFS_SLICE) $(SLICE_RESULTS)/5_1_grt.odb

route-slice: cts-slice
	$(ORFS_SLICE) route

final-slice: route-slice
	$(ORFS_SLICE) finish
	$(call select_final,$(SLICE_WORK)/results/asap7/xchg_slice)

# Argument: the level's results folder. The link 'final' names the eco
# variant where its final database is newer than the base variant's, and
# the base variant otherwise.
define select_final
	@if [ -f $(1)/eco3/6_final.odb ] && [ -f $(1)/eco2/6_final.odb ] && [ $(1)/eco3/6_final.odb -nt $(1)/eco2/6_final.odb ] \
	    && [ $(1)/eco2/6_final.odb -nt $(1)/eco/6_final.odb ] && [ $(1)/eco/6_final.odb -nt $(1)/base/6_final.odb ]; then \
	  ln -sfn eco3 $(1)/final; \
	elif [ -f $(1)/eco2/6_final.odb ] && [ -f $(1)/eco/6_final.odb ] && [ $(1)/eco2/6_final.odb -nt $(1)/eco/6_final.odb ] \
	    && [ $(1)/eco/6_final.odb -nt $(1)/base/6_final.odb ]; then ln -sfn eco2 $(1)/final; \
	elif [ -f $(1)/eco/6_final.odb ] && [ $(1)/eco/6_final.odb -nt $(1)/base/6_final.odb ]; then \
	  ln -sfn eco $(1)/final; else ln -sfn base $(1)/final; fi
	@echo "final results: $(1)/final -> $$(readlink $(1)/final)"
endef

timing-slice:
	$(ORFS_SLICE) run RUN_SCRIPT=$(XCHG_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=xchg_timing XCHG_STAGE=$(TIMING_STAGE) XCHG_MODE=$(TIMING_MODE)

TIMING_STAGE ?= 3_place
TIMING_MODE  ?= func

# One session per corner, written into $(VIEW_DIR): the slice's views, or
# its early views from the global route, which the top is laid out from while
# the slice's detailed route runs (views-slice-early). Views of the clock
# tree stage put the slice's insertion 65 ps (SS) and 50 ps (FF) over the
# routed slice's, with the placement's wire estimate; the global route's
# parasitics put it 16 and 13 ps over.
views-slice:
	for corner in slow fast typical; do \
	  $(ORFS_SLICE) run RUN_SCRIPT=$(XCHG_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=xchg_views_$(VIEW_STAGE)_$$corner XCHG_CORNER=$$corner FLOW_VARIANT=$(VIEW_VARIANT) \
	    XCHG_STAGE=$(VIEW_STAGE) XCHG_VIEWS=$(VIEW_DIR) XCHG_VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) || exit 1; \
	done

# The routed slice's views read the sign-off's extraction of the final
# database, made first by 'signoff run --only parasitics' into a folder of
# its own.
SLICE_VIEWS_IN_SIGNOFF = $(BUILD_DIR)/signoff/xchg_slice_views_in
VIEWS_IN_THREADS ?= 8

views-slice-final:
	signoff run signoff/xchg_slice.toml --only parasitics -j $(VIEWS_IN_THREADS) --out $(SLICE_VIEWS_IN_SIGNOFF)
	test -f $(SLICE_VIEWS_IN_SIGNOFF)/parasitics/SS.spef -a -f $(SLICE_VIEWS_IN_SIGNOFF)/parasitics/FF.spef \
	  -a -f $(SLICE_VIEWS_IN_SIGNOFF)/parasitics/TT.spef
	$(MAKE) --no-print-directory views-slice VIEW_STAGE=6_final VIEW_SPEF_DIR=$(SLICE_VIEWS_IN_SIGNOFF)/parasitics

VIEW_STAGE ?= 3_place
VIEW_DIR   ?= $(SLICE_VIEWS)
VIEW_SPEF_DIR ?=
SLICE_VIEWS_EARLY ?= $(SLICE_WORK)/views_early

views-slice-early:
	$(MAKE) --no-print-directory views-slice VIEW_STAGE=5_1_grt VIEW_DIR=$(SLICE_VIEWS_EARLY)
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
# The ECO variant of a level starts from its base variant's final database
# and ends in its own final database and GDS, which the views, the top and
# sign-off read.
SLICE_BASE    = $(SLICE_WORK)/results/asap7/xchg_slice/base
SLICE_ECO     = $(SLICE_WORK)/results/asap7/xchg_slice/eco
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 5
ECO_SLEW_MARGIN  ?= 10
ECO_ROUTE_ROUNDS ?= 3
# The route of the changed nets on the whole database. The held route
# (eco_route_held.tcl), which fixes every other wire, left markers against
# held wires in run slice-eco-2.
ECO_ROUTE_SCRIPT ?= $(XCHG_ROOT)/flow/scripts/eco_route_plain.tcl

# The change reads the base database's own extraction from the flow. A
# sign-off folder may hold the extraction of the eco variant by then, so it
# is read only where ECO_PARASITICS names it.
ECO_PARASITICS ?=

# Arguments: the level's flow command, base results, ECO results, edit
# script, sign-off folder and a step after the copies
define eco_edit
	mkdir -p $(3)
	cp $(2)/6_final.odb $(3)/6_0_eco_in.odb
	cp $(2)/6_final.sdc $(3)/6_0_eco_in.sdc
	cp $(2)/6_final.spef $(3)/6_0_eco_in.spef
	cp $(2)/scan_chains.tsv $(3)/scan_chains.tsv
	$(6)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_PARASITICS=$(ECO_PARASITICS) \
	  $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=6_0_eco
endef

# The top's port budgets in the change's constraints count from the
# register that sign-off picked at FF on the layout that the change reads
# (flow/scripts/port_reference_sdc.py). The flow's own pick, made with both
# corners loaded and its own parasitics, lay 8.5 ps after sign-off's at FF
# on top-eco-26, so every hold check from an input read that much better in
# the change than at sign-off. OpenSTA keeps one reference pin for a port
# and clock, so the setup budgets count from the same register. Arguments:
# variant and sign-off folder.
define top_port_reference
	python3 $(XCHG_ROOT)/flow/scripts/port_reference_sdc.py $(TOP_WORK)/results/asap7/xchg_top/$(1)/6_0_eco_in.sdc \
	  $(2)/timing/func/FF/effective.sdc
endef

# Arguments: the level's flow command, ECO results and ECO_ROUTE_FRESH
# (1: every signal wire off and routed again from the guides)
define eco_route
	ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_FRESH=$(3) ECO_ROUTE_END_ITER=$(4) $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) \
	  RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(2)/6_0_eco_in.sdc $(2)/6_1_fill.sdc
	cp $(2)/6_0_eco_in.sdc $(2)/6_final.sdc
	$(1) FLOW_VARIANT=eco do-6_report do-gds
endef

.PHONY: eco-slice eco-route-slice eco-route-bad-slice

eco-slice: final-slice
	$(call eco_edit,$(ORFS_SLICE),$(SLICE_BASE),$(SLICE_ECO),$(XCHG_ROOT)/flow/slice/eco.tcl,$(BUILD_DIR)/signoff/xchg_slice)
	$(call eco_route,$(ORFS_SLICE),$(SLICE_ECO))
	$(call select_final,$(SLICE_WORK)/results/asap7/xchg_slice)

# Route, report and GDS again from the change's 6_0_eco_grt.odb
eco-route-slice:
	$(call eco_route,$(ORFS_SLICE),$(SLICE_ECO))
	$(call select_final,$(SLICE_WORK)/results/asap7/xchg_slice)

# The ECO route must reject a small change on the routed slice with one pin
# buried under a patch of another net, and for its markers. The router stops
# after its third pass here, since the buried pin never clears.
ECO_BAD = $(SLICE_WORK)/results/asap7/xchg_slice/eco_bad
ECO_BAD_LOG = $(SLICE_WORK)/logs/asap7/xchg_slice/eco_bad/6_0_eco_route.log

eco-route-bad-slice:
	mkdir -p $(ECO_BAD)
	cp $(SLICE_BASE)/6_final.sdc $(ECO_BAD)/6_0_eco_in.sdc
	XCHG_ECO_BASE=$(SLICE_BASE)/6_final.odb $(ORFS_SLICE) FLOW_VARIANT=eco_bad run \
	  RUN_SCRIPT=$(XCHG_ROOT)/tests/cases/eco_route_blocked_pin.tcl RUN_LOG_NAME_STEM=6_0_eco_bad_input
	@if DETAILED_ROUTE_ARGS='-droute_end_iter 2 -verbose 1' $(ORFS_SLICE) FLOW_VARIANT=eco_bad run \
	    RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_route > /dev/null; then \
	  echo "the ECO route accepted a blocked pin"; exit 1; \
	elif ! grep -q "FLW-0980.*routing markers" $(ECO_BAD_LOG); then \
	  echo "the ECO route failed on the blocked pin, but not for its markers (see $(ECO_BAD_LOG))"; exit 1; \
	else \
	  echo "the ECO route rejected the blocked pin as expected"; \
	fi

# Change on the routed top, by the same steps
TOP_ECO = $(TOP_WORK)/results/asap7/xchg_top/eco

.PHONY: eco-top eco2-top eco-route-top eco-route-top-continue eco-slice-pins-bad

# The top's ECO route takes every signal wire off and routes the whole top
# again from the global route's guides (ECO_ROUTE_FRESH_TOP = 1), with pin
# access computed afresh for every cell, in at most ECO_ROUTE_END_ITER_TOP
# passes, and then eco_route_plain.tcl's rounds on the nets that markers
# name. On the layout of signoff-run-6 the incremental route of the first
# change (169 copies on 72 nets, with hold buffers) held 6,242 markers in the
# merge region for 27 passes (top-eco-16), while the route from the guides
# came down to one marker by its 16th pass (top-eco-17); that marker was a
# via pad beside S1's edge, which flow/top/slice_edge_tracks.tcl now keeps
# out. ECO_ROUTE_FRESH_TOP = 0 starts from the database's own wires, and
# eco_route_plain.tcl falls back to the fresh route where the router stops
# on a pin without access point (DRT-1231, top-eco-1 and top-eco-2).
ECO_ROUTE_FRESH_TOP ?= 1
# The router's own bound of 64 passes, as in the top's first detailed route.
# With 24, the route of top-eco-18 stopped with one marker left after passes
# of 3 to 15 seconds each on the nearly clean top.
ECO_ROUTE_END_ITER_TOP ?= 64

# The top's change reads the routed slice's views; its layout read the early ones.
# It reads sign-off's own extraction of the base layout and the reference
# registers of its timing sessions, made first by 'signoff run --only
# parasitics,slack' (whose verdict on the base layout is not used) into a
# folder of its own with the final
# link on the base variant: the flow's extraction had put the MBIST
# pattern's path to ping-pong macro 1 50 ps better than sign-off did
# (top-eco-4 against top-signoff-5), and the macro clock step
# (flow/top/eco_macro_clocks.tcl) aims by it.
TOP_ECO_IN_SIGNOFF = $(BUILD_DIR)/signoff/xchg_top_eco_in
ECO_IN_THREADS ?= 6
eco-top: ECO_PARASITICS = $(TOP_ECO_IN_SIGNOFF)/parasitics
# The first two rounds aim at 65 ps of setup slack, because both route the
# change from the global route's guides, which moves the wires that the
# round read, and a net with a resized or swapped load is timed by the
# placement estimate, scaled to the extraction (flow/top/eco_wire_estimate.tcl).
ECO_SETUP_MARGIN_TOP ?= 65
eco-top: ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN_TOP)
# The top's rounds repair slew to 20% under the limit, the slice's to 10%,
# because the top's route from the guides moves the wires that the round read.
ECO_SLEW_MARGIN_TOP ?= 20
eco-top eco2-top eco3-top: ECO_SLEW_MARGIN = $(ECO_SLEW_MARGIN_TOP)
# Hold, likewise, to 12 ps in the first two rounds: the route from the
# guides took 6.8 ps off an input's hold path that the round had repaired
# (top-eco-26 against top-signoff-21).
ECO_HOLD_MARGIN_TOP ?= 12
eco-top eco2-top: ECO_HOLD_MARGIN = $(ECO_HOLD_MARGIN_TOP)
ECO2_SETUP_MARGIN_TOP ?= 65
eco2-top: ECO_SETUP_MARGIN = $(ECO2_SETUP_MARGIN_TOP)
eco-top: final-top
	ln -sfn base $(TOP_WORK)/results/asap7/xchg_top/final
	-signoff run signoff/xchg_top.toml --only parasitics,slack -j $(ECO_IN_THREADS) --out $(TOP_ECO_IN_SIGNOFF)
	test -f $(TOP_ECO_IN_SIGNOFF)/parasitics/SS.spef -a -f $(TOP_ECO_IN_SIGNOFF)/parasitics/FF.spef
	test -f $(TOP_ECO_IN_SIGNOFF)/timing/func/FF/effective.sdc
	$(call eco_edit,$(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS),$(TOP_RESULTS),$(TOP_ECO),$(XCHG_ROOT)/flow/top/eco.tcl,$(BUILD_DIR)/signoff/xchg_top,$(call top_port_reference,eco,$(TOP_ECO_IN_SIGNOFF)))
	$(call eco_route,$(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS),$(TOP_ECO),$(ECO_ROUTE_FRESH_TOP),$(ECO_ROUTE_END_ITER_TOP))
	$(call select_final,$(TOP_WORK)/results/asap7/xchg_top)

# Second round on the top's eco variant, read with that variant's own
# sign-off extraction (build/signoff/xchg_top/parasitics), in the variant
# eco2: the flow's extraction of the base layout had put the MBIST pattern's
# path to ping-pong macro 1 at +10.2 ps, the sign-off of the change found
# -40.1 ps (top-signoff-5), and the round read -40.1 ps and met +10.5 ps
# (top-eco-5). Run it after a top sign-off of the eco variant that fails.
TOP_ECO2 = $(TOP_WORK)/results/asap7/xchg_top/eco2
ECO2_SIGNOFF ?= $(BUILD_DIR)/signoff/xchg_top
ECO2_PARASITICS ?= $(ECO2_SIGNOFF)/parasitics
eco2-top:
	test -f $(ECO2_PARASITICS)/SS.spef -a -f $(ECO2_PARASITICS)/FF.spef
	rm -rf $(TOP_ECO2)
	mkdir -p $(TOP_ECO2)
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO2)/6_0_eco_in.odb
	cp $(TOP_ECO)/6_final.sdc $(TOP_ECO2)/6_0_eco_in.sdc
	cp $(TOP_ECO)/6_final.spef $(TOP_ECO2)/6_0_eco_in.spef
	cp $(TOP_ECO)/scan_chains.tsv $(TOP_ECO2)/scan_chains.tsv
	$(call top_port_reference,eco2,$(ECO2_SIGNOFF))
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_PARASITICS=$(ECO2_PARASITICS) $(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_VARIANT=eco2 run \
	  RUN_SCRIPT=$(XCHG_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH_TOP) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER_TOP) $(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) \
	  FLOW_VARIANT=eco2 run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(TOP_ECO2)/6_0_eco_in.sdc $(TOP_ECO2)/6_1_fill.sdc
	cp $(TOP_ECO2)/6_0_eco_in.sdc $(TOP_ECO2)/6_final.sdc
	$(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_VARIANT=eco2 do-6_report do-gds
	$(call select_final,$(TOP_WORK)/results/asap7/xchg_top)

# Third round on the eco2 variant, read with the sign-off extraction of eco2,
# in the variant eco3. It aims at 35 ps and routes the change from the
# database's own wires, so that the rest keeps the wires that sign-off read
# (eco_route_plain.tcl falls back to the guides on DRT-1231).
TOP_ECO3 = $(TOP_WORK)/results/asap7/xchg_top/eco3
ECO3_ROUTE_FRESH_TOP ?= 0
ECO3_SETUP_MARGIN_TOP ?= 35
.PHONY: eco3-top
eco3-top:
	test -f $(ECO2_PARASITICS)/SS.spef -a -f $(ECO2_PARASITICS)/FF.spef
	rm -rf $(TOP_ECO3)
	mkdir -p $(TOP_ECO3)
	cp $(TOP_ECO2)/6_final.odb $(TOP_ECO3)/6_0_eco_in.odb
	cp $(TOP_ECO2)/6_final.sdc $(TOP_ECO3)/6_0_eco_in.sdc
	cp $(TOP_ECO2)/6_final.spef $(TOP_ECO3)/6_0_eco_in.spef
	cp $(TOP_ECO2)/scan_chains.tsv $(TOP_ECO3)/scan_chains.tsv
	$(call top_port_reference,eco3,$(ECO2_SIGNOFF))
	ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN_TOP) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_PARASITICS=$(ECO2_PARASITICS) $(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_VARIANT=eco3 run \
	  RUN_SCRIPT=$(XCHG_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_FRESH=$(ECO3_ROUTE_FRESH_TOP) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER_TOP) $(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) \
	  FLOW_VARIANT=eco3 run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(TOP_ECO3)/6_0_eco_in.sdc $(TOP_ECO3)/6_1_fill.sdc
	cp $(TOP_ECO3)/6_0_eco_in.sdc $(TOP_ECO3)/6_final.sdc
	$(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_VARIANT=eco3 do-6_report do-gds
	$(call select_final,$(TOP_WORK)/results/asap7/xchg_top)

# A top ECO route that ended with markers goes on from its kept database,
# with the nets round each marker taken off (eco_route_plain.tcl), in at most
# ECO_ROUTE_END_ITER_TOP passes. In a new session on the top of signoff-run-6
# the router stopped with DRT-1231 (top-eco-18); the route's own session
# takes the same step after its rounds.
eco-route-top-continue:
	ECO_ROUTE_FROM=6_0_eco_route_failed.odb $(MAKE) --no-print-directory eco-route-top ECO_ROUTE_FRESH_TOP=0

# The top's slice pin step (flow/top/eco_slice_pins.tcl) must stop on views
# whose supply pins no longer cover what the top was laid out with.
eco-slice-pins-bad:
	@mkdir -p $(BUILD_DIR)/checks/eco_slice_pins_bad
	@XCHG_ROOT=$(XCHG_ROOT) XCHG_BAD_DB=$(TOP_RESULTS)/6_final.odb XCHG_BAD_LEF=$(SLICE_VIEWS)/xchg_slice.lef \
	  XCHG_BAD_DIR=$(BUILD_DIR)/checks/eco_slice_pins_bad openroad -no_init -no_splash -exit -threads 1 \
	  $(XCHG_ROOT)/tests/cases/eco_slice_pins_bad.tcl > $(BUILD_DIR)/checks/eco_slice_pins_bad/run.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)  " $(BUILD_DIR)/checks/eco_slice_pins_bad/run.log; exit $$status

eco-route-top:
	$(call eco_route,$(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS),$(TOP_ECO),$(ECO_ROUTE_FRESH_TOP),$(ECO_ROUTE_END_ITER_TOP))
	$(call select_final,$(TOP_WORK)/results/asap7/xchg_top)

# Top
synth-top:
	$(ORFS_TOP) synth
include $(XCHG_ROOT)/flow/top/top.mk
