# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/pictures/xchg_top_routed.png" alt="Routed top level" width="360">

The routed top of `top-eco-26` (`signoff-run-10`, `make picture-top-routed`): the L outline
with the DMA notch in the northeast, the four slices, and the top region between the south
row and the west arm.

## Status

The top of this RTL is not signed off. The last layout signed off at both levels is that of
release 1.0.1, at 0378b97 (`signoff-run-5`).

The RTL mends six faults of release 1.0.1 against the interface and the specification: the
slice's drain credits, `s_axis_tready` through a BIST barrier, a served BIST request after
`rst_n` with `tck` stopped, the merge buffer under an egress stall, a status read at
`rst_n`, and the merge's bank prediction. The top's supply bumps share one 50 um array in a
checkerboard. The bench has a check for each fault.

The slice of this RTL passes sign-off: `slice-signoff-16` in `signoff-run-9`, a `make
signoff` from a clean clone of aedbadb, gave SIGNOFF PASS (setup +10.9 ps, hold +6.1 ps, IR
0.56%, 170.8 mW; lock not applicable outside the checkout). That slice was laid out with
the flow of aedbadb. The slice's ECO scripts changed at 1ebe338, and their edit at that
commit read the same figures and moved nothing (`slice-eco-probe-1`), but the slice has not
been laid out again since.

The top's latest round is `top-eco-26`, the first ECO round of `signoff-run-10`, which
resumed the build folder of `signoff-run-9` at decf782 after the slice's sign-offs and
the top's base layout had passed there at aedbadb. Its sign-off `top-signoff-21` ended
SIGNOFF FAIL. Setup (+36.0 ps), slew and the lockup latches' port skew passed, and so did
25 checks, DRC, LVS and IR (1.24%) among them. It fails hold at FF (-10.3 ps on 5 endpoints from
`m_axis_tready` into egress data registers) and at TT (-2.4 ps), and the port skew at SS
of one egress register (47.164 ps against 47.15 ps); `signoff/pending` lists each. The
round read the hold path 8.5 ps better than sign-off because its port budgets counted from
another reference register, and the route from the guides took 6.8 ps more. The flow at
631fca6 gives the round sign-off's reference register, repairs the top's hold to 12 ps
and moves port registers from 75% of the window. Its edit on top-eco-26 read the late
egress register as sign-off did (`eco2-edit-1`); no round of that flow has been routed or
signed off.

On top-eco-26 the project's own checks, run by hand at decf782 in the run's build folder,
passed: BIST on all 80 macros with its fault cases,
scan shift at both levels, the four-state check, the mutant proofs, the targets and the
hold buffers (22.50% at the top, above the aim of 10%). Flat timing across both levels
fails hold at the fast corner by 5.9 ps on 4 endpoints of the same path. `make handoff`
built the views from these databases, the slice's view check passed on them, the top's
failed in shift mode at SS (scan_in[7] 4.42 ps optimistic against 2 ps), and the
BIST run's power and IR passed on this top (719.1 mW, 0.95% against the top's 1.6%).

CI (`.ci/run`, which calls `make ci`) passed 20 of 20 in 2,451 s at 6120221, from a clean
clone with an empty HOME at nice 5 beside the own checks of `signoff-run-10`; the commits
after it change documents, run records and `signoff/pending`.

The table below gives release 1.0.1's figures, signed off at both levels by `signoff-run-5`
at 0378b97 with the RTL before these mends and separate VDD and VSS bump grids. They hold
for that release only. `top-signoff-21` gives this RTL's top: setup +36.0 ps, hold -10.3 ps,
IR 1.24% at 734.6 mW, utilization 50.5%.

## Targets and measured results

| Target | Requirement | Measured in `signoff-run-5` | Run |
|---|---|---|---|
| Throughput, 28-byte rows over 32 destinations | at least 990 rows per 1,000 cycles | 1,000 | bench in `slice-signoff-11`, `top-signoff-16` |
| Seal to first egress beat | at most 16 cycles | 12 | bench in `slice-signoff-11`, `top-signoff-16` |
| Bench runs, RTL and gate level | all pass | 12 of 12 on the RTL and on both netlists of each level | `slice-signoff-11`, `top-signoff-16` |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20, slice 27 of 30 and 19 of 20 | `top-signoff-16`, `slice-signoff-11` |
| Coverage of lines and branches | 90% each | top 98.8% and 96.6%, slice 98.1% and 94.8% | `top-signoff-16`, `slice-signoff-11` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record not applicable: the figures of `slice-signoff-9`) | `slice-signoff-11` |
| Top sign-off | SIGNOFF PASS in the first sign-off | SIGNOFF PASS, 29 checks, after one ECO round | `top-signoff-16` |
| Setup and hold, every mode at SS and FF | met | slice +19.4 ps and +6.0 ps; top +15.3 ps (capture at SS; func and bist +34.0 ps) and +5.3 ps | `slice-signoff-11`, `top-signoff-16` |
| Flat timing across both levels | met | setup +15.3 ps, hold +4.8 ps | `flat-timing-6` |
| Timing views against each level's own timing | no port more than 2 ps optimistic with the stated settings | worst port: slice -0.11 ps (SS) and -2.60 ps (FF), top -0.58 ps (SS) and -0.20 ps (FF) | `make view-check-*` |
| Static IR drop | slice 0.8%, top 1.6% | slice 0.62%, top 0.97%; with the BIST run 0.60% and 0.45% | `slice-signoff-11`, `top-signoff-16` |
| Power on the workload | none given | slice 171.4 mW, top 735.3 mW (BIST run 168.2 mW and 721.6 mW) | `slice-signoff-11`, `top-signoff-16` |
| Slice utilization | 53% | 54.0% | `make check-targets-slice` |
| SLVT share | at most 25% | 7.3% in the slice, 0.8% at the top, 5.9% over all levels | `make check-targets-*` |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops at the top and 10 of 592 to 593 in the slice; all 32,146 flip-flops shift through | `make scan-shift-*` |
| BIST on all 80 macros | passes on the final netlists, with a fault case in each slice and at the top | passes in 9,077 cycles; the fault case in S2 reports engine 2, macro 7, address 90; five swept macros each report their own stuck cell, and stuck cells in all 80 are caught | `make bist-*-top` |
| Hold buffers | about 10% of each level's cells | slice 3.10%, top 14.83% (7,286 of 49,132 cells, the ECO's included); aim not met at the top | `make hold-buffers-*` |
| Hand-off views | every view read back | 108 files, every read-back check passes | `handoff-5` |

## Build

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, SymbiYosys, KLayout and the sign-off command `signoff`, which judges every level
(`signoff/xchg_slice.toml`, `signoff/xchg_top.toml`; the `*_bist.toml` files run power and
IR with the BIST run as the workload). `build/` holds every result and is rebuilt by make
from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, the test command that `.ci/run` calls: three lanes, and the slice's lane splits in three once the slice is placed (19 of 19 in 21 min 6 s at nice 19 beside `signoff-run-5`; 23 min 44 s unloaded at 9dd5c72 with one layout lane) |
| `make sim` | the bench's 12 runs on the RTL in Verilator |
| `make signoff` | both levels to GDS with their ECO stages, the sign-off of each, the own checks and the hand-off views (5 h 26 min in `signoff-run-5`); stage table in `build/signoff_run/stages.tsv` |
| `make final-slice`, `make eco-slice`, `make views-slice-final` | the slice to GDS, its ECO stage, and its views on the sign-off's extraction |
| `make route-top`, `make final-top`, `make eco-top` | the top laid out from the slice's early views, its GDS, and its ECO stage |
| `make eco2-top`, `make eco3-top` | the top's second and third ECO rounds, each on the sign-off extraction of the round before, which `make signoff` runs where that round's sign-off does not pass |
| `make scan-shift-top`, `make bist-netlist-top`, `make bist-faults-top`, `make fourstate` | production test and the four-state check on the final netlists |
| `make flat-timing`, `make check-targets-top`, `make hold-buffers-top`, `make view-check-top` | the project's own checks that sign-off does not make, each with a `-bad` twin that must fail |
| `make mutant-proofs` | the proofs behind the mutant survivors that no port shows |
| `make handoff` | the views for chip integration into `build/handoff` |
| `make picture-top-markers` | a picture of a top ECO route that ended with markers, round the markers |

`make signoff` runs the slice's flow on 8 threads beside the top's route on 6, the top's
ECO beside the slice's sign-off on 6 each, the top's sign-off alone on 10, and the own
checks in four lanes. These are the script's defaults (`THREADS`, `TOP_THREADS`,
`SIGNOFF_THREADS`, `TOP_SIGNOFF_THREADS`), and `signoff-run-5` ran with them.

The held ECO route (`flow/scripts/eco_route_held.tcl` with `eco_route_scratch.tcl`) is no
longer part of the flow, which routes the change on the whole database
(`eco_route_plain.tcl`) since b208177. Both scripts stay in the tree, outside `make
signoff` and CI. They ran as the ECO route at a2f0d89, and `ECO_ROUTE_SCRIPT` still names
them.

## Closed and open

Closed: the specification and interface (`doc/`), the design review, the RTL of both levels
with the six mends above and a bench check for each, and release 1.0.1, signed off at both
levels in one `make signoff` at one commit (`signoff-run-5`).

Open:
- the top's sign-off of this RTL: `top-signoff-21` of `top-eco-26` fails hold at FF and TT
  and the port skew of one egress register (`signoff/pending` gives each figure); the flow
  at 631fca6, which mends their causes, has not run a round;
- one `make signoff` run that signs off both levels of this RTL; on a host like that of
  `signoff-run-9` such a run from a clean checkout takes about 8 h up to the first round's
  sign-off (top route 15,200 s on 6 threads, the first ECO round 7,286 s and the top's
  sign-off 5,598 s on 14; an estimate from those stage times, not a measured run);
- the aims of about 650 ps of top insertion and about 10% hold buffers at the top (1.0.1:
  664.8 ps and 14.83%); the 8-entry staging buffers put 4,208 more flip-flops on the
  top's scan chains (48 chains of 758 to 761), and the layout of this RTL has the top's
  registers at 749.1 ps (SS) and 14,171 hold buffers in 70,095 cells (20.2%) after the
  clock tree (`signoff-run-6`);
- slice mutant survivors 0, 14 and 32 and control survivor 106, and the top's survivors 15
  and 108, which have proofs or written reasons (108's not worked out again for this RTL)
  and which the sign-off check still counts.

The release notes (`doc/release_notes.rst`) hold the history and the known weaknesses, and
`runs/` holds a record of every run that decided something.
