=============================
Hitchhiker-XCHG specification
=============================

Hitchhiker-XCHG is the exchange sender of the analytics SmartNIC. It takes rows
from the query parser on a 256-bit AXI4-Stream, hashes the key columns of each
row to one of 32 destinations, stores the rows of every destination column by
column in SRAM, and sends each chunk of up to 32 rows to the transmit DMA as one
packet of column sections. It is built in ASAP7 for 1.06 GHz as a top level
(``xchg_top``) and one hardened slice partition (``xchg_slice``) that is placed
four times as ``u_slice0`` to ``u_slice3``. Slice k owns destinations 8k to
8k+7.

The ports, their transfer rules, the resets and the TAP are described in
*Hitchhiker-XCHG interface*. This document gives the formats, the behaviour
behind the ports, and the budgets that the implementation is held to.


How a row travels
=================

A row arrives as one 32-byte beat and, when the schema has a variable-length
column, the beats that carry that column's bytes. The top decodes the beat,
hashes it, spreads its columns onto eight 32-bit lanes and hands it to the slice
that owns its destination. The slice appends the row to the destination's open
chunk. When the chunk is full, all of its columns seal together, the slice
drains them one column after another, and the top merges the four drain streams
onto egress.

=====  =========  =====  ============================================================
Stage  Unit       Level  Work
=====  =========  =====  ============================================================
1      ingress    top    register slice at the west edge, beat kind (row, heap,
                         configuration), configuration decode, row error checks
2, 3   hash       top    CRC-32 over the 28 fixed bytes with every non-key byte
                         forced to zero, then the destination map
3, 4   crossbar   top    byte crossbar from the 28 row bytes to eight zero-extended
                         32-bit lanes
5      link       top    one register copy of the lane bus per slice at the edge of
                         the top region, one credit counter per slice
6      input      slice  port registers and an input FIFO of 8 entries
7      fill       slice  row count, slot state and 16-bit running heap offset of the
                         destination, read and written in one cycle with a bypass for
                         back-to-back rows
8      write      slice  lane rotation, lane and null macro writes, heap
                         read-merge-write
later  seal,      slice  seal on the row limit, a full heap region or a flush, then
       drain             one beat per cycle at most from header to heap
later  merge,     top    ping-pong buffer with one circular region per slice, output
       egress            register with skid at the notch edge, acknowledgment
                         injection
=====  =========  =====  ============================================================

As an example, take the default schema after reset and a row whose key column 0
holds 42 (bytes 0 to 3 are 2A 00 00 00) with any values in the other columns.
The hash sees 2A 00 00 00 followed by 24 zero bytes, whose CRC-32 is B80BC69B.
Its low five bits are 27, the default map sends entry 27 to destination 27, and
the row goes to slice 3 as its local destination 3.


Formats
=======

Row beat
--------

A packet begins on a beat when no heap beats of an earlier row are owed. On
that first beat ``s_axis_tuser`` tells a configuration packet (1) from a row
(0). ``s_axis_tlast`` is ignored, because the row header gives the length.

=======  ===============================================================
Bytes    Content
=======  ===============================================================
0 to 27  fixed-width columns at the offsets of the schema, little-endian
28       null flags, bit c set when column c is null
29, 30   length L of the variable column, 16-bit little-endian
31       reserved, ignored
=======  ===============================================================

When the schema has a variable column, ceil(L/32) heap beats follow the row
beat. Heap byte k of the row is byte k mod 32 of heap beat k/32, and the bytes
beyond L in the last heap beat are ignored. ``s_axis_tuser`` is ignored on heap
beats. A row with a variable column and L = 0 is valid and has no heap beats.
A null flag does not change a value, which is stored as received.

A row is dropped with all of its ceil(L/32) following beats when the schema has
a variable column and L is above 256, or when the schema has no variable column
and L is not 0. Each dropped row adds one to a 16-bit dropped-row count that
saturates at FFFF and is reported in the next acknowledgment.

Schema
------

The schema describes eight columns. A column is present when its width code is
not 0 or its variable flag is set. At most one column is variable. The variable
column has no fixed bytes, its offset is ignored, and its width is forced to
code 2 because its lane carries 16-bit heap offsets.

=============  ====================================================
Field          Meaning
=============  ====================================================
width code     0 absent, 1 for 1 byte, 2 for 2 bytes, 3 for 4 bytes
offset         byte offset 0 to 27 of the column in the row beat
key flag       the column is hashed
variable flag  the column is the variable-length column
=============  ====================================================

After ``rst_n`` columns 0 to 6 are 4-byte columns at offsets 0, 4, and so on to
24, column 7 is absent, column 0 is the only key, and there is no variable
column. The map sends entry i to destination i. The row limit is 32 and the heap
limit is 256.

Hash and crossbar
-----------------

The hash is the standard CRC-32 of IEEE 802.3 (reflected, initial value
FFFFFFFF, final XOR FFFFFFFF, the same as Python's ``zlib.crc32``) over bytes 0
to 27 of the row beat in order. Every byte outside the range [offset, offset +
width) of a key column is replaced by 00 first, so an absent column adds no key
bytes. The destination is entry crc[4:0] of the 32-entry map. Bits 4 and 3 of
the destination select the slice and bits 2 to 0 are the local destination.

Lane c carries bytes offset to offset + width − 1 of column c, little-endian and
zero-extended to 32 bits. It is zero when column c is absent or variable.

Configuration packets
---------------------

A configuration packet is a single beat with ``s_axis_tuser`` set. Byte 0 is the
opcode and byte 1 a tag that the acknowledgment returns. Bytes and bits that
the table does not name are ignored.

======  =========  ================================================================
Opcode  Name       Payload
======  =========  ================================================================
01      SCHEMA     for column c, byte 4+2c holds the offset in bits 4 to 0 and byte
                   5+2c holds the flags (bits 1 to 0 width code, bit 4 key, bit 5
                   variable)
02      MAP        bytes 4 to 23 form a 160-bit little-endian field, entry i is
                   bits 5i+4 to 5i
03      THRESHOLD  byte 4 is the row limit (1 to 32), bytes 6 and 7 the heap limit
                   (1 to 256, 16-bit little-endian)
04      FLUSH      none
======  =========  ================================================================

======  ============================================================================
Status  Meaning
======  ============================================================================
0       accepted and applied
1       unknown opcode
2       the schema keys its variable column, which the hash cannot cover (DR-4)
3       invalid, with more than one variable column, a present fixed column with
        offset + width above 28, a threshold out of range, or no present column
======  ============================================================================

A packet with a status other than 0 changes nothing. A schema that qualifies for
both status 2 and status 3 may report either.

Acknowledgment
--------------

Every configuration packet is answered by one egress beat with
``m_axis_tuser`` = 1, ``m_axis_tlast`` = 1, ``m_axis_tdest`` = 0 and
``m_axis_tkeep`` all ones.

=======  ===========================================================
Bytes    Content
=======  ===========================================================
0        opcode
1        tag
2        status
3        0
4, 5     dropped-row count, 16-bit little-endian, saturating at FFFF
6 to 31  0
=======  ===========================================================

The count covers every row dropped since the previous acknowledgment, which
includes the rows dropped before this packet. It is cleared when the
acknowledgment is sent.

Chunk packet
------------

A chunk leaves as one AXI4-Stream packet with ``m_axis_tdest`` set to its
destination and ``m_axis_tuser`` = 0. Beat 0 is the header and beat 1 holds the
null bitmaps.

============  ======================================================================
Header bytes  Content
============  ======================================================================
0             destination, 0 to 31
1             0
2, 3          chunk sequence number, little-endian
4             row count, 1 to 32
5             seal cause (0 row limit, 1 heap, 2 flush)
6, 7          heap byte count, little-endian
8 to 15       width in bytes of columns 0 to 7 (0, 1, 2 or 4, the variable column
              shows 2)
16            variable column, bit 7 present and bits 2 to 0 its index
17 to 31      0
============  ======================================================================

Bytes 4c to 4c+3 of the bitmap beat hold the null bitmap of column c, with bit r
set when row r is null. Then every present column follows in the order 0 to 7,
the variable column included as its array of 2-byte heap offsets. A column of w
bytes takes w beats, and the value of row r sits at byte r·w of its section,
little-endian. The heap follows in ceil(heap/32) beats.

Positions at or beyond the row count are 0 in every bitmap and every column
section, and the bitmaps of absent columns are 0. Heap bytes at or beyond the
heap count are 0. The last heap beat has the low (heap mod 32) bytes set in
``m_axis_tkeep``, or all 32 when the count is a multiple of 32. Every other beat
has ``m_axis_tkeep`` all ones. ``m_axis_tlast`` is set on the final beat of the
packet, which is the last column beat when there are no heap bytes.

For the default schema a full chunk is 2 + 28 = 30 beats. A schema of four
4-byte columns and a variable column gives, for 32 rows with 200 heap bytes,
2 + 16 + 2 + 7 = 27 beats, and the last beat has ``m_axis_tkeep`` = 000000FF.

The first chunk of a destination after ``rst_n`` carries sequence number 0, and
each later chunk carries one more, modulo 65536. BIST does not change the
numbers.


Slice storage
=============

Each local destination d (0 to 7) has two chunk slots, 0 and 1. Slot s of every
destination uses lane macro s of every lane, heap macro s and the slot-s half of
the null macro, so one slot can fill while the other drains.

==================  =========  ============  =====================================
Macro (kit name)    Per slice  Ports         Holds
==================  =========  ============  =====================================
fakeregfile_128x64  16         1R1W, bit     lane l, slot s as
                               mask          ``u_lane_mem_<l>_<s>``
fakeregfile_64x64   1          1R1W, bit     null flags of both slots,
                               mask          ``u_null_mem``
fakeram7_64x256     2          one port, no  heap of slot s, ``u_heap_mem_<s>``
                               mask
==================  =========  ============  =====================================

Each destination keeps its fill slot, the state of each slot (empty, filling,
sealed), a row count of 0 to 32, a 16-bit heap byte count (the running offset)
and its sequence number. A sealed slot stays sealed while it waits in the seal
queue and while it drains.

Fill
----

A row for destination d goes to the filling slot of d, or starts a chunk in an
empty slot. When both slots are sealed, the row waits at the head of the input
FIFO, and ingress stalls through the credits. Before a row with L heap bytes
starts, the slice checks whether the filling slot's heap count + L is above 256.
If so, that slot is sealed first with cause 1 and the row starts a new chunk in
the other slot, waiting until that slot is empty if needed.

The variable column's lane value is the heap count before the row, zero-extended. The
fill stage reads the destination's count, adds L and writes it back in one
cycle, with a bypass so that back-to-back rows to one destination see the
updated count.

Diagonal lane layout
--------------------

Row r (0 to 31) of a chunk is written to all eight lane memories of its slot in
one cycle. Lane memory m receives column c = (m − r) mod 8 at address {d[2:0],
c[2:0], r[4]}, that is 16d + 2c + r[4], in the 32-bit half selected by r[3]
through the write mask. Rotating the lanes by r mod 8 spreads every column over
all eight memories, so a column drains from all of them in parallel.

Worked example: row 10 of local destination 5 (r[4] = 0, r[3] = 1, r mod 8 = 2).

=============  ==  ==  ==  ==  ==  ==  ==  ==
Lane memory m  0   1   2   3   4   5   6   7
=============  ==  ==  ==  ==  ==  ==  ==  ==
Column c       6   7   0   1   2   3   4   5
Address        92  94  80  82  84  86  88  90
=============  ==  ==  ==  ==  ==  ==  ==  ==

Every memory writes the upper half, because r[3] is 1.

To drain column 2 of the same destination, the slice reads address 84 (rows 0
to 15) and then 85 (rows 16 to 31) from all eight memories at once. In each read,
memory m returns row (m − 2) mod 8 in its lower half and that row + 8 in its
upper half, so rotating the eight words back by 2 puts rows in order. Row 10
comes from the upper half of memory 4 at address 84, where the table above put
it. Each read returns 16 values of 32 bits (64 bytes). A 4-byte column then gives
two beats per read, a 2-byte column one beat per read, and a 1-byte column one
beat per two reads.

One destination and slot take 8 columns × 2 words in every lane memory, so the
eight destinations fill the 128 words exactly.

Null flags
----------

The null macro holds the flags of row r at address {s, d[2:0], r[4:3]}, bit
r[2:0]·8 + c for column c. Row 10 of destination 5 in slot 0 therefore sets
bits 16 to 23 of word 21. Four reads build the bitmap beat of a chunk.

Heap
----

Heap macro s holds the 256-byte region of destination d in words 8d to 8d+7.
Byte k of a chunk's heap is byte k mod 32 of word k/32 of the region. The macro
has no write mask, so the slice merges each row's bytes into the partly filled
last word through a byte rotator and a one-word carry register and writes whole
words only. This costs at most one extra ingress cycle for a row with variable
data.

For example, if destination 5 in slot 1 holds 20 heap bytes and a row with
L = 30 arrives, its offset is 20. Its bytes go to bytes 20 to 31 of word 40 of
heap macro 1, merged with the 20 bytes already there, and to bytes 0 to 17 of
word 41. The heap count becomes 50.

The heap macro has one port. When fill and drain want it in the same cycle, fill
wins and drain waits. The lane and null macros take fill writes on their write
port and drain reads on their read port, so they never conflict.

Seal
----

After a row is complete, which means its last heap byte has been written, the
slice seals the chunk with cause 0 if the row count has reached the row limit,
else with cause 1 if the heap count is at or above the heap limit. A seal takes
effect only after the row's final heap word is in the macro, and drain never
starts on a slot before that. A row whose heap beats arrive late therefore
cannot leave a chunk with stale heap bytes.

On ``cfg_flush`` the slice first fills every row beat that it has received and
then seals every filling slot that holds at least one row, with cause 2. Sealed
slots enter a queue in seal order.

Drain
-----

The drain engine takes the sealed slots in queue order and sends, at most one
beat per cycle, the header, the bitmap beat, each present column and the heap
words. It forces every value and null flag of rows at or beyond the row count
to 0, and every heap byte at or beyond the heap count to 0. The slot becomes
empty after its last beat.

The slice sends a drain beat only when it holds a credit for an entry of its
staging buffer at the top. The credits and the staging depth are given in
*Hitchhiker-XCHG interface*, section Drain link.


Merge and egress
================

The four fakeram_256x128 macros (``u_pp_mem_0`` to ``u_pp_mem_3``) form two
banks of 256 words of 256 bits. Bank b holds the low 128 bits in macro 2b and
the high 128 bits in macro 2b+1. A beat address a has 9 bits, {slice[1:0],
index[6:0]}. Its bank is a[0] and its word is a[8:1]. Consecutive beats of one
region therefore alternate between the banks, which is the ping-pong.

Each slice owns one region of 128 beats, used as a circular FIFO. In each cycle
the merge reads at most one beat, the next beat of the packet at the head of the
order, and writes at most one drain beat into the other bank. Packets leave in
the order in which their first beats were written. A packet may be read before
its last beat is written. Each beat read frees an entry of its region. The
buffer holds at most 8 packets at a time, and at most 4 complete packets of one
slice. A slice's next beat waits while either limit is reached. An empty-buffer
bypass is allowed but not required.

The egress register has a skid, so a low ``m_axis_tready`` never loses a beat,
and ``m_axis_tvalid`` never drops without a transfer. Acknowledgments are
injected between packets.


Barriers
========

Configuration barrier
---------------------

Every configuration packet, whatever its opcode and status, is a barrier:

#. After accepting the packet, the top holds ``s_axis_tready`` low.
#. It waits until every earlier row beat has reached its slice.
#. It pulses ``cfg_flush`` to every slice, which seals every non-empty
   destination with cause 2.
#. It waits until every slice reports ``cfg_idle`` and the merge buffer and
   egress are empty.
#. It applies the packet if its status is 0.
#. It sends the acknowledgment and opens ingress again once egress has taken
   the acknowledgment's beat, so ``s_axis_tready`` stays 0 from the packet's
   accept until that beat has left. ``s_axis_tready`` is 1 again from the
   ``clk`` edge after the one that takes the acknowledgment's beat.

Rows received before the packet therefore finish under the old configuration,
and the acknowledgment follows all of their chunks.

BIST barrier
------------

A BIST request from the TAP holds ingress at the next packet boundary and
follows steps 2 to 4 above. Then the top pulses ``bist_start`` to the four
slices and its own engine and waits until all five report done. Each slice
clears its slot state at the end of its run (every slot empty, every count 0,
sequence numbers kept), and ingress opens again. BIST sends nothing on egress,
and no chunk carries test data. A configuration packet that arrives meanwhile
waits with ``s_axis_tready`` low.


Throughput and latency
======================

The block takes one fixed-width row of up to 28 bytes per cycle when the
destinations spread across the slices. For a 28-byte schema a chunk of 32 rows
costs 32 ingress cycles and 30 egress beats (header, bitmaps and 28 column
beats), so egress is busy 30/32 = 93.75% of the time. The 2 spare beats in 32
absorb acknowledgments and merge contention.

A slice drains at most one beat per cycle. Even if every row went to one slice,
it would need only 30/32 of that rate. The 8 entries of the slice's input FIFO
cover a credit round trip of up to 8 cycles, so a slice that receives every row
still takes one per cycle. The merge reads one beat per cycle from alternating
banks and writes into the bank that is not being read.

A row with variable data takes 1 + ceil(L/32) ingress beats and at most one
extra cycle for the heap read-merge-write.

Measured in run workload: 1,000 rows per 1,000 cycles (``FIGURE
rows_per_kcycle``), against at least 990 required. The run fails below 990.

Measured in run directed (RTL, seed 10), with every row sent to one slice, each
slice in turn: 1,000 rows per 1,000 cycles back to back, and the input's own
rate (905 to 911 rows per 1,000 cycles) with 1 to 3 idle cycles before one row
in twenty. After egress has been held for 300 to 500 cycles, egress sends the
backlog at one beat per cycle while the rows keep coming, so ingress waits for
egress until the backlog has gone: the backlog shrinks by 2 beats in 32 cycles.
The run fails where, in the first two phases, a row waits in more than 10
cycles per 1,000 rows, or where, in any phase, a row waits in more than 10
cycles per 1,000 rows in which egress moves no beat.

The same run then resets the core and gives slice 3 two runs of rows back to
back with ``m_axis_tready`` at 1, each row to a random one of its eight
destinations. The first has 4,000 rows under a schema of one 4-byte key column,
whose chunks are only 6 beats, so the slice seals a short chunk about every 32
cycles. The second has 5,000 rows under the default schema. Each run is held to
the first bound above, with waits counted from its own first row, so the
barrier between the runs is not counted. Measured at seed 10: 1,000 rows per
1,000 cycles and no wait in either run.

From the seal to the header on ``m_axis`` takes at most 16 cycles without
contention. The seal is the cycle in which the destination's chunk is sealed in
its slice, that is, the cycle in which the fill stage takes the beat that
completes the chunk and issues its seal event. That beat is the row that reaches
the row limit, or the last heap beat of a row that fills the heap region, or,
for a row that does not fit in the filling slot's heap region, that row's beat.
The
header is sent first and the merge cuts through, so the plan needs about 9.

=====================================  ======
Step from the seal (planned)           Cycles
=====================================  ======
seal queue and drain start             2
header in the slice's drain register   1
merge capture and buffer write         2
buffer read and its read register      2
order bookkeeping and egress register  2
total, against 16 allowed              9
=====================================  ======

The seal cannot be seen at the ports. Without contention, a beat spends one
cycle in each register from the ingress to the slice's input FIFO (stages 1 to
6), and the fill stage takes it 5 cycles after its accept on ``s_axis``. The
latency run therefore counts from the accept of the completing beat, takes 5
cycles off for the seal, and fails above 16 cycles from the seal. It also
reports the count from the accept.

Measured in run latency, the same in each of its five chunks (the row limit of
32 with and without gaps between rows, a row limit of 4, a full heap region, and
32 rows with heap bytes): 12 cycles from the seal to the header (``FIGURE
seal_to_egress_cycles``) and 17 from the accept of the completing beat
(``FIGURE accept_to_egress_cycles``).


Clocks, modes and resets
========================

============  ======  ==============================================================
Clock (port)  Period  Reaches
============  ======  ==============================================================
``clk``       943 ps  core logic, macros, slices
``scan_clk``  10 ns   every scan flip-flop in shift, the TCK-domain flip-flops in
                      capture
``tck``       40 ns   TAP controller and instruction register, asynchronous to
                      ``clk``
============  ======  ==============================================================

An on-chip clock controller (OCC) at the root of the core tree makes
``core_clk``, which clocks every core register of the top and the slices. In
functional mode it passes ``clk`` straight through. In test mode it passes
``scan_clk`` while ``scan_en`` is high, and after ``scan_en`` falls it passes
exactly two ``clk`` pulses (launch and capture), whatever the phase between the
two clocks. Its flip-flops reset asynchronously from ``rst_n`` and stay off the
scan chains, so the core clock runs after reset from any power-up state. The TAP
data registers take ``tck``, or ``scan_clk`` while ``test_mode`` is high,
through a plain multiplexer, because ``test_mode`` is static.

=======  =========  =======  =====================================================
Mode     test_mode  scan_en  Timed with
=======  =========  =======  =====================================================
func     0          0        ``clk`` 943 ps, ``tck`` 40 ns
shift    1          1        ``scan_clk`` 10 ns on every chain, ``tck`` 40 ns
capture  1          0        ``clk`` 943 ps on core flip-flops, ``scan_clk`` 10 ns
                             on TCK-domain flip-flops, ``tck`` 40 ns
bist     0          0        ``clk`` 943 ps with every macro driven by its BIST
                             engine (wrapper select held at 1), ``tck`` 40 ns
=======  =========  =======  =====================================================

At the slice, ``clk`` is 943 ps in func, capture and bist and 10 ns in shift.
Every mode closes setup at SS 0.63 V 100 C with 30 ps uncertainty and hold at FF
with 8 ps uncertainty, with 5% derate on cells and nets. The macros have a
typical Liberty view only, so their arcs carry a 10% derate, and every figure
that rests on them is an estimate.

``rst_n`` resets the core and ``trst_n`` the TAP. Both are asynchronous inputs.
ASAP7 has no scan flip-flop with an asynchronous reset, so every scanned
flip-flop resets synchronously from the output of a three-stage synchronizer,
and the slices receive that synchronous reset and register it once more. The
flip-flops with an asynchronous reset are the OCC's (from ``rst_n``) and the
TAP controller, instruction register and BIST request flip-flop (from
``trst_n``). The effect of each reset and its minimum length are given in
*Hitchhiker-XCHG interface*, section Resets.


Test
====

Scan
----

The design has full scan with clock gating. Clock gates are the kit's ICG cell
with its test enable on ``scan_en``, so every gated register shifts. Every
flip-flop is on a chain except the OCC's, the TAP controller's state, the
instruction register and the BIST request flip-flop.

There are 48 chains, stitched in placement order, and every chain must lie
within 5% of one length, which we take as the longest at most 5% above the
shortest. The slice has 5,922 scan flip-flops in 10 chains of 592 or 593, and
the top has 8,458 of its own, far more than the planned 8 top chains of about
590 can hold. So the top extends every slice chain as well. Chain 10k+j runs
through chain j of slice k and then through 77 to 79 top flip-flops near that
slice's ``scan_out[j]`` pin, and chains 40 to 47 hold the rest of the top. The
placed top (run top-place-1) has 48 chains of 667 to 672 flip-flops, 0.75%
apart, and a shift of about 6.7 us per pattern at 100 MHz.

A lockup latch (DLLx1) sits wherever a chain leaves or enters a slice, and
wherever it passes between the core and TCK clock branches.

Memory BIST
-----------

Each slice has an engine for its 19 macros, and the top has one for its 4. An
engine runs every macro in parallel at ``clk``, one operation per cycle, over
every address of each macro:

* March C−: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0), where 0
  and 1 are the all-zeros and all-ones word.
* Row stripe: word a is written with all ones when a is odd and all zeros when
  it is even, then every word is read back.
* Inverse row stripe: the complement of the row stripe, written and read.

The stripes put opposite data on neighbouring rows. They follow sections 4.2.1
(the probing test flow for low-cost known-good die) and 4.2.2 (wafer-level
burn-in for 6T cells) of the thesis *A Study on Performance Improvement of
Embedded SRAM for System LSI*.

March C− costs 10 operations per address and the two stripes 4 more, so an
engine needs 14 cycles per address plus a few cycles of pipeline. The slice
engine walks 128 addresses (the 64-word macros take part below 64) in 1,792
cycles, and the top engine walks 256 in 3,584 cycles, about 3.4 us. The top
engine sets the length of a run.

Measured in run bist, with a probe on the BIST controller in the RTL
simulation: the last engine raises done 3,588 cycles after ``bist_start``, and
``s_axis_tready`` is 1 again 3 cycles after that. The flush and drain before
``bist_start`` depend on the traffic that the barrier finds.

An engine records its first miscompare, the macro index and the address, taking
the lowest index when two macros fail in one cycle. The fail bit sticks until
the next start. The macro indices are listed in *Hitchhiker-XCHG interface*,
section BIST status.

Every macro sits behind a wrapper with the BIST multiplexers on all of its
inputs, selected by ``bist_sel``, and a scan bypass on its read data. While
``test_mode`` is 1 the read data is the macro's write data XORed bit by bit
with a fold of its other inputs, so the logic around the macro can be observed
and controlled in capture. For the single-port macros the fold is the enable,
the write enable and the address, repeated across the word. For the register
files the low bits of the fold are the read and write enables and the read and
write addresses, and the remaining bits are the write mask. The bypass follows section 4 (the test circuit) of *Configurable
DRAM Macro Design for 2,112 Derivative Organizations to be Synthesized Using
Memory Generator*. Read data is valid the cycle after a read and holds
otherwise.

Between accesses a macro's data and address pins keep their last values. An
idle ping-pong bank holds the last beat written to it and the word address of
the next read, and an idle heap macro holds the last word written to it and the
drain's next heap address. In test mode an idle macro therefore returns that
word XORed with the fold of its idle pins (enable and write enable low).

BIST is started and read back through the IEEE 1149.1 TAP, whose instructions
and registers are in *Hitchhiker-XCHG interface*, section TAP.


Lane count
==========

The number of column lanes is the sizing parameter, with 8 planned and 6 to 8
accepted. The diagonal layout needs 8. One slot of one destination holds 8
columns of 32 values of 32 bits, 8,192 bits, which is 16 words in each of 8
lane memories. Eight destinations fill the 128 words of a fakeregfile_128x64
exactly. With 6 or 7 lanes the rotation by r mod 8 no longer maps columns onto
lanes, and the same data would need 22 or 19 words per destination in every
lane memory, 176 or 152 words for eight destinations against the macro's 128.
Fewer lanes therefore need a new layout and a new drain plan before the
throughput budget can be checked again.

Measured at the first synthesis: 41,478 cells per slice with its 19 macros and
41,566 in the top with the slices and ping-pong macros as single cells, both
about twice the estimates. The lane count stays 8, because the 128x64 lane
macro's depth fits only the 8-lane diagonal layout.


Partitions and floorplan
========================

The outline is an L. The bounding box is 2Q by 2Q, and the transmit DMA owns the
northeast quadrant (the notch), where no cell and no shape of the block may go.
Every slice faces the top region with its pin edge, so no slice bus runs along a
channel.

::

    y = 2Q +------------------------+
           | S0  (R0)               |
           |                 pins v |        transmit DMA
           +------------------------+        (notch, empty)
           | S1  (R0)               |
           |                 pins v |  egress pins v
    y = Q  +------------------------+--------------------------+
    ingress| top region: crossbar and links at x = Q,          |
      pins | merge and ping-pong macros under the egress pins  |
           |                 pins ^ | ^ pins                   |
           | S2  (MX)               | S3  (R180)               |
    y = 0  +------------------------+--------------------------+
         x = 0                    x = Q                     x = 2Q
                  TAP, clock, reset and scan pins on the south edge

=============================  ======================  ============================
Region                         Holds                   Placement
=============================  ======================  ============================
west arm (x < Q, y > Q)        S0 above S1             R0, pins on the south edge
                                                       at its east end
south arm, south row           S2 (x < Q), S3 (x > Q)  S2 in MX and S3 in R180,
                                                       pins on the north edge next
                                                       to x = Q
south arm, band above the row  top region, full width  ingress pins on its west
                                                       edge, crossbar and links at
                                                       x = Q, merge and ping-pong
                                                       macros under the egress
                                                       pins, BIST controller, TAP
                                                       and OCC near the south
                                                       channel
=============================  ======================  ============================

Egress pins sit on the notch's north-facing edge at its west end, which is the
top region's own north edge. The TAP, clock, reset and scan pins on the south
edge reach the top region through the channel between S2 and S3. S1 and S2 abut
the top region, and S0 is reached on M7 across S1 and down into the channel
between S0 and S1. A slice is never turned by 90 degrees, because the preferred
routing directions of ASAP7 alternate by layer. Channels between partitions and
along the die edge are at most 12 um wide.

Q follows from the slice of about 200 by 100 um. The west arm must take a slice
width plus the die-edge channel and the channel at x = Q, 200 + 12 + 12 = 224 um,
and two slice heights with the channel between them and the die-edge channel
give the same 224 um. The bounding box is therefore about 450 by 450 um, and the
top region, the south arm less the slice row, about 450 by 100 um. That is much
more than the top's cells and four macros need, but with two slices in the west
arm and a notch of a quarter, the south arm is as tall as the west arm. An L
with one slice in the west arm and three along the south is about 30% smaller,
but its far slice would sit 120 um from the top region behind a single 12 um
channel, which its 560 wires would fill to three quarters. The spare area of the
top region takes the link repeaters, hold buffers and routing, and no added
logic.

The outline is fixed at RTL freeze from the placed, hold-repaired and routed
slice, not from synthesized area. The slice was built on a 231.66 by 116.91 um
die, about 15% wider than the plan's 200 um, so two slices side by side with a
12 um channel between them and at either die edge set 2Q = 2 x 231.66 + 36 =
499.32 um and Q = 249.66 um (runs top-place-2 and top-grt-3). Routed, its
cells and macros fill 55.1% of the core, against the 53% target, because hold
repair added 6,800 buffers after placement.

At 53% the same cells need a core of 233.98 by 117.18 um (4,333 sites by 434
rows, the aspect ratio kept), so the outline at RTL freeze is:

==========  ======================  ===================  ===============
Level       Die                     Bounding box         Die area (um2)
==========  ======================  ===================  ===============
xchg_slice  236.14 × 119.34 um      236.14 × 119.34 um   28,181
xchg_top    L with Q = 254.14 um    508.28 × 508.28 um   193,761
==========  ======================  ===================  ===============

The west arm then holds two slices of 119.34 um with the 12 um channel between
them in 250.7 um of its 254.14 um. The block that is built and signed off in
this revision keeps the trial outline (Q = 249.66 um, 186,990 um2 for the L);
the next full run of the slice moves to the frozen one.

Slices route on M1 to M6 and have their supply pins on M6 straps over the whole
block. The top routes signals on M1 to M7 and has a power mesh on M8 and M9 over
the whole L, joined to the slices' M6 pins through M7.


Sizes and margins
=================

==================  ============  ==========  =========  ================
Kit macro           Size (um)     Area (um2)  Per slice  Slice area (um2)
==================  ============  ==========  =========  ================
fakeregfile_128x64  8.36 × 33.6   280.9       16         4,494.3
fakeregfile_64x64   8.36 × 28.0   234.1       1          234.1
fakeram7_64x256     33.25 × 46.8  1,556.1     2          3,112.2
total                                         19         7,840.6
==================  ============  ==========  =========  ================

All macro pins are on the west edge on M4. The top holds four fakeram_256x128
(16.72 × 84.0 um, 1,404.5 um2 each). The block has 80 macros.

The customer estimates 21,000 cells per slice, about 2,800 um2, and 17,000 in
the top, so the block has about 101,000 placed cells. At 53% utilization a slice
needs (2,800 + 7,840) / 0.53, about 20,100 um2, which is about 200 by 100 um.

Measured after placement: the slice holds 13,893 um2 of cells and macros at 53%
utilization on a 231.66 by 116.91 um die (run slice-place-3), and 51,471
instances after its clock tree. The top holds 52,073 standard cells besides the
slices and macros, at 49% of its core (run top-place-1).

Ingress has an input delay of 380 ps, which leaves 943 − 30 − 380 = 533 ps from
the port to the first register. Egress has an output delay of 330 ps, which
leaves 943 − 30 − 330 = 583 ps after the last register. Both ports are
registered directly, and ``s_axis_tready`` and ``m_axis_tvalid`` pass one AND
gate with ``rst_n`` after their registers. TAP inputs and outputs have 16 ns of
the 40 ns period, and TDO leaves on the falling edge. The slice's own port
budgets follow from the top's link and merge registers and stand in the slice's
sign-off configuration.

No clock gate enable of the top is reached from an input port without a
register in between. A gate's clock arrives ahead of its registers' clock, so a
port on its enable has less than the port's budget. The ingress head and skid
gates, which took ``s_axis_tvalid``, missed setup by 38.8 ps in run
top-signoff-1 with the port 170 um from the gates. They now open whenever their
register could take a beat, and the beat's valid bit sits in an ungated
flip-flop. The egress output register holds through its data input while
``m_axis_tready`` is low, instead of through its gate. ``make
check-gate-enables`` holds the synthesized top to this rule.

A macro input needs 50 ps of hold. The fastest scan flip-flop gives about 28 ps,
which with 8 ps uncertainty leaves about 30 ps to pad at every macro input. A
slice has about 3,000 macro input pins (16 × 144 + 142 + 2 × 264), so 3,000 to
8,900 hold cells would break the cell estimate and the outline. The macro clock
pins are therefore hung on the register tree after clock tree synthesis and
clocked about 50 ps early (DR-10). Setup into the macros can afford it, because
their inputs come from registers with little logic in front, and the read side
gains the same 50 ps against the macro's 218 ps clock-to-output.

LVT cells are unrestricted, and SLVT cells may be at most 25% of the cells.


Power and IR drop
=================

==================  ==========  =====  ==========
Macro               Power (mW)  Count  Total (mW)
==================  ==========  =====  ==========
fakeregfile_128x64  3.0         64     192.0
fakeregfile_64x64   1.5         4      6.0
fakeram7_64x256     4.5         8      36.0
fakeram_256x128     4.0         4      16.0
all macros                      80     250.0
==================  ==========  =====  ==========

These estimates are added to every macro instance in the power runs of both
levels, so every macro counts as running in the sustained-shuffle run and in
BIST alike. One slice's macros draw 58.5 mW over about 0.02 mm2, about 2.9 W/mm2.

The static drop must stay within 3% per rail at 1.25 times the sustained-shuffle
power. Static drop is linear in current, so at the workload's own power the
limit is 3% / 1.25 = 2.4%. The slice grid sits under the top grid and their
drops add, so the limit is shared as 0.8% in the slice and 1.6% in the top.
The slices' macro density is nearly twice that at which the kit's reference M9
mesh with 50 um bumps dropped 1.3%, so the top grid is sized in an early grid
run at that density before placement (DR-11).

The supply bumps and the feed points at which sign-off feeds the grid are given
in *Hitchhiker-XCHG integration notes*, section Power and IR drop.

Measured in the early grid run (top-ir-early-4): 0.82% on VDD and 0.92% on VSS
in the top grid with 108.5 mW per slice, of which 50 mW is an estimate of the
slice's logic. Sign-off's power and IR checks on the workload give the slice
0.56% on VDD and 0.52% on VSS (slice-signoff-12), and the routed top before its
ECO round 2.78% on VDD and 1.16% on VSS (top-ir-routed-1): the top misses its
share on VDD, on one rail along the DMA notch that has no via stack to the mesh
(*Hitchhiker-XCHG integration notes*, section Power and IR drop).
