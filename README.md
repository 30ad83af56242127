# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![Routed top level](runs/pictures/xchg_top_routed.png)

The picture is the routed top (run `top-drt-2`, commit a630a47): the L outline with the
DMA notch empty in the northeast, the four slices, the top region between the south row and
the west arm, the ingress from the west edge and S0's links crossing S1 on M7. The routed
slice (`slice-drt-3`) is in `runs/pictures/xchg_slice_routed.png`.

**Status: not signed off.** RTL is frozen (below), with the interface fixes that the
first top sign-off asked for. Both levels were laid out again in this revision with
their fixes in the base flow. The slice's sign-off (`slice-signoff-4`) passes 25 checks,
hold and IR among them, and leaves three small misses open: setup on the BIST
sequencer's active net (-5.6 ps in func, -23.1 ps in capture), port skew on the BIST
recorder's leaf (50.4 ps against 47.15) and one scan input at 326.9 ps of slew. The top's
sign-off on its new layout (`top-signoff-2`, without the drc check) passes IR (1.13%
against 1.6%), LVS, equivalence, crossings and gatesim, and leaves slack, port skew (51.1
ps), slew on 5 pins and the slice LEF check open. Its hold misses at FF (-29.2 ps) come
from placing the top against the views of the earlier slice, which the slice's new run
made about 25 ps slower than the new slice. The figures in this file come from the runs
that each row names, at the commits named there. What is open is listed below and in
`signoff/pending`.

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
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, among them hold, LVS, DRC, routing, equivalence, crossings, IR, power, bench, gatesim, mutants and coverage; slack, clocks and electrical are open, and record fails because the cell area and hold slack moved from the recorded figures | `slice-signoff-4`, 0e70495 on the a630a47 database |
| Slice timing after routing | setup and hold met in every mode at SS and FF | hold met everywhere (+10.9 ps at FF); setup -5.6 ps (func) and -23.1 ps (capture) on the BIST sequencer's active net, +11.3 ps in bist | `slice-signoff-4` |
| Slice ECO on the routed database | setup met | +15.4 ps on the earlier database by sizing 204 cells; its detailed route runs at the pace of a full route and was stopped; a faster route of the changed nets alone is being built | `slice-eco-1`, 2f9729f |
| Slice static IR drop | 0.8% share | 0.62% VDD, 0.58% VSS on the workload (`slice-signoff-4`); 0.64% and 0.58% with the BIST run (`slice-signoff-3`); M5 straps over each macro stop short of its pin edge | `slice-signoff-4`, `xchg_slice_bist` |
| Slice power on the workload | none given | 171.4 mW (168.3 mW with the BIST run in `slice-signoff-3`) | `slice-signoff-4` |
| Slice utilization | 53% | 53% placed, 231.66 x 116.91 um die (27,083 um2 against the 28,181 maximum); 3.5% of the cells are hold buffers after the tree (1,561, was 6,013) | `slice-place-4`, `slice-cts-3` |
| Slice detailed route | about 1.5 h at a pinned thread count | 1 h 30 min on 8 threads alone (`slice-drt-2`, 18b4c26); 2 h 1 min beside the top's route (`slice-drt-3`, a630a47, 12 h 19 min of processor time against 10 h 50 min), no violation after 7 passes, first pass 15,485 markers | `slice-drt-2`, `slice-drt-3` |
| Flat timing, both levels | met at SS and FF in every mode | setup -30.8 ps (func, SS, scan_in to a slice scan input), -69.0 ps (capture); hold -17.3 ps (SS), -10.9 ps (FF); no failing path between a slice and the top | `make flat-timing` on top-signoff-1 and slice-signoff-2 (run flat-timing-1) |
| Hold buffers by class | about 10% of the cells at each level | slice 1,095 on the routed slice (2.5% of 43,981 cells: 726 shift, 369 functional); top 6,466 on the routed top (13.4% of 48,300 cells: 3,598 shift, 2,013 functional, 855 interface; 32.3% on the routed top of top-signoff-1) | `make hold-buffers-slice` and `make hold-buffers-top` on the routed databases of `slice-drt-3` and `top-drt-2` |
| Top crossings | every group listed with its scheme | 13 of 13 items pass on the netlist of top-signoff-1 | crossings check, 962044f |
| Outline at RTL freeze | slice at 53%, L with a quarter notch, channels at most 12 um | slice 236.14 x 119.34 um (28,181 um2), Q = 254.14 um, 508.28 um square bounding box, L of 193,761 um2; built with Q = 249.66 um (186,990 um2) | specification, from `slice-final-1` |
| Top global route | no overflow (DR-9) | 0 after 9 extra iterations, 27 min | `top-grt-5`, a630a47 |
| Top timing after global route | setup and hold met at SS and FF | setup 0.0 ps in the flow's mode; top registers at 708.9 ps at SS (aim about 650); hold buffers after the chain restitch 13.4% of cells (was 25.9%) | `top-cts-5`, `top-grt-5`, a630a47 |
| Static IR drop, top grid | 1.6% share at workload power | 1.15% VDD, 0.78% VSS, early grid run with estimated slice power | `top-ir-early-2`, 709db42 |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops (0.75%), 32,146 flip-flops; every chain shifts through on the routed top netlist of `top-drt-2` with the routed slice netlist of `slice-drt-3` in all four slices (2,018 shift cycles, no sample differs); the slice part of the top's chain table was renewed from the new slice's table first (`make renew-top-chains`), because the top was restitched against the earlier slice | `make scan-shift-top NETLIST=6_final`, 45be6c6 |
| BIST on all 80 macros | pass in final-netlist simulation | pass through the TAP on the routed top netlist of `top-drt-2` with the routed slice netlist of `slice-drt-3` in all four slices; the fault case in S2 reports engine 2, macro 7, address 90, and all 80 macros report their own stuck cell | `make bist-netlist-top NETLIST=6_final`, 45be6c6; excerpt in `runs/excerpts/` |
| SLVT share | at most 25% | 5.0% of the routed slice's cells, 4.2% over all levels (placed top) | `make check-targets-slice`, `make check-targets-top` at 3_place |
| Cells at first synthesis | estimates 21,000 (slice), 17,000 (top) | 41,478 and 41,566 | `slice-synth-1`, `top-synth-1` |

| Top routing | no violation | 1 M6 short between net3189 and S2's abstract after 64 passes, 3 h 4 min on 4 threads; LVS passes | `top-drt-2`, `top-signoff-2` |
| Top sign-off | SIGNOFF PASS | not signed off: every check but drc, mutants and coverage ran; IR, LVS, equivalence, rtl, bench, gatesim, crossings, sdc, structure, power and constraints pass; slack, clocks, electrical and macros (the slice LEF changed under the layout) are open | `top-signoff-2`, 8018016 |
| Top timing after routing | setup and hold met in every mode at SS and FF | setup -41.0 ps (capture, BIST sequencer net), -3.6 ps (func, one ingress port path); hold -29.2 ps at FF on the slices' BIST result outputs, from the earlier slice's views | `top-signoff-2` |
| Top static IR drop | 1.6% share | VDD 1.13%, VSS 0.61% on the workload at 735.4 mW, with the grid's M5 pairs every 2.7 um (2.26% in `top-signoff-1`); 0.69% and 0.55% with the BIST run at 721.6 mW; with the slice's 0.62% the sum is 1.75% against 2.4% | `top-signoff-2`, `xchg_top_bist` on the same layout |
| Targets on the routed top | see the specification | all pass: SLVT 0.5% (3.9% all levels), channels at most 12 um, notch empty, 48 chains of 667 to 672; flip-flop insertion 1,051 ps mean at SS, macros 55 ps and slices 381 ps ahead | `make check-targets-top` at 6_final |

## Closed and open

Closed: specification and interface (`doc/`), design review table (DR-1 to DR-16, each
with the run or test that covers it), RTL of both levels (frozen, with recorded interface
fixes), reference model and generated cases, the self-checking bench (12 runs), mutants and
coverage at both levels with committed proofs for two slice survivors, the four-state
simulation, the OCC check, both levels to GDS with their fixes in the base flow and a
recorded sign-off run each, IR at both levels within the shares (slice 0.62%, top 1.13%),
the top's crossing entries, hold buffers counted by class, scan shift and BIST through the
TAP on layout netlists, the project's own checks (targets, flat timing, scan shift,
netlist BIST, clock gate enables, the reset gate on the handshake ports, the drain
buffer's assertion, hold buffer classes, the hand-off views' read-back), each with the bad
input that it must reject, and `make handoff` with the TAP guide, the scan description and
the integration notes in `doc/`.

Open:
- the slice's three small misses (`slice-signoff-4`): setup on the BIST sequencer's
  active net, port skew on the BIST recorder's leaf and one slew pin;
- the top (`top-signoff-2`): hold at TT and FF on the slices' outputs and the slice LEF
  check, both because the top was placed against the views of the earlier slice and needs
  placing again from the new ones; setup in capture on the BIST sequencer's net; port skew
  of 51.1 ps on the scan lockup latches at SS; slew on 5 link pins; one M6 short at S2's
  edge; the drc check, which was left out of this run;
- the ECO stage on the routed databases: a route of the changed nets alone, with every
  other wire held, is being built; it ran to completion once on a copy of the slice of
  `slice-drt-3` in 48 minutes on 3 threads, its sign-off was not read in this revision,
  and it is not part of `make signoff` yet;
- flat timing across both levels on these layouts, and a whole `make signoff` from a
  clean checkout with each stage's time (the script records them; it has not run whole);
- the aims of about 650 ps of top register insertion (708.9 ps in the flow's estimate,
  678.8 ps at sign-off) and about 10% hold buffers at the top (13.4%);
- the slice's cell count and outline, about twice the estimates; the built slice is
  within the frozen outline's area.

Known weaknesses: the slice's mutants pass at exactly the bar (26 of 30). The sign-off
check still counts all four slice survivors, because its own proofs work on the slice's
ports while the bench sees only the top's. Survivor 0 (a BIST restart) and survivor 14
(the reset value of the row context's destination, which every accepted row loads before
anything reads it) have committed proofs in `make mutant-proofs` that they change nothing
that leaves the logic around them in functional and BIST use. Survivor 32 (bit 56 of the
write mask of lane memory 7, slot 0, stuck at 1) could only show if the low half of a word
were written after its high half within one chunk, and rows are always written in order.
A proof of that order over the fill, lane write, seal queue and drain did not finish in
40 minutes, so survivor 32 rests on reasoning. Survivor 13 changes only the heap macro's
scan bypass in test mode, where every output but the two reset-gated handshakes follows
the scan chains, so no check at the RTL's ports can read it. Control survivor 106 shows at
the slice's `cfg_idle`, but the top's barrier reads that flag two cycles late beside the
merge's empty flag, and a drain engine that waits inside a chunk always has that chunk's
packet open in the merge. This also rests on reasoning, because the merge's half of the
proof did not finish. At the top, survivor 27 (bypass data of a ping-pong macro) is of the
same kind as 13, and survivors 14 (a BIST end one cycle later) and 107 (a drain start that
the heap grant already holds back) change only timing that the specification leaves free.
The bench has reached its limit of 12 runs. The seal is not visible at the ports, so the
bench counts the seal figure from the accept of the completing beat less the fill's fixed
5-cycle row path. The bench checks the design's assertions only once the first core reset
has acted, because before it both ends of a credit link hold power-up values;
`make drain-credit-bad` shows that the drain buffer's assertion still stops a drain engine
with one credit too many. The kit's model of the asynchronously reset flip-flop acts only
on an edge of its reset pin, so gate-level benches drop `trst_n` just after time 0.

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
| `make views-slice-early` | the slice's views from its global route into `build/slice/views_early`, which the top is laid out from while the slice's detailed route runs; the abstract equals the routed slice's (obstructions over the outline, supply straps merged) |
| `make eco-slice`, `make eco-top` | the change on a routed level for its last misses (setup, hold, slew, late port registers and lockup latches on a leaf buffer of their own), routed again on the whole database and written as the flow's eco variant |
| `make place-top`, `make final-top`, `make picture-top-routed` | the top flow and the picture of the routed top |
| `make bump-sources-top` | writes `signoff/xchg_top_bumps.toml`, the bump feed points that the top's IR check uses |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-netlist-top` | scan shift and BIST through the TAP on layout netlists (`NETLIST=3_place` picks the stage) |
| `make check-targets-slice`, `make check-targets-top`, `make flat-timing` | the targets that sign-off does not measure, and timing across both levels |
| `make hold-buffers-slice`, `make hold-buffers-top` | hold buffers by class (shift, capture, functional, interface) on a database (`HOLD_DB`); `hold-buffers-bad` shows the count failing where it cannot classify |
| `make check-gate-enables`, `make reset-ports-gate` | no clock gate enable taken from a port, and both handshake ports low from power-up with `rst_n` low on the gate-level netlist; each has a `-bad` twin |
| `make mutant-proofs` | the committed proofs behind the slice's survivors 0 and 14, which reach no port |
| `make handoff` | the views for integration into `build/handoff` (merged GDS, LEFs read back against the notch, Liberty per corner and mode, netlists, SPEF, SDC per mode, power tables, chain lists, manifest); `make handoff-bad` shows each check rejecting a damaged view |
| `make ci` | the checks of every landing (test command; `.ci/run` calls it), in three lanes side by side; 32 min 10 s at commit 45be6c6 beside other jobs (40 min 32 s at 72142d4) |
| `make signoff` | both levels to GDS with their ECO stages, sign-off of each with both workloads and every own check (hours); the top is laid out from the slice's early views while the slice's detailed route runs, the top's ECO stage runs beside the slice's sign-off, and each stage's time goes to `build/signoff_run/stages.tsv` |

`build/` holds every result and is rebuilt by make from the committed files. Each level's
routed database is read through the link `results/asap7/LEVEL/final`, which names the base
variant after `make final-LEVEL` and the eco variant once `make eco-LEVEL` has finished; the
views, checks, gate-level tests, hand-off and both sign-off configurations read it.
