=========================
Hitchhiker-XCHG interface
=========================

``xchg_top`` has three functional interfaces: AXI4-Stream ingress from the query
parser on its west edge, AXI4-Stream egress to the transmit DMA on the notch
edge, and an IEEE 1149.1 TAP on its south edge. It also takes the core clock and
reset, the TAP clock and reset, and the scan ports. Inside, each of the four
``xchg_slice`` instances talks to the top over a row link, a drain link, the
configuration signals and the BIST signals.

The formats of row beats, configuration packets, acknowledgments and chunk
packets are given in *Hitchhiker-XCHG specification*, section Formats. Ports
are sampled on the rising edge of their clock unless the table says otherwise.
A reset value of "undefined" means that the port carries no meaning until its
qualifier (a valid or a fail bit) is set, and a testbench must not check it.


Top-level ports
===============

=================  ===  =====  ========  =========  ========================================
Port               Dir  Width  Clock     In reset   Meaning
=================  ===  =====  ========  =========  ========================================
``clk``            in   1                           core clock, 943 ps
``rst_n``          in   1      async                core reset, active low
``s_axis_tdata``   in   256    clk                  ingress beat, byte i at bits 8i+7 to 8i
``s_axis_tvalid``  in   1      clk                  beat offered
``s_axis_tready``  out  1      clk       0          beat accepted, driven from a register
``s_axis_tlast``   in   1      clk                  ignored, kept for AXI4-Stream compliance
``s_axis_tuser``   in   1      clk                  on the first beat of a packet, 1 for a
                                                    configuration packet
``m_axis_tdata``   out  256    clk       undefined  egress beat, driven from a register
``m_axis_tvalid``  out  1      clk       0          beat offered, driven from a register
``m_axis_tready``  in   1      clk                  beat accepted by the DMA
``m_axis_tlast``   out  1      clk       undefined  last beat of a packet
``m_axis_tkeep``   out  32     clk       undefined  byte enables, all ones except on the
                                                    last heap beat
``m_axis_tdest``   out  5      clk       undefined  destination of the chunk, 0 on an
                                                    acknowledgment
``m_axis_tuser``   out  1      clk       undefined  1 on an acknowledgment
``tck``            in   1                           TAP clock, 40 ns, asynchronous to
                                                    ``clk``
``trst_n``         in   1      async                TAP reset, active low
``tap_tms``        in   1      tck                  test mode select
``tap_tdi``        in   1      tck                  test data in
``tap_tdo``        out  1      tck fall  undefined  test data out
``tap_tdo_en``     out  1      tck fall  0          ``tap_tdo`` is driven (Shift-IR and
                                                    Shift-DR)
``scan_clk``       in   1                           scan shift clock, 10 ns
``test_mode``      in   1      static               1 for scan shift and capture, 0 in
                                                    functional use and BIST
``scan_en``        in   1      scan_clk             1 to shift
``scan_in``        in   48     scan_clk             chain inputs
``scan_out``       out  48     scan_clk  0 in RTL   chain outputs, driven after stitching
=================  ===  =====  ========  =========  ========================================

"In reset" gives the value while the core (for ``clk`` ports) or the TAP (for
``tck`` ports) is in reset.

``s_axis_tready`` and ``m_axis_tvalid`` leave their registers through an AND gate
with the ``rst_n`` port, so they are 0 whenever ``rst_n`` is low, in every mode
and from power-up on, whatever state the flip-flops start in. ``m_axis_tdata``,
``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tdest`` and ``m_axis_tuser`` carry
meaning only while ``m_axis_tvalid`` is 1. Their value in reset is undefined, and
in test mode they follow the scan chains through the egress register, so a
testbench reads them only with ``m_axis_tvalid`` at 1.


Ingress
=======

A beat moves when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1 at a rising
edge of ``clk``. The source must keep to AXI4-Stream, holding a beat stable
until it is accepted. A packet begins on a beat when no heap beats of an earlier
row are owed, and ``s_axis_tuser`` on that beat alone decides the kind of
packet. A beat with ``s_axis_tuser`` = 1 while heap beats are owed is a heap
beat.

``s_axis_tready`` is low while the core is in reset, during a configuration or
BIST barrier, and whenever a beat cannot be passed on because a slice has no
credit. Ingress is in order, so a row that waits for its slice holds back every
row behind it, whatever their destinations.

Rows that fail the length checks are dropped at the top with their heap beats
and counted, and they never reach a slice. A dropped row seals nothing and opens
nothing.


Egress
======

A beat moves when ``m_axis_tvalid`` and ``m_axis_tready`` are both 1 at a rising
edge of ``clk``. Once ``m_axis_tvalid`` is 1 it stays 1, with every other egress
output unchanged, until the beat is taken, unless a core reset cuts it. The
egress register has a skid, so any pattern of ``m_axis_tready`` is allowed and
no beat is lost.

Packets never interleave. Chunks of one destination leave in sequence order, and
the order between destinations is free. An acknowledgment leaves after every
chunk that holds rows accepted before its configuration packet, and before every
chunk that holds rows accepted after it.


Slice ports
===========

Every slice port is synchronous to ``clk``. The top drives ``row_*`` from its
link register for the slice, and the slice drives ``drain_*`` from its output
register.

===================  ===  =====  =========  ================================================
Port                 Dir  Width  In reset   Meaning
===================  ===  =====  =========  ================================================
``clk``              in   1                 core clock from the top's clock controller
``rst_n``            in   1                 synchronous reset, active low, already
                                            synchronized by the top
``row_valid``        in   1                 a beat is present
``row_heap``         in   1                 0 for a row beat, 1 for a heap beat
``row_dest``         in   3                 local destination, on row beats
``row_null``         in   8                 null flags, on row beats
``row_len``          in   9                 variable length 0 to 256 on row beats, 0 without
                                            a variable column
``row_last``         in   1                 last beat of the row (a row beat without heap
                                            beats, or the final heap beat)
``row_data``         in   256               row beat with lane c at bits 32c+31 to 32c, or
                                            heap beat with its raw 32 bytes
``row_credit``       out  1      0          one-cycle pulse for each input FIFO entry freed
``drain_valid``      out  1      0          a drain beat is present
``drain_data``       out  256    undefined  drain beat, in chunk packet format
``drain_last``       out  1      undefined  last beat of a chunk
``drain_bytes``      out  6      undefined  on the last beat, valid bytes 1 to 32 (32 when
                                            the chunk has no heap bytes or a full last heap
                                            word)
``drain_credit``     in   1                 one-cycle pulse for each merge-buffer entry
                                            freed in this slice's region
``cfg_width``        in   16                width code of column c at bits 2c+1 to 2c (the
                                            variable column shows 2)
``cfg_var_en``       in   1                 the schema has a variable column
``cfg_var_col``      in   3                 index of the variable column
``cfg_row_limit``    in   6                 row limit, 1 to 32
``cfg_heap_limit``   in   9                 heap limit, 1 to 256
``cfg_flush``        in   1                 one-cycle pulse, seal every non-empty
                                            destination
``cfg_idle``         out  1      1          the slice is empty (see below)
``bist_start``       in   1                 one-cycle pulse, start the slice's BIST engine
``bist_done``        out  1      1          level, 0 from a start until the engine has
                                            finished
``bist_fail``        out  1      0          a miscompare since the last start
``bist_fail_macro``  out  5      undefined  index of the first failing macro, valid while
                                            ``bist_fail`` is 1
``bist_fail_addr``   out  8      undefined  its address, valid while ``bist_fail`` is 1
``test_mode``        in   1                 as at the top
``scan_en``          in   1                 as at the top
``scan_in``          in   10                chain inputs, top ``scan_in`` bits 10k+9 to 10k
                                            for slice k
``scan_out``         out  10     0 in RTL   chain outputs, driven after stitching
===================  ===  =====  =========  ================================================

The slice has no parameter to override. While the top is in reset it holds
``row_valid``, ``drain_credit``, ``cfg_flush`` and ``bist_start`` at 0.

Row link
--------

A beat moves in every cycle in which ``row_valid`` is 1. The slice has an input
FIFO of 8 entries (``ROW_FIFO_DEPTH``). The top's credit counter for the slice
starts at 8 after reset, drops by one for every beat sent, rises by one for
every ``row_credit`` pulse, and the top never sends a beat without a credit.

The beats of one row reach the slice in order with no beat of another row
between them. Idle cycles may come between them, for example while the source
pauses before the heap beats. ``row_dest``, ``row_null`` and ``row_len`` are
valid on row beats only. The lane of the variable column is 0 on
``row_data``, because the slice writes the heap offset there itself.

Drain link
----------

A beat moves in every cycle in which ``drain_valid`` is 1, and the top takes
every beat in the cycle it is offered into a staging buffer of 8 beats per
slice. The merge writes at most one beat per cycle for all four slices, so the
credit counts staging entries, not merge-buffer space. The slice's drain credit
counter starts at 8 after reset, drops by one for every beat sent, rises by one
for every ``drain_credit`` pulse, and the slice never sends a beat without a
credit. The top pulses ``drain_credit`` when it moves a staged beat into the
merge buffer, which it does only while that slice's 128-beat region has room.
A credit takes 8 cycles to come back to the drain engine, so 8 credits let a
slice send one beat per cycle. The beats of one chunk are sent in order and
chunks never interleave. ``drain_bytes`` is read on the last beat only.

Configuration signals
---------------------

``cfg_width``, ``cfg_var_en``, ``cfg_var_col``, ``cfg_row_limit`` and
``cfg_heap_limit`` change only during a barrier, while every slice is idle.
``cfg_flush`` is a one-cycle pulse. The slice first fills every row beat that it
has already received and then seals every filling slot that holds a row, with
cause 2.

``cfg_idle`` is 1 when the input FIFO is empty, no row is in progress, every slot
is empty, the drain engine is idle with an empty output register, and no flush
is pending. It is 0 from the cycle after the slice registers ``cfg_flush``. The
top samples it no earlier than 4 cycles after its ``cfg_flush`` pulse.

BIST signals
------------

``bist_start`` comes only while the slice is idle. ``bist_done`` falls after the
start and rises when the engine has finished. When the run ends the slice clears
its slot state, leaving every slot empty and every count 0, so that no chunk can
carry test data. Sequence numbers are kept.


Shared resources and order
==========================

Where requests meet on one resource, the outcome is as follows.

Both slots of a destination sealed
  The row waits at the head of the slice's input FIFO until one slot has
  drained, and the rows behind it in that slice wait too. Credits stop, and
  ingress stalls once the next beat has no credit. Nothing is dropped.

A row that does not fit in the heap region of its filling slot
  The filling slot is sealed with cause 1 first, and the row starts a new chunk
  in the other slot, waiting for it as above.

Heap macro, fill and drain in the same cycle
  Fill wins and drain waits. Drain resumes in the first cycle in which fill
  leaves the macro free.

Lane and null macros, fill and drain
  No conflict. Fill uses only the write ports and drain only the read ports,
  and a destination's filling and sealed slots are in different lane macros.

Ping-pong buffer, read and write in one cycle
  The read and the write go to opposite banks. A beat whose address falls in
  the bank being read waits a cycle. When several slices have beats waiting,
  which one is written first is free, and the beats of one slice are written
  in order. Packets are read in the order in which their first beats were
  written, and a packet may be read before its last beat is written.

Several seals in one slice
  Slots drain in seal order, one chunk at a time.

A configuration packet after rows
  The configuration barrier of *Hitchhiker-XCHG specification*, section
  Barriers. Earlier rows finish under the old configuration, flushed chunks
  have cause 2, and the acknowledgment follows them.

A BIST request during traffic
  The BIST barrier. Ingress stops at the next packet boundary, every non-empty
  destination is flushed with cause 2 and drained, BIST runs, slot state is
  cleared, and ingress opens again. Nothing appears on egress for BIST.

A configuration packet during a BIST barrier or run
  The packet waits with ``s_axis_tready`` low and gets its own barrier after
  BIST ends.

A BIST request during a configuration barrier
  The configuration barrier completes with its acknowledgment, then the BIST
  barrier starts. A request and a packet that arrive together are served one
  after the other in either order.

A BIST request while a run is in progress
  It either merges with the run in progress or starts one more run after it.
  A test program waits for done before it starts BIST again.

A row with a length error
  The row and its ceil(L/32) following beats are taken and dropped, and the
  dropped-row count rises by one, saturating at FFFF. Nothing else changes.


Resets
======

The core reset ``rst_n`` and the TAP reset ``trst_n`` are independent, and
either can be asserted alone. No port accepts a transfer while the logic behind
it is in reset.

==============  =================================  =================================
Effect          ``rst_n`` alone                    ``trst_n`` alone
==============  =================================  =================================
clears          all core state, with the           the TAP controller (to
                configuration at its defaults,     Test-Logic-Reset), the
                slots, counts, sequence numbers,   instruction register (IDCODE) and
                FIFOs, the merge buffer, the       the BIST request flip-flop
                dropped-row count and the BIST
                status (done reads 0)
keeps           the TAP state and a pending BIST   all traffic and core state, and a
                request                            BIST run in progress, which
                                                   completes with its status
                                                   readable
ports in reset  ``s_axis_tready`` = 0 and          ``tap_tdo_en`` = 0, nothing
                ``m_axis_tvalid`` = 0              shifts
minimum length  16 ``clk`` cycles with ``clk``     2 ``tck`` periods, with ``tck``
                running                            running or stopped. ``trst_n``
                                                   rises while ``tck`` is stopped
                                                   or ``tap_tms`` is 1
==============  =================================  =================================

Core reset
----------

``rst_n`` is an asynchronous input. The OCC's flip-flops reset asynchronously
from it. Every other core register resets synchronously from the output of a
three-stage synchronizer, and each slice registers that reset once more, so
the assertion also takes the three synchronizer stages. ``s_axis_tready`` and
``m_axis_tvalid`` do not wait for them. Both fall asynchronously with ``rst_n``,
within one ``clk`` period including the port's outside budget, and both rise
synchronously, at a rising edge of ``clk`` once the synchronized reset has been
released. A transfer at the edge where ``rst_n`` falls may or may not take
place, and its beat is cleared with everything else. A packet cut short on
egress ends without ``m_axis_tlast``, and the DMA must discard it.

The minimum length covers what the reset must pass through. The clock
controller's asynchronous reset restores the core clock, three synchronizer
stages and the slice's own stage carry the reset to every register, and one more
edge applies it, about 5 cycles once the clock runs. Sixteen cycles give more
than three times that as margin. The credit counters and FIFOs at both ends of
each link are cleared in the same reset, so no credit pulse survives it.

After release, ``s_axis_tready`` rises at the fourth rising edge of ``clk``
after ``rst_n`` rises, or the fifth when the synchronizer's first stage resolves
late. A beat offered from the first cycle after ``rst_n``
rises is accepted once ``s_axis_tready`` is 1 and is processed under the default
configuration. The slices leave reset one cycle after the top. The ingress
pipeline in front of the links is several cycles deep, so no row beat reaches a
slice that is still in reset.

A BIST request whose run has not ended when ``rst_n`` is asserted, still
crossing, in its barrier or running, is served after the reset, so BIST runs
once more. A run that has ended is not repeated, with ``tck`` running or
stopped, and done reads 0 after the reset.

TAP reset
---------

``trst_n`` resets the TAP controller, the instruction register and the BIST
request flip-flop asynchronously, so it works with ``tck`` stopped. This matters
at power-up, where a request flip-flop that needed a ``tck`` edge to clear could
start BIST. The minimum of 2 ``tck`` periods also flushes the two-stage
synchronizer that brings the BIST acknowledgment into the TCK domain when
``tck`` runs, so the request handshake restarts from a settled state. The TAP
can also be reset by holding ``tap_tms`` high for five ``tck`` edges. The first
``tck`` edge after ``trst_n`` rises is taken normally from Test-Logic-Reset.

Slice reset
-----------

The slice's ``rst_n`` comes from the top's synchronizer and is as long as the
core reset. While it is low, ``row_credit`` and ``drain_valid`` are 0. After it,
both credit counters hold their full counts (Row link, Drain link).


Scan ports
==========

``test_mode`` is static, 1 for scan shift and capture and 0 for functional use
and BIST. In functional use ``scan_en`` is 0 and ``scan_clk`` may be held low. In
test mode ``scan_en`` = 1 shifts every chain on ``scan_clk``. When ``scan_en``
falls the clock controller gives exactly two ``clk`` pulses, launch and capture,
and then none until ``scan_en`` rises again. ``scan_en`` changes only while
``scan_clk`` is low. Chain 10k+j runs through chain j of slice k and then through
top flip-flops, and chains 40 to 47 run through the top alone. ``scan_out`` is tied low in RTL and driven by the chains after
stitching.


TAP
===

This section is the TAP description for the NIC test team. The TAP is an IEEE
1149.1 controller with the 16 standard states, reset asynchronously by
``trst_n``. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of
``tck``, and ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge.
``tap_tdo_en`` is 1 in Shift-IR and Shift-DR. Registers shift least significant
bit first. The TAP is used with ``test_mode`` = 0, because in test mode its data
registers are clocked by ``scan_clk``.

Instructions
------------

The instruction register has 4 bits and captures 0001. It holds IDCODE after
Test-Logic-Reset.

=========================  ===========  ======  ====================================
Code                       Instruction  Length  Data register
=========================  ===========  ======  ====================================
0001                       IDCODE       32      captures 1C4A6001
1000                       BIST_START   1       bit 0 = 1 requests BIST on the
                                                falling ``tck`` edge in
                                                Update-DR, the captured value
                                                is undefined
1001                       BIST_STATUS  73      captures the BIST status, read only
1111 and every other code  BYPASS       1       captures 0
=========================  ===========  ======  ====================================

===========  =====  ====================
IDCODE bits  Value  Field
===========  =====  ====================
31 to 28     1      version
27 to 12     C4A6   part number
11 to 1      000    manufacturer
0            1      fixed by IEEE 1149.1
===========  =====  ====================

BIST status
-----------

===================  ===============================================================
Bits                 Content
===================  ===============================================================
0                    done, every engine has finished since the last start (0 before
                     any BIST)
1                    pass, done and no engine failed
2                    busy, a BIST barrier or run is in progress
3 + 14e              fail of engine e (0 to 4)
4 + 14e to 8 + 14e   first failing macro of engine e
9 + 14e to 16 + 14e  its address
===================  ===============================================================

Engines 0 to 3 are the slices and engine 4 is the top, so engine e occupies bits
3 + 14e to 16 + 14e and the register ends at bit 72. The status crosses from
``clk`` to ``tck`` as held data qualified by the synchronized done bit. Pass and
the engine fields are valid only when done is 1, and a failing macro and its
address only when that engine's fail bit is 1.

=======================  ================  ==================================
Slice macro              Index             Instance
=======================  ================  ==================================
lane l (0 to 7), slot s  2l + s (0 to 15)  ``u_lane_mem_<l>_<s>``
null flags               16                ``u_null_mem``
heap, slot 0 and 1       17, 18            ``u_heap_mem_0``, ``u_heap_mem_1``
=======================  ================  ==================================

The top's macro in bank b and half h (h = 0 for the low 128 bits) has index
2b + h and is ``u_pp_mem_<2b+h>``. Addresses run to 127 in a slice and to 255 in
the top. For example, a stuck bit in lane 3, slot 1 of slice 2 shows as engine
2 failing with macro 7 at the failing address, and pass is 0.

Running BIST
------------

#. Reset the TAP with ``trst_n`` or five ``tck`` edges with ``tap_tms`` high.
#. Load BIST_START (1000), shift in a 1 and pass Update-DR. The block holds
   ingress, drains every chunk already received and starts the engines.
#. Load BIST_STATUS (1001) and read the 73 bits until done is 1. A run lasts a
   few microseconds after the drain (*Hitchhiker-XCHG specification*, section
   Memory BIST), about the time of one or two reads of the register.
#. Pass = 1 means that every macro passed. Otherwise the engine fields name the
   first failing macro and address of each failing engine.

The request is the update stage of BIST_START. Like any IEEE 1149.1 data
register it is updated on the falling edge of ``tck`` in Update-DR, so BIST
starts even if ``tck`` stops after that edge. The request crosses from ``tck``
to ``clk`` by a four-phase handshake, and the clock side starts BIST once per
request. A ``trst_n`` in the middle of a run does not stop it.

Deviations from IEEE 1149.1
---------------------------

* There is no boundary-scan register at block level, and EXTEST and
  SAMPLE/PRELOAD are not implemented. Their codes select BYPASS.
* In test mode the data registers are clocked by ``scan_clk`` instead of
  ``tck``.
* ``tap_tdo`` is never high impedance. ``tap_tdo_en`` marks the cycles in
  which it is driven, for the chip's pad or TAP linking logic.
