# Hitchhiker-XCHG build, simulation, flow and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD  := build
THREADS ?= 4

RTL    := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))
BENCH  := tb/xchg_tb.sv
# the runs and their plusargs are those of the design description
RUNS   := python3 -c 'import json; [print(a) for a in json.load(open("designs/xchg_top.json"))["bench"]["plusargs"]]'

.PHONY: all cases sim sim-build occ-test bench ci signoff restamp clean

all: sim

# reference model and test cases
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/check_model.py

# RTL simulation of the top-level bench
SIM_DIR := $(BUILD)/sim
$(SIM_DIR)/obj/Vxchg_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module xchg_tb -Mdir $(SIM_DIR)/obj $(BENCH) $(RTL) $(MODELS) > $(SIM_DIR)/build.log 2>&1

sim-build: $(SIM_DIR)/obj/Vxchg_tb

sim: sim-build
	@pass=0; fail=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  if $(SIM_DIR)/obj/Vxchg_tb $$args +period_ns=0.943 > $(SIM_DIR)/$$name.log 2>&1 && grep -q "^BENCH PASS" $(SIM_DIR)/$$name.log && ! grep -qE "BENCH FAIL|%Error" $(SIM_DIR)/$$name.log; then \
	    echo "PASS $$name"; pass=$$((pass+1)); else echo "FAIL $$name (see $(SIM_DIR)/$$name.log)"; fail=$$((fail+1)); fi; \
	done < <($(RUNS)); echo "sim: $$pass passed, $$fail failed"; [ $$pass -gt 0 ] && [ $$fail -eq 0 ]

clean:
	rm -rf $(BUILD)/sim

# OCC check: the good controller passes, every deliberately faulty copy fails
OCC_DIR := $(BUILD)/occ
occ-test:
	@mkdir -p $(OCC_DIR); fail=0; \
	for variant in good $(basename $(notdir $(wildcard tests/faults/xchg_occ_*.sv))); do \
	  if [ $$variant = good ]; then src=rtl/xchg_occ.sv; else src=tests/faults/$$variant.sv; fi; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module xchg_occ_tb \
	    -Mdir $(OCC_DIR)/$$variant tests/xchg_occ_tb.sv $$src sim/cells/*.sv > $(OCC_DIR)/$$variant.build.log 2>&1 || { echo "FAIL occ: $$variant does not build"; fail=1; continue; }; \
	  result=pass; \
	  for start in 1 2; do \
	    $(OCC_DIR)/$$variant/Vxchg_occ_tb +verilator+rand+reset+$$start +verilator+seed+7 > $(OCC_DIR)/$$variant.$$start.log 2>&1; \
	    grep -q "^BENCH PASS" $(OCC_DIR)/$$variant.$$start.log || result=fail; \
	  done; \
	  if [ $$variant = good ] && [ $$result = pass ]; then echo "PASS occ: controller passes"; \
	  elif [ $$variant != good ] && [ $$result = fail ]; then echo "PASS occ: $$variant is caught"; \
	  else echo "FAIL occ: $$variant gave $$result"; fail=1; fi; \
	done; exit $$fail

include flow/flow.mk
include flow/checks.mk
include tests/tests.mk
include tests/formal/formal.mk
include flow/gate.mk
include flow/handoff.mk

# on a kept build folder after a fresh checkout: tracked files take the time
# of their last commit, so that only stages whose inputs changed run again
restamp:
	bash scripts/restamp.sh

# the checks of every landing
ci:
	bash scripts/ci.sh

# both levels to GDS, sign-off and the project's own checks (hours)
signoff:
	bash scripts/signoff.sh
