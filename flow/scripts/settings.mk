# ASAP7 settings shared by the slice and the top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export XCHG_ROOT = $(PROJECT_ROOT)

# Synthesis
# Mapping is for delay: no adder map, ABC's speed script at 943 ps, and LVT
# first in the list so that flip-flops and clock buffers are LVT.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# Synthesis maps to LVT and RVT only and leaves SLVT to timing repair, which
# keeps SLVT to the few cells that need it (a quarter of all cells at most).
# Only the synthesis steps see the extra entry.
ifneq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree and repair
# Port budgets count from the built tree, so the SDC is read again after
# clock tree synthesis and the stock repair there is replaced by our own.
# Hold keeps 15 ps in hand, because a block's hold reads a few picoseconds
# worse in the top's flat timing than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
