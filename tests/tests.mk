# Project checks outside the sign-off command

.PHONY: fourstate fourstate-bad drain-credit-bad merge-prediction-bad check-gate-enables check-gate-enables-bad \
	reset-ports-gate reset-ports-gate-bad

FOURSTATE_DIR := $(BUILD)/verif/fourstate
FOURSTATE_TB := tests/fourstate/xchg_fourstate_tb.sv
FOURSTATE_MODELS := $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))

# Icarus 13 rejects variable indices into packed multi-dimensional arrays (top_hash,
# top_crossbar), so the RTL is elaborated by read_slang first and simulated as written
# out by Yosys. The macro and cell models stay behavioural.
define fourstate_run
	mkdir -p $(1)
	yosys -q -l $(1)/elaborate.log -p "read_slang --top xchg_top --ignore-timing --ignore-assertions \
	  --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_64x256 \
	  --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeregfile_64x64 \
	  --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module AO21x2_ASAP7_75t_R \
	  --blackboxed-module AO22x2_ASAP7_75t_R $(2) $(FOURSTATE_MODELS); \
	  proc; bwmuxmap; opt_clean; write_verilog -noattr $(1)/xchg_top.v" > /dev/null
	iverilog -g2012 -o $(1)/sim.vvp -s xchg_fourstate_tb $(FOURSTATE_TB) $(1)/xchg_top.v \
	  $(FOURSTATE_MODELS) > $(1)/iverilog.log 2>&1 || { cat $(1)/iverilog.log; exit 1; }
	timeout 120 vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; tail -n 25 $(1)/sim.log
endef

fourstate:
	$(call fourstate_run,$(FOURSTATE_DIR)/rtl,$(RTL))
	@grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/rtl/sim.log && echo "PASS fourstate" || \
	  { echo "FAIL fourstate (see $(FOURSTATE_DIR)/rtl/sim.log)"; exit 1; }

# The bad input is the RTL with the reset of the barrier state removed. The copy is made
# in the build folder at run time, and the target passes only if the check rejects it.
FOURSTATE_BAD := $(FOURSTATE_DIR)/bad
fourstate-bad:
	mkdir -p $(FOURSTATE_BAD)/rtl
	cp $(RTL) $(FOURSTATE_BAD)/rtl/
	sed -i '/^      state        <= RUN;$$/d' $(FOURSTATE_BAD)/rtl/top_barrier.sv
	! cmp -s rtl/top_barrier.sv $(FOURSTATE_BAD)/rtl/top_barrier.sv
	$(call fourstate_run,$(FOURSTATE_BAD),$(addprefix $(FOURSTATE_BAD)/,$(RTL)))
	@if grep -q "^FOURSTATE FAIL" $(FOURSTATE_BAD)/sim.log; then \
	  echo "PASS fourstate-bad: the barrier state without reset is rejected"; \
	else echo "FAIL fourstate-bad: the check accepted the broken copy"; exit 1; fi

# The bad input is the drain engine with nine credits against a drain buffer of eight
# entries. Backpressure holds egress long enough to fill the buffer, and the target passes
# only if the buffer's assertion stops the bench.
DRAIN_BAD_DIR := $(BUILD)/verif/drain_credit_bad
DRAIN_BAD_RTL := tests/faults/slice_drain_credit_nine.sv $(filter-out rtl/slice_drain.sv,$(RTL))
drain-credit-bad:
	mkdir -p $(DRAIN_BAD_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module xchg_tb \
	  -Mdir $(DRAIN_BAD_DIR)/obj $(BENCH) $(DRAIN_BAD_RTL) $(MODELS) > $(DRAIN_BAD_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(DRAIN_BAD_DIR)/build.log; exit 1; }
	-timeout 600 $(DRAIN_BAD_DIR)/obj/Vxchg_tb +test=backpressure +seed=3 +period_ns=0.943 > $(DRAIN_BAD_DIR)/sim.log 2>&1
	@grep -E "Assertion failed|BENCH" $(DRAIN_BAD_DIR)/sim.log | head -n 3
	@if grep -qE "top_drain_buffer\.sv:[0-9]+: Assertion failed" $(DRAIN_BAD_DIR)/sim.log && \
	  ! grep -q "^BENCH PASS" $(DRAIN_BAD_DIR)/sim.log; then \
	  echo "PASS drain-credit-bad: the drain engine with nine credits is rejected on the buffer assertion"; \
	else echo "FAIL drain-credit-bad: the bench did not stop on the buffer assertion (see $(DRAIN_BAD_DIR)/sim.log)"; exit 1; fi

# Clock gate enables
# No enable of a clock gate in the top's own logic may be reached from an input port
# without a register in between. The check reads the synthesized top. Its bad input is the
# same RTL with the ingress of tests/faults/top_ingress_valid_enable.sv, synthesized in the
# check's own folder, and the check must fail there on the ingress head and skid gates.
ENABLES_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
ENABLES_BAD      := $(CHECKS_DIR)/gate_enables_bad
ENABLES_BAD_RTL  := $(XCHG_ROOT)/tests/faults/top_ingress_valid_enable.sv
ENABLES_STA = ENABLES_PLATFORM=$(FLOW_HOME)/platforms/asap7 ENABLES_SLICE_LIB=$(SLICE_VIEWS)/xchg_slice_slow.lib \
	sta -no_init -no_splash -threads 1 -exit $(XCHG_ROOT)/scripts/checks/gate_enables.tcl

check-gate-enables:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(ENABLES_NETLIST) || { echo "FAIL  gate_enables: no netlist $(ENABLES_NETLIST)"; exit 1; }
	@ENABLES_NETLIST=$(ENABLES_NETLIST) $(ENABLES_STA) > $(CHECKS_DIR)/gate_enables.log 2>&1; status=$$?; \
	  grep -E "^(FAIL  |gate_enables: |Error)" $(CHECKS_DIR)/gate_enables.log; \
	  [ $$status -eq 0 ] && grep -q "^gate_enables: PASS" $(CHECKS_DIR)/gate_enables.log

check-gate-enables-bad:
	rm -rf $(ENABLES_BAD)
	mkdir -p $(ENABLES_BAD)/rtl
	cp $(XCHG_ROOT)/rtl/*.sv $(ENABLES_BAD)/rtl/
	cp $(ENABLES_BAD_RTL) $(ENABLES_BAD)/rtl/top_ingress.sv
	! cmp -s $(XCHG_ROOT)/rtl/top_ingress.sv $(ENABLES_BAD)/rtl/top_ingress.sv
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ENABLES_BAD) RTL_DIR=$(ENABLES_BAD)/rtl synth \
	  > $(ENABLES_BAD)/synth.log 2>&1 || { echo "FAIL  the bad input does not synthesize (see $(ENABLES_BAD)/synth.log)"; exit 1; }
	@ENABLES_NETLIST=$(ENABLES_BAD)/results/asap7/xchg_top/base/1_2_yosys.v $(ENABLES_STA) \
	  > $(ENABLES_BAD)/gate_enables.log 2>&1; \
	  grep -E "^(FAIL  |gate_enables: |Error)" $(ENABLES_BAD)/gate_enables.log; \
	  if grep -q "^FAIL  gate_enables: u_ingress/u_gate_head/.*ENA from s_axis_tvalid" $(ENABLES_BAD)/gate_enables.log && \
	     grep -q "^FAIL  gate_enables: u_ingress/u_gate_skid/.*ENA from s_axis_tvalid" $(ENABLES_BAD)/gate_enables.log; then \
	    echo "PASS  check-gate-enables-bad: the ingress gates on s_axis_tvalid are rejected"; \
	  else echo "FAIL  check-gate-enables-bad: the check did not name both ingress gates"; exit 1; fi

# Reset gate on the handshake ports
# The synthesized top runs with the routed slice netlist in all four slices, with rst_n
# low from time 0, from eight random starts and from all ones. The bad input is the same
# netlist with rst_n tied high at the two port gates, which must fail from some start.
RESET_PORTS_DIR     := $(BUILD)/verif/reset_ports
RESET_PORTS_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
RESET_PORTS_SLICE   ?= $(SLICE_FINAL)/6_final.v
RESET_PORTS_BENCH   := tests/gate/reset_ports_tb.sv
RESET_PORTS_STARTS  := 1 2 3 4 5 6 7 8 ones

# reset_ports_build: folder, top netlist
define reset_ports_build
	@test -f $(2) || { echo "FAIL: no top netlist $(2)"; exit 1; }
	@test -f $(RESET_PORTS_SLICE) || { echo "FAIL: no slice netlist $(RESET_PORTS_SLICE)"; exit 1; }
	mkdir -p $(1)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(2) > $(1)/top.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(RESET_PORTS_SLICE) > $(1)/slice.v
	$(GATE_VERILATOR) --top-module reset_ports_tb -Mdir $(1)/obj $(RESET_PORTS_BENCH) $(GATE_MACROS) \
	  $(1)/top.v $(1)/slice.v $(GATE_CELLS) > $(1)/build.log 2>&1 \
	  || { echo "FAIL: reset port bench does not build (see $(1)/build.log)"; exit 1; }
endef

# reset_ports_starts: folder; one log per start
define reset_ports_starts
	@for start in $(RESET_PORTS_STARTS); do \
	  if [ $$start = ones ]; then init=+verilator+rand+reset+1; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  timeout 600 $(1)/obj/Vreset_ports_tb $$init > $(1)/start_$$start.log 2>&1; \
	  echo "start $$start: $$(grep -E '^RESET PORTS|^%Error' $(1)/start_$$start.log | head -n 1)"; \
	done
endef

reset-ports-gate:
	$(call reset_ports_build,$(RESET_PORTS_DIR)/good,$(RESET_PORTS_NETLIST))
	$(call reset_ports_starts,$(RESET_PORTS_DIR)/good)
	@fail=0; for start in $(RESET_PORTS_STARTS); do \
	  log=$(RESET_PORTS_DIR)/good/start_$$start.log; \
	  grep -q "^RESET PORTS PASS" $$log && ! grep -qE "^error|%Error" $$log || { grep -m 3 "^error" $$log; fail=1; }; \
	done; \
	if [ $$fail = 0 ]; then echo "PASS  reset-ports-gate: both ports low with rst_n low from every start"; \
	else echo "FAIL  reset-ports-gate (see $(RESET_PORTS_DIR)/good)"; exit 1; fi

reset-ports-gate-bad:
	mkdir -p $(RESET_PORTS_DIR)/bad
	python3 tests/faults/reset_gate_removed.py $(RESET_PORTS_NETLIST) $(RESET_PORTS_DIR)/bad/ungated.v
	$(call reset_ports_build,$(RESET_PORTS_DIR)/bad,$(RESET_PORTS_DIR)/bad/ungated.v)
	$(call reset_ports_starts,$(RESET_PORTS_DIR)/bad)
	@caught=0; for start in $(RESET_PORTS_STARTS); do \
	  log=$(RESET_PORTS_DIR)/bad/start_$$start.log; \
	  grep -q "^%Error" $$log && { echo "FAIL  reset-ports-gate-bad: start $$start crashed (see $$log)"; exit 1; }; \
	  grep -qE "^error: .*(s_axis_tready|m_axis_tvalid) .*with rst_n low" $$log && caught=$$((caught + 1)); \
	done; \
	if [ $$caught -gt 0 ]; then echo "PASS  reset-ports-gate-bad: the ungated ports are caught from $$caught starts"; \
	else echo "FAIL  reset-ports-gate-bad: the ungated netlist passed from every start"; exit 1; fi

# The bad input is the merge whose writer predicts the reader's bank also in a cycle after
# which the reader cannot read (tests/faults/top_merge_prediction_early.sv). The target
# passes only if the bench's one-slice rate check (run_slice_rates) rejects it.
MERGE_BAD_DIR := $(BUILD)/verif/merge_prediction_bad
MERGE_BAD_RTL := tests/faults/top_merge_prediction_early.sv $(filter-out rtl/top_merge.sv,$(RTL))
merge-prediction-bad:
	mkdir -p $(MERGE_BAD_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module xchg_tb \
	  -Mdir $(MERGE_BAD_DIR)/obj $(BENCH) $(MERGE_BAD_RTL) $(MODELS) > $(MERGE_BAD_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(MERGE_BAD_DIR)/build.log; exit 1; }
	-timeout 600 $(MERGE_BAD_DIR)/obj/Vxchg_tb +test=directed +seed=10 +period_ns=0.943 > $(MERGE_BAD_DIR)/sim.log 2>&1
	@grep -E "^slice rates:" $(MERGE_BAD_DIR)/sim.log | head -n 20
	@if grep -qE "^error: .*slice rates: slice [0-3] phase [0-9]: [0-9]+ waits" $(MERGE_BAD_DIR)/sim.log && \
	  ! grep -q "^BENCH PASS" $(MERGE_BAD_DIR)/sim.log; then \
	  echo "PASS merge-prediction-bad: the early bank prediction is rejected on the one-slice rates"; \
	else echo "FAIL merge-prediction-bad: the bench did not reject the early prediction (see $(MERGE_BAD_DIR)/sim.log)"; exit 1; fi
