=================================
Hitchhiker-XCHG integration notes
=================================

The chip sees Hitchhiker-XCHG as one hard block, ``xchg_top``, an L-shaped
layout that wraps around the transmit DMA. The four slices inside it are
hardened separately and are already placed in the top, so chip integration
needs the top's views only. The slice's views are handed over as well, because
the top's own timing views are built on them and a chip team may want to time
the block flat.

The last section lists where each level stands, and every figure in this
document names the run that gave it.


Outline and the DMA notch
=========================

The bounding box is 2Q by 2Q, and the transmit DMA owns its northeast quadrant,
the notch. No cell, wire, via, pin or power shape of the block lies in the notch
on any layer. The revision that is handed over has Q = 249.66 um, a bounding
box of 499.32 by 499.32 um and 186,990 um2 for the L. The outline frozen in
*Hitchhiker-XCHG specification*, section Partitions and floorplan, has Q =
254.14 um and comes with the next full layout run.

The notch has two inner edges. Its west edge (x = Q, y > Q) is the east side of
the west arm and carries no pins. Its south edge (y = Q, x > Q) is the north
side of the south arm. It faces the DMA and carries the egress pins and nothing
else.

How the L is written
--------------------

The kit's technology LEF defines no overlap layer, so a LEF reader with the kit
cannot take a non-rectangular boundary. The abstract therefore keeps the
bounding box as its ``SIZE``, and the L is given by obstructions: every layer
that the block uses, M1 to M9 and the threshold-voltage layers, is obstructed
over the west arm and the south arm, up to the notch edges, and not at all in
the notch. A comment at the head of the LEF says so. The chip's placer must
accept the DMA inside the block's bounding box, for example by placing both as
fixed macros, and the chip's router sees the notch as free on every layer.

In the layout the die boundary (layer 235) is drawn as the L polygon. The flow's
own GDS draws it as the square and carries the notch's placement blockage on
layer 31, which the hand-off removes.

``make handoff`` checks both views. The LEF is read back with the kit's
technology (``scripts/handoff/check_lef.tcl``), and the check fails when any
pin or obstruction reaches into the notch, when a layer from M1 to M7 leaves
part of either arm open, or when a pin lies on another edge than its own (the
table below). On the handed-over revision it found the 297 egress pins on the
notch edge, no other pin there, and nothing in the notch. ``make handoff-bad``
feeds it damaged copies and expects a failure for each: an egress pin moved
10 um into the notch, an M4 obstruction over the notch's corner, and ``tck``
moved onto the notch edge. The layout check (``scripts/handoff/merge_gds.py``)
fails on any shape in the notch on any layer of the merged top.


Pins
====

=============================================  ===========  ===========================  ======
Pins                                           Edge         Position                     Layers
=============================================  ===========  ===========================  ======
``s_axis_*`` (260)                             west         y from 172.8 to 247.6 um     M4, M6
``m_axis_*`` (297)                             notch south  x from 251.6 to 336.9 um     M5
clock, reset, TAP, scan and test pins (107)    south        x from 244.6 to 254.6 um     M5, M7
``VDD``, ``VSS``                               top          pads over the L              M9
=============================================  ===========  ===========================  ======

The south pins sit in the channel between S2 and S3. Positions are those of the top routed in top-drt-1. Exact shapes are in the LEF.
Ingress faces the query parser, which sits a block away to the west. Egress
faces the DMA's ingress at the west end of the notch edge.


Clocks
======

=============  =========  ==================================================================
Port           Frequency  Use
=============  =========  ==================================================================
``clk``        1.06 GHz   all core logic and macros, through the on-chip clock controller
``scan_clk``   100 MHz    scan shift in test mode, may be held low otherwise
``tck``        25 MHz     the TAP, asynchronous to ``clk``, may be stopped
=============  =========  ==================================================================

The block has no PLL or divider. Its clock controller sits at the root of the
core tree and needs ``clk`` and ``scan_clk`` straight from the chip's clock
sources. Inside, a buffered trunk on M6 and M7 reaches each slice and the top's
own registers. The timing views include the block's insertion delay in their
arcs, so the chip balances its tree against the views and adds no latency of
its own for the block. Every port budget below counts from the clock edge at
the block's own registers.


Resets
======

``rst_n`` resets the core and ``trst_n`` the TAP. Either can be asserted alone,
and each acts on its own domain only, as *Hitchhiker-XCHG interface*, section
Resets, describes.

* ``rst_n`` is asynchronous and active low, and must be low for at least 16
  ``clk`` cycles with ``clk`` running. Inside, it passes a three-stage
  synchronizer, and each slice registers it once more.
* ``trst_n`` is asynchronous and active low, and must be asserted at power-up
  for at least 2 ``tck`` periods, with or without ``tck``. It rises while
  ``tck`` is stopped or ``tap_tms`` is 1.

``s_axis_tready`` and ``m_axis_tvalid`` are gated by the ``rst_n`` port itself
(an AND gate after their registers). Both fall asynchronously with ``rst_n``
and rise synchronously, at a rising edge of ``clk`` some cycles after ``rst_n``
rises. They are 0 from power-up for as long as ``rst_n`` is low, before the
synchronizer has settled, so the parser and the DMA never see a handshake from
the block's random start state. The constraints hold the path from ``rst_n`` to
both ports, with each port's outside budget, to one ``clk`` period, so the fall
reaches the parser's and the DMA's registers by the second ``clk`` edge after
``rst_n`` falls. The chip's own timing should keep that bound. A beat offered
at the edge where ``rst_n`` falls may or may not move. A packet cut by
``rst_n`` ends on egress without ``m_axis_tlast``, so the DMA must be reset
with the block or discard such a packet.


Port timing
===========

Budgets are the delay outside the block, counted from the clock edge at the
block's registers. The block is timed with the drivers and loads in the table,
and the chip must meet the same figures.

==============================  =========  ===========  =======================  ========
Ports                           Clock      Outside      Driver and load          Modes
==============================  =========  ===========  =======================  ========
``s_axis_*`` inputs             ``clk``    380 ps max   BUFx4                    all
``s_axis_tready``               ``clk``    380 ps max   10 fF                    all
``m_axis_tready``               ``clk``    330 ps max   BUFx4                    all
``m_axis_*`` outputs            ``clk``    330 ps max   4 fF                     all
``tap_tms``, ``tap_tdi``        ``tck``    16 ns max    BUFx2                    all
``tap_tdo``, ``tap_tdo_en``     ``tck``    16 ns max    6 fF                     all
``scan_in``, ``scan_out``       core       2 ns max     BUFx2, 6 fF              shift
``scan_in``, ``scan_out``       core       200 ps max   BUFx2, 6 fF              others
``rst_n`` to both handshakes    none       943 ps path  BUFx2                    all
``clk``, ``scan_clk``, ``tck``                          BUFx8                    all
==============================  =========  ===========  =======================  ========

Every minimum (hold) budget is 0 ps. The ingress budget leaves 943 − 30 − 380
= 533 ps inside the block to the first register, and egress leaves 583 ps after
the last register. Both interfaces are registered directly at the edge.
``tap_tdo`` changes on the falling edge of ``tck``, so the outside samples it
half a period later. The mode-specific SDC files give every constraint with
its reason (see Views).


Layers
======

The slices route signals on M1 to M6 and carry their supply straps on M6. The
top routes signals on M1 to M7, M7 running over the slices, and has its power
mesh on M8 and M9 over the whole L. The abstract obstructs M1 to M9 over the L,
so the chip routes around the L, not over it.


Power and IR drop
=================

The block has one supply pair, VDD and VSS, always on. Its M8 and M9 mesh is fed
from bumps on one 50 um array that both rails share in a checkerboard. The four
nearest bumps of a bump belong to the other rail, and the nearest ones of its
own rail lie on the diagonals, 70.7 um away. The first row and column of the
array lie 24.75 um inside the south and west die edges (Q = 249.66 um), and
the site in the southwest corner is a VDD bump. A site is used only where its
16 um pad lies wholly inside the L, which leaves 75 sites.

====  =====  ==========================  ===========  ===============
Rail  Bumps  Sites (row plus column)     Feed points  Points per bump
====  =====  ==========================  ===========  ===============
VDD   37     even                        555          15
VSS   38     odd                         380          10
====  =====  ==========================  ===========  ===============

Every row and column of the array lies on the centre line of a VDD strap on M8
and M9. A VDD pad therefore covers three VDD straps of M9 and a VSS pad the two
VSS straps on either side of its centre. A bump feeds the mesh at points 3 um
apart along those straps, up to 6 um from the pad's centre. Sign-off analyses
the static drop with exactly those feed points and no other, so the chip's bump
map must put a bump of the right rail at every one of them. The points are
generated from the top's floorplan into ``signoff/xchg_top_bumps.toml`` by
``make bump-sources-top``, and ``make handoff`` lists them in
``power/feed_points_VDD.csv`` and ``power/feed_points_VSS.csv``.

Currents and drops come from sign-off's power and IR checks in
``signoff-run-6``: slice-signoff-12 (slice) with the workload run, and the power
and IR run with the BIST run in which every macro runs. The top's workload row
comes from top-signoff-17 in ``signoff-run-7``, on the routed top of top-eco-20
with the cut rows below (its drops read from the check's voltage files), and its
BIST row from top-ir-routed-2 on the earlier layout of top-drt-8, since the BIST
run's power and IR have not run on the new layout and the top of the current RTL
is not signed off. Power is at the typical corner and 0.70 V. Each rail carries the whole current,
power over supply. The macros' power is the customer's estimate per macro, so
every figure here is an estimate.

======================  =========  =============  ========  ========
Run                     Power      Rail current   VDD drop  VSS drop
======================  =========  =============  ========  ========
slice, workload         170.8 mW   244 mA         0.56%     0.52%
slice, BIST             168.4 mW   241 mA         0.55%     0.50%
top, workload           734.4 mW   1,049 mA       1.07%     1.25%
top, BIST               719.2 mW   1,027 mA       0.81%     0.95%
======================  =========  =============  ========  ========

The limit is 3% per rail at 1.25 times the workload's power, which is 2.4% at
the workload's own power, since static drop is linear in current. The slice's
drop adds to the top's, so the 2.4% is shared as 0.8% in the slice and 1.6% in
the top. The slice meets its share on both rails with both workloads, and the top
meets it on both rails with the workload. The grid's M5 straps keep clear of the
egress pins, so the two topmost rails of the east arm have no M2-to-M5 via stack
under them; the floorplan cuts the rows that those rails feed there (rows 918 and
919), which took the workload's VDD drop from 2.78% on the earlier layout
(top-ir-routed-1) to 1.07%.
``make handoff`` writes the table afresh from the sign-off runs into
``power/power.rst``, and a run that is missing is shown as missing.


What the chip provides
======================

* ``clk`` at 1.06 GHz, ``scan_clk`` at 100 MHz in test mode, and ``tck`` at
  25 MHz at most, from the chip's clock sources, balanced against the block's
  timing views.
* ``rst_n`` low for at least 16 ``clk`` cycles with ``clk`` running, and
  ``trst_n`` low at power-up for at least 2 ``tck`` periods, rising while
  ``tck`` is stopped or ``tap_tms`` is 1.
* ``test_mode`` at 0 in functional use and for BIST, set before any clock runs.
* The query parser within 380 ps of ingress and the DMA within 330 ps of
  egress, as in Port timing, and a DMA that discards a packet cut by
  ``rst_n``.
* The DMA in the notch, with its ingress pins facing the egress pins.
* A bump of the right rail over every feed point, and nothing routed over the L.
* The TAP brought to the NIC's pins or linked behind the chip's TAP, with
  ``tap_tdo_en`` driving the pad's output enable or the linking multiplexer's
  select, since ``tap_tdo`` is never high impedance (*Hitchhiker-XCHG TAP
  guide*).
* Lockup latches where the chip joins the block's 48 chains to its own, and a
  tester that keeps the scan rules (*Hitchhiker-XCHG scan for ATPG*).


Views
=====

``make handoff`` builds every view from the committed scripts under
``scripts/handoff/`` and writes it into ``build/handoff/``, which is not kept
in the repository. Its inputs are make variables that default to the final
databases of both levels (``HANDOFF_TOP_DB``, ``HANDOFF_SLICE_DB``, their GDS
and chain tables, and ``HANDOFF_TOP_RUN`` and ``HANDOFF_SLICE_RUN`` for the
sign-off runs). Each step's log and time are in ``build/handoff_work/logs/``.

========================================  ============================================  ============================================
File                                      View                                          Check
========================================  ============================================  ============================================
``gds/xchg_top.gds``                      the top with the slice's final layout merged  every slice cell equal to the slice's own
                                          into its four instances, L boundary           layout, four instances, nothing in the notch
``gds/xchg_slice.gds``                    the slice                                     boundary equal to its LEF
``lef/xchg_top.lef``                      abstract, L as obstructions                   read back: notch empty, L covered, pin edges
``lef/xchg_slice.lef``                    abstract, pins on the south edge              read back: core covered on M1 to M6, nothing
                                                                                        on M7 to M9, pin edge
``lib/xchg_<level>_<corner>_<mode>.lib``  timing model per corner (SS, TT, FF) and      every loaded net has parasitics, setup and
                                          mode (func, shift, capture, bist)             hold arcs present, pins equal to the LEF
``verilog/xchg_<level>.v``                final netlist without physical-only cells     ports equal to the LEF
``spef/xchg_<level>_<corner>.spef``       sign-off's extraction                         the sign-off run read the same database
``sdc/xchg_<level>_<mode>.sdc``           constraints of one mode as plain SDC          read back equal to the source, a reason
                                                                                        above every exception
``power/``                                currents, drops, feed points                  missing runs shown as missing
``scan/``                                 chain table and order files                   held to the final netlists
``sdc/xchg_<level>_instance.tcl``         settings that the chip applies on each        present for each level
                                          instance (see Instance settings)
``MANIFEST.sha256``                       sha256 of every file                          for ``sha256sum -c``
``INPUTS.sha256``                         sha256 of every input                         for ``sha256sum -c``
========================================  ============================================  ============================================

Each timing view is written in a session of its own, with one corner's
libraries and that corner's parasitics loaded, because with several corners in
one session the fast view gets the slow clock-to-output and hides hold misses.
The SDC of the session has no driving cell on the clock port, because the
model writer would count that cell into every arc. The top's view of a mode
reads the slice's view of the same corner and mode. The kit's ASAP7
extraction rules have one set of values, so the three parasitics files of a
level hold the same values. Every SRAM macro has a typical Liberty view only,
so every figure that rests on macro timing is an estimate.

The SDC files are written by sourcing the level's constraints in the mode with
every constraint command recorded. Each command is written with its objects as
queries by name and with the comment that stands above it in the source, which
for every exception is its reason. The check reads the file back into the
final database and compares the constraints, line for line, with those of the
source. The port delays refer to the register nearest the clock's mean
arrival at the slow corner.

The top's shift views carry hold arcs on 50 pins only, because in shift the
constraints drop the hold check on the stream ports, which carry nothing then.

Instance settings
-----------------

Each timing view holds the block's arcs at one corner and in one mode, with
the block's own clock insertion delay inside and no derate. The chip's cell
derate (5%, as in sign-off) reaches the clock-to-output and feed-through arcs
of an instance as it reaches any cell. It never reaches a setup or hold arc,
so the views give the inputs no on-chip variation. At FF the clock-to-output
arcs are also written from the latest arrival, and the earliest path inside
the block is shorter than the chip's early derate allows for. The views
alone are therefore optimistic, by up to 73 ps at the top's inputs.

Every level comes with a file of settings, ``sdc/xchg_<level>_instance.tcl``,
which the chip sources after its own constraints, once for each instance and
corner:

.. code-block:: tcl

   set xchg_instance u_exchange
   set xchg_corner SS
   source xchg_top_instance.tcl

The file adds a margin to the uncertainty on the instance's clock pins and,
at FF, lowers the early cell derate on the instance. An uncertainty on a pin
replaces the clock's at that pin, so the file sets both the setup and the
hold value, from the chip's own figures plus the margin. The chip's figures
are taken from ``xchg_setup_uncertainty`` and ``xchg_hold_uncertainty`` and
are 30 and 8 ps unless these are set. The settings are given at SS and FF
only, and the file stops with an error at any other corner. The slice's file
is needed only where the slice's views stand in for its netlist, as when the
top is timed as a hierarchy. The top's views were written from the slice's views without the slice's
settings, so the top's margins also cover the slice pins that the top's scan
inputs reach.

=====  ======  =================================  ====================================  =================
Level  Corner  Setup uncertainty                  Hold uncertainty                      Early cell derate
=====  ======  =================================  ====================================  =================
slice  SS      chip + 26 ps on ``clk``            chip                                  chip (0.95)
slice  FF      chip                               chip + 19 ps on ``clk``               0.88
top    SS      chip + 74 ps on ``clk``,           chip                                  chip (0.95)
               ``scan_clk`` and ``tck``
top    FF      chip                               chip + 46 ps on ``clk``,              0.89
                                                  ``scan_clk`` and ``tck``
=====  ======  =================================  ====================================  =================

With the specification's uncertainties the slice's clock pin gets 56 ps for
setup at SS and 27 ps for hold at FF, and the top's clock pins get 104 ps and
54 ps. Each margin is the largest input gap of the level in any mode,
rounded up to a whole ps, and each early derate is the largest step of 0.01
at which no output of the level is optimistic. At 0.90 the top's
``scan_out[8]`` is 0.59 ps optimistic. The slice's FF values were set on
earlier databases of the slice that needed more, the margin on its
global-routed database (18.6 ps) and the derate on its routed database
before the ECO (``bist_done`` 0.73 ps optimistic at 0.89). On the final
database 15 ps and 0.89 would do. The top's margins are set by its scan
inputs, so its stream inputs are seen 18 to 30 ps more pessimistic than
their own timing.

``make view-check-slice`` and ``make view-check-top`` apply these files by
default. They time every mode twice with the level's constraints, setup at
SS and hold at FF, once on the level's final database with sign-off's
parasitics and once with the view as one cell, and compare the worst slack
at every port. The top's own side reads the slice's views with the slice's
settings on its four instances. A view passes where no port is more than
2 ps optimistic. The gap is the view's slack minus the level's own, so a
positive gap is optimistic. The slice was measured on its final database
(``eco/6_final.odb``, sha256 ``d5c18dec``) with the parasitics of a sign-off
run on it. The top was measured on its final ECO database
(``eco/6_final.odb``, sha256 ``3f1f5aee``) with the parasitics of a
timing-only sign-off run on it.

=====  ======  =======  ==============  ===============  ===============  ================
Level  Corner  Mode     Inputs without  Inputs with      Outputs without  Outputs with
=====  ======  =======  ==============  ===============  ===============  ================
slice  SS      func     +25.13          −0.87            −0.11            −0.11
slice  SS      shift    +25.13          −0.87            −0.11            −0.11
slice  SS      capture  +25.13          −0.87            −0.11            −0.11
slice  SS      bist     +23.79          −2.21            −0.11            −0.11
slice  FF      func     +14.68          −4.32            +19.16           −2.60
slice  FF      shift    +14.68          −4.32            +19.16           −2.60
slice  FF      capture  +14.68          −4.32            +19.16           −2.60
slice  FF      bist     +14.68          −4.32            +16.92           −2.60
top    SS      func     +69.28          −4.72            −4.37            −4.37
top    SS      shift    +73.43          −0.57            −12.69           −12.69
top    SS      capture  +69.28          −4.72            −4.37            −4.37
top    SS      bist     +69.28          −4.72            −4.37            −4.37
top    FF      func     +45.79          −0.21            +26.14           −2.88
top    FF      shift    +40.88          −5.12            +24.98           −2.89
top    FF      capture  +45.79          −0.21            +26.27           −2.89
top    FF      bist     +45.79          −0.21            +26.14           −2.88
=====  ======  =======  ==============  ===============  ===============  ================

Gaps are in ps. The slice's largest input gaps are at ``bist_start`` (SS)
and ``cfg_width[4]`` (FF), its largest output gaps at ``bist_done`` and
``drain_bytes[5]``. The top's largest input gap is at ``scan_in[0]`` in every
mode, whose path goes straight into ``u_slice0``. Without the slice's settings on
the top's own side, measured in func mode, that gap is smaller by exactly
the slice's margins (26 ps at SS, 19 ps at FF). The top would then need
margins of 53 ps at SS (``m_axis_tready``, +52.98 ps) and 31 ps at FF
(``scan_in[47]``, +30.57 ps). The top's largest output gap without settings
is at ``scan_out[44]`` (FF).

``make view-check-bad`` reads the slice's SS view in func mode twice more on
the same own timing: without the settings, where the inputs are rejected at
+25.13 ps, and without the settings and the cell derate on the instance,
where the outputs are rejected at +28.89 ps.

Hold at SS, setup at FF and the TT views are not compared.

``make handoff-bad`` shows every check failing once on a damaged input: the
three abstracts above, a mode's SDC without one reason and one without an
exception, a top layout with an M3 wire drawn into the notch, and a top
abstract that lacks ``tck``. Each is rejected for its fault.


Sign-off status
===============

The top of the current RTL is not signed off. The last layout signed off at
both levels is that of release 1.0.1, at 0378b97 (``signoff-run-5``), with the
RTL before these mends and separate bump grids. The slice of the current RTL
passes sign-off (slice-signoff-16 in ``signoff-run-9``, SIGNOFF PASS), every
mode at the slow and fast corners. The top's latest ECO round is top-eco-26,
and its sign-off (top-signoff-21 in ``signoff-run-10``) ends SIGNOFF FAIL on
hold at FF (-10.3 ps on 5 endpoints from m_axis_tready), hold at TT (-2.4 ps)
and the port skew at SS of one egress register (47.164 ps against 47.15 ps).
Setup, slew, DRC, LVS, IR and the other checks pass.

==========================================  ===================  ===================  =================
Item                                        Slice                Top (this RTL)       Top (1.0.1)
==========================================  ===================  ===================  =================
last sign-off run                           slice-signoff-16     top-signoff-21       top-signoff-16
verdict                                     SIGNOFF PASS         SIGNOFF FAIL         SIGNOFF PASS
die                                         231.66 × 116.91 um   Q 249.66 um          Q 249.66 um
worst setup slack, every mode               +10.9 ps             +36.0 ps             +15.3 ps
worst hold slack, every mode                +6.1 ps              -10.3 ps             +5.3 ps
static IR drop, workload, VDD               0.56% (0.8%)         1.24% (1.6%)         0.97% (1.6%)
static IR drop, BIST run, VDD               0.55%                0.95%                0.45%
power, workload                             170.8 mW             734.6 mW             735.3 mW
==========================================  ===================  ===================  =================

The top of top-signoff-16 is the run's first ECO round top-eco-15. Its
thinnest setup path is the MBIST pattern's broadcast through ping-pong macro
2's bypass XOR in capture mode (+15.3 ps at SS). The production-test
results on the final netlists (scan shift, BIST with its fault cases) and the
hand-off run (``handoff-5``) are listed in the README with their runs. The
hand-off views are built from these databases, because the parasitics are
taken only from a sign-off run on the same database.
