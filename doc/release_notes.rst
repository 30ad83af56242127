=================================
Hitchhiker-XCHG release notes 1.0
=================================

Status: not released. Version 1.0 is the first revision whose ``make signoff``
run from a clean checkout signs off both levels. The run of this revision
(``signoff-run-1``) signed off the slice and not the top, so the block carries
no 1.0 tag. The figures below name their runs; runs/index.rst holds the
records.


The run
=======

``make signoff`` started from a clean checkout of commit 6884ac4 and was
resumed three times in the same build folder (``SIGNOFF_SKIP``), at ae2440d,
bdbf064 and 00ae856:

- the slice's ECO stage was killed by the kernel for memory beside other jobs
  and ran again;
- the checkout was moved to the commits that fix what the partial sign-off
  ``top-signoff-4`` found, each before the first stage that reads it;
- the top's ECO route from the guides stalled on shorts against S2's outline,
  and the same change was routed incrementally by hand in a variant of its
  own, then taken as the eco variant; the flow now routes the top's ECO so.

So the run is no single uninterrupted ``make signoff`` at one commit, which
the release asks for.


What is signed off
==================

``xchg_slice``: SIGNOFF PASS with 28 checks (``slice-signoff-8`` in
``signoff-run-1``, the figures of ``slice-signoff-7``): setup +19.4 ps at SS
in func, capture and bist, hold +6.0 ps at FF, port skew 43.5 ps against
47.15 ps, clock slew 45.4 ps at TT, static IR 0.62% on the workload and
0.60% with the BIST run, 171.4 mW.


What is not
===========

``xchg_top``: ``top-signoff-5`` on the ECO variant ``top-eco-4`` failed on
slack alone. Setup misses by 40.1 ps at SS in func, capture and bist on 47
endpoints, from the MBIST sequencer's pattern register through a buffer
tree of up to 81 loads to the write data of ping-pong macro 1. The ECO
change had timed that path at +10.2 ps with the flow's extraction of the
base layout; the sign-off's extraction of the routed change gives -40.1 ps.
Every other check passed, among them clocks (port skew), electrical (slew),
ir (0.97% VDD, 0.62% VSS at 735 mW), routing, drc, lvs, crossings,
equivalence, bench, gate-level simulation, coverage, mutants and goals. A
second ECO round with the sign-off's own extraction (``top-eco-5``) took the
miss to -32.8 ps only (``top-signoff-6``). The cause is in the layout: the
ping-pong macros hang on the register tree next to its root and are clocked
198 ps before the pattern register, and the pattern reaches every macro's
write data through a buffer tree of up to 81 loads. The fix (the macros'
clock lower in the tree, or the pattern register duplicated beside the
macros) needs the top's layout again.


Production test on the final netlists
=====================================

In ``signoff-run-1``, on the routed top netlist of ``top-eco-5`` with the
routed slice netlist in all four slices: every one of the 48 chains shifts
through (32,146 flip-flops, 667 to 672 a chain, 2,018 shift cycles, no sample
differs), and BIST through the TAP passes, reports the fault case in S2 as
engine 2, macro 7, address 90, and reports a stuck cell in each of the 80
macros. Flat timing across both levels fails: setup -32.8 ps as above, and
hold -4.7 ps at FF on 36 paths from S2's drain outputs to the merge buffers,
which the top's sign-off through the slice's views does not show.


Views
=====

``make handoff`` builds the views from the final databases: the top's GDS with
the four slices merged and the slice's GDS, the LEF of the L-shaped top (the
notch written as an obstruction and checked by reading the LEF back) and of
the slice, Liberty per level, corner (SS, TT, FF) and mode, Verilog netlists,
SPEF per corner, SDC per mode, power tables, chain lists and a manifest with
checksums. In ``signoff-run-1`` it stopped on its own check of the top's
abstract (the notch obstruction on M1, snapped to its grid, starts 9 nm short
of Q); after the fix (2a769d0) it was run again in the same folder and passed,
with 106 files in the manifest, no shape in the notch and 297 pins on the
notch's edges, all of them egress pins (``handoff-2``). These views come from
a top that is not signed off.
