=============================
Hitchhiker-XCHG release notes
=============================

Changes after release 1.0.1
===========================

Status: not released, and the top is not signed off. The last layout signed off at both
levels is that of release 1.0.1, at 0378b97 (``signoff-run-5``). The slice of this RTL
passes sign-off (``slice-signoff-16`` in ``signoff-run-9``, a ``make signoff`` from a clean
clone of aedbadb, SIGNOFF PASS). The top's latest ECO round is top-eco-26, the first round
of ``signoff-run-10``, which resumed that run's build folder at decf782. Its sign-off
(top-signoff-21) ended SIGNOFF FAIL on hold at FF (-10.3 ps on 5 endpoints from
``m_axis_tready``), hold at TT (-2.4 ps) and the port skew at SS of one egress register
(47.164 ps against 47.15 ps), while setup (+36.0 ps), slew, DRC, LVS and IR (1.24%)
passed. ``signoff/pending`` lists the misses. The flow at 631fca6 mends their causes and
has not run a round. The project's own checks on top-eco-26 are listed in
``runs/index.rst`` under signoff-run-10. The figures of release 1.0.1 below do not
describe this RTL.

What changed and why
--------------------

- Drain credits. A slice that received every row drained one beat every second cycle,
  because its 4 credits covered an 8-cycle loop. The slice now starts with 8 credits
  against 8 staging entries per slice at the top (*Hitchhiker-XCHG interface*, section
  Drain link), and one slice takes 1,000 rows per 1,000 cycles where it took 528.
- The BIST barrier closes ingress. The port counts heap beats as it accepts them and
  shuts at the first packet boundary while BIST holds, and the barrier starts once every
  accepted beat has been decoded, so those rows are in the cause-2 flush. A configuration
  packet offered during the run waits with ``s_axis_tready`` low.
- A served BIST request is not run again after ``rst_n``. The acknowledgment lasts as
  long as the request, through a core reset, so a stopped ``tck`` no longer repeats a run.
- The merge writes freely while egress holds the reader, so drained beats fill a slice's
  region during an egress stall (204 rows before ingress stalls, where it was 76).
- The merge's writer keeps off a bank for the reader only when the reader can read in the
  next cycle. It had kept off a bank whenever the head region held an unread beat, also in
  the cycle in which the reader took the last one, and a slice that received every row
  then settled at about one row in two cycles once the reader caught up with the writer
  (604 and 622 rows per 1,000 cycles in the bench's one-slice rates, run directed, seed
  10). With the drain credits above, a slice that receives every row takes 1,000 rows
  per 1,000 cycles back to back and the input's own rate with idle cycles, on every
  slice.
- A status read at ``rst_n`` never reports a failed BIST from healthy macros. Pass and the
  engine fields are written as a run ends and are held through ``rst_n``, which clears
  done alone.
- Supply bumps. VDD and VSS share one 50 um array in a checkerboard, 37 and 38 bumps
  (*Hitchhiker-XCHG integration notes*, section Power and IR drop), where each had its
  own grid of 75.
- The bench has a check for each of the five faults, each seen to fail on the RTL of
  1.0.1 (runs/index.rst), and the one-slice rates of run directed, seen to fail with the
  earlier bank prediction (make merge-prediction-bad). Run directed also sends 4,000 rows
  with a one-column schema and then 5,000 with the default schema to slice 3, and holds
  each to at most 10 waits per 1,000 rows.
- The top's detailed routes hold the M7 tracks just outside each slice's east and west
  edges, from which no via can reach M6 beside the slice's obstruction
  (``flow/top/slice_edge_tracks.tcl``). The top's ECO route starts from the guides, and
  its last rounds take off the nets round each marker. The top's first two ECO rounds aim
  at 65 ps of setup slack and repair slew to 20% under the limit, and a third round (make
  eco3-top), routed from the database's own wires, runs where the second round's sign-off
  fails.
- The ECO reads each port register's clock arrival as sign-off does, at the midpoint of
  its active edge at each corner against the mean of all registers. The first round tries
  the 48 chain-end lockup latches one, two and three levels above their leaf and keeps the
  level whose arrival lies nearest half the port-skew window, inside 90% of it. After each
  change the ECO times the nets whose pins it changed by the placement estimate, since
  their old extraction no longer fits them.

What stays open
---------------

- The top's sign-off on this RTL. In top-signoff-21, hold misses by 10.3 ps at FF and
  2.4 ps at TT on paths from ``m_axis_tready`` into egress data registers, and one egress
  register lies 47.164 ps after the mean clock arrival against the 47.15 ps allowed. The
  round read that hold path at +5.0 ps: its port budgets counted from the flow's reference
  register, whose clock arrives 8.5 ps after sign-off's at FF, and the route from the
  guides took 6.8 ps more. The flow at 631fca6 gives the round sign-off's FF reference
  register for both budget sides (OpenSTA keeps one reference pin for a port and clock,
  so the setup budgets move too, by 4.9 ps on the ingress path read), repairs the top's
  hold to 12 ps in the rounds routed from the guides, and moves port registers from 75% of
  the window. None of this has run in a round.
- The first round's setup repair stops at +7.6 ps on the lockup latches' D inputs
  (RSZ-0062), short of its 65 ps aim, because the level that puts the latches inside the
  port-skew window clocks them about 70 ps earlier. Sign-off read +36.0 ps of setup on that
  layout.
- One ``make signoff`` run that signs off both levels. On a host like that of
  ``signoff-run-9``, a run from a clean checkout takes about 8 h up to the first round's
  sign-off (an estimate from the stage times of ``signoff-run-9`` and ``signoff-run-10``).
- The top's hold buffers: 16,017 of 71,190 cells (22.50%) in top-eco-26, against the aim of
  about 10% and 14.83% in 1.0.1. The staging buffers add 4,208 flip-flops to the top's
  chains, and the restitch leaves 4,926 clock-leaf changes along them.
- The bench's one-slice rates judge phases 3 and 4 only by the waits in cycles in which
  egress moves no beat, since after an egress hold the backlog leaves at egress's rate; the
  earlier bank prediction passes that check at 4 of 13 seeds tried (runs/index.rst,
  one-slice-rates-1).


Release 1.0.1
=============

Status: signed off at both levels by ``signoff-run-5``, one ``make signoff``
from a clean clone of 0378b97 with the script's default thread counts, not
stopped and with no file brought forward. The slice's sign-off
(``slice-signoff-11``) and the top's first sign-off (``top-signoff-16``) give
SIGNOFF PASS, the second ECO round did not run, and every own check and the
hand-off pass (26 passed, 0 failed) in 19,607 s. The commits after
0378b97 change only the CI script and the documents.

The first release run (``signoff-run-3``, from a clean clone of f9f3b08)
signed off the slice with the figures of 1.0 and failed the top's first
sign-off (``top-signoff-14``) on structure, equivalence, gate-level
simulation and the RTL comparison: the broadcast split below left 24 of its
174 copies with an undriven input. The run was stopped there. The split is
fixed at 65a8108, and ``signoff-run-4`` showed the fix in a run resumed from
the top's ECO before the release run.

What changed and why
--------------------

- The top's first ECO round. In both runs behind 1.0 the first top sign-off
  missed setup by 5.4 ps in capture mode, on the MBIST pattern's broadcast
  through ping-pong macro 1's bypass compare, so every run needed a second
  ECO round and a second sign-off. The broadcast's last buffer drove up to 98
  loads along a macro's 84 um pin edge, and the ECO timed every net that it
  changed by a placement estimate that read 11% less wire capacitance than
  the extraction. The first round now copies each such buffer once for every
  group of 16 loads, beside its group (``flow/top/eco_broadcast_split.tcl``),
  scales the estimate's capacitance to the extraction it measures on the
  same layout (``flow/top/eco_wire_estimate.tcl``), and aims at 35 ps. The
  second round stays in ``make signoff`` as a guard, and the run counts its
  firing as a miss. The split as first landed (aacc8e9) read every net's
  loads before splitting any, so the copies of a net whose feeding net was
  split after it stayed on the destroyed net, undriven; it now reads the
  loads at each split and stops (FLW-0995) on any copy or new net without a
  driver (65a8108).
- Timing views. The views carry no derate, and a comparison with each
  level's own timing at its ports (``make view-check-slice``,
  ``make view-check-top``) showed them optimistic by up to 25 ps at the
  slice's inputs (the check arcs carry no OCV) and at its outputs at FF (the
  clock-to-output arc is the latest path). The integration notes now give
  the derate and the clock-pin margins that the integrator applies on each
  level's instance, and the check proves them per corner and mode. The
  slice's views for the top's own ECO and sign-off are written on the
  sign-off's extraction.
- The bench. The directed run has a test-mode section (traffic with
  ``test_mode`` high and ``scan_en`` low, checked against the specification's
  bypass), which catches the slice's survivor 13 and the top's survivor 27.
  The proof for the slice's control survivor 106 now finishes
  (``make drain-idle-proof`` in ``make mutant-proofs``).
- Hold buffers. The count takes every hold buffer on the final database,
  those that the repair names inside modules and those that the ECO inserts
  as HB4xp67 cells included.
- ``make signoff`` runs the own checks and the hand-off in four lanes side by
  side, records each level's figures (``--record``), and takes the thread
  counts of the release run as its defaults.
- CI: once the slice is placed, its lane splits in three (the slice's early
  sign-off, the top's early sign-off from the placed slice's views, and the
  placement checks side by side), which takes the longest lane from 1,420 s
  to about 1,115 s of the 1,262 s that it took beside signoff-run-5.
- The README is short and keeps the targets table; the history and the known
  weaknesses are here and in runs/.

Figures before and after
------------------------

The 1.0.1 column comes from the release run ``signoff-run-5`` at 0378b97
(runs/index.rst). Its figures equal those of signoff-run-4, which read the
same scripts on a layout built in another folder.

========================================  =====================  ===============================
Item                                      1.0 (signoff-run-2)    1.0.1 (signoff-run-5)
========================================  =====================  ===============================
first top ECO round, capture at SS        -5.4 ps                +15.3 ps (top-signoff-16)
first top ECO round, func and bist at SS  +29.6 ps               +34.0 ps
first top ECO round, hold at FF           +5.2 ps                +5.3 ps
top's signed-off setup and hold           +5.1 ps, +5.2 ps       +15.3 ps, +5.3 ps
top ECO rounds and top sign-offs          2 and 2                1 and 1 (the guard did not fire)
mutants, slice                            26 of 30               27 of 30
mutants, top                              28 of 30               29 of 30
hold buffers at the top, counted          5,901 (12.05%)         7,286 (14.83%), every kind
``make signoff`` wall time                17,977 s               19,607 s
========================================  =====================  ===============================

signoff-run-2 spent 1,606 s on its second ECO round and 2,960 s on its
second top sign-off, which 1.0.1 does not run. signoff-run-5 ran every stage
7% to 30% slower than signoff-run-3 on the same machine (cause not looked
into), so its wall time does not show the saving alone: its stages took
1,743 s (slice global route), 119, 3,589 (slice to GDS), 2,811 (slice ECO),
428 (slice views), 6,844 (top route, beside the slice), 799 (top GDS), 1,943
and 695 (slice sign-offs, beside the top's ECO), 3,774 (top ECO) and 3,771 s
(top sign-off), and the own checks and the hand-off 2,557 s in four
lanes. CI (``make ci``) took 1,266 s for 19 of 19 at nice 19 beside this run,
with the slice's lane split in three once the slice is placed (1,424 s
unloaded with one layout lane at 9dd5c72).

What stays open
---------------

- The top's hold buffers, 14.83% of its cells in signoff-run-5 against the
  aim of about 10%: about 3,130 sit on the merge buffer's shift paths, 1,690
  behind ``s_axis_tdata`` (its minimum input delay is 0 ps at the registers'
  mean clock arrival) and 1,240 on the slice links (breakdown of top-eco-11).
- The top's register insertion, 664.8 ps at SS against the aim of about
  650 ps (not measured again in signoff-run-5).
- Slice mutant survivors 0, 14 and 32 and control survivor 106, and the
  top's survivor 14 and control survivor 107: each has a committed proof or a
  written reason, and the sign-off check still counts them.

Known weaknesses
----------------

- The slice's mutant check passes with 27 of 30, one over the bar. The check
  counts survivors 0 (a BIST restart), 14 (the reset value of the row
  context's destination, which every accepted row loads before anything
  reads it) and 32 (bit 56 of the write mask of lane memory 7, slot 0, stuck
  at 1), because its own proofs work on the slice's ports while the bench
  sees only the top's. Each has a committed proof in ``make mutant-proofs``.
  The proof for 32 rests on two assumptions that the top provides and does
  not prove: a row limit of 1 to 32, changed only while the fill is idle,
  and a BIST end only while the slice is idle. It takes about 180 s on one
  core.
- Control survivor 106 shows at the slice's ``cfg_idle``. The top's barrier
  reads that flag two cycles late beside the merge's empty flag, and
  ``make drain-idle-proof`` shows that the merge is never empty then. The
  proof assumes core resets of at least two cycles.
- At the top, survivors 14 (a BIST end one cycle later) and 107 (a drain
  start that the heap grant already holds back) change only timing that the
  specification leaves free.
- The bench's test-mode section rests on what an idle macro's pins hold, as
  the specification now states.
- The seal is not visible at the ports, so the bench counts the seal figure
  from the accept of the completing beat less the fill's fixed 5-cycle row
  path. The bench checks the design's assertions only once the first core
  reset has acted. The kit's model of the asynchronously reset flip-flop
  acts only on an edge of its reset pin, so gate-level benches drop
  ``trst_n`` just after time 0.
- The top is laid out from the slice's global-route views, and its ECO
  stages read the routed slice's views. Those views are optimistic at the
  slice's ports (see the integration notes), so the top's ECO reads the
  slices at an early derate of 0.90, and flat timing across both levels is
  the check of the boundary.


RTL freeze
----------

The RTL was frozen at commit 32afe59. After the first top sign-off, the top's RTL changed
where a report or a review finding asked for it (commit 962044f): the ingress and egress
clock gate enables come from registered state only, the TAP's data register updates on the
falling ``tck`` edge in Update-DR, and the egress output register holds through its data
input. The design review lists each change with its reason and its test. The slice
did not change.


Release 1.0
===========


Status: released as 1.0 on the records of ``signoff-run-2``, whose ``make
signoff`` run signed off both levels. The run was not at one commit
throughout; what differs is stated below, so that the release can be judged
on it. The figures below name their runs; runs/index.rst holds the records.


The run
-------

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
------------------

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
-------------------------------------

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
---------------------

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
-----

``make handoff`` builds the views from the final databases of the run: the
top's GDS with the four slices merged and the slice's GDS, the LEF of the
L-shaped top (the notch written as an obstruction and checked by reading the
LEF back) and of the slice, Liberty per level, corner (SS, TT, FF) and mode,
Verilog netlists, SPEF per corner, SDC per mode, power tables, chain lists
and a manifest with checksums. In ``signoff-run-2`` it passed with 106 files in
the manifest: no shape in the notch, 297 pins on the notch's edges, all of
them egress pins, and the signal pins equal in LEF, netlist and the 12
timing views of each level (``handoff-3``).
