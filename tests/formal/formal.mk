# Proofs for mutants that no port shows

.PHONY: mutant-proofs bist-start-proof fill-context-proof

FORMAL_DIR := $(BUILD)/formal

# The sign-off mutant check keeps a slice mutant that restarts the element register of the
# BIST sequencer on every start, also while the engine runs. The top starts its engines
# only from the idle BIST controller, so the proof runs the changed sequencer beside the
# original under that controller and the slice's reset register, with the request, the
# grant and the other engines free, and finds equal outputs in every cycle. The free task
# drives start from an input instead and must fail, which shows that the proof rests on the
# controller.
BIST_START_DIR := $(FORMAL_DIR)/bist_start

mutant-proofs: bist-start-proof fill-context-proof

bist-start-proof:
	rm -rf $(BIST_START_DIR)
	mkdir -p $(BIST_START_DIR)/rtl
	cp rtl/xchg_mbist_sequencer.sv rtl/xchg_bist_ctrl.sv rtl/xchg_sync.sv $(BIST_START_DIR)/rtl/
	cp tests/formal/bist_start.sby tests/formal/bist_start_proof.sv $(BIST_START_DIR)/
	patch -s -p2 -o $(BIST_START_DIR)/changed.sv rtl/xchg_mbist_sequencer.sv < tests/formal/sequencer_start.patch
	sed 's/^module xchg_mbist_sequencer #(/module xchg_mbist_sequencer_changed #(/' $(BIST_START_DIR)/changed.sv \
	  > $(BIST_START_DIR)/rtl/xchg_mbist_sequencer_changed.sv
	! cmp -s rtl/xchg_mbist_sequencer.sv $(BIST_START_DIR)/changed.sv
	cd $(BIST_START_DIR) && sby -f bist_start.sby wired free > sby.log 2>&1 || \
	  { grep -E "summary|DONE|ERROR" $(BIST_START_DIR)/sby.log | tail -n 20; echo "FAIL bist-start-proof (see $(BIST_START_DIR)/sby.log)"; exit 1; }
	@grep -q "\[bist_start_wired\] DONE (PASS" $(BIST_START_DIR)/sby.log && \
	  grep -q "\[bist_start_free\] DONE (FAIL" $(BIST_START_DIR)/sby.log && \
	  echo "PASS bist-start-proof: the changed sequencer equals the original under the top's BIST controller, and differs with a free start" || \
	  { echo "FAIL bist-start-proof (see $(BIST_START_DIR)/sby.log)"; exit 1; }

# Slice mutant: the reset value of the row context's destination changed from 0 to 2. The
# context is loaded by every accepted row before a heap beat or a seal event reads it, so
# the proof runs the changed fill beside the original, each with the heap write stage and
# the seal queue that take its destination, and compares everything that leaves the three
# and reaches the rest of the slice or the heap macros. Inputs are free and registered,
# scan_en is 0 (in test mode the outputs follow the scan chains), both copies start from
# zeros, and k-induction closes with every register but the context destination and the
# seal entry register held equal. The inside task compares those two as well and must
# fail, which shows that the copies do differ inside.
FILL_CONTEXT_DIR := $(FORMAL_DIR)/fill_context

fill-context-proof:
	rm -rf $(FILL_CONTEXT_DIR)
	mkdir -p $(FILL_CONTEXT_DIR)/rtl
	cp rtl/slice_fill.sv rtl/slice_heap_write.sv rtl/slice_seal_queue.sv rtl/xchg_clock_gate.sv \
	  sim/cells/ICGx1_ASAP7_75t_R.sv $(FILL_CONTEXT_DIR)/rtl/
	cp tests/formal/fill_context.sby tests/formal/fill_context_proof.sv $(FILL_CONTEXT_DIR)/
	patch -s -p2 -o $(FILL_CONTEXT_DIR)/changed.sv rtl/slice_fill.sv < tests/formal/fill_context.patch
	sed 's/^module slice_fill (/module slice_fill_changed (/' $(FILL_CONTEXT_DIR)/changed.sv \
	  > $(FILL_CONTEXT_DIR)/rtl/slice_fill_changed.sv
	! cmp -s rtl/slice_fill.sv $(FILL_CONTEXT_DIR)/changed.sv
	cd $(FILL_CONTEXT_DIR) && sby -f fill_context.sby outputs inside > sby.log 2>&1 || \
	  { grep -E "summary|DONE|ERROR" $(FILL_CONTEXT_DIR)/sby.log | tail -n 20; echo "FAIL fill-context-proof (see $(FILL_CONTEXT_DIR)/sby.log)"; exit 1; }
	@grep -q "\[fill_context_outputs\] DONE (PASS" $(FILL_CONTEXT_DIR)/sby.log && \
	  grep -q "\[fill_context_inside\] DONE (FAIL" $(FILL_CONTEXT_DIR)/sby.log && \
	  echo "PASS fill-context-proof: the changed fill, heap write and seal queue match the original at every signal that leaves them, and differ inside" || \
	  { echo "FAIL fill-context-proof (see $(FILL_CONTEXT_DIR)/sby.log)"; exit 1; }
