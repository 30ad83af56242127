=================================
Hitchhiker-XCHG release notes 1.0
=================================

Status: released as 1.0 on the records of ``signoff-run-2``, whose ``make
signoff`` run signed off both levels. The run was not at one commit
throughout; what differs is stated below, so that the release can be judged
on it. The figures below name their runs; runs/index.rst holds the records.


The run
=======

``make signoff`` started at 22:47 UTC from a clean clone of commit 1244f37
in a folder of its own, with 8 threads for the slice's flow, 6 for the top's
and 8 for each sign-off, and ran to its end without a stop or a resume: 17,977 s (4 h 59 min 37 s),
25 stages passed and none failed, exit 0. Four
files were brought forward from later commits while it ran, each before the
first stage that reads it:

- ``flow/top/eco_slice_derate.tcl`` (329c279) and ``flow/flow.mk``
  (efe6c8d, the top's ECO setup aim of 25 ps), before the top's ECO stage;
- ``signoff/pending`` (emptied, 12c73d9) and ``runs/signoff.csv`` (the top's
  figures of the same second ECO round, run ahead in a copy of the run's top
  folder, ``top-signoff-10``), before the top's second sign-off.

Its ``scripts/signoff.sh`` stayed at 1244f37. That script starts the second
top ECO round when the first top sign-off's stage fails; the current script
(a0920bb) also starts it when that sign-off ends OPEN on a pending row. In
this run the first top sign-off failed (on its record check, with the setup
miss open on the pending row), so both scripts take the same steps here. The
stage table is in runs/excerpts/signoff_run2_stages.txt.


What is signed off
==================

``xchg_slice``: SIGNOFF PASS with 29 checks (``slice-signoff-9``): setup
+19.4 ps at SS in func, capture and bist, hold +6.0 ps at FF, static IR
0.62% on the workload and 0.60% with the BIST run, 171.4 mW.

``xchg_top``: SIGNOFF PASS with 30 checks (``top-signoff-11``, on the second
ECO round ``top-eco-9``): setup +5.1 ps (capture at SS; +29.6 ps in func and
bist), hold +5.2 ps at FF, static IR 0.97% VDD and 0.62% VSS at 735.2 mW
(0.44% and 0.45% with the BIST run), clocks, electrical, routing, drc, lvs,
crossings, equivalence, bench, gate-level simulation, coverage, mutants,
goals, levels and record.

The top's first sign-off in the run (``top-signoff-9``) missed setup by 5.4
ps on two capture-mode endpoints, the MBIST pattern's broadcast through
ping-pong macro 1's bypass compare. The second round read that sign-off's
own extraction and met it.


Production test on the final netlists
=====================================

In ``signoff-run-2``, on the routed top netlist of ``top-eco-9`` with the
routed slice netlist in all four slices (excerpt in
runs/excerpts/production_test_run2.txt): every one of the 48 chains shifts
through (32,146 flip-flops, 667 to 672 a chain, 2,018 shift cycles, no
sample differs), and the slice's 10 chains on the slice alone. BIST through
the TAP passes after 9,077 cycles; the fault case in one macro of each slice
and in ping-pong macro 1 is reported with its engine, macro and address
(engine 0 macro 0, engine 1 macro 16, engine 2 macro 7, engine 3 macro 18,
engine 4 macro 1, each at address 37), and with a stuck cell in every macro
all 80 report.


Misses and weaknesses
=====================

- The top's setup margin is thin: +5.1 ps in capture mode at SS on the MBIST
  pattern's broadcast, after two ECO rounds. The ECO times the nets that it
  changes by placement and read its result 14 to 30 ps better than sign-off
  in each round.
- The slices' timing views hold one table an arc; the fast view is 4.4% slow
  for hold against flat timing. The top's ECO covers this with an early
  derate of 0.90 on the slices; the top's sign-off reads the views as they
  are.
- The aims of about 650 ps of top register insertion and about 10% hold
  buffers at the top are not met (runs/index.rst).
- The slice's mutants pass at exactly the bar (26 of 30).


Views
=====

``make handoff`` builds the views from the final databases of the run: the
top's GDS with the four slices merged and the slice's GDS, the LEF of the
L-shaped top (the notch written as an obstruction and checked by reading the
LEF back) and of the slice, Liberty per level, corner (SS, TT, FF) and mode,
Verilog netlists, SPEF per corner, SDC per mode, power tables, chain lists
and a manifest with checksums. In ``signoff-run-2`` it passed with 106 files in
the manifest: no shape in the notch, 297 pins on the notch's edges, all of
them egress pins, and the signal pins equal in LEF, netlist and the 12
timing views of each level (``handoff-3``).
