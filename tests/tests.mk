# Project checks outside the sign-off command

.PHONY: fourstate fourstate-bad drain-credit-bad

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

# The bad input is the drain engine with five credits against a drain buffer of four
# entries. Backpressure holds egress long enough to fill the buffer, and the target passes
# only if the buffer's assertion stops the bench.
DRAIN_BAD_DIR := $(BUILD)/verif/drain_credit_bad
DRAIN_BAD_RTL := tests/faults/slice_drain_credit_five.sv $(filter-out rtl/slice_drain.sv,$(RTL))
drain-credit-bad:
	mkdir -p $(DRAIN_BAD_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module xchg_tb \
	  -Mdir $(DRAIN_BAD_DIR)/obj $(BENCH) $(DRAIN_BAD_RTL) $(MODELS) > $(DRAIN_BAD_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(DRAIN_BAD_DIR)/build.log; exit 1; }
	-timeout 600 $(DRAIN_BAD_DIR)/obj/Vxchg_tb +test=backpressure +seed=3 +period_ns=0.943 > $(DRAIN_BAD_DIR)/sim.log 2>&1
	@grep -E "Assertion failed|BENCH" $(DRAIN_BAD_DIR)/sim.log | head -n 3
	@if grep -qE "top_drain_buffer\.sv:[0-9]+: Assertion failed" $(DRAIN_BAD_DIR)/sim.log && \
	  ! grep -q "^BENCH PASS" $(DRAIN_BAD_DIR)/sim.log; then \
	  echo "PASS drain-credit-bad: the drain engine with five credits is rejected on the buffer assertion"; \
	else echo "FAIL drain-credit-bad: the bench did not stop on the buffer assertion (see $(DRAIN_BAD_DIR)/sim.log)"; exit 1; fi
