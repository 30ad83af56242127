=========================
Hitchhiker-XCHG TAP guide
=========================

Hitchhiker-XCHG has its own IEEE 1149.1 test access port, which the NIC test
team uses for one job: to run the memory BIST over all 80 SRAM macros and read
back which macro failed, and at which address. The TAP has the standard
16-state controller, a 4-bit instruction register, IDCODE, BYPASS and two
private instructions, BIST_START and BIST_STATUS. It has no boundary-scan
register. Scan test does not go through the TAP (see *Hitchhiker-XCHG scan
description*).

The behaviour at the ports is specified in *Hitchhiker-XCHG interface*,
sections TAP and Resets. This guide adds what a test program needs around it:
the pins and their timing, a worked sequence, and the run times.


Pins
====

All TAP pins are on the south edge of the block.

==============  ===  ===================================================================
Port            Dir  Use
==============  ===  ===================================================================
``tck``         in   TAP clock, 25 MHz at most, asynchronous to ``clk``, may be stopped
``trst_n``      in   TAP reset, asynchronous, active low
``tap_tms``     in   test mode select, sampled on the rising edge of ``tck``
``tap_tdi``     in   test data in, sampled on the rising edge of ``tck``
``tap_tdo``     out  test data out, changes on the falling edge of ``tck``
``tap_tdo_en``  out  1 while ``tap_tdo`` carries data (Shift-IR and Shift-DR), changes on
                     the falling edge
==============  ===  ===================================================================

``test_mode`` must be 0 while the TAP is used. ``clk`` must run, and ``rst_n``
must be high, because the BIST engines and the barrier that empties the data
path before a run are in the core clock domain.

Timing at 25 MHz
----------------

The block is timed with ``tck`` at 40 ns, and 16 ns of each path belong to the
outside:

* ``tap_tms`` and ``tap_tdi`` may change from a rising edge of ``tck`` on and
  must settle at the pin within 16 ns of it. The block samples them at the
  next rising edge and needs no hold time beyond that edge.
* ``tap_tdo`` and ``tap_tdo_en`` leave on the falling edge and are valid at the
  pin at least 16 ns before the next rising edge, where the outside samples
  them.

The budgets count from the clock at the block's own TAP registers, so the
tester's or the chip TAP's wiring to and from the block, and the skew of its
own ``tck`` against ours, must fit in the 16 ns. A slower ``tck`` only adds
margin.


Registers
=========

Instructions
------------

Instructions shift in least significant bit first. The instruction register
captures 0001 in Capture-IR, and Test-Logic-Reset loads IDCODE.

======  ===========  =========  =================================================
Code    Instruction  DR length  Data register
======  ===========  =========  =================================================
0001    IDCODE       32         captures 1C4A6001
1000    BIST_START   1          a 1 requests a BIST run at Update-DR
1001    BIST_STATUS  73         captures the BIST status, read only
others  BYPASS       1          captures 0 (1111 is the usual code)
======  ===========  =========  =================================================

The captured value of BIST_START is not specified, and a test program must
not rely on it. Only the bit shifted in matters.

IDCODE
------

========  =====  ==============================
Bits      Value  Field
========  =====  ==============================
31 to 28  1      version
27 to 12  C4A6   part number
11 to 1   000    manufacturer (no JEDEC code)
0         1      fixed 1
========  =====  ==============================

BIST status
-----------

The status register is 73 bits long and shifts out bit 0 first.

===================  ===========================================================
Bits                 Content
===================  ===========================================================
0                    done: every engine has finished since the last start
1                    pass: done, and no engine failed
2                    busy: a BIST barrier or run is in progress
3 + 14e              fail bit of engine e
4 + 14e to 8 + 14e   first failing macro of engine e, valid when its fail bit is 1
9 + 14e to 16 + 14e  address of that failure, valid when its fail bit is 1
===================  ===========================================================

Engines 0 to 3 are slices ``u_slice0`` to ``u_slice3``, and engine 4 is the
top's engine for the ping-pong buffer. While done is 0, the register captures
only busy, and every other bit reads 0.

==============================  ======  ========================  =========
Macro                           Index   Instance                  Addresses
==============================  ======  ========================  =========
lane l (0 to 7), slot s (0, 1)  2l + s  ``u_lane_mem_<l>_<s>``    0 to 127
null flags                      16      ``u_null_mem``            0 to 63
heap, slot 0 and 1              17, 18  ``u_heap_mem_0``, ``_1``  0 to 63
ping-pong bank b, half h (top)  2b + h  ``u_pp_mem_<2b+h>``       0 to 255
==============================  ======  ========================  =========

For example, a status word whose bits 31 to 44 (engine 2) read fail 1, macro 7
and address 93 points at ``u_slice2/u_lane_mem_3_1``, word 93, and pass is 0.


Running BIST
============

The request goes from ``tck`` to ``clk`` by a four-phase handshake and starts
one run. The block first closes ingress at the next packet boundary, drains
every chunk that it holds onto egress and waits until egress is empty. Then the
five engines run March C− and the two row stripes in parallel over every
address, and the slices clear their slot state. Nothing is sent on egress for
BIST, and ingress opens again when the run ends.

Sequence
--------

The sequence starts and ends in Run-Test/Idle. TMS and TDI are the values at
each rising edge of ``tck``. Shifted values are written least significant bit
first.

#. Reset: hold ``trst_n`` low for at least 2 ``tck`` periods, or clock five
   edges with TMS 1, then one with TMS 0 to reach Run-Test/Idle.
#. Load BIST_START: TMS 1, 1, 0, 0 to Shift-IR, then TDI 0, 0, 0, 1 with TMS 0,
   0, 0, 1, then TMS 1, 0 through Update-IR to Run-Test/Idle.
#. Request: TMS 1, 0, 0 to Shift-DR, TDI 1 with TMS 1, then TMS 1, 0 through
   Update-DR. The request is set on the falling edge of ``tck`` in Update-DR,
   so the run starts even if ``tck`` stops after that edge.
#. Load BIST_STATUS: as step 2 with TDI 1, 0, 0, 1.
#. Poll: TMS 1, 0, 0 to Shift-DR, 73 shifts with TMS 1 on the last, then TMS
   1, 0. Bit 0 (done) comes out first. Repeat until done is 1.
#. Judge: pass (bit 1) at 1 means every macro passed. Otherwise each engine
   with its fail bit at 1 names its first failing macro and address.

A status read takes 78 ``tck`` periods from Run-Test/Idle back to Run-Test/Idle,
3.1 us at 25 MHz. A run takes at least 3,584 core cycles (3.4 us) for the top's
engine after the drain, so the first one or two reads after the request see
busy. The drain takes longer under traffic. In the testbench's ``bist`` run on
the RTL, with rows still arriving, done read 1 with pass 1 in the read that
ended 9,077 core cycles after the request.

Rules
-----

* Start BIST only after done has been read as 1, or after ``rst_n``. A request
  made while a run is in progress either merges with it or starts one more run.
* ``trst_n`` during a run does not stop it, and the status stays readable.
* ``rst_n`` clears the status, so done reads 0 until BIST runs again. A
  request whose run has not ended when ``rst_n`` is asserted, still crossing, in
  its barrier or running, is served after the reset, so BIST runs once more. A
  run that has ended is not repeated, with ``tck`` running or stopped.
* Status fields other than done and busy are valid only while done is 1.


Deviations from IEEE 1149.1
===========================

==========================================  ======================================================
Deviation                                   Reason
==========================================  ======================================================
No boundary-scan register, no EXTEST or     The block has no pads. Boundary scan belongs to the
SAMPLE/PRELOAD (their codes select BYPASS)  chip's TAP, which sees the NIC's pins.
``tap_tdo`` is never high impedance         The block has no tristate driver. ``tap_tdo_en``
                                            drives the pad's output enable or the select of the
                                            chip's TAP linking multiplexer.
In test mode the data registers run on      So that scan test covers them. The TAP is used only
``scan_clk``                                with ``test_mode`` at 0.
IDCODE without a manufacturer code          The chip's own TAP identifies the chip.
==========================================  ======================================================
