# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![Placement of the top level](runs/pictures/xchg_top_placed.png)

The picture is the placed top (run `top-place-1` in runs/, commit 709db42): the L outline
with the DMA notch empty in the northeast, the four slices and the top region between the
south row and the west arm, shaded by cell density.

**Status: not signed off.** The slice is routed to GDS with no routing violation, and its
first whole sign-off run misses setup by 15 ps (61 ps in capture) and its 0.5% IR share.
The top is placed at 943 ps, and its clock tree and routing are not done yet. What is open
is listed below and in `signoff/pending`.

## Targets and measured results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput, 28-byte rows spread over 32 destinations | at least 990 rows per 1,000 cycles | 1000 (the run fails below 990) | bench `test=workload`, d32df7a |
| Seal to first egress beat | at most 16 cycles | 17 cycles from the accept of the sealing row to the header, of which 5 are the row path before the seal | bench `test=latency`, 32afe59 |
| Bench runs on the RTL | all pass | 11 of 11 | `make sim`, sign-off bench check, d32df7a |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; slice 26 of 30 and 19 of 20 | sign-off mutants check, d32df7a |
| Coverage of lines and branches | 90% each | top 98.5% and 96.4%, slice 97.7% and 94.6%, no exclusions | sign-off coverage check, d32df7a |
| Control outputs known after reset | no X or Z | none in 2,772 cycles | `make fourstate`, d32df7a |
| Slice setup at SS, 943 ps | WNS no worse than -47 ps placed | +7.9 ps placed, +1.6 ps after the tree, +0.01 ps at global route | `slice-place-3`, `slice-cts-2`, `slice-grt-1`, 3b748fb |
| Slice hold at FF | met in every mode | +14.9 ps against a 15 ps margin after the tree; 6,220 hold buffers, none at a macro input | `slice-cts-2`, 3b748fb |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (LVS, DRC, routing, equivalence, crossings, hold, mutants, coverage and more); slack, IR, clocks, electrical, gatesim, structure and record miss | `slice-signoff-1`, 3b748fb database |
| Slice after routing, sign-off timing | setup and hold met in every mode at SS and FF | setup -15.1 ps (func, bist), -60.9 ps (capture); hold met everywhere | `slice-signoff-1` on `slice-final-1`, 3b748fb |
| Slice routing | no violation | 0 after 8 passes, no antenna fault, LVS and routing checks pass | `slice-drt-1`, `slice-signoff-1` |
| Slice static IR drop | 0.5% share | 1.63% VDD, 1.41% VSS | `slice-signoff-1` |
| Top setup at SS, 943 ps | WNS no worse than -47 ps placed | 0.0 ps (flow and capture modes) | `top-place-1`, 709db42 |
| Slice utilization | 53% | 53% placed, 55.1% routed (6,800 hold buffers), 231.66 x 116.91 um die | `slice-place-3`, `slice-final-1` |
| Outline | L, notch a quarter, channels at most 12 um | Q = 249.66 um, 499.32 um square bounding box, notch empty, channels at most 12 um | `top-place-1` |
| Top global route | no overflow | not converged in the time given | `top-grt-1` |
| Static IR drop, top grid | 1.9% share at workload power | 1.15% VDD, 0.78% VSS, early grid run with estimated slice power | `top-ir-early-2`, 709db42 |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops (0.75%); every chain shifted through on the netlist of an earlier top placement (667 to 671) | `top-place-1`; `make scan-shift-top` at 3_place |
| BIST on all 80 macros | pass in final-netlist simulation | pass with the routed slice netlist in all four slices and the top in RTL; 80 of 80 report their own stuck cell on the placed netlists of both levels | `make bist-netlist NETLIST=6_final`, `make bist-sweep-top` at 3_place |
| SLVT share | at most 25% | 5.0% of the routed slice's cells, 4.2% over all levels (placed top) | `make check-targets-slice` at 6_final, `make check-targets-top` at 3_place |
| Cells at first synthesis | estimates 21,000 (slice), 17,000 (top) | 41,478 and 41,566 | `slice-synth-1`, `top-synth-1` |
| Top clock tree | tree built, hold repaired at FF | repair reached -27.6 ps and ended on a crash in the tool | `top-cts-2`, a71f1e0 |

## Closed and open

Closed: specification and interface (`doc/`), design review table, RTL of both levels,
reference model and generated cases, the self-checking bench (11 runs), mutants and
coverage at both levels, the four-state simulation, the OCC check, slice and top placement
at 943 ps, the slice's clock tree, routing and GDS, the early grid analysis of the top, the
project's own checks (targets, flat timing, scan shift, netlist BIST), each with the bad
input that it must reject.

Open: the slice's setup (-15 ps, -61 ps in capture) and IR drop (1.63% against 0.5%),
for an ECO and a denser grid over the macros; the rest of the slice's sign-off run as
recorded in runs/; the top's clock tree, global route without overflow (review finding
DR-9), detailed routing, GDS and sign-off; flat timing and scan shift on the top's final
netlist; IR drop in BIST; the cell counts of both levels, about twice the estimates; the
hold buffers on the slice's shift paths (5,500 of 6,800).

Known weaknesses: the slice's mutants pass at exactly the bar (26 of 30). Of the four
survivors, one is proved equivalent by sign-off, one was shown to reach no port by an
induction proof outside the project, one by reasoning on the write order, and one shows
only in test-mode operation that the specification does not define; the `directed`
run's test-mode check compares `m_axis_tdata` with 0 while the core is in reset, which
the interface leaves undefined, and in a netlist scan_en = 1 shifts the chains there.

## Use

The project needs the installed tools OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges every
level (`signoff/xchg_top.toml`, `signoff/xchg_slice.toml`).

| Command | What it does |
|---|---|
| `make sim` | builds the bench in Verilator and runs every run of the design description |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make occ-test`, `make fourstate` | the clock controller check and the four-state simulation, each with its bad inputs (`fourstate-bad`) |
| `make place-slice`, `make final-slice`, `make views-slice` | the slice flow to placement or GDS, and its abstract and timing views, one corner per session |
| `make place-top`, `make final-top` | the top flow |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-netlist-top` | scan shift and BIST through the TAP on layout netlists (`NETLIST=3_place` picks the stage) |
| `make check-targets-slice`, `make check-targets-top`, `make flat-timing` | the targets that sign-off does not measure, and timing across both levels |
| `make ci` | the checks of every landing (test command; `.ci/run` calls it) |
| `make signoff` | both levels to GDS, sign-off of each and every own check (hours) |

`build/` holds every result and is rebuilt by make from the committed files.
