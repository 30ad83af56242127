# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![Routed top level](runs/pictures/xchg_top_routed.png)

The picture is the routed top of `signoff-run-2` (its second ECO round, `top-eco-9`; made
by `make picture-top-routed` on the same database in a copy of the run's top folder): the L
outline with the DMA notch empty in the northeast, the four slices, the top region between
the south row and the west arm, the ingress from the west edge and S0's links crossing S1
on M7. The routed slice (`slice-drt-4`, the same layout as the slice of both sign-off
runs) is in `runs/pictures/xchg_slice_routed.png`.

**Version 1.0. Status: both levels are signed off in `signoff-run-2`** (release notes in
`doc/release_notes.rst`). RTL is frozen (below).
`make signoff` ran once from a clean clone of commit 1244f37 and was not stopped; four
files were brought forward from later commits while it ran, each before the stage that
reads it (runs/index.rst, `signoff-run-2`), and its own `scripts/signoff.sh` stayed at
1244f37. The slice's sign-off (`slice-signoff-9`) gives SIGNOFF PASS with 29 checks:
setup +19.4 ps, hold +6.0 ps at FF, IR 0.62% (0.60% with the BIST run), 171.4 mW. The
top's first sign-off (`top-signoff-9`) missed setup by 5.4 ps on two capture-mode
endpoints; the run's second ECO round (`top-eco-9`) took that sign-off's own extraction,
and the top's second sign-off (`top-signoff-11`) gives SIGNOFF PASS with 30 checks: setup
+5.1 ps (capture at SS; +29.6 ps in func and bist), hold +5.2 ps at FF, IR 0.97% VDD and
0.62% VSS at 735.2 mW, drc, lvs and routing clean. The ping-pong macros' clock, which had
come 198 ps before the MBIST pattern register in `signoff-run-1`, is now brought to its
aim on the routed database by the sign-off's own extraction (five pad buffers). The
figures in this file come from the runs that each row names, at the commits named there.
What is open is listed below; `signoff/pending` is empty, since neither level's sign-off
has an open item.

## Targets and measured results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput, 28-byte rows spread over 32 destinations | at least 990 rows per 1,000 cycles | 1000 (the run fails below 990) | `slice-signoff-2` bench, 124548d |
| Seal to first egress beat | at most 16 cycles | 12 cycles from the seal (the completing beat's accept plus the fill's 5-cycle row path), 17 from the accept; the bench fails above 16 | `slice-signoff-3` bench, e6c3016 |
| Bench runs on the RTL | all pass | 12 of 12 (with the new `barrier` run) | `make sim`, `slice-signoff-3` bench check |
| Gate-level bench runs | every run on both netlists from three random starts and all ones | slice: every run on the synthesized and routed netlists; top: the new RTL not yet laid out | `slice-signoff-3` gatesim |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20 (survivor 12 now caught by `barrier`, a new survivor 27 in test-mode bypass data); slice 26 of 30 and 19 of 20 | mutants checks on the new bench, 962044f; slice again in `slice-signoff-3` |
| Coverage of lines and branches | 90% each | top 98.5% and 96.4%, slice 97.7% and 94.6%, no exclusions; in CI | sign-off coverage check |
| Control outputs known after reset | no X or Z | none in 2,772 cycles | `make fourstate`, d32df7a |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared too), on the ECO variant of the routed slice; the BIST run's power and IR pass too (168.2 mW); the figures of `slice-signoff-7` and `slice-signoff-8` | `slice-signoff-9` in `signoff-run-2` (1244f37) |
| Slice timing after routing | setup and hold met in every mode at SS and FF | setup +19.4 ps (worst of func, capture and bist at SS), hold +6.0 ps at FF; port skew 43.5 ps against 47.15 ps, clock slew 45.4 ps at TT | `slice-signoff-7` |
| Slice ECO on the routed database | the last misses, scripted, inside `make signoff` | `make eco-slice` ran to completion in 34 min 28 s on 8 threads: 30 cells to a faster threshold and 3 sized up (setup -23.1 to +19.4 ps), the seven late recorder registers on a leaf buffer of their own (port skew 50.4 to 43.5 ps), 11 slew buffers, 3 hold buffers, 45 nets routed on the whole database with no marker | `slice-eco-3`, e3b5dfe |
| Slice static IR drop | 0.8% share | 0.62% on the workload, 0.60% with the BIST run; M5 straps over each macro stop short of its pin edge | `slice-signoff-7`, `xchg_slice_bist` on the same database |
| Slice power on the workload | none given | 171.4 mW (168.2 mW with the BIST run) | `slice-signoff-7` |
| Slice utilization | 53% | 53% placed, 231.66 x 116.91 um die (27,083 um2 against the 28,181 maximum); 3.5% of the cells are hold buffers after the tree (1,561, was 6,013) | `slice-place-4`, `slice-cts-3` |
| Slice detailed route | about 1.5 h at a pinned thread count | 39 min 16 s on 8 threads alone, no violation after 7 passes (first pass 15,485 markers, as in `slice-drt-3`); synthesis to GDS in 63 min | `slice-drt-4`, 9a37891 |
| Flat timing, both levels | met at SS and FF in every mode | met on the final netlists with each level's sign-off parasitics: setup +5.1 ps (capture at SS, the top's thinnest path), +21.1 ps in func and bist at SS; hold +5.2 ps at FF and +28.8 ps at SS in every mode (in `signoff-run-1`: setup -32.8 ps, hold -4.7 ps at FF on 36 S2 drain to merge paths, now covered by the top ECO's slice derate) | `make flat-timing` in `signoff-run-2` |
| Hold buffers by class | about 10% of the cells at each level | slice 1,095 (2.5%: 726 shift, 369 functional); top 5,901 named hold buffers of the flow (12.05% of 48,979 cells: 3,859 shift, 1,955 functional, 87 interface), the aim of about 10% not met at the top | `make hold-buffers-slice`, `make hold-buffers-top` in `signoff-run-2` |
| Top crossings | every group listed with its scheme | 13 of 13 items pass on the netlist of top-signoff-1 | crossings check, 962044f |
| Outline at RTL freeze | slice at 53%, L with a quarter notch, channels at most 12 um | slice 236.14 x 119.34 um (28,181 um2), Q = 254.14 um, 508.28 um square bounding box, L of 193,761 um2; built with Q = 249.66 um (186,990 um2) | specification, from `slice-final-1` |
| Top global route | no overflow (DR-9) | 0 after 17 extra iterations, 22 min 50 s (thirty allowed; 1 region was left after fifteen in `top-grt-6`) | `top-grt-7`, 8a83aff |
| Top timing after global route | setup and hold met at SS and FF | setup -19.0 ps on 230 endpoints in the flow's mode, hold met; top and slice registers 5 ps apart at SS (689.4 and 694.5 ps) after the clock stage | `top-grt-7`, 8a83aff |
| Static IR drop, top grid | 1.6% share at workload power | 1.15% VDD, 0.78% VSS, early grid run with estimated slice power | `top-ir-early-2`, 709db42 |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops (0.75%), 32,146 flip-flops; every chain shifts through on the final netlists of `signoff-run-2` (top `top-eco-9` with the slice's ECO variant in all four slices, 2,018 shift cycles, no sample differs); the slice's ten chains shift through on its own routed netlist (5,922 flip-flops, 1,781 shift cycles) | `make scan-shift-top`, `make scan-shift-slice` with `NETLIST=6_final` in `signoff-run-2`; excerpt `runs/excerpts/production_test_run2.txt` |
| BIST on all 80 macros | pass in final-netlist simulation, with a fault case in each slice and at the top | pass through the TAP on the final netlists of `signoff-run-2` after 9,077 cycles; the fault case in S2 (bit 37 of word 90) reported as engine 2, macro 7, address 90; one stuck cell in one macro of each slice and in ping-pong macro 1, each run on its own, reported as engine 0 macro 0, engine 1 macro 16, engine 2 macro 7, engine 3 macro 18 and engine 4 macro 1, each at address 37; with a stuck cell in every macro all 80 report | `make bist-netlist-top`, `make bist-faults-top` with `NETLIST=6_final` in `signoff-run-2`; excerpt `runs/excerpts/production_test_run2.txt` |
| SLVT share | at most 25% | 7.3% of the routed slice's cells, 0.6% of the routed top's, 5.8% over all levels | `make check-targets-slice`, `make check-targets-top` in `signoff-run-2` |
| Cells at first synthesis | estimates 21,000 (slice), 17,000 (top) | 41,478 and 41,566 | `slice-synth-1`, `top-synth-1` |
| Top routing | no violation | base: 0 markers (6 threads, in `signoff-run-2`, 4242 s beside the slice's layout); first ECO round: 607 nets routed incrementally, no marker, 16 min 31 s; second round: 23 nets, no marker | `signoff-run-2`: `top-eco-8`, `top-eco-9` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (among them slack, clocks, electrical, ir, routing, drc, lvs, crossings, equiv, rtl, bench, gatesim, coverage, mutants, goals, levels, record), on the second ECO round; the first sign-off of the run missed setup by 5.4 ps on 2 capture-mode endpoints | `top-signoff-11` and `top-signoff-9` in `signoff-run-2` (1244f37) |
| Top timing after routing | setup and hold met in every mode at SS and FF | setup +5.1 ps (capture at SS), +29.6 ps (func and bist at SS), +81.1 ps (shift at SS); hold +5.2 ps at FF, +32.3 ps at SS; the ping-pong macros clocked at 635.9 to 662.5 ps against the pattern register's 717 ps (590.7 ps for macro 1 in `signoff-run-1`, -32.8 ps there) | `top-signoff-11` |
| Top static IR drop | 1.6% share | VDD 0.97%, VSS 0.62% on the workload at 735.2 mW; with the slice's 0.62% the sum is 1.59% against 2.4%; the BIST run passes too | `top-signoff-11`, `xchg_top_bist` in `signoff-run-2` |
| Targets on the routed top | see the specification | all pass on the final top of `signoff-run-2`: channels at most 12.00 um, notch empty over 50,404 routed nets, 664 ports in place, 48 chains of 667 to 672; slice utilization 54.0% against 53% +/- 3 | `make check-targets-top`, `make check-targets-slice` in `signoff-run-2` |

## Closed and open

Closed: specification and interface (`doc/`), design review table (DR-1 to DR-16, each
with the run or test that covers it), RTL of both levels (frozen, with recorded interface
fixes), reference model and generated cases, the self-checking bench (12 runs), mutants and
coverage at both levels with committed proofs for three slice survivors, the four-state
simulation, the OCC check, both levels signed off in one `make signoff` run
(`signoff-run-2`: `slice-signoff-9`, `top-signoff-11`) with the ECO stages in it, IR at
both levels within the shares with the workload and the BIST run, the top's port skew,
slew and crossing entries, hold buffers counted by class, the project's own checks
(targets, flat timing, scan shift, netlist BIST, clock gate enables, the reset gate on the
handshake ports, the drain buffer's assertion, hold buffer classes, the hand-off views'
read-back), each with the bad input that it must reject, and `make handoff` with the TAP
guide, the scan description and the integration notes in `doc/`. The own checks and the
hand-off of `signoff-run-2` all pass (runs/index.rst): the run's closing count is 25
passed, 0 failed, in a wall time of 4 h 59 min 37 s (17,977 s; stage table in
`runs/excerpts/signoff_run2_stages.txt`), and `make handoff` wrote 106 files with every
read-back check passing.

Open:
- `signoff-run-2` did not run at one commit throughout: four files came from later commits
  before the stages that read them, and its `scripts/signoff.sh` is that of 1244f37 (the
  second ECO round started there on the first top sign-off's FAIL; the current script also
  starts it on OPEN). Release 1.0 rests on this run, with that said in
  `doc/release_notes.rst`;
- the aims of about 650 ps of top register insertion (664.8 ps at SS in `top-signoff-11`)
  and about 10% hold buffers at the top;
- the slice's cell count and outline, about twice the estimates; the built slice is
  within the frozen outline's area.

Known weaknesses: the slice's mutants pass at exactly the bar (26 of 30). The sign-off
check still counts all four slice survivors, because its own proofs work on the slice's
ports while the bench sees only the top's. Survivor 0 (a BIST restart), survivor 14 (the
reset value of the row context's destination, which every accepted row loads before
anything reads it) and survivor 32 (bit 56 of the write mask of lane memory 7, slot 0,
stuck at 1) have committed proofs in `make mutant-proofs`. The proof for 32 shows by
k-induction that the bit is equal in both copies whenever the drain reads the row that
fills that word's high half, and that the drain's outputs stay equal. It rests on two
assumptions that the top provides and that it does not prove: a row limit of 1 to 32,
changed only while the fill is idle (the configuration unit rejects other limits), and a
BIST end only while the slice is idle (the barrier). With a limit of 0 or above 32 the
mutant would show. Survivor 13 inverts bit 84 of heap macro 1's scan bypass data. It does
reach the slice's outputs at the RTL when `test_mode` is high and `scan_en` low (a drain
of a slot-1 chunk carries it), so it is not unobservable as first thought, but the bench
runs no traffic in test mode, and with the bench at its limit of 12 runs no run was added
for it. Control survivor 106 shows at the slice's `cfg_idle`, but the top's barrier reads
that flag two cycles late beside the merge's empty flag, and a drain engine that waits
inside a chunk always has that chunk's packet open in the merge. This rests on
reasoning, because the merge's half of the proof did not finish. At the top, survivor 27
(bypass data of a ping-pong macro) is of the same kind as 13, and survivors 14 (a BIST
end one cycle later) and 107 (a drain start that the heap grant already holds back)
change only timing that the specification leaves free. The proof for 32 takes about 180 s
on one core, which is most of the CI simulation lane's margin. The seal is not visible at
the ports, so the bench counts the seal figure from the accept of the completing beat less
the fill's fixed 5-cycle row path. The bench checks the design's assertions only once the
first core reset has acted, because before it both ends of a credit link hold power-up
values; `make drain-credit-bad` shows that the drain buffer's assertion still stops a
drain engine with one credit too many. The kit's model of the asynchronously reset
flip-flop acts only on an edge of its reset pin, so gate-level benches drop `trst_n` just
after time 0. The top of `signoff-run-2` was laid out from the slice's global route views, as `make
signoff` does, and its ECO stages read the routed slice's views. Those views hold one
table an arc: on S2's drain outputs the fast view is 4.4% slower than flat timing's path
through the slice, which hides hold at the top. The top's ECO therefore reads the slices
at an early derate of 0.90 (the constraints' 0.95 is replaced, not added to, by an
instance's own derate); the top's sign-off reads the views as they are. The ECO times the
nets that it changes by placement, and a net whose load it resizes loses its extracted
parasitics: its own figure after the change was 14 to 30 ps better than sign-off's in
each of four rounds, so the top's rounds aim at 25 ps and the second round reads the
first's sign-off extraction. The top's setup margin is thin: +5.1 ps in capture mode at
SS, on the MBIST pattern's broadcast through ping-pong macro 1's bypass compare.

## RTL freeze

The RTL was frozen at commit 32afe59. After the first top sign-off, the top's RTL changed
where a report or a review finding asked for it (commit 962044f): the ingress and egress
clock gate enables come from registered state only, the TAP's data register updates on the
falling `tck` edge in Update-DR, and the egress output register holds through its data
input. `doc/design_review.rst` lists each change with its reason and its test. The slice
did not change.

## Use

The project needs the installed tools OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges every
level (`signoff/xchg_top.toml`, `signoff/xchg_slice.toml`; `xchg_top_bist.toml` and
`xchg_slice_bist.toml` run power and IR with the BIST run as the workload, with
`--only power,ir` and an `--out` of their own).

| Command | What it does |
|---|---|
| `make sim` | builds the bench in Verilator and runs every run of the design description |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make occ-test`, `make fourstate`, `make drain-credit-bad` | the clock controller check, the four-state simulation and the drain buffer's assertion, each with its bad inputs (`fourstate-bad`) |
| `make place-slice`, `make grt-slice`, `make final-slice`, `make views-slice` | the slice flow to placement, global route or GDS, and its abstract and timing views, one corner per session |
| `make views-slice-early` | the slice's views from its global route into `build/slice/views_early`, which the top is laid out from while the slice's detailed route runs; the abstract equals the routed slice's (obstructions over the outline; each supply strap listed whole and cut at the slice's M5 straps, so that the top's drop analysis spreads the slice's current along it) |
| `make eco-slice`, `make eco-top`, `make eco2-top` | the change on a routed level for its last misses (setup, hold, slew, late port registers and lockup latches on a leaf buffer of their own; at the top also: sign-off's own extraction of the base layout first, by `signoff run --only parasitics`; the ping-pong macros' clock brought to its aim with pad buffers; the slices read at an early derate of 0.90 for hold; a repeater on each net that goes round a slice over the slew limit; the slice master's supply pins from its final views; a setup aim of 25 ps), routed again incrementally on the whole database and written as the flow's eco variant; `make eco2-top` is a second round on the eco variant with its sign-off's extraction; `make eco-slice-pins-bad` shows the pin step stopping on views that no longer cover the top's master |
| `make place-top`, `make final-top`, `make picture-top-routed` | the top flow and the picture of the routed top |
| `make bump-sources-top` | writes `signoff/xchg_top_bumps.toml`, the bump feed points that the top's IR check uses |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-netlist-top`, `make bist-faults-top` | scan shift and BIST through the TAP on layout netlists (`NETLIST=3_place` picks the stage); `bist-faults-top` runs the fault case in one macro of each slice and one of the top, each on its own (`BIST_FAULT_SET`), and fails on a name that is no BIST macro |
| `make check-targets-slice`, `make check-targets-top`, `make flat-timing` | the targets that sign-off does not measure, and timing across both levels |
| `make hold-buffers-slice`, `make hold-buffers-top` | hold buffers by class (shift, capture, functional, interface) on a database (`HOLD_DB`); `hold-buffers-bad` shows the count failing where it cannot classify |
| `make check-gate-enables`, `make reset-ports-gate` | no clock gate enable taken from a port, and both handshake ports low from power-up with `rst_n` low on the gate-level netlist; each has a `-bad` twin |
| `make mutant-proofs` | the committed proofs behind the slice's survivors 0, 14 and 32 |
| `make handoff` | the views for integration into `build/handoff` (merged GDS, LEFs read back against the notch, Liberty per corner and mode, netlists, SPEF, SDC per mode, power tables, chain lists, manifest); `make handoff-bad` shows each check rejecting a damaged view |
| `make ci` | the checks of every landing (test command; `.ci/run` calls it), in three lanes side by side; 19 of 19 in 13 min 22 s at commit 0cd1ffe beside the hand-off stage of `signoff-run-2`, 13 min 54 s at commit 4a269a6 on an idle machine, 20 min 29 s at 7235503 beside the top's sign-off, 17 min 22 s at commit 1477a1b and 16 min 17 s at 369364b, each run at the lowest priority beside a route and a sign-off run (32 min 10 s at 45be6c6 on the earlier machine) |
| `make signoff` | both levels to GDS with their ECO stages, sign-off of each with both workloads and every own check (hours); the top is laid out from the slice's early views while the slice's detailed route runs, the top's ECO stage runs beside the slice's sign-off, a second top ECO round and sign-off follow where the first top sign-off does not end in SIGNOFF PASS, and each stage's time goes to `build/signoff_run/stages.tsv`; `SIGNOFF_SKIP=a,b` leaves out stages that an earlier run passed in the same build folder and adds the new rows to its table |
| `make restamp` | on a kept build folder after a fresh checkout: each tracked file takes the time of its last commit, so that make runs again only the stages whose inputs changed |

`build/` holds every result and is rebuilt by make from the committed files. Each level's
routed database is read through the link `results/asap7/LEVEL/final`, which names the base
variant after `make final-LEVEL` and the eco variant once `make eco-LEVEL` has finished; the
views, checks, gate-level tests, hand-off and both sign-off configurations read it.
