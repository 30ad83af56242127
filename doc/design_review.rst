=============
Design review
=============

The architecture plan was reviewed before any design work by working concrete
cases through it. Each fault below was shown with a failing case and is fixed in
the plan. A second review of the revised plan found three more (R2-1 to R2-3),
and the review of the plan's revision at RTL freeze found DR-12 to DR-16.
None is waived.

The last column names the testbench runs (workload, varlen, backpressure,
config, bist, bist_fault, resets, bist_handshake, latency, directed,
bist_faults), the stand-alone OCC check, or the flow run that covers each
finding. Every named bench run and the OCC check (with its four faulty
controllers, each caught) pass on the RTL at the commit that the README's table
names. The BIST runs also pass with the placed netlists of the top and the
slices; the other runs ran on the RTL only.

The flow items stand as follows. DR-10 is covered by run slice-cts-2: with the
macro clocks 20 to 80 ps early, no hold buffer ends at a macro input, and the
6,220 hold buffers are on the scan shift paths. DR-11 is covered by run
top-ir-early-2, whose early grid run gives 1.15% against the top's share of
1.9%; sign-off's static IR on the workload meets the slice's share and misses
the top's on VDD (top-ir-routed-1, on one rail along the DMA notch). DR-9 is
covered by run top-grt-3: with the routed slice's abstract, the top's global
route ends with no overflow after nine extra iterations, where top-grt-1 on the
placed slice's abstract had not converged when it was stopped. The channel
widths are held by the target check.

=====  ========  ======================  ======================  ==================
ID     Severity  Failing case            Fix                     Test or
                                                                 run
=====  ========  ======================  ======================  ==================
DR-1   serious   The heap macro has no   Read-merge-write of     varlen:
                 write mask. Row A       the partly filled last  back-to-back short
                 fills bytes 0 to 19 of  word through a byte     variable columns
                 a word, and row B's     rotator and a carry     to one destination
                 bytes 20 to 31 then     register, whole words   and to alternating
                 overwrite the whole     only, at most one       destinations, heap
                 word, losing A's        extra ingress cycle     compared byte for
                 bytes.                  per row with variable   byte
                                         data.
DR-2   serious   A destination holds 3   Every configuration     config: map and
                 rows when a map load    packet is a barrier     threshold loads
                 stops routing to it.    that flushes every      with partly filled
                 The acknowledgment has  non-empty destination   destinations,
                 to follow that chunk,   and empties the slices  acknowledgment
                 which never seals, so   and the merge before    after the flushed
                 the acknowledgment      the packet is applied   chunks
                 never leaves.           and acknowledged.
DR-3   serious   A schema load seals     The same barrier. A     config: schema
                 chunks that then drain  configuration applies   load under
                 under the new widths,   only to an empty data   sustained traffic,
                 and rows already in     path.                   each chunk checked
                 the pipeline use the                            against the schema
                 new map or selects.                             its rows arrived
                                                                 under
DR-4   serious   A variable column       Key columns are         config: that
                 marked as key is never  fixed-width. A schema   schema load,
                 hashed, so every row    that keys the variable  status 2, old
                 goes to one             column is rejected      schema still in
                 destination.            with status 2.          force
DR-5   serious   A glitch-free           An on-chip clock        OCC test: shift
                 multiplexer between     controller gives        and capture at
                 ``clk`` and             exactly two ``clk``     several clock
                 ``scan_clk`` switched   pulses per capture      phases, two core
                 by ``scan_en`` gives a  after ``scan_en``       pulses each time
                 number of capture       falls, and
                 pulses that depends on  ``scan_clk`` during
                 the clock phase,        shift.
                 possibly none.
DR-6   serious   The clock               The controller's        OCC test: core
                 multiplexer's enable    flip-flops reset        clock running
                 flip-flops power up     asynchronously from     after ``rst_n``
                 stuck and stop the      ``rst_n`` and stay off  from an all-ones
                 core clock, and         the chains. The TAP     and a random
                 neither ``rst_n`` nor   clock select is a       start. resets:
                 ``scan_clk`` (low on    plain multiplexer on    power-up from a
                 the board) can clear    the static              random state
                 them.                   ``test_mode``.
DR-7   serious   BIST started from the   Starting BIST is a      bist: BIST in
                 TAP during traffic      barrier. The data path  mid-traffic, no
                 takes every macro, so   is drained first, and   test data on
                 rows are lost and a     its slot state is       egress, traffic
                 draining chunk carries  cleared when BIST       correct after it.
                 March patterns.         ends.                   bist_fault: a
                                                                 failing macro
                                                                 reported with its
                                                                 index and address
DR-8   minor     A row whose variable    The row is dropped and  varlen: oversized
                 column is longer than   counted, and every      row, count in the
                 a heap region has no    acknowledgment reports  next
                 acknowledgment to       and clears the count.   acknowledgment
                 report its error.
DR-9   serious   S2 and S3 in the        New floorplan. The top  flow: global route
                 southeast quadrant      region is a band        of the top with no
                 were fed through 12 um  across the south arm,   overflow, channel
                 channels of at most     S2 and S3 sit below it  widths held by the
                 770 horizontal tracks,  mirrored with their     floorplan check
                 shared with the egress  pins facing it, S1
                 bus, by 809 wires or    sits above it, and S0
                 more, and the           is reached over S1 on
                 quadrant's height left  M7. Q includes the
                 5 um for all channels.  channels.
DR-10  serious   About 3,000 macro       Macro clock pins are    flow:
                 input pins per slice    hung on the register    hold-repaired
                 need 50 ps of hold      tree after clock tree   placement of the
                 against a 28 ps         synthesis and clocked   slice, hold cells
                 fastest launch, so      about 50 ps early. The  counted and
                 3,000 to 8,900 hold     outline is sized from   utilization
                 cells, which breaks     a placed and            measured
                 the cell estimate and   hold-repaired trial.
                 the 53% outline.
DR-11  serious   The slices' macros      The shares become 0.5%  flow: early IR run
                 draw about 2.9 W/mm2.   in the slice and 1.9%   of the top grid at
                 Scaled from the kit's   in the top, and the     that density, then
                 reference mesh, the     top grid is sized in    static IR at both
                 top grid alone drops    an early grid run at    levels with the
                 2.4% against a 1.8%     the slices' power       workload run's
                 share.                  density.                activity
R2-1   serious   The 32nd row of a       A seal takes effect     varlen: 32nd row
                 chunk seals it before   only after the row's    whose heap beats
                 that row's heap beats   last heap word has      follow after a
                 arrive, so the chunk    been written, and       50-cycle pause
                 drains with stale       drain never starts on
                 bytes where the late    the slot before that.
                 heap bytes belong.
R2-2   serious   A scanned BIST request  The request flip-flop   resets: power-up
                 flip-flop in the TCK    resets asynchronously   with ``tck``
                 domain is cleared only  from ``trst_n`` and     stopped, ingress
                 by a ``tck`` edge.      stays off the scan      working without
                 With ``tck`` stopped    chains.                 any ``tck`` edge
                 at power-up ``trst_n``
                 cannot clear it, and
                 BIST may start on its
                 own.
R2-3   serious   A partial chunk         Drain forces every      bist: a five-row
                 carries whatever the    value and null flag at  chunk after BIST
                 macros hold in the      or beyond the row       and after a fuller
                 positions at or above   count to 0.             chunk of the same
                 its row count, which                            destination,
                 can be rows of an                               positions 5 to 31
                 earlier chunk or BIST                           checked to be 0
                 patterns.
DR-12  serious   The best figures add    Top grid strengthened   sign-off ir at
                 to 2.86% at the         with M5 to M7 straps    both levels with
                 workload's power (top   over the crossbar and   both workloads on
                 2.26% routed, slice     link registers, slice   routed databases
                 0.60% on an unrouted    straps over the macros  (slice: slice-
                 copy of its grid),      kept clear of their     signoff-7; top:
                 3.6% at 1.25 times      pin edges and judged    top-signoff-2)
                 that power against 3%.  in a full route, both
                 The top passes with     levels checked with
                 the BIST run, so its    the workload and the
                 worst spot is its own   BIST run.
                 logic.
DR-13  serious   The common delay stage  Stage built from the    make flat-timing
                 covers top-to-top       slice tree's buffer     on the final
                 paths only. Each link   types and layers and    netlists (run
                 and drain wire between  checked at SS and FF    flat-timing-1),
                 a slice and the top     together, slice         make hold-buffers-
                 keeps about 400 ps of   insertion kept short,   slice and hold-
                 uncommon clock path on  interface hold cells    buffers-top
                 each side, so at FF it  counted on their own
                 needs about 50 ps of    and judged by flat
                 hold.                   timing across both
                                         levels at FF.
DR-14  serious   With ``s_axis_tready``  The AND gate with the   reset-ports-gate:
                 and ``m_axis_tvalid``   ``rst_n`` port stays.   synthesized top
                 taken straight from     Its path to both ports  with the routed
                 flip-flops, both ports  has a                   slice, eight
                 open at power-up,       ``set_max_delay`` of    random starts and
                 because the reset       one core period with    all ones, both
                 synchronizer starts at  its reason, and the     ports 0 from time
                 random. With ``rst_n``  integration notes       0.
                 low the DMA could take  state that both fall    reset-ports-gate-bad:
                 a random one-beat       asynchronously and      fails with the
                 packet.                 rise synchronously.     gate removed
DR-15  serious   The locked goal holds   The figure counts from  latency: 12 cycles
                 the seal to first       the seal as the         from the seal, 17
                 egress beat to 16       specification defines   from the accept
                 cycles, but the bench   it, 5 cycles after the
                 counted from the        accept of the
                 accept of the sealing   completing beat, and
                 row (17 cycles, 5 of    the bench fails above
                 them before the seal)   16. The count from the
                 and its own check       accept is reported
                 allowed 26.             beside it under its
                                         own name.
DR-16  serious   The recorded stage      The slice's ECO fixes   make signoff from
                 times in series (slice  go into its base flow   a clean checkout,
                 route 2 h 9 min, top    so that it is routed    each stage's time
                 route 70 min, top       once, the first-pass    in its stage table
                 sign-off 75 min, slice  pin-access markers are  (not yet run
                 ECO route about 2 h)    cut at their cause,     whole); slice
                 pass six hours before   and each stage's time   route 39 min in
                 synthesis, placement    is recorded.            slice-drt-4, top
                 and clock trees.                                route 41 min in
                                                                 top-drt-3
=====  ========  ======================  ======================  ==================

DR-9 and DR-11 rest on estimates of area and power that the first placed trial
replaces.


Interface changes after RTL freeze
==================================

The top's RTL changed after the freeze only where a report, a finding or a
failing test asked for it, and the slice did not change. Besides DR-14 and
DR-15 in the table above, these are the changes. ``make sim`` passes every run
with them.

==========================  ==============================  ====================
Change                      Reason                          Covered by
==========================  ==============================  ====================
The ingress head and skid   Setup -38.8 ps at the ingress   check-gate-enables
clock gates open whenever   gate enables from               on the synthesized
their register could take   ``s_axis_tvalid`` in run        top, and
a beat, with the valid bit  top-signoff-1. The gate clock   check-gate-enables-bad
in an ungated flip-flop.    arrives early, and the port is  with the earlier
The egress output register  170 um away. The egress gates   ingress. workload:
holds through its data      took ``m_axis_tready`` in the   1,000 rows per 1,000
input while                 same way.                       cycles. backpressure
``m_axis_tready`` is low.
BIST_START is updated on    IEEE 1149.1 updates a data      bist_handshake: no
the falling ``tck`` edge    register on that edge. The      run with ``tck``
in Update-DR.               request was set on the rising   held high in
                            edge that leaves Update-DR.     Update-DR, a run
                                                            with ``tck`` held
                                                            low after its
                                                            falling edge
``m_axis_tdata`` and the    The directed run read           directed. Its
other egress outputs but    ``m_axis_tdata`` in test mode   test-mode section
``m_axis_tvalid`` are       with the core in reset and      reads the merge
undefined in reset and in   failed on the final netlist in  buffer's scan
test mode. The directed     run top-signoff-1, where the    bypass at a transfer
run reads only              egress register shifts scan     with
``s_axis_tready`` and       data.                           ``m_axis_tvalid``
``m_axis_tvalid`` there,                                    high
in every cycle.
==========================  ==============================  ====================
