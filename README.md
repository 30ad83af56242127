# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![Routed top level](runs/pictures/xchg_top_routed.png)

The picture is the routed top (run `top-drt-1` in runs/, commit 8c590cf): the L outline
with the DMA notch empty in the northeast, the four slices, the top region between the
south row and the west arm, and S0's links crossing S1 on M7. The placed top is in
`runs/pictures/xchg_top_placed.png`.

**Status: not signed off.** RTL is frozen (below). The slice is routed to GDS, and its
second whole sign-off run (`slice-signoff-2`) passes every check but four, each on the
pending list: setup (-15 ps, -61 ps in capture), IR drop (1.63% against 0.5%), port skew
(0.05 ps over) and slew on 12 scan enable pins (2.5 ps over). The top is routed to GDS
with one routing marker, and its first whole sign-off run (`top-signoff-1`) fails ten
checks, each listed in `signoff/pending`: setup -39 ps on two clock gate enables, hold
-11 ps on 8 endpoints, port skew, slew, VDD drop 2.26% against 1.9%, the routing marker,
crossing entries, TAP budgets, an unread input and one gate-level run. The figures in
this file are from commit 124548d unless a row names another. What is open is listed below and in
`signoff/pending`.

## Targets and measured results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput, 28-byte rows spread over 32 destinations | at least 990 rows per 1,000 cycles | 1000 (the run fails below 990) | `slice-signoff-2` bench, 124548d |
| Seal to first egress beat | at most 16 cycles | 17 cycles from the accept of the sealing row to the header, of which 5 are the row path before the seal | bench `test=latency`, 32afe59 |
| Bench runs on the RTL | all pass | 11 of 11 | `slice-signoff-2` bench check |
| Gate-level bench runs | every run on both netlists from three random starts and all ones | slice: 22 of 22 on the synthesized and routed netlists | `slice-signoff-2` gatesim |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; slice 26 of 30 and 19 of 20 | sign-off mutants check, d32df7a; slice again in `slice-signoff-2` |
| Coverage of lines and branches | 90% each | top 98.5% and 96.4%, slice 97.7% and 94.6%, no exclusions; in CI | sign-off coverage check |
| Control outputs known after reset | no X or Z | none in 2,772 cycles | `make fourstate`, d32df7a |
| Slice sign-off | SIGNOFF PASS | 22 checks pass, among them LVS, DRC, routing, equivalence, crossings, hold, power, bench, gatesim, mutants and coverage; slack, IR, clocks and electrical are open | `slice-signoff-2`, 124548d on the 3b748fb database |
| Slice timing after routing | setup and hold met in every mode at SS and FF | setup -15.1 ps (func, bist), -60.9 ps (capture); hold +6.9 ps | `slice-signoff-2` |
| Slice ECO on the routed database | setup met | +15.4 ps in capture, +16.2 ps in func and bist by sizing 204 cells; its detailed route runs at the pace of a full route and was stopped | `slice-eco-1`, 2f9729f |
| Slice static IR drop | 0.5% share | 1.63% VDD, 1.41% VSS; 0.60% and 0.56% with M5 straps every 1.08 um over the macros on a copy of the grid | `slice-signoff-2`, `slice-eco-1` |
| Slice power on the workload | none given | 171.3 mW | `slice-signoff-2` |
| Slice utilization | 53% | 53% placed, 55.1% routed (6,800 hold buffers), 231.66 x 116.91 um die | `slice-place-3`, `slice-final-1` |
| Outline at RTL freeze | slice at 53%, L with a quarter notch, channels at most 12 um | slice 236.14 x 119.34 um (28,181 um2), Q = 254.14 um, 508.28 um square bounding box, L of 193,761 um2; built with Q = 249.66 um (186,990 um2) | specification, from `slice-final-1` |
| Top global route | no overflow (DR-9) | 0 after 9 extra iterations | `top-grt-3`, f82bacf |
| Top timing after global route | setup and hold met at SS and FF | setup -113.5 ps on the two ingress clock gate enables (2 endpoints), hold +15.0 ps after 22,229 hold buffers | `top-cts-3`, `top-grt-3` |
| Static IR drop, top grid | 1.9% share at workload power | 1.15% VDD, 0.78% VSS, early grid run with estimated slice power | `top-ir-early-2`, 709db42 |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops (0.75%), 32,146 flip-flops; every chain shifts through on the routed slice netlist inside the top netlist after global routing, which detailed routing and fill leave unchanged in logic | `top-place-2`; `make scan-shift-top TOP_NETLIST=5_1_grt` |
| BIST on all 80 macros | pass in final-netlist simulation | pass through the TAP on the top netlist after global routing (unchanged in logic by detailed routing) and the routed slice netlist in all four slices; the fault case reports its macro and address, and all 80 macros report their own stuck cell | `make bist-netlist-top TOP_NETLIST=5_1_grt` |
| SLVT share | at most 25% | 5.0% of the routed slice's cells, 4.2% over all levels (placed top) | `make check-targets-slice`, `make check-targets-top` at 3_place |
| Cells at first synthesis | estimates 21,000 (slice), 17,000 (top) | 41,478 and 41,566 | `slice-synth-1`, `top-synth-1` |

| Top routing | no violation | 1 M2 spacing marker against the notch obstruction after 64 passes; no antenna fault; LVS and DRC pass | `top-drt-1`, `top-signoff-1` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass (LVS, DRC, equivalence, rtl, bench, coverage, mutants, power, constraints); slack, clocks, electrical, IR, routing, crossings, sdc, structure, gatesim and levels fail | `top-signoff-1` |
| Top timing after routing | setup and hold met in every mode at SS and FF | setup -38.8 ps (ingress clock gate enables), hold -10.9 ps at FF | `top-signoff-1` |
| Top static IR drop | 1.9% share | VDD 2.26%, VSS passes, at 735.1 mW; both pass with the BIST run as the workload (721.6 mW) | `top-signoff-1`, `xchg_top_bist` |
| Targets on the routed top | see the specification | all pass: SLVT 0.5% (3.9% all levels), channels at most 12 um, notch empty, 48 chains of 667 to 672; flip-flop insertion 1,051 ps mean at SS, macros 55 ps and slices 381 ps ahead | `make check-targets-top` at 6_final |

## Closed and open

Closed: specification and interface (`doc/`), design review table, RTL of both levels
(frozen), reference model and generated cases, the self-checking bench (11 runs), mutants
and coverage at both levels, the four-state simulation, the OCC check, the slice to GDS
and its whole sign-off run with recorded figures, the top's placement, clock tree and
global route without overflow (DR-9), scan shift and BIST through the TAP on the routed
netlists of both levels, the project's own checks (targets, flat timing, scan shift,
netlist BIST, the drain buffer's assertion), each with the bad input that it must reject.

Open:
- the slice's setup, port skew and slew misses, which the ECO (`make eco-slice`) repairs up
  to its detailed route; in this tool version that route takes as long as a full one (about
  two hours), so the ECO is not part of this revision;
- the slice's IR drop, for M5 straps over the macros in the slice's grid at its next full
  run, and the clock buffers at the row ends beside the macros;
- the top's sign-off misses in `signoff/pending`; the TAP budgets, the unread input and the
  slice's stale pending rows are mended after the run, and the crossing entries are to be
  written; flat timing across both levels on the final netlists has not been run;
- the top's clock tree: it balances the top's flip-flops to the slices' own insertion delay
  (about 1 ns at SS), parts early, and so needs 22,229 hold buffers; the two ingress clock
  gates see their enable 113 ps late, because the enable comes from a port 170 um away and
  is checked against the gate's own early clock;
- the slice's cell count and outline, about twice the estimates, and the move to the frozen
  outline at the next full run of both levels.

Known weaknesses: the slice's mutants pass at exactly the bar (26 of 30). Of the four
survivors, one is proved equivalent by sign-off, one was shown to reach no port by an
induction proof outside the project, one by reasoning on the write order, and one shows
only in test-mode operation that the specification does not define. The `directed` run's
test-mode check compares `m_axis_tdata` with 0 while the core is in reset, which the
interface leaves undefined. The bench checks the design's assertions only once the first
core reset has acted, because before it both ends of a credit link hold power-up values
(gate-level runs from random starts showed this); `make drain-credit-bad` shows that the
drain buffer's assertion still stops a drain engine with one credit too many.

## RTL freeze

The RTL is frozen at its state of commit 32afe59, unchanged since. The runs of this
revision, the review table and the tests call for no RTL change. A later change needs a
reason from a report, a review finding or a failing test, and is recorded with it.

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
| `make place-slice`, `make final-slice`, `make views-slice` | the slice flow to placement or GDS, and its abstract and timing views, one corner per session |
| `make eco-slice` | the change on the routed slice (sizing, scan enable drivers, lockup latches), written as the flow's eco variant; `SLICE_FINAL_VARIANT=eco` then makes views, checks, gate tests and the top read it |
| `make place-top`, `make final-top`, `make picture-top-routed` | the top flow and the picture of the routed top |
| `make bump-sources-top` | writes `signoff/xchg_top_bumps.toml`, the bump feed points that the top's IR check uses |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-netlist-top` | scan shift and BIST through the TAP on layout netlists (`NETLIST=3_place` picks the stage) |
| `make check-targets-slice`, `make check-targets-top`, `make flat-timing` | the targets that sign-off does not measure, and timing across both levels |
| `make ci` | the checks of every landing (test command; `.ci/run` calls it) |
| `make signoff` | both levels to GDS, sign-off of each and every own check (hours) |

`build/` holds every result and is rebuilt by make from the committed files.
