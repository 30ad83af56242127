# Gate-level scan shift and BIST simulation of the layout netlists

GATE_DIR     := $(BUILD_DIR)/gate
GATE_SCRIPTS := $(XCHG_ROOT)/scripts/gate
GATE_TESTS   := $(XCHG_ROOT)/tests/gate
GATE_THREADS ?= 3

# Layout stage of the netlists. A missing database is an error, never a
# fall-back to an earlier stage.
NETLIST     ?= 6_final
TOP_NETLIST ?= $(NETLIST)

# Kit models: the combinational cells as shipped, the sequential cells from
# our own file, because Verilator cannot order the kit's UDP tables.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS  := $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(GATE_TESTS)/kit_sequential.sv
GATE_MACROS := $(sort $(wildcard $(XCHG_ROOT)/sim/macros/*.sv))
GATE_RTL    := $(filter-out %/xchg_slice.sv,$(sort $(wildcard $(XCHG_ROOT)/rtl/*.sv)))

GATE_VERILATOR = verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN --timescale 1ns/1ps

.PHONY: netlist-slice netlist-top scan-shift-slice scan-shift-top scan-shift-slice-bad \
	bist-netlist bist-netlist-top bist-netlist-bad bist-sweep bist-sweep-top bist-faults-top gate-sim

.SECONDEXPANSION:

# Netlists
# The VT suffix is mapped to the RVT model names, the only ones shipped.
slice_db = $(if $(filter 6_final,$(1)),$(SLICE_FINAL),$(SLICE_RESULTS))/$(1).odb

$(GATE_DIR)/slice_%.v: $$(wildcard $$(call slice_db,$$*))
	@test -f $(call slice_db,$*) || { echo "FAIL: no slice database $(call slice_db,$*)"; exit 1; }
	mkdir -p $(GATE_DIR)
	GATE_DB=$(call slice_db,$*) GATE_NETLIST=$(GATE_DIR)/slice_$*.layout.v \
	  openroad -no_init -no_splash -exit $(GATE_SCRIPTS)/write_netlist.tcl > $(GATE_DIR)/slice_$*.netlist.log 2>&1
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATE_DIR)/slice_$*.layout.v > $@

top_db = $(if $(filter 6_final,$(1)),$(TOP_FINAL),$(TOP_RESULTS))/$(1).odb

$(GATE_DIR)/top_%.v: $$(wildcard $$(call top_db,$$*))
	@test -f $(call top_db,$*) || { echo "FAIL: no top database $(call top_db,$*)"; exit 1; }
	mkdir -p $(GATE_DIR)
	GATE_DB=$(call top_db,$*) GATE_NETLIST=$(GATE_DIR)/top_$*.layout.v \
	  openroad -no_init -no_splash -exit $(GATE_SCRIPTS)/write_netlist.tcl > $(GATE_DIR)/top_$*.netlist.log 2>&1
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATE_DIR)/top_$*.layout.v > $@

netlist-slice: $(GATE_DIR)/slice_$(NETLIST).v
netlist-top: $(GATE_DIR)/top_$(TOP_NETLIST).v

# BIST through the TAP
# The top-level bench runs with the slice netlist in all four slices, first
# beside the top RTL and then inside the top netlist. Each run must end in
# BENCH PASS, and the fault run must report the injected fault.
BIST_SLICE_SIM := $(GATE_DIR)/bist_slice_$(NETLIST)
BIST_TOP_SIM   := $(GATE_DIR)/bist_top_$(TOP_NETLIST)_slice_$(NETLIST)
BIST_FAULT_INST ?= u_slice2.u_lane_mem_3_1
BIST_FAULT      := +bist_fault_inst=$(BIST_FAULT_INST) +bist_fault_addr=90 +bist_fault_bit=37

$(BIST_SLICE_SIM)/obj/Vxchg_tb: $(GATE_DIR)/slice_$(NETLIST).v $(GATE_RTL) $(GATE_MACROS) $(BENCH) $(GATE_TESTS)/kit_sequential.sv
	mkdir -p $(BIST_SLICE_SIM)
	$(GATE_VERILATOR) --top-module xchg_tb -Mdir $(BIST_SLICE_SIM)/obj $(BENCH) $(GATE_RTL) $(GATE_MACROS) \
	  $(GATE_DIR)/slice_$(NETLIST).v $(GATE_CELLS) > $(BIST_SLICE_SIM)/build.log 2>&1 \
	  || { echo "FAIL: bench with the $(NETLIST) slice netlist does not build (see $(BIST_SLICE_SIM)/build.log)"; exit 1; }

$(BIST_TOP_SIM)/obj/Vxchg_tb: $(GATE_DIR)/top_$(TOP_NETLIST).v $(GATE_DIR)/slice_$(NETLIST).v $(GATE_MACROS) $(BENCH) $(GATE_TESTS)/kit_sequential.sv
	mkdir -p $(BIST_TOP_SIM)
	$(GATE_VERILATOR) --top-module xchg_tb -Mdir $(BIST_TOP_SIM)/obj $(BENCH) $(GATE_MACROS) \
	  $(GATE_DIR)/top_$(TOP_NETLIST).v $(GATE_DIR)/slice_$(NETLIST).v $(GATE_CELLS) > $(BIST_TOP_SIM)/build.log 2>&1 \
	  || { echo "FAIL: bench with the $(TOP_NETLIST) top netlist does not build (see $(BIST_TOP_SIM)/build.log)"; exit 1; }

# macro_count: top macros, slice netlist
define macro_count
	@slice=$$(grep -cE '^ fake' $(2)); total=$$(( $(1) + 4 * slice )); \
	echo "macros: $(1) at the top, 4 x $$slice in the slices, $$total in all"; \
	[ $$total -eq 80 ] || { echo "FAIL: $$total macros instead of 80"; exit 1; }
endef

bist-netlist: $(BIST_SLICE_SIM)/obj/Vxchg_tb
	$(call macro_count,$$(grep -cE '^\s*xchg_mem_\w+ u_' $(XCHG_ROOT)/rtl/xchg_top.sv),$(GATE_DIR)/slice_$(NETLIST).v)
	bash $(GATE_SCRIPTS)/run_bist.sh $(BIST_SLICE_SIM) "top RTL, slice $(NETLIST)" "$(BIST_FAULT)"

bist-netlist-top: $(BIST_TOP_SIM)/obj/Vxchg_tb
	$(call macro_count,$$(grep -cE '^ fake' $(GATE_DIR)/top_$(TOP_NETLIST).v),$(GATE_DIR)/slice_$(NETLIST).v)
	bash $(GATE_SCRIPTS)/run_bist.sh $(BIST_TOP_SIM) "top $(TOP_NETLIST), slice $(NETLIST)" "$(BIST_FAULT)"

# Scan shift
SCAN_SLICE_SIM := $(GATE_DIR)/scan_slice_$(NETLIST)
SCAN_TOP_SIM   := $(GATE_DIR)/scan_top_$(TOP_NETLIST)_slice_$(NETLIST)
SCAN_BAD_SIM   := $(GATE_DIR)/scan_slice_$(NETLIST)_bad
SCAN_BAD_CASE  := $(XCHG_ROOT)/tests/cases/gate_scan_bad.txt
SCAN_BENCH     := $(GATE_TESTS)/scan_shift_tb.sv
SLICE_CHAINS   := $(SLICE_RESULTS)/scan_chains.tsv
TOP_CHAINS     := $(TOP_RESULTS)/scan_chains.tsv

# build_scan: simulation folder, netlists, extra Verilator options
define build_scan
	mkdir -p $(1)
	$(GATE_VERILATOR) $(3) -I$(1) --top-module scan_shift_tb -Mdir $(1)/obj $(SCAN_BENCH) $(2) $(GATE_MACROS) $(GATE_CELLS) \
	  > $(1)/build.log 2>&1 || { echo "FAIL: scan shift bench does not build (see $(1)/build.log)"; exit 1; }
endef

# run_scan: simulation folder, stage label
define run_scan
	$(1)/obj/Vscan_shift_tb +stage=$(2) +flops=$(1)/scan_flops.txt > $(1)/scan_shift.log 2>&1; \
	grep -E "^chain|^error|SCAN SHIFT" $(1)/scan_shift.log | head -60
endef

$(SCAN_SLICE_SIM)/scan_chains.svh: $(GATE_DIR)/slice_$(NETLIST).v $(SLICE_CHAINS) $(GATE_SCRIPTS)/scan_table.py
	@test -f $(SLICE_CHAINS) || { echo "FAIL: no chain table $(SLICE_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_SLICE_SIM)
	python3 $(GATE_SCRIPTS)/scan_table.py --ports 10 --output $@ --flops $(SCAN_SLICE_SIM)/scan_flops.txt \
	  --table $(SLICE_CHAINS),$(GATE_DIR)/slice_$(NETLIST).v

$(SCAN_SLICE_SIM)/obj/Vscan_shift_tb: $(SCAN_SLICE_SIM)/scan_chains.svh $(SCAN_BENCH) $(GATE_TESTS)/kit_sequential.sv
	$(call build_scan,$(SCAN_SLICE_SIM),$(GATE_DIR)/slice_$(NETLIST).v)

scan-shift-slice: $(SCAN_SLICE_SIM)/obj/Vscan_shift_tb
	@$(call run_scan,$(SCAN_SLICE_SIM),slice_$(NETLIST))
	@grep -q "^SCAN SHIFT PASS" $(SCAN_SLICE_SIM)/scan_shift.log && ! grep -qE "^error|%Error" $(SCAN_SLICE_SIM)/scan_shift.log

# The top's table lists the slice flip-flops of chains 0 to 39 as
# u_sliceK/NAME, and those are checked against the slice netlist.
$(SCAN_TOP_SIM)/scan_chains.svh: $(GATE_DIR)/top_$(TOP_NETLIST).v $(GATE_DIR)/slice_$(NETLIST).v $(SLICE_CHAINS) $(GATE_SCRIPTS)/scan_table.py
	@test -f $(TOP_CHAINS) || { echo "FAIL: no chain table $(TOP_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_TOP_SIM)
	python3 $(GATE_SCRIPTS)/scan_table.py --ports 48 --output $@ --flops $(SCAN_TOP_SIM)/scan_flops.txt \
	  --table $(TOP_CHAINS),$(GATE_DIR)/top_$(TOP_NETLIST).v \
	  $(foreach slice,0 1 2 3,--block u_slice$(slice),$(GATE_DIR)/slice_$(NETLIST).v)

$(SCAN_TOP_SIM)/obj/Vscan_shift_tb: $(SCAN_TOP_SIM)/scan_chains.svh $(SCAN_BENCH) $(GATE_TESTS)/kit_sequential.sv
	$(call build_scan,$(SCAN_TOP_SIM),$(GATE_DIR)/top_$(TOP_NETLIST).v $(GATE_DIR)/slice_$(NETLIST).v,+define+XCHG_TOP)

# The top's restitch names the slice flip-flops from the slice's table of its
# time. After the slice is laid out again under a routed top, the slice part
# is renewed from the new table.
.PHONY: renew-top-chains
renew-top-chains:
	python3 $(GATE_SCRIPTS)/renew_top_chains.py $(TOP_CHAINS) $(SLICE_CHAINS)

scan-shift-top: $(SCAN_TOP_SIM)/obj/Vscan_shift_tb
	@$(call run_scan,$(SCAN_TOP_SIM),top_$(TOP_NETLIST)_slice_$(NETLIST))
	@grep -q "^SCAN SHIFT PASS" $(SCAN_TOP_SIM)/scan_shift.log && ! grep -qE "^error|%Error" $(SCAN_TOP_SIM)/scan_shift.log

# Bad input: a bypassed flip-flop must fail its chain at the port, and two
# flip-flops that trade places must fail the position check of theirs.
$(SCAN_BAD_SIM)/obj/Vscan_shift_tb: $(SCAN_SLICE_SIM)/scan_chains.svh $(SCAN_BAD_CASE) $(SCAN_BENCH) $(GATE_TESTS)/kit_sequential.sv $(GATE_SCRIPTS)/damage_netlist.py
	mkdir -p $(SCAN_BAD_SIM)
	python3 $(GATE_SCRIPTS)/damage_netlist.py --netlist $(GATE_DIR)/slice_$(NETLIST).v --table $(SLICE_CHAINS) \
	  --case $(SCAN_BAD_CASE) --output $(SCAN_BAD_SIM)/slice_damaged.v
	cp $(SCAN_SLICE_SIM)/scan_chains.svh $(SCAN_SLICE_SIM)/scan_flops.txt $(SCAN_BAD_SIM)/
	$(call build_scan,$(SCAN_BAD_SIM),$(SCAN_BAD_SIM)/slice_damaged.v)

scan-shift-slice-bad: $(SCAN_BAD_SIM)/obj/Vscan_shift_tb
	@$(call run_scan,$(SCAN_BAD_SIM),slice_$(NETLIST)_damaged)
	@log=$(SCAN_BAD_SIM)/scan_shift.log; result=0; \
	grep -q "^SCAN SHIFT FAIL" $$log || { echo "FAIL: the damaged netlist was not rejected"; result=1; }; \
	for chain in $$(awk '$$1 == "bypass" {print $$2}' $(SCAN_BAD_CASE)); do \
	  grep -q "^error: chain $$chain does not shift" $$log && echo "PASS: bypass in chain $$chain is caught at the port" \
	    || { echo "FAIL: bypass in chain $$chain passed the port check"; result=1; }; \
	done; \
	for chain in $$(awk '$$1 == "swap" {print $$2}' $(SCAN_BAD_CASE)); do \
	  grep -qE "^chain $$chain: .* [1-9][0-9]* flip-flop samples differ" $$log && echo "PASS: swap in chain $$chain is caught by position" \
	    || { echo "FAIL: swap in chain $$chain passed the position check"; result=1; }; \
	done; exit $$result

# Bad input: the clean BIST run with a stuck bit in one slice macro. The
# bench must arm the fault and then fail, because BIST reports it.
BIST_BAD_CASE := $(XCHG_ROOT)/tests/cases/gate_bist_hidden_fault.args

bist-netlist-bad: $(BIST_SLICE_SIM)/obj/Vxchg_tb
	@log=$(BIST_SLICE_SIM)/bist_bad.log; \
	$(BIST_SLICE_SIM)/obj/Vxchg_tb $$(grep -v '^#' $(BIST_BAD_CASE)) > $$log 2>&1; \
	armed=$$(grep -c "stuck at 0" $$log); \
	if [ $$armed -ne 1 ]; then echo "FAIL: the bad case armed $$armed macros instead of one (see $$log)"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log; then echo "FAIL: bist passed with a stuck bit in $$(grep -m1 'stuck at 0' $$log)"; exit 1; fi; \
	if ! grep -q "^BIST_STATUS.* pass 0 .* fail 1 macro" $$log; then echo "FAIL: the bench failed for another reason than the BIST result (see $$log)"; exit 1; fi; \
	echo "PASS: bist on slice $(NETLIST) rejects $$(grep -m1 'stuck at 0' $$log)"; \
	grep -m1 "^BIST_STATUS" $$log

gate-sim: scan-shift-slice scan-shift-slice-bad bist-netlist bist-netlist-bad

# One run per macro, each with a stuck cell in that macro alone
bist-sweep: $(BIST_SLICE_SIM)/obj/Vxchg_tb
	bash $(GATE_SCRIPTS)/bist_sweep.sh $(BIST_SLICE_SIM) "top RTL, slice $(NETLIST)" $(GATE_THREADS)

bist-sweep-top: $(BIST_TOP_SIM)/obj/Vxchg_tb
	bash $(GATE_SCRIPTS)/bist_sweep.sh $(BIST_TOP_SIM) "top $(TOP_NETLIST), slice $(NETLIST)" $(GATE_THREADS)

# The fault case of the sign-off run: a stuck cell in one macro of each
# slice and in one ping-pong macro of the top, each run on its own, each
# reported with its macro and address through the TAP
BIST_FAULT_SET ?= u_slice0.u_lane_mem_0_0 u_slice1.u_null_mem u_slice2.u_lane_mem_3_1 u_slice3.u_heap_mem_1 u_pp_mem_1
bist-faults-top: $(BIST_TOP_SIM)/obj/Vxchg_tb
	BIST_SWEEP_PATTERNS="$(BIST_FAULT_SET)" bash $(GATE_SCRIPTS)/bist_sweep.sh $(BIST_TOP_SIM) \
	  "top $(TOP_NETLIST), slice $(NETLIST)" $(GATE_THREADS)
