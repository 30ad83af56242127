===============================
Hitchhiker-XCHG scan for ATPG
===============================

Hitchhiker-XCHG has full scan with clock gating. Every core flip-flop of the top
and of the four slices is a scan cell on one of 48 chains, and every clock gate
is the kit's ICG cell with its test enable on ``scan_en``, so gated registers
shift like the rest. An on-chip clock controller (OCC) at the root of the core
clock tree takes the core from the slow shift clock to two at-speed pulses for
launch and capture.

The layout flow stitches the chains in placement order and, once the clock tree is built, regroups each chain by clock leaf. Their lists
and order files come from each level's final database, as described under
Generated files below.


Test pins
=========

All test pins are on the south edge of the block.

==================  ===  ========  ========================================================
Port                Dir  Width     Use
==================  ===  ========  ========================================================
``test_mode``       in   1         1 for shift and capture, static during a test
``scan_en``         in   1         1 shifts every chain, 0 for capture
``scan_clk``        in   1         shift clock, 100 MHz
``clk``             in   1         core clock, 1.06 GHz (943 ps), the capture clock
``scan_in``         in   48        chain inputs, bit i feeds chain i
``scan_out``        out  48        chain outputs, bit i ends chain i
``rst_n``           in   1         held high during the test
==================  ===  ========  ========================================================

``tck`` and ``trst_n`` are held during scan test, and ``tap_tms`` and
``tap_tdi`` stay constant.

In shift, ``scan_in`` may arrive up to 2 ns after a ``scan_clk`` edge at the
block's registers, and ``scan_out`` is valid 2 ns before the next edge, which
leaves the tester 2 ns of each 10 ns cycle on either side.


Chains
======

Chain 10k + j (k = 0 to 3, j = 0 to 9) enters at ``scan_in[10k+j]``, runs
through chain j of slice k, leaves the slice and then runs through 77 or 78 of
the top's flip-flops near that slice's pins before ``scan_out[10k+j]``. Chains
40 to 47 run through the top alone. A slice has 5,922 scan flip-flops in 10
chains of 592 or 593, so every top chain carries 667 to 672 flip-flops, within
0.75% of one another, and 32,146 in all (top-drt-1 with the slice of
slice-drt-2).

Every scan cell is a rising-edge SDFH cell of the kit, whose only output is QN.
QN drives the next cell's scan input, so the data is inverted at every
flip-flop. The ATPG tool takes this parity from the netlist. A DLLx1 lockup
latch sits at every chain end (``scan_lockup_*``), where the chain leaves a
slice, and wherever a chain passes between the core clock branch and the TAP's
data registers (``scan_hop_lockup_*``). The latches are transparent while their
clock is low, so they add no shift cycle.

These flip-flops are not scanned, because they must work before and around a
scan test: the OCC's flip-flops (they reset asynchronously from ``rst_n``), the
TAP controller, its instruction register, its TDO stage and the BIST request
flip-flop (all reset asynchronously from ``trst_n``).

Memories are not on the chains. In test mode each macro's read data is a bitwise
XOR of its write data with a fold of its address, enables and mask, so the
logic on both sides of a macro is observed and controlled in capture. BIST
tests the arrays themselves (see *Hitchhiker-XCHG TAP guide*).


Shift and capture
=================

The OCC makes ``core_clk``, which clocks every scanned flip-flop of the core.
With ``test_mode`` at 1 it works as follows.

Shift
  While ``scan_en`` is 1, ``core_clk`` is ``scan_clk``. One shift cycle is
  10 ns, so a pattern loads and unloads in 672 cycles, 6.72 us. ``clk`` may keep
  running, since its gate in the OCC stays shut.

Capture
  The tester lowers ``scan_en`` while ``scan_clk`` is low and keeps ``scan_clk``
  low. The OCC passes the fall through a two-stage synchronizer in the ``clk``
  domain and then opens its gate for exactly two ``clk`` cycles. The first pulse
  (launch) is on the fourth rising edge of ``clk`` after ``scan_en`` falls,
  counting the edge that first samples it at 0 (one edge later when that sample
  is metastable), and the second (capture) one period later, so launch and capture are 943 ps
  apart, at speed. No further pulse follows until ``scan_en`` has been high
  again.

Rules for the test program:

* ``test_mode`` is set to 1 before any clock runs and stays 1 for the whole
  test.
* ``scan_en`` changes only while ``scan_clk`` is low.
* ``clk`` runs at 1.06 GHz throughout capture.
* ``scan_en`` stays low for at least 8 ``clk`` cycles in every capture, so that
  both pulses are over before shifting resumes.
* After ``scan_en`` rises again, the next ``scan_clk`` rising edge comes at
  least half a shift cycle later, because ``scan_en`` takes up to two ``clk``
  periods to reach every scan enable.

The TAP's data registers run on ``scan_clk`` in test mode, in capture as well.
They capture only if the tester gives a ``scan_clk`` pulse while ``scan_en`` is
0, which does not reach the core, because the OCC passes ``scan_clk`` only
while ``scan_en`` is 1.

Shift is timed at 100 MHz in mode shift, and launch and capture at 1.06 GHz in
mode capture. Both modes have their own constraints in the hand-off
(``xchg_top_shift.sdc`` and ``xchg_top_capture.sdc``).


Generated files
===============

``make handoff`` writes the chain tables and order files into
``build/handoff/scan/`` with ``scripts/handoff/scan_tables.py``, from the
``scan_chains.tsv`` that the layout flow leaves beside each level's final
database. ``chains.rst`` lists every chain with its ports and length.
``order/xchg_top_chain_NN.txt`` gives chain NN of the block from scan-in to
scan-out, one line per flip-flop with its position, cell and instance, and
``order/xchg_slice_chain_NN.txt`` does the same for the slice alone.

The script checks each table against the final netlist: every scan cell of
each level lies on exactly one chain, each top chain below 40 holds exactly its
slice chain, and the chains of each level lie within 5% of one length. The
slice part of a top chain is always taken from the slice's own table, because
the slice's chains may be restitched after the top was stitched to them.

The gate-level shift bench passed through every chain on the slice's final
netlist (10 chains, 5,922 flip-flops) and on the global-route netlist of the
top revision that top-drt-1 routed, with that slice (48 chains, 32,146
flip-flops, longest 672). The top's final netlist has not been simulated yet.
