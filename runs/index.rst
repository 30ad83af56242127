====
Runs
====

The table lists every run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) with 30 ps setup uncertainty and 5% derate unless a row says otherwise. Every
figure that rests on the SRAM macros' typical-only Liberty view is an estimate.

================  ==========  =======  ==========  =======  ==========  =============  ======================================
Run               Level       Commit   Stage       WNS ps   TNS ps      Overflow       Note
================  ==========  =======  ==========  =======  ==========  =============  ======================================
slice-synth-1     xchg_slice  c558bc2  synthesis                                       41,478 cells, 19 macros, 13,000 um2
slice-place-1     xchg_slice  c558bc2  placement   -69.0    -10,433.5                  fill path, 19 logic levels
slice-place-2     xchg_slice  2cc91ed  placement   -2.1     -2.1                       53% utilization, chains 592 to 593
top-trial-1       xchg_top    2cc91ed  placement                        not converged  L outline, notch kept empty
top-synth-1       xchg_top    32afe59  synthesis                                       41,566 cells, slices as blocks
slice-place-3     xchg_slice  3b748fb  placement   +7.9     0                          rebuilt from scratch, 53%, 10 chains
slice-cts-1       xchg_slice  3b748fb  clock tree  -555                                stopped: macro clocks 443 to 846 ps
slice-cts-2       xchg_slice  3b748fb  clock tree  +1.6     0                          hold +14.9 (15 margin), 6,220 hold buffers
slice-grt-1       xchg_slice  3b748fb  global rt   +0.01    0           0              577 more hold buffers, no antenna fault
slice-drt-1       xchg_slice  3b748fb  detail rt                                       0 violations after 8 passes, 2 h 9 min
slice-final-1     xchg_slice  3b748fb  GDS                                             55% utilization, 0 antenna faults
slice-signoff-1   xchg_slice  3b748fb  sign-off    -60.9                               FAIL: 7 checks, hold +6.9 ps
top-place-1       xchg_top    709db42  placement   0.0      0                          Q 249.66 um, 48 chains of 667 to 672
top-grt-1         xchg_top    709db42  global rt                        not converged  stopped after 29 and 12 extra iterations
top-ir-early-2    xchg_top    709db42  grid                                            1.15% VDD, 0.78% VSS, slice pins cut
top-cts-1         xchg_top    6c99d32  clock tree  -725                                stopped: OCC multiplexer and TAP scan enables
top-cts-2         xchg_top    a71f1e0  clock tree  -27.6                               repair crashed (ODB-0445, then signal 11)
top-place-2       xchg_top    f82bacf  placement   0.0      0                          routed slice's views, 48 chains of 667 to 672
top-cts-3         xchg_top    f82bacf  clock tree  -72.3                               hold -36.7 after 17,757 hold buffers
top-grt-3         xchg_top    f82bacf  global rt   -113.5   -208.2      0              hold +15.0 after 4,472 more, DR-9 closed
slice-eco-1       xchg_slice  2f9729f  ECO         +15.4    0                          route stopped: full-route pace
top-drt-1         xchg_top    8c590cf  detail rt                                       1 marker after 64 passes, 70 min
slice-signoff-2   xchg_slice  124548d  sign-off    -60.9                               FAIL on 2 stale pending rows, gatesim passes
top-signoff-1     xchg_top    124548d  sign-off    -38.8                               FAIL: 10 checks, hold -10.9, 735 mW
slice-place-4     xchg_slice  18b4c26  placement   +9.7     0                          53%, one site of padding per side
slice-cts-3       xchg_slice  18b4c26  clock tree  +20.3    0                          chains restitched by leaf, 1,561 hold buffers
slice-icg-1       xchg_slice  18b4c26  clock tree  +21.6    0                          trial: clock gates sized up, 307 ps, 1,198 hold
slice-grt-2       xchg_slice  18b4c26  global rt   -11.2    0           0              hold -17.5 at FF on 5 scan inputs, 36 min
slice-drt-2       xchg_slice  18b4c26  detail rt                                       0 violations after 7 passes, 1 h 30 min
slice-signoff-3   xchg_slice  e6c3016  sign-off    -27.3                               IR 0.65% passes; slack, clocks, slew open
top-grt-4         xchg_top    cdc6395  global rt   0.0      0           0              new RTL, trunk, grid; hold +14.6, 37 min
slice-cts-4       xchg_slice  a630a47  clock tree                                      crashed: repair_design after the restitch
slice-cts-5       xchg_slice  a630a47  clock tree  +16.3    0                          clock gates ICGx4, 303.8 ps, 1,005 hold buffers
slice-grt-3       xchg_slice  a630a47  global rt   +40.0    0           0              179 slew nets repaired, 356 hold buffers, 18 min
top-cts-5         xchg_top    a630a47  clock tree  -41.8                               chains restitched by leaf, hold buffers 13.0%
top-grt-5         xchg_top    a630a47  global rt   0.0      0           0              313 more hold buffers, 27 min
slice-drt-3       xchg_slice  a630a47  detail rt                                       0 violations after 7 passes, 2 h 1 min shared
slice-signoff-4   xchg_slice  0e70495  sign-off    -23.1                               hold and IR pass; 25 checks pass, 4 open
top-drt-2         xchg_top    a630a47  detail rt                                       1 M6 short at S2's edge after 64 passes, 3 h 4 min
top-signoff-2     xchg_top    8018016  sign-off    -41.0                               IR 1.13% passes; slack, clocks, slew open
================  ==========  =======  ==========  =======  ==========  =============  ======================================

The same rows are in ``runs.csv``.

slice-synth-1
=============

The first synthesis of the slice at 943 ps, with the kit's LVT, RVT and SLVT cells and the
adder map switched off, gave 41,478 cells including the 19 macros, and 13,000 um2 of which
7,841 um2 are macros. The estimate in the requirements is 21,000 cells. Two causes stand
out. The macro wrappers cost about 10,500 cells, because the kit has no 2:1 multiplexer
and every data bit of a macro carries a BIST multiplexer, a mask OR and the scan bypass
XOR and multiplexer. The slice also holds 11,768 flip-flops at this point (input FIFO,
per-destination state, drain pipeline). The lane count stays at 8, because the 128x64 lane
macro's depth fits only the 8-lane diagonal layout; fewer lanes need a new layout and drain
plan rather than a smaller parameter. No logic was cut or added to move the count.

slice-place-1
=============

Placement with scan flip-flops swapped in and clock gates from the RTL::

    Stage 3_place, mode func, slow corner
    WNS -69.0 ps
    TNS -10433.5 ps
    -69.0     19     u_input_fifo/read_select[3]  ->  u_fill/fill_heap[9]/D
    -68.8     19     u_input_fifo/read_select[3]  ->  u_fill/fill_rows[8]/D

Every failing path started at the input FIFO's read pointer and ended in the fill stage's
per-destination state: the FIFO read multiplexer, the destination select, the 16-bit add and
the write-back were in one cycle. Shift mode had 4.69 ns of slack.

Fix: the FIFO head and the seal-queue head are registered, and the fill stage evaluates the
row against all eight destinations in parallel and selects only the results by destination.

slice-place-2
=============

After the fill rework (commit 2cc91ed), the placement's repair ended at::

    Iter | Removed | Resized | Inserted | ... |   WNS   | StTNS | EnTNS | Viol | Worst
      0* |       0 |       0 |        0 | ... | -23.867 | -29.2 | -418.4 |  28 | u_heap_write/heap_address[2]/D
     12* |       0 |       3 |        1 | ... |  -2.116 |  -2.1 |   -2.1 |  28 | u_mbist/u_recorder/miss[17]/D

The die is 231.66 x 116.91 um at 53% utilization. The floorplan check passes on it: 19
macros inside the core with their pin edges facing west and open for 10 um, no cell in a
keep-out, 622 pins on the south edge segment from x = 140 um, nothing above M6, 10 chains of
592 to 593 flip-flops (5,922 scan flip-flops, spread 0.17%). Hold was not analysed at this
stage. The placed WNS of -2.1 ps is within the trial target of -47 ps.

top-trial-1
===========

The top's trial floorplan and placement: the L of 2Q by 2Q with the transmit DMA's quadrant
under hard placement blockages and routing obstructions, S0 and S1 in the west arm, S2 (MX)
and S3 (R180) in the south row, the top region above them. It used slice views written from
an earlier placed slice. Global routing was started to see the congestion of the slice links
across the corner and had not converged after 26 extra iterations, so the channel and link
plan (review finding DR-9) stays open.

top-synth-1
===========

The top's synthesis against the slice's views gave 41,566 cells, with each slice and each
ping-pong macro counted as one cell, against the estimate of 17,000. The four drain staging
buffers (4 beats of 263 bits per slice) hold about 4,200 flip-flops; they exist because the
merge writes one beat per cycle for all four slices. The crossbar, CRC and link registers
make up most of the rest. No logic was added or cut to move the count.

slice-place-3
=============

The slice was rebuilt from the committed files, with the scan
stitching that groups flip-flops by clock root. Placement repair ended at +7.9 ps
(func, capture and bist at SS) with 53% utilization (13,893 um2 on the 231.66 x
116.91 um die), and the stitching gave 10 chains of 592 or 593 flip-flops with no
clock-root change inside a chain::

    Scan group on clk: 5922 flip-flops
    Scan lockup latches between clock roots: 0
    worst slack max 7.9

The placed slice is in ``pictures/xchg_slice_placed.png`` (make picture-slice):
the two heap macros at the west end, the 17 register files in columns along the
north edge, stacked two high, with their pins facing west, and the logic toward the port
pins in the middle of the south edge.

slice-cts-1 and slice-cts-2
===========================

In the first tree the macro clock pins were hung straight on the nearest tree
buffers' nets. Up to five macros landed on one net, with over 1 ns of slew, and
the macro clocks arrived at 443 to 846 ps against flip-flops at 310 ps. Repair
after the tree started at -555 ps and crept, so the run was stopped::

    u_lane_mem_7_1/u_macro/rclk  arrival 846.4 ps  slew 1355 ps
    0* | ... | -555.488 | -21141.2 | -667971.6 | 2674 | u_heap_write/open_word[30]/D

The fix gives every macro a BUFx4 of its own beside its clock pins, fed from the
register-tree net whose arrival comes nearest 50 ps before the flip-flops' mean,
with a second pick that corrects the first one's error. Clock nets are estimated
on M5 and routed on M4 to M6. In slice-cts-2 the macros are clocked at 230 to 291
ps against a flip-flop mean of 310.7 ps, so 20 to 80 ps early.

===================  ============  ============
Figure               slice-cts-1   slice-cts-2
===================  ============  ============
macro clock arrival  443-846 ps    230-291 ps
setup before repair  -555 ps       -18.6 ps
setup after repair   stopped       +1.6 ps
hold after repair    stopped       +14.9 ps
===================  ============  ============

Hold repair at FF with a 15 ps margin inserted 6,220 buffers. Of the 6,013 that
keep their hold name after detailed placement, counted by what they drive, 3,564 end at a scan input (SI), 1,927 feed further hold buffers on those
paths, 95 end at a D pin and none at a macro input. So the early macro clock
removes the macro-input hold buffers that review finding DR-10 feared, and the
count comes from the shift paths between neighbouring flip-flops on different
tree leaves. Ordering each chain by clock leaf should cut it, and is not done yet.
The slice holds 51,471 instances after the tree. The target check (make check-targets-slice on
4_cts, placement parasitics, slow corner) reads an insertion delay of 315.7 to
441.3 ps at the flip-flops (mean 350.2 ps, so 125.6 ps of skew), the 36 macro
clock pins 59.4 ps ahead of the flip-flops' mean, 5.0% SLVT cells and 54.9%
utilization.

slice-grt-1 and slice-drt-1
===========================

Global routing on M2 to M6 converged with no overflow (M3 the fullest at 41%) and
no antenna violation. The repair with routing parasitics started at -46.1 ps and
ended at +0.01 ps, and added 577 hold buffers. Detailed routing started at 22:39
on 8 threads and is slow: the first pass ended with 20,801 violations, mostly
end-of-line keep-outs and spacing on M2, and each later pass takes about 40
minutes at first. The passes then shrank quickly::

    Number of violations = 20801, 3593, 2570, 117, 5, 1, 1, 0
    5_2_route   7766 s   20119 MB

The route took 2 h 9 min on 8 threads and peaked at 20 GB. The router's antenna
check found no violation, and the final stage wrote the GDS (run slice-final-1):
14,504 um2 of cells and macros, 55% of the core, against 53% at placement. The
two points come from the 6,800 hold buffers. The routed slice is in
``pictures/xchg_slice_routed.png`` (make picture-slice PICTURE_STAGE=6_final),
where the filled rows hide the cells and the clock nets are drawn.

On the routed netlist, the project's own checks pass: make scan-shift-slice
NETLIST=6_final shifts all 10 chains (592 and 593 flip-flops) with no
mismatch, and make bist-netlist NETLIST=6_final runs BIST through the TAP with
the routed slice netlist in all four slices: every macro passes, the injected
fault is reported as engine 2, macro 7, address 90, and with a stuck cell in
every macro all 80 are armed and every engine reports its failure. The target
check on 6_final gives 5.0% SLVT cells and 55.1% utilization. Its clock figures
still come from placement-estimated parasitics.

top-place-1
===========

The top placed with the slice abstract at its final outline: Q = 249.66 um, die
499.32 um square, the notch empty and every channel at most 12 um. Two faults
were found on the way. First, the scan swap re-creates every flip-flop, and the
placement steps read an SDC whose pin-named exceptions had collapsed into
clock-wide bounds of 2 and 5 ns, which produced the earlier -1,025.7 ps and
-396.6 ps figures. The top's swap now reads the constraints again. Second, the top
holds 8,458 scan flip-flops, far more than 8 top chains of the slice's length can
take, so every slice chain is extended by 77 to 79 top flip-flops near its
slice's scan output, and chains 40 to 47 take the rest: 48 chains of 667 to 672.

=======  ========  ========
Mode     WNS ps    TNS ps
=======  ========  ========
flow     0.0       0
capture  0.0       0
shift    +774.7    0
=======  ========  ========

In func and bist the clock controller's gate has its SE pin held at 1, and
OpenSTA then passes no clock through it, so those reports leave the core
registers untimed. Capture times the same paths. Hold at FF with ideal clocks was
+1.4 ps before repair. The early sign-off of the placed top failed only on two
configuration entries (scan output budgets and the lockup latches), which are now
in the configuration.

top-grt-1
=========

Global routing of the placed top with M7 across the slices did not converge in
the time given. One run was stopped after 29 extra iterations (about 70 s each),
and a second, slowed by the slice's detailed routing, after 12. An earlier
placement with the previous chain split had converged with no overflow after 50.
Review finding DR-9 stays open until a run converges.

top-ir-early-2
==============

The early grid run of the top (scripts/ir_early.tcl) with the abstract of the
globally routed slice. The slice's M6 supply pins are now cut into pieces of at
most 10.8 um (flow/slice/supply_pins.tcl), so the run that feeds each slice's
current through its pin shapes, as sign-off does, no longer gathers it into one
node. With 4 x 108.5 mW in the slices, 4 x 4.0 mW in the ping-pong macros and
40 mW of top logic at 0.7 V::

    IR early VDD pins   ... worst drop 8.02 mV = 1.146% ... within the top share of 1.9%
    IR early VDD spread ... worst drop 8.01 mV = 1.145% ... within the top share of 1.9%
    IR early VSS pins   ... worst drop 5.44 mV = 0.777% ... within the top share of 1.9%

With full-width pins the same run gave 5.15%. These figures rest on estimated
slice logic power, not on the workload's.

top-cts-1
=========

The top's clock tree was built on the placed top (without placing it again) with
slice views written from the globally routed slice, whose clock pin carries 234
to 436 ps of insertion delay. The tree put the top's flip-flops at a mean of
1,333 ps, and repair after it stuck at -725 ps, so the run was stopped::

    Macro clocks: 178 tree buffers, flip-flops at 1333.2 ps, target 1283.2 ps
      0* | ... | -1056.827 | -5952.1 | -255390.3 | 2778 | u_tap/status_register[2]/SE
     50* | ... |  -725.114 | -5620.4 |  -88293.5 | 2778 | u_occ/u_clock_mux/A2
    510* | ... |  -725.170 | -5620.5 |  -86716.0 | 2778 | u_occ/u_clock_mux/A2

The worst endpoints are the clock controller's multiplexer, where the
controller's own enable flip-flops sit at the far end of a 1.3 ns tree while the
multiplexer they gate is at its root, and scan_en into the TAP's data registers.
The controller's flip-flops must be clocked from the root, ahead of the tree, and
the tree's depth itself (1.3 ns over a 500 um L with the platform's clock wire
estimate) needs the slice's treatment: clock nets estimated and routed on the
upper layers. Both are for the next run.

top-cts-2
=========

Two changes followed top-cts-1 (commit a71f1e0). The clock controller's five
flip-flops are moved onto the clock gate's own clock net after the tree, at
about 120 ps, so that their enables launch with the clock they gate. In the
flow, scan_en is held to two core cycles instead of one, because the
controller's launch pulse comes at least three clk periods after scan_en falls.
The controller's check now asserts that gap, and a controller with a one-stage
synchronizer (a new fault case) is caught by it.

The first attempt stopped in the repair with ODB-0445 on the tree's non-default
rule, as the kit's notes warn, so the top's tree is now built with
-apply_ndr none. The second got from -1,048.9 ps before repair to -27.6 ps after
210 passes and then ended on signal 11 inside repair_timing::

    Clock controller: 5 flip-flops moved to the root, 1 buffers removed
      0* | ... | -1048.9 ... | 1936 |
    210* | ... |  -27.590 | -1086.8 | -5285.7 | 1936 | clkload14/Y
    Command terminated by signal 11

The worst endpoints are now the output pins of the tree's dummy loads
(clkload*), which are clock nets timed as data. A probe on the tree of the
first attempt found 577 such outputs, and its report_checks through one of them
had not ended after 10 minutes, so the paths were not read. The port budgets'
-reference_pin lies behind the clock controller's multiplexer, whose select
comes from inputs, and that is the first thing to look at. No clock tree
database of the top exists yet.

top-place-2
===========

The top placed again, now from the views of the routed slice (slice-final-1),
so that its database carries the slice abstract that the GDS merge and
sign-off read. The earlier placement (top-place-1) was made from the placed
slice's views, whose M6 supply pins were still whole straps. Placement gives
setup 0.0 ps in the flow mode and the same 48 chains (667 to 672 flip-flops,
of which 8,458 flip-flops are the top's own), at 49% of the top's core.

top-cts-3
=========

The top was placed again from the routed slice's views (top-place-2), so that
the database holds the slice abstract that the GDS merge and sign-off read; the
earlier placement had the placed slice's, whose M6 supply pins were not yet cut
into pieces. Three changes to the tree step:

- The flow's bound on scan_en ended at the tree's unloaded dummy cells, because
  scan_en and test_mode also select scan_clk at the clock controller's
  multiplexer. That select is no data path (it changes only while scan_clk is
  low and the fast gate is shut, and the controller's check counts every
  core_clk pulse across each change), so the flow SDC drops paths through the
  multiplexer's select. scan_en's input delay in the flow is taken from the
  ideal clock edge, since its bound ignores latency; from the tree's mean
  arrival it lost 1,039 ps of the 1,886.
- The repair's buffer removal is off, because it ended on signal 11 in the tool
  (rsz::Resizer::stitchTrees in top-cts-2).
- Hold repair may add up to 60% of the cell count.

The tree balances the top's flip-flops to the slices' own insertion delay, so
they sit near 1,010 ps at SS (1,059 ps mean after the repair), with the slice
clock pins near 650 ps. The latency balancer builds separate delay chains on
different branches, so many pairs of flip-flops part within 250 ps of the root,
and the 5% derates then cost tens of picoseconds of hold on short paths. At FF
the top's flip-flops also lie about 75 ps after the slices' own, since the two
branches scale differently between corners::

    setup  before repair  -1023.8 ps    after  -72.3 ps (u_ingress/u_gate_head/u_icg/ENA)
    hold   7,494 endpoints, -274.7 ps   after  -36.7 ps, 17,757 hold buffers (+1.1% area)

The setup miss left is the ingress clock gates' enable, which comes from
s_axis_tvalid 170 um away at the west edge and is checked against the gate's
own clock, about 130 ps ahead of the flip-flops. The hold misses left are scan
hops between the merge buffers and the BIST controller.

top-grt-3
=========

Global route of the tree of top-cts-3 with the routed slice's abstract: no
overflow after 9 of the allowed extra iterations, 4 minutes (review finding
DR-9 closed at global route)::

    Total         12344808       1166699            9.45%             0 /  0 /  0

The earlier runs (top-grt-1 and a probe on the old placement) kept 10,000 to
11,500 units of overflow on M3, M5 and M7 over S1, where S0's links cross.

slice-eco-1
===========

The misses of slice-signoff-1 that the routed slice can take are closed by a
scripted change on its final database (make eco-slice: flow/slice/eco.tcl and
eco_route.tcl), which writes the flow's eco variant. Views, gate-level tests,
target checks, the top's GDS merge and sign-off read that variant.

- Setup is repaired by sizing and threshold swaps alone, in capture, func and
  bist with each mode's sign-off constraints. Buffering is left out, because
  the incremental router has no routes yet for new nets (RSZ-0074).
- The eight scan enable drivers whose nets ended over 320 ps of slew are
  sized up one step.
- The ten chain-end lockup latches move from their leaf, about 47 ps after the
  flip-flops' mean of 322.9 ps, onto clknet_leaf_13_clk_regs, whose arrival lies
  within 10 ps of the mean. (The run's log prints the latches' falling-edge
  arrival, half a period later; the script now compares the rising one, which
  moves the same ten.)
- Hold is checked in every mode. Nothing fell below the 5 ps margin, so no
  buffer was added.

::

    capture before repair   setup -60.9 ps   hold +6.1 ps
    capture after repair    setup +15.4 ps   (204 cells resized, 193 of them by threshold)
    func, bist              setup +16.2 ps   hold +6.1 ps
    Change: 197 cells changed or moved, 511 nets to route again

The first attempt also laid M5 straps every 1.08 um over every macro, for the
IR miss. On a copy of the routed grid that gave 0.60% on VDD and 0.56% on VSS
against 1.63% and 1.41% (a pitch of 0.54 um gave no more), with the worst spots
moved to clock buffers at row ends beside the macros. It took the wires off
the 5,522 signal nets that crossed the macros on M4 to M6, and the detailed
router stopped after 9 minutes on a pin without an access point (DRT-1231). The
straps belong in the slice's grid at its next full run, so this change leaves
them out and the IR miss stands.

slice-signoff-1
===============

The first whole sign-off run of the slice (signoff run signoff/xchg_slice.toml,
every mode at SS and FF) on the routed database of slice-final-1 took 40
minutes on 6 threads and ended in SIGNOFF FAIL. It passed 21 checks: among them
lvs, drc, routing, equiv, rtl, crossings, constrained, exceptions, sdc, bench,
coverage and mutants, power (171.3 mW on the workload) and hold in every mode
and corner (+6.9 ps worst). The misses::

    FAIL  slack       setup/func/SS -15.1 ps, u_input_fifo/read_select[6] to u_heap_write/heap_write_data[254]
                      setup/capture/SS -60.9 ps, u_mbist/u_sequencer/active to u_mbist/u_recorder/miss[17]
    FAIL  ir          drop/VDD 1.633% (at most 0.5), drop/VSS 1.408%, at u_null_mem/u_macro
    FAIL  clocks      port_skew 47.2 ps (at most 47.15), scan_lockup_8/CLK
    FAIL  electrical  slew 322.5 ps (at most 320) on 12 scan enable pins at SS
    FAIL  gatesim     bist_fault on both netlists; resets from seed 1 and from all ones
    FAIL  structure   constant output bist_fail_addr[7]
    ERROR record      no recorded figures yet

=================  =========================================  ==========================================
Miss               Cause                                      Next step
=================  =========================================  ==========================================
setup              heap merge path and the BIST recorder      ECO on the routed slice
                   (capture mode times the BIST paths too)
IR drop            the macros reach the M5 straps only        denser M5 over the macro columns
                   through their M4 pins
port skew          chain-end lockup latches on the clock      hang them on a leaf of the tree
                   root
slew               the scan_en tree                           one more buffer level
gatesim, fault     the fault pattern did not match the        the models take a '*' (commit e9a5b49)
                   flattened macro names
gatesim, resets    the top's drain buffer sees a slice beat   not yet understood
                   while full, from a random start
structure          the slice's macros have at most 128        listed under [[allow]] (commit 1c17eab)
                   words
=================  =========================================  ==========================================

Every miss stands in signoff/pending with its figure.

top-drt-1
=========

Detailed route of top-grt-3 on 8 threads: 70 minutes, 14.1 GB. The violations
fell from 18,632 after the first pass to 2,758, 1,954, 105, 63 and 44, and one
stayed to the router's last pass (64): an M2 spacing marker between net9771 and
the notch's obstruction at (249.65, 303.35), in the 6 um column between S1 and
the notch. Antenna check: no net or pin violation. 594,659 vias, 122,349 um2 of
cells and macros at 50% of the top's core::

    [INFO DRT-0199]   Number of violations = 18632.
    [INFO DRT-0199]   Number of violations = 2758.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: obstruction: ... net:net9771
        bbox = (249.6470, 303.3540) - (249.6600, 303.3720) on Layer M2

The marker lies against the notch's blockage, which is no metal, and the
sign-off routing check judges it on its own rules.

slice-signoff-2
===============

The slice's second whole sign-off run on the slice-final-1 database, with the
bench that checks the design's assertions only after the first core reset,
took 41 minutes on 6 threads and was recorded (runs/signoff.csv). Every
gate-level item passes now (22 of 22, both netlists, three random starts and
all ones). The verdict is FAIL only because the pending rows for gatesim and
record had nothing left under them; the rows are removed. The open items are
those of slice-signoff-1: setup -15.1 and -60.9 ps, IR 1.63%, port skew 47.2
ps, slew 322.5 ps. Power 171.3 mW. With the BIST run as the workload (own
configuration, --only power,ir): 168.2 mW, IR 1.63% VDD and 1.41% VSS.

top-signoff-1
=============

The top's first whole sign-off run (every mode at SS, TT and FF) on the routed
top of top-drt-1, with the base slice's views and GDS, took 75 minutes on 12
threads and was recorded. SIGNOFF FAIL with 19 checks passing, among them LVS,
DRC (on 500 of 2,500 windows), equivalence, rtl, bench, coverage, mutants,
power (735.1 mW), constrained and exceptions::

    FAIL  slack       setup -38.8 ps (s_axis_tvalid to u_ingress/u_gate_head/u_icg/ENA), hold -10.9 ps at FF
    FAIL  clocks      port skew 131 ps at SS; TAP clock pin slew 181 ps at TT (60 allowed)
    FAIL  electrical  slew 478 ps on 159 pins at SS
    FAIL  ir          VDD 2.26% (1.9 allowed), VSS passes
    FAIL  routing     the one M2 marker against the notch obstruction
    FAIL  crossings   12 groups without a [[crossing]] entry
    FAIL  sdc         TAP budgets against the ideal tck edge
    FAIL  structure   s_axis_tlast unread
    FAIL  gatesim     directed run, m_axis_tdata in reset in test mode
    FAIL  levels      the slice's run said FAIL

With the BIST run as the workload (--only power,ir): 721.6 mW, IR passes on
both rails. The TAP budgets, s_axis_tlast and the slice's stale rows are
mended in the files after the run; the rest is listed in signoff/pending.

slice-place-4, slice-cts-3 and slice-grt-2
==========================================

The slice is laid out again from its synthesized netlist with the fixes for
the misses of slice-signoff-2 in its base flow, so that it is routed once:

- The chains are restitched after the tree (flow/slice/scan_restitch.tcl).
  Each chain keeps its flip-flops and lockup latches, and between two latches
  the flip-flops are regrouped by the leaf net on their clock pin, the groups
  in the order of their mean old position. The chain's head group is one
  whose leaf lies within 15 ps of the flip-flops' mean.
- The ten chain-end lockup latches move onto the nearest leaf within 8 ps of
  the mean (flow/slice/lockup_leaves.tcl).
- Setup is repaired after the tree under each mode's own constraints
  (capture, bist, func) with 20 ps of margin, and at global route with 40 ps,
  since the BIST select's path lost 61 ps between global route and sign-off.
- Slew and capacitance are repaired 10% under their limits.
- Each macro has M5 straps every 1.08 um of its own that stop 1.4 um (heap)
  and 2.1 to 2.4 um (lanes, null flags) short of its pin edge.
- Placement pads every cell by one site on each side, and global routing gets
  M2 at 0.55, M3 at 0.4 and M4 to M6 at 0.2 of their capacity.

::

    Scan restitch: mean flip-flop clock arrival 331.1 ps over 5941 pins
    Scan restitch: 5862 flip-flops changed place; leaf changes along the chains 4355 before, 898 after
    Lockup latches: 10 moved
    [INFO RSZ-0032] Inserted 2000 hold buffers.        (clock tree; 1,561 left after the repair, against 6,013)
    M2              276552        131095           47.40%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack -11.160            (after the hold repair at global route)

=============================  ==================  ==================
Figure                         slice-cts-2, grt-1  slice-cts-3, grt-2
=============================  ==================  ==================
hold buffers after the tree    6,013               1,561
leaf changes along the chains  4,274               898
M2 demand at global route      171,238             131,095
setup at global route (flow)   +0.01 ps            -11.2 ps
hold at global route (FF)      met                 -17.5 ps, 5 pins
global route wall time         16 min              36 min
=============================  ==================  ==================

The global route's repair met setup with its 40 ps margin and then lost 51 ps
of it to hold buffers on the same paths: the worst is now
u_heap_write/heap_write_data[20] at -11.2 ps. Hold ends at -17.5 ps on five
scan inputs of u_drain/null_words, whose clock gate (ICGx1, RVT) takes 109 ps
at FF to drive its subtree's first buffer, against 23 ps for the gate of the
launching flip-flop. The repair stopped there (RSZ-0064). Both misses go to
the routed database's sign-off and ECO.

The trial slice-icg-1 rebuilt the tree of the same placement with every clock
gate sized to ICGx4 (LVT) before the tree (flow/slice/pre_cts.tcl): the
flip-flops' mean fell from 331.1 to 306.8 ps and the hold buffers from 2,000
to 1,198. That change is for the next full slice run.

slice-drt-2 and slice-signoff-3
===============================

The detailed route of slice-grt-2 took 1 h 30 min on 8 threads (21 GB) and
ended with no violation after seven passes. The first pass left 15,911
markers against 20,801 in slice-drt-1, and took 22 min against 33::

    [INFO DRT-0199]   Number of violations = 15911.      (slice-drt-1: 20801)
    [INFO DRT-0199]   Number of violations = 2214.       (3593)
    [INFO DRT-0199]   Number of violations = 1441.       (2570)
    [INFO DRT-0199]   Number of violations = 29.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:30:18                                 (2:09:26)

Shorts on M2 fell from 1,677 to 780 in the first pass, and the markers moved
to the end-of-line keep-out on M2 (4,452), which clears in the second pass.

The whole sign-off run (signoff run signoff/xchg_slice.toml, 8 threads, 31
minutes) on this database ended in SIGNOFF FAIL with 24 checks passing, among
them lvs, drc, routing, equiv, rtl, bench (15 of 15), gatesim, crossings,
power (171.6 mW) and ir. The fails were ir and record only because their rows
were stale (the IR row had nothing left under it; the figures were recorded
afterwards). Open::

    ir          drop/VDD 0.653% (at most 0.8) at clkbuf_2_2_0_clk_regs, drop/VSS 0.584%     pass
    ir, BIST    drop/VDD 0.641%, drop/VSS 0.577% at 168.3 mW (xchg_slice_bist)           pass
    slack       setup/func/SS -12.3 ps, u_input_fifo/read_select[0] to u_heap_write/heap_write_data[20]
                setup/capture/SS -27.3 ps, u_mbist/u_sequencer/second_op to heap_write_data[30]
                hold/func/FF -14.9 ps, u_heap_write/open_word[85] to u_drain/null_words[23]/SI, 5 endpoints
    clocks      port_skew 49.4 ps at SS (at most 47.15), u_drain/null_words[236]/CLK at 362.7, mean 313.3
    electrical  slew 424 ps at SS on 73 pins, u_heap_write/open_word[18]/SI

==================  ===============  ===============  ==================================
Figure              slice-signoff-2  slice-signoff-3  Cause of what is left
==================  ===============  ===============  ==================================
IR drop VDD, VSS    1.63%, 1.41%     0.65%, 0.58%     passes (0.8% share)
setup func, capt.   -15.1, -60.9 ps  -12.3, -27.3 ps  hold buffers on the repaired paths
hold at FF          +6.9 ps          -14.9 ps         null-flag clock gate, ICGx1
port skew           47.2 ps          49.4 ps          the same gate
slew                322.5 ps, 12     424 ps, 73 pins  scan inputs after the restitch
detailed route      2 h 9 min        1 h 30 min
==================  ===============  ===============  ==================================

The slice's own figures that the next run takes on: every clock gate sized
to ICGx4 before the tree (slice-icg-1), repair of slew after the restitch with
a 25% margin, and the remaining setup and hold by the ECO stage on the routed
database. The restitch, the lockup latch move and the macro straps did what
they were for: the chain-end latches pass port skew, and IR passes on both
workloads.

top-grt-4
=========

The top was laid out again to global route from the RTL with the interface
fixes, the routed slice of slice-drt-2 (its views and chain table), and the
new top flow: the clock trunk from the clock controller with one tap at each
slice's clock pin and one at the top region's registers (flow/top/clock_trunk.tcl),
own leaves for the ingress, egress and scan-port registers, a buffered tck
tree, every top clock gate sized to ICGx4, and the common delay stage sized
after the tree against the slice views' insertion (flow/top/clock_stage.tcl);
the grid with M5 pairs every 2.7 um and the rails under the ping-pong macros
fed again (flow/top/pdn.tcl); repeaters at S1's edges on every S0 link
(flow/top/link_repeaters.tcl); slew repaired 25% under the limit, and
resistance-aware global routing. It ran on 6 threads from a copy of the
working tree that equals commit cdc6395 in every flow and RTL file::

    Clock stage: slice pins SS 397.7 FF 278.3, slice insertion SS 309.2 FF 206.3, top registers SS 708.9 FF 480.6 ps
    Clock stage: none, the top's registers are -2.0 ps from the slices' at SS and 4.0 ps at FF in opposite directions
    Hold buffers: 848 on slice links and drains, 1209 on ports, 11064 on scan shift paths, 814 other, 13935 in all of 55461 cells (25.1%)
    M7              2525503        135951            5.38%             0 /  0 /  0     (no overflow after 9 extra iterations)
    [INFO RSZ-0032] Inserted 858 hold buffers.
    worst slack max 0.0      worst slack min 14.6    (flow mode, global-route parasitics, SS and FF)

=============================  ==================  ==================
Figure                         top-cts-3, grt-3    top-cts-4, grt-4
=============================  ==================  ==================
top register insertion, SS     about 1,050 ps      708.9 ps
slice clock pins, SS           615 to 655 ps       397.7 ps
setup at global route          -113.5 ps           0.0 ps
hold at global route           +15.0 ps            +14.6 ps
hold buffers                   22,229              14,600 (25.9%)
  of which on shift paths      about 17,000        11,706
  interface (slice links)      1,162 (tree)        879
global route wall time         69 min              37 min
=============================  ==================  ==================

The insertion misses the aim of about 650 ps by 59 ps: the top's own tree
below its tap is six BUFx24 levels (about 260 ps). Hold buffers are 25.9% of
the cells against the aim of 10%, four fifths of them on the top's scan shift
paths, which the slice's restitch by clock leaf has not yet reached. The
detailed route, the top's sign-off and the flat timing on this layout were
not run in this revision.

slice-cts-4, slice-cts-5 and slice-grt-3
========================================

The next slice run takes the flow of commit a630a47 from synthesis: every clock gate sized
to ICGx4 before the tree, and slew repair after the chain restitch. The first try
(slice-cts-4) crashed in that slew repair, in the session that had just rewired the
chains::

    repair_design -verbose -cap_margin 10 -slew_margin 25
    Signal 11 received
     2# odb::dbModITerm::getParent() const

The global route's own repair runs repair_design in a fresh session on the same kind of
database, and did so without trouble in slice-grt-2, so the extra repair was taken out of
the tree step and the slew margin of 25% now applies there. The rerun (slice-cts-5)::

    Clock gates: 44 sized up to ICGx4_ASAP7_75t_L
    Macro clocks: 71 tree buffers, flip-flops at 303.8 ps, target 253.8 ps
    Scan restitch: 5869 flip-flops changed place; leaf changes along the chains 4359 before, 899 after
    [INFO RSZ-0032] Inserted 1005 hold buffers.
    worst slack max 16.3      worst slack min 14.9

and at global route (slice-grt-3), with no overflow in 18 minutes::

    [INFO RSZ-0034] Found 179 slew violations.
    [INFO RSZ-0038] Inserted 453 buffers in 175 nets.
    final |  ... |   40.008 | ...       (setup repaired to its 40 ps margin)
    [INFO RSZ-0032] Inserted 356 hold buffers.

=============================  ==================  ==================
Figure                         slice-cts-3, grt-2  slice-cts-5, grt-3
=============================  ==================  ==================
flip-flop insertion, SS        331.1 ps            303.8 ps
hold buffers after the tree    1,561               1,005
hold buffers at global route   +577                +356
setup at global route (flow)   -11.2 ps            +40.0 ps
global route wall time         36 min              18 min
=============================  ==================  ==================

top-cts-5 and top-grt-5
=======================

The top's chains are now restitched after the tree by clock leaf, as in the slice
(flow/top/scan_restitch.tcl). An earlier trial of the same restitch left scan_out 140 ps
short of setup, because a new last flip-flop in a chain hung the lockup latch on an
unbuffered wire across the die. Each segment's last flip-flop now stays last, so the latch
keeps the wire that placement buffered. The trunk's nets are named apart from their
buffers. The run restarted from the placement of top-grt-4::

    Scan restitch: 7337 flip-flops changed place, 6 kept behind the flip-flop that feeds them;
      leaf changes along the chains 6189 before, 2105 after; chains of 667 to 672
    Hold buffers: 855 on slice links and drains, 1209 on ports, 3339 on scan shift paths, 803 other,
      6206 in all of 47674 cells (13.0%)

At global route (27 min) there is no overflow, setup ends at 0.0 ps in the flow's mode
(126 endpoints repaired, worst u_ingress/head_data from -56 ps) and 313 more hold buffers
went in. Separate sessions per mode on this database show hold at -15.4 ps in capture and
shift on the TAP's instruction to data register paths; func and bist cannot be judged
this way, because OpenSTA passes no rising edge through the clock controller's gate once
its enable is a constant, so those modes wait for the sign-off run.

=============================  ==================  ==================
Figure                         top-cts-4, grt-4    top-cts-5, grt-5
=============================  ==================  ==================
hold buffers after the tree    13,935 (25.1%)      6,206 (13.0%)
  of which on shift paths      11,064              3,339
hold buffers at global route   +665                +313
setup at global route (flow)   0.0 ps              0.0 ps
global route wall time         37 min              27 min
=============================  ==================  ==================

slice-drt-3 and slice-signoff-4
===============================

The detailed route of slice-grt-3 ended with no violation after seven passes. Its first
pass left 15,485 markers (15,911 in slice-drt-2). It took 12 h 19 min of processor time
on 8 threads against 10 h 50 min in slice-drt-2, but 2 h 1 min of wall time against
1 h 28 min, because the top's detailed route and two other jobs shared the machine, and
the router got about six of its eight threads::

    [INFO DRT-0199]   Number of violations = 15485.
    [INFO DRT-0199]   Number of violations = 1855.
    [INFO DRT-0199]   Number of violations = 1223.
    [INFO DRT-0199]   Number of violations = 36.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:19:26, elapsed time = 02:00:58, memory = 17713.43 (MB)

The whole sign-off run (signoff run signoff/xchg_slice.toml, 6 threads, 44 minutes)
passes 25 checks, among them hold at every corner, IR, LVS, DRC, routing, gatesim,
crossings, bench, mutants and coverage. record fails only because the cell area and hold
slack moved from the recorded figures. Open::

    slack       setup/func/SS -5.6 ps, u_mbist/u_sequencer/active to u_heap_mem_0/u_macro/wd_in[89], 15 endpoints
                setup/capture/SS -23.1 ps, u_mbist/u_sequencer/active to u_mbist/u_recorder/miss[15], 20 endpoints
    clocks      port_skew 50.4 ps at SS (at most 47.15), u_mbist/u_recorder/miss[3]/CLK at 335.0, mean 284.6
    electrical  slew 326.9 ps at SS on u_seal_queue/g_entry[6].entry[15]/SI, one pin
    ir          drop/VDD 0.616% at clkbuf_2_2_0_clk_regs, drop/VSS 0.578%                      pass

==================  ===============  ===============  ==================================
Figure              slice-signoff-3  slice-signoff-4  Cause of what is left
==================  ===============  ===============  ==================================
setup func, capt.   -12.3, -27.3 ps  -5.6, -23.1 ps   BIST sequencer's active net
hold at FF          -14.9 ps         +10.9 ps         passes
port skew           49.4 ps          50.4 ps          recorder miss leaf, 50 ps late
slew                424 ps, 73 pins  326.9 ps, 1 pin  one scan input
IR drop VDD, VSS    0.65%, 0.58%     0.62%, 0.58%     passes (0.8% share)
mean clock arrival  313.3 ps         284.6 ps
power (workload)    171.6 mW         171.4 mW
==================  ===============  ===============  ==================================

All three open rows are small and local (one net's fan-out, one leaf, one pin), which
is the ECO stage's job on the routed database. That stage's route of the changed nets
alone stopped on one marker outside the held area when it ran on this database, so it
is not part of this revision.

top-drt-2
=========

The detailed route of top-grt-5 ran on 4 threads beside the slice's route and took
3 h 4 min. Its first pass left 18,527 markers, the second 3,182, and one short on M6 at
S2's edge stayed through all 64 passes::

    violation type: Short
        srcs: net:net3189 inst:u_slice2
        bbox = (242.4210, 104.5120) - (242.5800, 104.5440) on Layer M6

The top's sign-off on this layout runs with the new slice.

top-signoff-2
=============

The sign-off of the layout of top-drt-2 ran with the slice of slice-drt-3 and its views
(signoff run signoff/xchg_top.toml on 6 threads, with every check but drc, mutants and
coverage, which CI runs on the same RTL; drc was left for a run in which the rest
passes). The slice was laid out again while the top's route ran, so the top was placed
and its clock stage balanced against the views of slice-drt-2. Passing now: IR (1.13% on
VDD and 0.61% on VSS against the top's 1.6% share, 2.26% in top-signoff-1), LVS,
equivalence, rtl, gatesim, crossings (13 of 13), sdc, structure, power and the TAP
clock's slew. Open::

    slack       hold/func/FF -29.2 ps, u_slice0/bist_fail_macro[4] to u_bist_ctrl/result_fields[5], 68 endpoints
                hold/func/TT -18.6 ps, the same path, 20 endpoints
                setup/capture/SS -41.0 ps, u_mbist/u_sequencer/active to u_egress/m_axis_tdata[121]
                setup/func/SS -3.6 ps, s_axis_tdata[108] to u_ingress/head_data[108]
                hold/func/SS -2.4 ps, u_slice1/cfg_idle to u_barrier/slice_idle_q[1]
    clocks      port_skew 51.1 ps at SS (at most 47.15), scan_lockup_9/CLK at 729.9, mean 678.8; 45 of 869
    electrical  slew 350.3 ps at SS on gen_link[0].u_link/row_data[127]/D, 5 pins
    macros      lef/xchg_slice: 12 differences from the LEF that the layout was made with

The hold misses at TT and FF are the slice's outputs into the top: the new slice clocks
its registers about 25 ps sooner (284.6 ps at SS against 309.2 ps), and the top's clock
stage still matches the old figure. Placing the top again from the new views removes
both this and the LEF difference. Setup in capture comes from the same BIST sequencer net
as in the slice.

=============================  ==================  ==================
Figure                         top-signoff-1       top-signoff-2
=============================  ==================  ==================
checks failing or open         10                  4 (and drc not run)
IR drop VDD, VSS               2.26%, 1.9%         1.13%, 0.61%
port skew at SS                131 ps              51.1 ps
TAP clock slew at TT           181 ps              passes
slew over 320 ps               159 pins, 478 ps    5 pins, 350.3 ps
setup, worst mode              -38.8 ps            -41.0 ps (capture)
hold at FF                     -10.9 ps            -29.2 ps (slice views)
top register insertion, SS     1,051 ps            678.8 ps
=============================  ==================  ==================

Not run yet
===========

The top placed again from the views of slice-drt-3, which its hold at FF and the
slice LEF check need; the ECO stage on either routed database inside make signoff; the
top's drc check and flat timing across both levels on these layouts; a whole make signoff
from a clean checkout.
