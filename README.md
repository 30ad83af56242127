# Hitchhiker-XCHG

Hitchhiker-XCHG is the columnar exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes their key columns with CRC-32 to one
of 32 destinations, stores each destination's rows column by column in SRAM, and sends every
chunk of up to 32 rows to the transmit DMA as one packet of column sections. It is built in
ASAP7 for 1.06 GHz as a top level (`xchg_top`) and one hardened slice (`xchg_slice`) placed
four times, with 80 SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/pictures/xchg_top_routed.png" alt="Routed top level" width="360">

The routed top of `top-eco-14` (`signoff-run-4`, `make picture-top-routed`): the L outline
with the DMA notch in the northeast, the four slices, and the top region between the south
row and the west arm.

## Status

Release 1.0 is signed off at both levels by `signoff-run-2` (`make signoff` from a clean
clone of 1244f37, with four files brought forward while it ran, as the release notes say).
Release 1.0.1 is not signed off. Its first release run, `signoff-run-3` from a clean clone
of f9f3b08, signed off the slice (`slice-signoff-10`, the figures of `slice-signoff-9`) and
failed the top's first sign-off (`top-signoff-14`: structure, equivalence, gate-level
simulation and RTL comparison), because the top ECO's broadcast split of aacc8e9 left 24 of
its copies with an undriven input; the run was stopped there. The split is fixed at
65a8108. Resumed in the same folder at 65a8108 from the top's ECO (`signoff-run-4`, a check
of the fix and not a release run), the top's first sign-off gives SIGNOFF PASS with no
second ECO round (`top-signoff-15`), and every own check and the hand-off pass after it
(26 passed, 0 failed). A new release run, from a clean checkout of one commit, is still
needed; the figures of `signoff-run-4` are from 65a8108, those of `signoff-run-3` from
f9f3b08. The sign-off figures below are those of
`signoff-run-2` unless a row names another run; `runs/index.rst` gives each run's commit.
`signoff/pending` is empty.

## Targets and measured results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 28-byte rows over 32 destinations | at least 990 rows per 1,000 cycles | 1,000 | bench in `slice-signoff-9`, `top-signoff-11` |
| Seal to first egress beat | at most 16 cycles | 12 | bench in `slice-signoff-9`, `top-signoff-11` |
| Bench runs, RTL and gate level | all pass | 12 of 12 on the RTL and on both netlists of each level | `slice-signoff-9`, `top-signoff-11` |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20, slice 27 of 30 and 19 of 20 | mutants check at 14dbdb3 |
| Coverage of lines and branches | 90% each | top 98.5% and 96.4%, slice 97.7% and 94.6% | coverage check in CI |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; again with 28 checks (record not applicable) and the same figures at f9f3b08 | `slice-signoff-9`, `slice-signoff-10` |
| Top sign-off | SIGNOFF PASS | 1.0: SIGNOFF PASS, 30 checks, after a second ECO round; 1.0.1 fix: SIGNOFF PASS, 29 checks, in the first sign-off | `top-signoff-11`; `top-signoff-15` |
| Top timing after the first ECO round | every mode met at SS and FF | 1.0: capture -5.4 ps; 1.0.1 fix: capture +15.3 ps, func and bist +34.0 ps, hold +5.3 ps (the +28.9 ps of `top-signoff-13` and `-14` was read with 24 copies undriven) | `top-signoff-9`; `top-signoff-15` |
| Setup and hold, every mode at SS and FF | met | slice +19.4 ps and +6.0 ps; top +5.1 ps and +5.2 ps (1.0), +15.3 ps and +5.3 ps (1.0.1 fix) | `slice-signoff-9`, `top-signoff-11`, `top-signoff-15` |
| Flat timing across both levels | met | setup +5.1 ps, hold +5.2 ps (1.0); +15.3 ps, +4.8 ps (1.0.1 fix) | `make flat-timing` in `signoff-run-2`, `flat-timing-5` |
| Timing views against each level's own timing | no port more than 2 ps optimistic with the stated settings | worst port: slice -0.11 ps (SS) and -2.60 ps (FF), top -0.58 ps (SS) and -0.20 ps (FF) | `make view-check-*` in `signoff-run-4` |
| Static IR drop | slice 0.8%, top 1.6% | slice 0.62%, top 0.97% VDD and 0.62% VSS; with the BIST run 0.60% and 0.45%; top 0.97% in `top-signoff-15` | `slice-signoff-9`, `top-signoff-11`, `top-signoff-15` |
| Power on the workload | none given | slice 171.4 mW, top 735.2 mW (735.3 mW in `top-signoff-15`) | `slice-signoff-9`, `top-signoff-11` |
| Slice utilization | 53% | 54.0% | `make check-targets-slice` in `signoff-run-2` |
| SLVT share | at most 25% | 7.3% in the slice, 0.6% at the top | `make check-targets-*` in `signoff-run-2` |
| Scan chains | at most 48, within 5% | 48 chains of 667 to 672 flip-flops, every chain shifts through | `make scan-shift-top` in `signoff-run-2` |
| BIST on all 80 macros | passes on the final netlists, with a fault case in each slice and at the top | passes in 9,077 cycles, and each fault case reports its engine, macro and address | `make bist-*-top` in `signoff-run-2` |
| Hold buffers | about 10% of each level's cells | slice 3.10%, top 14.83% (every hold buffer, the ECO's included); aim not met at the top | `make hold-buffers-*` in `signoff-run-4` |
| Hand-off views | every view read back | 106 files (1.0); 108 with the instance settings (1.0.1 fix), every check passes | `handoff-3`, `handoff-4` |

## Build

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, SymbiYosys, KLayout and the sign-off command `signoff`, which judges every level
(`signoff/xchg_slice.toml`, `signoff/xchg_top.toml`; the `*_bist.toml` files run power and
IR with the BIST run as the workload). `build/` holds every result and is rebuilt by make
from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, the test command that `.ci/run` calls: three lanes, and the slice's lane splits in three once the slice is placed (19 of 19 in 21 min 6 s at nice 19 beside `signoff-run-5`'s top ECO and slice sign-off; 23 min 44 s unloaded at 9dd5c72 with the layout checks in one lane) |
| `make sim` | the bench's 12 runs on the RTL in Verilator |
| `make signoff` | both levels to GDS with their ECO stages, the sign-off of each, the own checks and the hand-off views (hours); stage table in `build/signoff_run/stages.tsv` |
| `make final-slice`, `make eco-slice`, `make views-slice-final` | the slice to GDS, its ECO stage, and its views on the sign-off's extraction |
| `make route-top`, `make final-top`, `make eco-top` | the top laid out from the slice's early views, its GDS, and its ECO stage |
| `make scan-shift-top`, `make bist-netlist-top`, `make bist-faults-top`, `make fourstate` | production test and the four-state check on the final netlists |
| `make flat-timing`, `make check-targets-top`, `make hold-buffers-top`, `make view-check-top` | the project's own checks that sign-off does not make, each with a `-bad` twin that must fail |
| `make mutant-proofs` | the proofs behind the mutant survivors that no port shows |
| `make handoff` | the views for chip integration into `build/handoff` |

`make signoff` runs the slice's flow on 8 threads beside the top's route on 6, the top's
ECO beside the slice's sign-off on 6 each, the top's sign-off alone on 10, and the own
checks in four lanes. These are the script's defaults (`THREADS`, `TOP_THREADS`,
`SIGNOFF_THREADS`, `TOP_SIGNOFF_THREADS`).

## Closed and open

Closed: the specification and interface (`doc/`), the design review, the RTL of both levels
(frozen, with the recorded interface fixes), the bench with its test-mode section, and both
levels signed off in `signoff-run-2` with every own check and the hand-off passing.

Open:
- the release run of 1.0.1, one `make signoff` at one commit, not stopped: `signoff-run-3`
  failed at the top's first sign-off on the broadcast split's undriven copies (fixed at
  65a8108; `top-signoff-15` passes with it in a resumed run, not a release run);
- the aims of about 650 ps of top insertion (664.8 ps) and about 10% hold buffers at the top
  (14.83%, most of the excess on the merge buffer's shift paths and behind `s_axis_tdata`);
- slice mutant survivors 0, 14 and 32 and control survivor 106, and the top's survivors 14
  and 107, which have proofs or written reasons and which the sign-off check still counts.

The release notes (`doc/release_notes.rst`) hold the history and the known weaknesses, and
`runs/` holds a record of every run that decided something.
