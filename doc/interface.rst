.. ============================================================================
.. interface.rst  Katabatic-QRD ports, registers and their behaviour
.. ============================================================================

==========================
Katabatic-QRD interface
==========================

1 Ports
=======

The block has 492 signal pins: 130 on the west edge, 258 on the east edge and
104 on the south edge. Every port name starts with the prefix of its
interface. The ports are listed in the table below.

==============  ===  =====  =========  =====  ==================================
Port            Dir  Width  Clock      Edge   Function
==============  ===  =====  =========  =====  ==================================
clk             in   1                 south  compute clock (section 1.1)
rst_n           in   1      clk        south  compute reset, active low
ctl_clk         in   1                 south  control clock, 250 MHz
ctl_rst_n       in   1      ctl_clk    south  control reset, active low
ch_valid        in   1      clk        west   channel beat offered
ch_ready        out  1      clk        west   channel beat accepted
ch_data         in   128    clk        west   channel beat
det_valid       out  1      clk        east   output beat offered
det_ready       in   1      clk        east   output beat accepted
det_data        out  256    clk        east   output beat
reg_req         in   1      ctl_clk    south  register request
reg_we          in   1      ctl_clk    south  write when high, read when low
reg_addr        in   8      ctl_clk    south  register address
reg_wdata       in   32     ctl_clk    south  write data
reg_ack         out  1      ctl_clk    south  register acknowledge, one cycle
reg_rdata       out  32     ctl_clk    south  read data, valid with reg_ack
scan_en         in   1      clk        south  scan shift enable
scan_in         in   12     clk        south  chain inputs, one on ctl_clk (section 6)
scan_out        out  12     clk        south  chain outputs
==============  ===  =====  =========  =====  ==================================

1.1 Speed grades
----------------

The block is built in two speed grades with the same ports, pin places,
outline, register map and behaviour. The grades differ only in the period
of ``clk``, given in the table below. Every transfer, register access and
reset takes the same number of ``clk`` and ``ctl_clk`` cycles in both
grades, and the results are identical bit for bit. The port budgets of the
specification (section 8.1) are in nanoseconds and are the same in both
grades.

=====================  ==========  =========  ============================
Grade                  ``clk``     ctl_clk    Sign-off configuration
=====================  ==========  =========  ============================
1.0 GHz                1.0 ns      4.0 ns     ``katabatic_qrd``
1.2 GHz                0.833 ns    4.0 ns     ``katabatic_qrd_1g2``
=====================  ==========  =========  ============================

1.2 Four-carrier derivative
---------------------------

The four-carrier derivative (sign-off configuration ``katabatic_qrd_4c``)
has seven Givens units instead of five and runs ``clk`` at 1.0 ns. Its
ports have the names, directions, widths, clocks, layers and edges of the
table above, and its register map, transfers, resets and scan are those of
this document. A read of CONFIG returns 7. Each subcarrier's results are
identical bit for bit to those of the grades, and a subcarrier sent alone
into the empty block leaves after the same number of cycles. Under the
sustained workload the derivative delivers a subcarrier every 74.4 cycles
against 102.8, so the outputs of a long stream come in the same order but
at other cycles. The outline and the pin places along each edge differ
(specification, section 11), and each bus lies in bit order along its edge.

2 Channel input
===============

A beat is transferred at a rising edge of ``clk`` at which ``ch_valid`` and
``ch_ready`` are both high. The source holds ``ch_valid`` and ``ch_data``
until the beat is transferred. ``ch_ready`` comes from a register and does not
depend on ``ch_valid``.

One subcarrier is three beats. Together they form the 384-bit matrix word
{beat 2, beat 1, beat 0}. Component c (0 to 31) sits at bits 12c+11 to 12c of
that word, as a 12-bit Q0.11 value. Entry (row r, column k) of H has index
e = 4k + r, with its real part at component 2e and its imaginary part at
component 2e+1. Column k is spatial stream k. Components 10 and 21 straddle
two beats. The ports carry no start-of-subcarrier mark, so both sides count
beats from reset.

``ch_ready`` is low in each of these cases:

* the compute domain is in reset (section 5);
* the input buffer holds 256 whole subcarriers;
* in one cycle around each dispatch read, because the input SRAMs are single
  ported. A beat already captured is held and written in the first cycle
  without a dispatch read.

3 Detector output
=================

A beat is transferred at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are both high. Once ``det_valid`` is high it stays high, with
``det_data`` unchanged, until the beat is transferred. ``det_valid`` comes from
a register and does not depend on ``det_ready``.

Each subcarrier gives six beats, in the order R0, R1, R2, R3, D0, D1.
Subcarriers leave in the order in which they arrived. The content of each
beat is given in section 5.3 of the specification (*Katabatic-QRD
multi-permutation QR block*). ``det_data`` is not defined while ``det_valid``
is low.

4 Register port
===============

4.1 Handshake
-------------

An access starts at a rising edge of ``ctl_clk`` at which ``reg_req`` is
sampled high while the port is idle. ``reg_we``, ``reg_addr`` and
``reg_wdata`` are sampled at that edge and must stay stable until the edge at
which the requester samples ``reg_ack`` high, or until ``ctl_rst_n``. A
``reg_req`` held through that reset starts a new access with the fields as
they stand at its start. The port raises ``reg_ack`` for exactly one
``ctl_clk`` cycle when the access is complete, with ``reg_rdata`` valid in that cycle for a read. The
requester lowers ``reg_req`` at the edge at which it samples ``reg_ack`` high,
or keeps it high with new address and data to start the next access at once.
The port ignores ``reg_req`` at that edge.

Out of reset, an access is acknowledged within 12 ``ctl_clk`` cycles of its
start. A request raised while the compute domain is in reset waits until the
reset ends and is then performed. An access that meets a compute reset is
acknowledged within 12 ``ctl_clk`` cycles after the reset ends. Accesses to addresses that the map does not list are
acknowledged; reads return zero and writes change nothing.

4.2 Register map
----------------

Registers are 32 bits wide at byte addresses. Bits not listed read as zero and
ignore writes. The map is given in the table below.

=======  ==========  ======  ==========  =====================================
Address  Name        Access  Reset       Fields
=======  ==========  ======  ==========  =====================================
0x00     ID          RO      0x4B515244  block identifier (ASCII KQRD)
0x04     CTRL        RW      0x00000000  [0] DISPATCH_EN, [1] CLEAR_COUNTERS
0x08     STATUS      RO      0x00000000  [8:0] INPUT_FILL, [22:16]
                                         OUTPUT_FILL, [31] BUSY
0x0C     CONFIG      RO      NUM_UNITS   [3:0] NUM_UNITS
0x10     IN_COUNT    RO      0x00000000  subcarriers received
0x14     OUT_COUNT   RO      0x00000000  subcarriers delivered
0x18     SAT_COUNT   RO      0x00000000  R words with a saturated value
0x1C     CLOCK_CTRL  RW      0x00000000  [0] CG_DISABLE
=======  ==========  ======  ==========  =====================================

CLOCK_CTRL is part of the RTL from release 1.3 on. Release 1.2 carried it as
a metal-only ECO on its base layout, with the same behaviour. Releases 1.0 and
1.1 have no register at 0x1C, which there reads zero and ignores writes like
any address that the map does not list.

The fields are defined in the table below.

================  ============================================================
Field             Definition
================  ============================================================
DISPATCH_EN       When 1, buffered subcarriers are dispatched to idle units.
                  When 0, no new subcarrier starts; those already started
                  finish and are delivered, and input is still accepted until
                  the buffer is full. It is 0 after reset.
CLEAR_COUNTERS    Writing 1 clears IN_COUNT, OUT_COUNT and SAT_COUNT. It reads
                  as 0.
INPUT_FILL        Whole subcarriers in the input buffer that have not been
                  dispatched, 0 to 256. A subcarrier counts once its third
                  beat is written to the input SRAMs, one cycle after its
                  transfer or later behind dispatch reads.
OUTPUT_FILL       Dispatched subcarriers whose six words have not all been
                  read from the output banks, 0 to 64.
BUSY              A unit is working, INPUT_FILL or OUTPUT_FILL is not zero, a
                  subcarrier is partly received, or an output beat waits.
IN_COUNT          Increments when the third beat of a subcarrier is
                  transferred on the channel input. The count changes at
                  the ``clk`` edge after that transfer. It wraps at 2^32.
OUT_COUNT         Increments when the sixth beat of a subcarrier is
                  transferred on the detector output. The count changes at
                  the ``clk`` edge after that transfer. It wraps at 2^32.
SAT_COUNT         Increments for each R word in which at least one value was
                  clipped, when the word is written to its bank. It wraps at
                  2^32.
CG_DISABLE        When 1, the clock gates of the compute domain are held
                  open, except those of the Givens units (section 9 of the
                  specification). Results, throughput and latency are the
                  same at 0 and 1. It is 0 after ``rst_n``, and ``ctl_rst_n``
                  alone leaves it unchanged.
================  ============================================================

A read returns the register as it stands in the ``clk`` cycle in which the
compute side performs the access. A write takes effect in that cycle.

5 Resets
========

After each rising edge of its clock, a domain is in reset if its reset pin
was sampled low at the edge before. It therefore enters reset at the edge
after the first low sample and leaves it at the edge after the first high
sample, so one high sample between two low times ends the reset for one
cycle. ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles. The specification (section
8.3) derives these lengths. While a domain is in reset its ports accept
nothing: ``ch_ready`` and ``det_valid`` are low in compute reset, and
``reg_ack`` is low in control reset.

After ``rst_n`` the input buffer and the output path are empty and CTRL and
the counters are zero. Both streams restart at beat 0. The estimator and the
detector must discard any partial subcarrier and restart their beat counts
during this reset.

6 Scan
======

``scan_en`` high selects shift in every scan flip-flop and the test enable of
every clock gate. Each of the 12 chains runs from ``scan_in[i]`` to
``scan_out[i]``. One chain starts with the ``ctl_clk`` flip-flops, and a
lockup latch follows them ahead of its ``clk`` flip-flops. That chain's
``scan_in`` is timed on ``ctl_clk``. The
chains invert, because the kit's scan flip-flop has only an inverted output.
``scan_out`` is not defined in functional mode. The chain order is listed by
the flow in the run records.

7 Requests that meet
====================

The outcome of every case in which two requests can meet on one register,
memory or port is given in the table below.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
CLEAR_COUNTERS write and a counter         The counter takes that cycle's
increment in the same cycle                increment, 0 or 1. No event is lost.
Read of a counter and its increment in     The read returns the value before
the same cycle                             the increment.
DISPATCH_EN write and a dispatch decision  A subcarrier dispatched in the cycle
in the same cycle                          of the write is processed normally.
                                           The new value governs from the next
                                           cycle.
Dispatch read and an input write           The read goes first. The write waits
                                           one cycle for each dispatch read,
                                           and ch_ready is low in each of
                                           those cycles.
Bank write and an output read of the same  The write goes first. The read waits
bank                                       one cycle. The output order is kept.
Two units requesting the result bus        Round-robin grant, one word a cycle.
                                           A unit waits at most 2 NUM_UNITS - 1
                                           cycles.
Input buffer full (256 subcarriers)        ch_ready stays low until a dispatch
                                           frees a slot.
64 subcarriers in flight or unread         No dispatch until the detector reads
                                           the oldest subcarrier. Input is
                                           accepted until the buffer is full.
rst_n during a register access whose       The access completes with the data
acknowledge left the compute side          read before the reset.
rst_n before the compute side performs an  The access waits until the reset
access                                     ends, then is performed once.
ctl_rst_n during an access                 The access may or may not take
                                           effect, and is not acknowledged.
reg_req still high when ctl_rst_n ends     A new access, performed and
                                           acknowledged normally. The earlier
                                           attempt may already have taken
                                           effect.
rst_n and ctl_rst_n together               Each domain acts as for its own
                                           reset. Once both have ended, the
                                           next access is performed normally.
=========================================  ====================================
