.. ============================================================================
.. specification.rst  Katabatic-QRD block specification
.. ============================================================================

==========================================
Katabatic-QRD multi-permutation QR block
==========================================

1 Design
========

Katabatic-QRD is the QR preprocessor of the modem's layered soft detector. For
every subcarrier it receives the 4x4 complex channel matrix H and delivers four
upper-triangular factors R0 to R3, one for each spatial stream placed last,
together with the micro-rotation direction words that the detector replays on
received vectors. R0 is computed from H. R1, R2 and R3 each follow from the
previous factor by a column move and a Givens re-triangularization.

The block is one flat ASAP7 level named ``katabatic_qrd``. It is closed at
1.0 GHz at the SS corner (0.63 V, 100 C) and holds nine SRAM macros. The
requirement of about 50,000 placed cells is missed: the grades place about
64,000 and 70,000 cells (section 6.3). The modem has one instance, which feeds the detector for
up to three aggregated 20 MHz carriers. A four-carrier derivative with seven
Givens units in an outline of its own is specified in section 11.

Subcarriers enter from the channel estimator on the west edge, wait in a
256-deep input buffer, are dispatched to one of ``NUM_UNITS`` Givens units and
leave in arrival order through six output banks to the detector on the east
edge. A register port on a separate 250 MHz control clock gives configuration
and status. The ports and registers are specified in the interface document
(*Katabatic-QRD interface*), which is the reference for verification.

1.1 RTL freeze
--------------

The RTL is frozen at commit 619767c, with five Givens units and the outline
of section 10. The layout, the whole sign-off run and the testbench called
for no RTL change after that commit. A later change to the RTL cites the
report, review finding or failing test that calls for it, and the frozen
design stays buildable from its own commit.

2 Throughput and latency
========================

The block must sustain the workload of three aggregated 20 MHz carriers, which
is 3,600 subcarriers in 385 us of each 500 us slot. At 1.0 GHz that is one
subcarrier every 107 cycles. A single subcarrier sent into an empty block must
leave at most 640 cycles after its first input beat.

Both figures come from the testbench's workload run, in which input is always
offered and ``det_ready`` is always high. The run first sends one subcarrier
alone into the empty block, which gives the latency, and then 400 subcarriers
back to back, which give the interval.

* ``latency_cycles`` is the number of ``clk`` cycles from the rising edge at
  which the first input beat of a subcarrier is transferred to the edge at
  which the last output beat of the same subcarrier is transferred, for a
  subcarrier sent alone into an empty block.
* ``cycles_per_subcarrier`` is (t(n-1) - t(N-1)) / (n - N), where t(i) is the
  cycle of the last output beat of subcarrier i, n = 400 and N = NUM_UNITS.
  It is the mean interval over every dispatch group after the first. Units
  start a few cycles apart in groups of NUM_UNITS and finish together, so
  single intervals are not meaningful.

The table below gives the derivation of the unit time.

============================================  ==========
Step                                          Cycles
============================================  ==========
Load of H into the working registers          1
31 operations of 16 cycles                    496
Column moves before R1, R2 and R3             3
Result words on the bus (R0 to R3, D0, D1)    6 or more
Total for one subcarrier in one unit          about 507
============================================  ==========

With five units the block delivers one subcarrier every 507 / 5 = 101 cycles
at best, and the workload run measures 102.8. The port-to-port latency adds input capture,
dispatch, bank writes, in-order reads and the output register, about 520
cycles in all.

3 Number formats
================

Values are fractional two's-complement numbers as in E. P. Bezerra,
*Projeto e Implementação de um Circuito Integrado Transdutor de Parâmetros de
Potência* (master's dissertation, Universidade Federal da Paraíba, 1998),
section 5.2.2.2, equation 5.15: a fraction a0 a1 ... am has the value
-a0 + sum(ai 2^-i), and the integer bits of a format scale it. The formats are given in the table below.

======================  =====  =========================  ============
Quantity                Bits   Format                     Range
======================  =====  =========================  ============
Channel component       12     Q0.11                      [-1, 1)
Datapath value          18     Q3.14                      [-8, 8)
R output value          16     Q1.14, saturated           [-2, 2)
Direction word          16     section 4.5                n/a
======================  =====  =========================  ============

A channel component c enters the datapath as ``{c[11], c[11], c[11], c,
3'b000}``, so that its value is unchanged. A column norm of H is at most
2 x sqrt(2) = 2.83 and the unscaled CORDIC gain raises it to 4.66, so a
Q3.14 value never leaves its range. Datapath sums are nevertheless defined
modulo 2^18, and the reference model wraps the same way.

An R output value is the Q3.14 value clipped to [-32768, 32767] in units of
2^-14 and written as 16 bits. Clipping does not round.

4 Arithmetic
============

4.1 Operations
--------------

Each operation vectors one pair (x, y) and rotates up to six pairs (a, b)
with the same micro-rotation directions. The working registers hold the
matrix as 16 complex entries E(r, p), row r and position p, each with an
18-bit real part Re and imaginary part Im. A position is a column of the
factor under work. Two kinds of operation exist.

* A phase operation on row r and position p makes E(r, p) real and not
  negative. It vectors (x, y) = (Re E(r, p), Im E(r, p)) and rotates the
  pairs (Re E(r, j), Im E(r, j)) for every position j > p, which is up to
  three rotation datapaths.
* A Givens operation on rows u < v and position p zeroes E(v, p). Both
  elements are real when it starts. It vectors (x, y) = (Re E(u, p),
  Re E(v, p)) and rotates the pairs (Re E(u, j), Re E(v, j)) and
  (Im E(u, j), Im E(v, j)) for every position j > p, which is up to six
  rotation datapaths.

Entries that an operation does not name are left unchanged.

4.2 Pre-rotation
----------------

A phase operation whose x is negative first negates x, y and every rotated
pair of the operation, which is a rotation by 180 degrees, and sets the
pre-rotation flag of its direction word. The vector then lies within 90
degrees of the positive real axis, inside the CORDIC convergence range of
99.9 degrees. A Givens operation never pre-rotates, because its x was made
real and not negative by an earlier operation and micro-rotations never
reduce x.

4.3 Micro-rotation step
-----------------------

The step follows the sign-driven add/subtract recurrence of non-restoring
division in the dissertation named in section 3 (section 5.2.4.1), in which the
most significant bit of each partial sum selects whether the shifted divisor is
added or subtracted next. Here
the sign bit of the vectored y selects, for every datapath of the unit,
whether the shifted partner is added or subtracted. For step i from 0 to 13::

    s(i)     = +1 when y(i) < 0, else -1
    x(i+1)   = x(i) - s(i) * (y(i) >>> i)
    y(i+1)   = y(i) + s(i) * (x(i) >>> i)
    a(i+1)   = a(i) - s(i) * (b(i) >>> i)
    b(i+1)   = b(i) + s(i) * (a(i) >>> i)

The shifts are arithmetic and truncate toward minus infinity. Every sum is an
18-bit two's-complement sum.

4.4 Gain correction
-------------------

After step 13 the vectored y is replaced by zero. Every other result, x and
each rotated a and b, is multiplied by the inverse of the gain of 14
micro-rotations, K = 1.6467603, in the fixed-point form below::

    C       = 39797                       (round(2^16 / K), 0.6072540)
    result  = (value * C + 2^15) >>> 16   (round half up)

The product is exact before the shift, so rounding is the only error. The
corrected values return to the working registers in the write-back cycle of
the operation.

4.5 Direction word
------------------

Each operation leaves one 16-bit direction word. Bit 15 is the pre-rotation
flag, bit 14 is zero, and bit i (0 to 13) is set when s(i) = +1.

5 Operation schedule
====================

5.1 Column orders
-----------------

The four factors use the column orders in the table below. Column k of H is
spatial stream k. A column move takes position m of the previous factor to
position 3 and shifts positions m+1 to 3 down by one, in one cycle. After the
move every operation addresses fixed positions, so the R words are fixed
wiring from the working registers.

=======  =============  ===========  ===========  ================
Factor   Column order   Move         Operations   Direction bank
=======  =============  ===========  ===========  ================
R0       0 1 2 3        none         0 to 15      D0, words 0-15
R1       0 1 3 2        position 2   16 to 18     D1, words 0-2
R2       0 3 2 1        position 1   19 to 23     D1, words 3-7
R3       3 2 1 0        position 0   24 to 30     D1, words 8-14
=======  =============  ===========  ===========  ================

5.2 Operation table
-------------------

The 31 operations are listed in the table below, in the order in which every
unit runs them. For a phase operation the row is r. For a Givens operation
the rows are u and v, x comes from row u and y from row v. The word is the
position of the operation's direction word in its bank.

====  ======  ======  ========  ==========  ======  ======
Op    Factor  Kind    Position  Rows        Bank    Word
====  ======  ======  ========  ==========  ======  ======
0     R0      phase   0         r = 0       D0      0
1     R0      phase   0         r = 1       D0      1
2     R0      phase   0         r = 2       D0      2
3     R0      phase   0         r = 3       D0      3
4     R0      Givens  0         u=2, v=3    D0      4
5     R0      Givens  0         u=1, v=2    D0      5
6     R0      Givens  0         u=0, v=1    D0      6
7     R0      phase   1         r = 1       D0      7
8     R0      phase   1         r = 2       D0      8
9     R0      phase   1         r = 3       D0      9
10    R0      Givens  1         u=2, v=3    D0      10
11    R0      Givens  1         u=1, v=2    D0      11
12    R0      phase   2         r = 2       D0      12
13    R0      phase   2         r = 3       D0      13
14    R0      Givens  2         u=2, v=3    D0      14
15    R0      phase   3         r = 3       D0      15
16    R1      phase   2         r = 2       D1      0
17    R1      Givens  2         u=2, v=3    D1      1
18    R1      phase   3         r = 3       D1      2
19    R2      phase   1         r = 1       D1      3
20    R2      Givens  1         u=1, v=2    D1      4
21    R2      phase   2         r = 2       D1      5
22    R2      Givens  2         u=2, v=3    D1      6
23    R2      phase   3         r = 3       D1      7
24    R3      phase   0         r = 0       D1      8
25    R3      Givens  0         u=0, v=1    D1      9
26    R3      phase   1         r = 1       D1      10
27    R3      Givens  1         u=1, v=2    D1      11
28    R3      phase   2         r = 2       D1      12
29    R3      Givens  2         u=2, v=3    D1      13
30    R3      phase   3         r = 3       D1      14
====  ======  ======  ========  ==========  ======  ======

In R1 to R3 the lower element of each Givens operation is a diagonal entry of
the previous factor, which is already real, so one phase operation precedes
each Givens operation. Word 15 of D1 is zero.

The Givens operations of every factor work on adjacent rows, from the bottom
of the column upward, so the detector replays each direction word on the two
adjacent rows that the table names.

5.3 Result words
----------------

An R word holds the 16 values of one upper-triangular factor, each as a
16-bit R output value. Value k occupies bits 16k+15 to 16k, in the order of
the table below, which runs down each position in turn. Diagonal entries are
real and not negative, and their imaginary parts are not sent.

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Value  Entry       Value  Entry       Value  Entry       Value  Entry
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      Re E(0,0)   4      Re E(0,2)   8      Re E(2,2)   12     Im E(1,3)
1      Re E(0,1)   5      Im E(0,2)   9      Re E(0,3)   13     Re E(2,3)
2      Im E(0,1)   6      Re E(1,2)   10     Im E(0,3)   14     Im E(2,3)
3      Re E(1,1)   7      Im E(1,2)   11     Re E(1,3)   15     Re E(3,3)
=====  ==========  =====  ==========  =====  ==========  =====  ==========

A direction word of bank D0 or D1 holds 16 direction words, word k at bits
16k+15 to 16k.

6 Architecture
==============

6.1 Data flow
-------------

The units of the block are listed in the table below.

=====================  ========================================================
Module                 Function
=====================  ========================================================
katabatic_qrd          top level
qrd_pkg                types, formats and the operation table
input_buffer           capture register, three input SRAMs, pointers
dispatch               lowest idle unit, output slot, output credit
op_sequencer           one step counter per unit over the shared table
givens_unit            working registers, datapaths, direction register
cordic_vector          vectoring datapath
cordic_rotate          one rotation datapath
gain_correct           constant multiply with round half up
result_bus             round-robin arbiter and 256-bit bus to the banks
output_banks           six bank SRAMs and slot completion flags
output_reader          in-order reads and the two-entry output FIFO
reg_port               control-clock side of the register port
reg_file               compute-clock registers and counters
sram_256x128           wrapper of one input SRAM
sram_64x256            wrapper of one bank SRAM
clock_gate             wrapper of the integrated clock gate cell
sync_2ff               two-flop synchronizer
reset_sync             reset synchronizer
=====================  ========================================================

A subcarrier's three beats are written into the input SRAMs IB0, IB1 and IB2
at the write pointer, one SRAM for each beat. The dispatcher starts a unit
when a whole subcarrier is buffered, a unit is idle, dispatch is enabled and
fewer than 64 subcarriers are in flight or unread. It reads all three input
SRAMs at the read pointer in one cycle, and the unit loads the 384-bit word
from the shared input read bus in the next. The dispatcher gives the
subcarrier the next output slot (its arrival number modulo 64) and takes one
output credit.

At the end of each factor the unit requests the result bus for its R word,
taken straight from the working registers, and after R0 and R3 also for its
direction register. It holds until every request is granted. The round-robin
arbiter grants one request a cycle onto a single registered 256-bit bus that
reaches all six banks. A bank write wins over an output read of the same
bank, which waits one cycle. When all six words of the oldest slot are
written, the output reader reads them in the order R0, R1, R2, R3, D0, D1
into a two-entry FIFO that drives ``det_data``. The credit returns when the
last word of the slot has been read from its bank.

6.2 Givens unit
---------------

Each unit holds 16 complex working entries (576 flip-flops), one vectoring
datapath and six rotation datapaths of 18 bits (252 flip-flops) and one
direction register of 16 words of 15 bits (240 flip-flops, bit 14 of every
word being zero). The direction register serves D0 and then D1. An operation
takes 16 cycles.

=======  ========================================================
Cycle    Action
=======  ========================================================
0        operands from the working registers into the datapath
         registers, with pre-rotation
1 - 14   micro-rotation steps 0 to 13, one a cycle
15       gain correction and write-back into the working registers
=======  ========================================================

The micro-rotation loop is the critical path of the block. The sign bit of
the vectoring y register drives the add or subtract select of all fourteen
adders of its unit, about 260 loads, and each sum returns to its own register
in the same cycle. The shift amount is decoded one cycle ahead from the step
counter, so the shifters work in parallel with the buffer tree of the
select.

All unit control is in the op sequencer, which holds one lane per unit, each
with its own step counter over the shared operation table, registered
control words and its own clock gate (section 9). Each unit's registers sit behind one clock gate,
which the sequencer enables one cycle before the unit loads and releases
after its last result word is granted.

6.3 Sizing
----------

``NUM_UNITS`` may be 5 to 8. It is set after the first synthesis to the value
nearest 50,000 cells among those whose simulated ``cycles_per_subcarrier``
meets 107. The plan estimated 7,200 cells a unit and 8,000 elsewhere. The
first synthesis measured about 10,400 cells and 1,117 flip-flops a unit and
3,600 cells and 1,234 flip-flops elsewhere, so five units give 55,769 cells
and 6,819 flip-flops with an interval of 102.8 cycles, and six units give
66,102 cells. ``NUM_UNITS`` is therefore 5. The run record of the first
synthesis gives the figures of every count.

The requirement of about 50,000 placed cells rested on the plan's estimate
of 7,200 cells a unit. Five units are the fewest that the range allows, and
they synthesize to 55,769 cells. Taps, the scan lockup latch, the clock
tree and the timing repair of the layout add about 15%, so the 1.0 GHz
grade places about 64,000 cells and the 1.2 GHz grade about 70,000, 29% and
39% over the requirement. The requirement is therefore missed, and the
README lists the miss with the measured counts. The counts stay within the
cell ceiling of 100,000. The design is neither padded nor cut to meet the
figure.

7 Memories
==========

All nine macros are the kit's abstract SRAMs, used through wrappers. Each is
single-ported with a registered read, so each owner arbitrates reads against
writes as the table below states.

========  ===============  ==============  ==========================================
Instance  Macro            Size (um)       Use and arbitration
========  ===============  ==============  ==========================================
IB0-IB2   fakeram_256x128  16.72 x 84.0    input beats 0, 1, 2 by subcarrier; a
                                           dispatch read takes all three and an input
                                           write waits one cycle
RB0-RB3   fakeram7_64x256  33.25 x 46.8    R0 to R3 by output slot; a bank write wins
                                           over an output read, which waits one cycle
DB0, DB1  fakeram7_64x256  33.25 x 46.8    D0 and D1 by output slot, as the R banks
========  ===============  ==============  ==========================================

The macros' timing views are typical only, so they carry a 10% derate. Their
inputs need 50 ps of hold, so their clock pins may be clocked slightly early.
The kit ships no usable behavioural model for either macro, so the project's
own models stand in the testbench and in sign-off.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The two clocks are given in the table below. They are asynchronous and meet
only at the register port crossing.

=========  ==========  ===========================  ===========================
Clock      Period      Uncertainty, setup / hold    Domain
=========  ==========  ===========================  ===========================
clk        1.0 ns      30 / 10 ps                   datapath, buffers, streams
ctl_clk    4.0 ns      120 / 10 ps                  register port
=========  ==========  ===========================  ===========================

Port budgets count from the mean clock arrival at the registers: 400 ps on
``ch_*`` (the estimator abuts the west edge), 450 ps on ``det_*`` (the detector
sits across a routing channel) and 2.0 ns on ``reg_*``, for inputs and outputs
alike. The ``scan_*`` ports get 30% of the period in functional mode too. The
minimum external delay is zero on every port. Every input, the clocks
included, is driven by a BUFx4_ASAP7_75t_L, and every output sees 5 fF, or
10 fF on ``det_*``.

8.2 Register port crossing
--------------------------

The request and the acknowledge each pass a two-flop synchronizer, and the
address, write data and read data are held in registers while the other side
samples them. These holding registers have no reset, so a reset of one side
never changes data that the other side is sampling. The compute-side
acknowledge level has no reset either. It rises when the compute side has
performed the access and falls only when the synchronized request is low,
and this logic runs during a compute reset. The control side receives the
compute reset state through a synchronizer and starts no access while the
compute domain is in reset.

8.3 Resets
----------

Each reset is asynchronous at its pin, passes a two-flop synchronizer in its
own domain and then acts synchronously. After each rising edge of its clock,
a domain is in reset if its reset pin was sampled low at the edge before. It
therefore enters reset at the edge after the first low sample and leaves it
at the edge after the first high sample, so one high sample between two low
times ends the reset for one cycle. Only control state is reset: sequencer,
dispatch, pointers, credit, completion flags, FIFO valid bits, handshake
levels of the control side, counters and the register file. Unit data
registers and SRAM data paths have no reset, because every value is written
before it is read. No port accepts a transfer while the logic behind it is
in reset.

The table below states what each reset alone does.

===========  ==================================================================
Reset        Effect
===========  ==================================================================
rst_n        Empties the input buffer, stops every unit, clears the output
             banks' flags and the FIFO, and clears CTRL and the counters.
             ``ch_ready`` and ``det_valid`` are low. After the reset both
             streams restart at beat 0. The estimator and the detector must
             discard any partial subcarrier and restart their beat counts
             during this reset. A register access acknowledged before the
             reset completes with the data read before it. One not yet
             performed waits until the reset ends.
ctl_rst_n    Clears the control side of the register port. ``reg_ack`` is
             low. An access in flight may or may not take effect, and is not
             acknowledged. A ``reg_req`` still high when the reset ends is a
             new access, performed and acknowledged normally. The compute
             domain is not affected.
===========  ==================================================================

The minimum reset lengths follow from what each reset must clear.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles (16 ns, or 13.3 ns
  in the 1.2 GHz grade of section 8.5). The compute
  reset synchronizer takes two cycles and the reset acts at the third. The
  control side must also see the compute reset through its own two-flop
  synchronizer, which takes up to three ``ctl_clk`` cycles (12 ns).
* ``ctl_rst_n`` must stay low for at least 4 ``ctl_clk`` cycles (16 ns): two
  for its synchronizer, one for the reset to act and one for the request
  level to fall, which the compute side then follows within three ``clk``
  cycles.

8.4 Modes
---------

The block has the modes of the table below. The sign-off names are ``func``
and ``shift``.

======  ==========  ==========  ==============  ==========================
Mode    clk         ctl_clk     Case analysis   Port budgets
======  ==========  ==========  ==============  ==========================
func    1.0 ns      4.0 ns      scan_en = 0     section 8.1
shift   10 ns       10 ns       none            30% of the shift period
======  ==========  ==========  ==============  ==========================

In shift mode ``clk`` and ``ctl_clk`` are timed together, so the lockup
latch path between them is checked. ``scan_en`` is timed in shift mode with
the tester's 30% budget, at its scan flip-flops and at the test enable of
every clock gate, for setup at SS and hold at SS and FF.

8.5 Speed grades
----------------

The block is also built as a 1.2 GHz grade, a drop-in for the 1.0 GHz grade
in the same floorplan. Both grades compute the same results in the same
cycles, and they share the RTL, the testbench, the register map, the pins,
the outline, the SRAMs and their places, and the layout flow. The table
below lists what differs between them. Everything else in this
specification holds for both.

=====================================  ======================  ======================
Item                                   1.0 GHz grade           1.2 GHz grade
=====================================  ======================  ======================
Sign-off configuration                 ``katabatic_qrd``       ``katabatic_qrd_1g2``
``clk`` period in ``func``             1.0 ns                  0.833 ns
``scan_*`` budgets in ``func``         300 ps                  250 ps
Register crossing bound (section 8.2)  1.0 ns                  0.833 ns
Synthesis target                       1.0 ns                  0.833 ns
Utilization band (section 10)          binding                 reported only
Pin places                             pin plan of section 10  1.0 GHz grade's places
SRAM power estimates                   4.0 and 3.0 mW          4.8 and 3.6 mW
Idle ratio at SS, limit and target     15% and 7.5%            15% and 10%
Idle, leakage and full-load power      budgets of release 1.1  reported only
Build folder                           ``build``               ``build/1g2``
=====================================  ======================  ======================

The port budgets of section 8.1 stay in nanoseconds, because the delays of
the estimator and the detector do not follow this block's clock. The
``ctl_clk`` period, the scan shift mode, the uncertainties, the cycle goals
of section 2 and the outline are the same in both grades. Each grade's
settings stand in one file, ``grades/katabatic_qrd.mk`` and
``grades/katabatic_qrd_1g2.mk``, and every own simulation of a grade runs
the compute clock at that grade's period. The 1.0 GHz grade's sources,
functional constraints and synthesis settings are those of release 1.3,
and its synthesized netlist is identical to that release's. The layout tool's pin
placer orders the pins by the netlist, so the 1.2 GHz grade takes every pin
from a table of the 1.0 GHz grade's floorplan, and the hand-off compares
both grades' LEF views.

9 Scan and clock gating
=======================

Every flip-flop is a scan flip-flop, with full scan and synchronous reset. The
block has 12 chains, each within 10% of the mean length (567 or 568
flip-flops in the grades, 752 or 753 in the derivative), stitched by
placement. The ``ctl_clk`` flip-flops sit at the head of one chain,
and a lockup latch follows them, ahead of that chain's ``clk`` flip-flops. That
chain's ``scan_in`` is timed on ``ctl_clk``.
ASAP7's scan flip-flop has only an inverted output, so chains invert. Scan is
inserted before placement, so the first placed timing already carries it.

Each group of registers has a clock gate at the root of its subtree, so that
a group with nothing to do stops its clock. The test enable of every gate is
``scan_en``, which opens every gate in shift mode. Synthesis infers finer
gates on register enables below these. No register that the resets must
clear depends on a closed gate for it, because every gate opens in reset.

The gates and the conditions that open them are given in the table below.
Every enable is decoded in the same cycle from the group's own state and its
inputs, so a gate passes the very edge at which its group must change. Waking
takes no cycle, and no transfer, access or result waits for a gate. In
particular ``ch_ready`` is high in idle, stays high in the cycle in which the
first beat after idle is offered, and that beat is accepted in that cycle.

==================  ===========================  ===========================================
Gate                Registers                    Open when
==================  ===========================  ===========================================
Unit, one a unit    working registers and        the unit's sequencer lane is not idle
                    datapaths of the unit
Sequencer lane,     phase, step, operation,      the lane is started or not idle, or
one a unit          factor, control word         compute reset
Input buffer        channel capture, pointers,   ``ch_valid``, a beat captured or a
                    fill counts, ``ch_ready``    subcarrier held, read or taken, or
                                                 compute reset
Dispatch            start pulses, slots, credit  a subcarrier taken, a start pulse, a
                                                 credit returned, or compute reset
Result bus          grant, priority, bank-write  a unit requests or is granted, a
                    register                     bank write, or compute reset
Output banks        completion flags, read       a bank write, a read request or a
                    select                       read in flight, or compute reset
Output reader       read pointer, FIFO,          a read request, a word in flight or
                    delivered count              held, a credit or a delivered
                                                 subcarrier, or compute reset
Register file       CTRL, counters, read data    an access performed from the control
                                                 side, a counted event, or compute reset
Register port       request level, holding       ``reg_req``, an access in flight, or
(``ctl_clk``)       registers, ``reg_rdata``     control reset
==================  ===========================  ===========================================

The reset synchronizers, the request synchronizer and the acknowledge level
of the compute side, and the two synchronizers of the control side stay on
the free clocks, so a request, an acknowledge and either reset always reach
their domain. A control reset changes no compute register directly. It
clears the request level, which the compute side follows through its free
synchronizer and acknowledge, so the compute gates open on the compute reset
alone. An idle sequencer lane holds the control word that it computes for
its own state, and the reset leaves it that word too, so the word never
changes while the lane's clock stops. The output register takes a word only
when one arrives, because ``det_data`` is not defined while ``det_valid`` is
low.

Each enable is timed as a setup check at its gate, against the gate's own
clock arrival, which lies early in the tree. The enables of the compute
gates start at registers or at ``ch_valid``, and that of the register port
gate at registers or at ``reg_req``. The port budgets of these inputs hold
as for any register input.

A clock gate override, CG_DISABLE in register CLOCK_CTRL at 0x1C (section 4.2
of the interface document), holds the compute gates open. It is part of the
RTL from release 1.3 on. Release 1.2 carried it as a metal-only ECO on its
base layout, and releases 1.0 and 1.1 have no register at 0x1C. CG_DISABLE is
one flip-flop of the register
file, on that group's gated clock. It takes bit 0 of the held write data,
which already crosses to the compute domain for CTRL, so the change adds no
``ctl_clk`` flip-flop and no crossing. Like CTRL it is cleared by the compute
reset, and a control reset alone leaves it unchanged, because that reset
changes no compute register (section 8.3).

While CG_DISABLE is 1 it is ORed into the enables of eleven gates: the five
sequencer lanes, the input buffer, dispatch, the result bus, the output
banks, the output reader and the register file. These gates then pass every
edge. Two kinds of gate keep their own enable:

- The register port gate on ``ctl_clk``. CG_DISABLE is written through the
  register port, so it cannot stand in for that gate. A fault of the gate
  would stop the write that sets the bit, and holding it open would need a
  new crossing into ``ctl_clk``.
- The five unit gates. The proof that the gates lose no update replaces the
  unit datapath by a stand-in, so no proof covers a unit whose gate is held
  open.

The override follows from the write as shown in the table below. Cycle N is
the ``clk`` cycle in which the compute side performs a write of 1, and cycle
M the one in which it performs a write of 0. The flip-flop changes at the
rising edge that ends that cycle. A gate's latch is open while ``clk`` is
low, so the new value first acts on the edge that ends the next cycle.

==================================  =================================  =================================
Gate                                Held open from (write of 1)        Held open up to (write of 0)
==================================  =================================  =================================
Sequencer lanes, input buffer,      the edge that ends cycle N+1       the edge that ends cycle M
dispatch, result bus, output
banks, output reader
Register file                       the edge that ends cycle N, which  the edge that ends cycle M, which
                                    the access itself opens            the access itself opens
==================================  =================================  =================================

From cycle M+1 every covered gate follows its own enable again. A read of
CLOCK_CTRL performed in cycle N+1 or later returns 1. ``scan_en`` opens every
gate at either value of CG_DISABLE. Results, throughput and latency do not
depend on the bit, because a gate held open only adds edges at which the
registers behind it keep their value, as in the copy with every gate open
against which the proof compares the block. The new term starts at a
register, so every compute enable still starts at registers or at
``ch_valid`` and is timed as above. The idle power limit below applies with
CG_DISABLE at 0, its reset value. With the bit at 1 the idle power is
measured and reported (run record *Idle power by corner*), not judged.

SLVT cells may make up at most 28% of the cells, a cap set by the modem's
leakage budget. LVT cells are not limited. The flavours are set in three
steps:

- Synthesis maps to RVT and LVT only. RVT is the base flavour of the
  flip-flops, and LVT that of the clock tree buffers and clock gates.
- The layout's timing repair brings SLVT in only where the placed and routed
  paths need it.
- The leakage stage on the routed database moves each cell, flip-flops
  included, to the next higher threshold (SLVT to LVT, then LVT to RVT)
  where the worst setup slack through it at SS, with the derates and the
  clock uncertainty, stays at or above 15 ps. The ECO stage then repairs
  both modes at SS and FF, and sign-off must read at least +10 ps at SS.

Release 1.0 named LVT as the base flavour of the flip-flops and the clock
tree. Its synthesis in fact gave RVT flip-flops, and timing repair raised
about 1,000 of them, most of them loop registers, to LVT; from release 1.1 the
specification states RVT as built. Synthesis of release 1.0 put SLVT on 16%
of the cells, on wire estimates that read the clock 90 ps short, which was the
largest part of idle leakage (0.56 of 0.94 mW at SS on the gated layout). The
clock tree stays LVT: the clock cells are held in the leakage stage, because
a slower tree moves the register that the port budgets are taken from
(with the tree swapped, the worst setup slack fell to +1.2 ps in the ECO
stage), and a tree built of RVT buffers and gates cut the tree's idle leakage
at SS from 0.056 to 0.013 mW but raised its dynamic power in the idle window
from 0.326 to 0.422 mW through slower edges, and its mean insertion delay at
SS from 253 to 373 ps.

Idle standard-cell power, with clocks running, no subcarrier
pending and the port quiet, must stay at or below 15% of the power at the
sustained workload.

The idle ratio is judged at SS (0.63 V, 100 C), on the routed block with its
extracted parasitics and the activity of the idle window and of the window of
400 subcarriers of the sustained workload run. The modem's DRX budget must
hold on a hot die. Leakage does not fall with activity, so at 100 C it is a
much larger share of idle power than of full-load power, and the ratio is
highest at that corner. The ratio is reported at TT and FF as well, but only
the SS figure is held to the limit. SRAM power is not part of either window's
figure.

10 Floorplan
============

The outline is a rectangle about 1.3 times as tall as it is wide. Its area is
the scan-inserted cell area at 53% utilization plus the SRAMs with their 2 um
halos, where a halo counts only inside the die. The macros are placed from
the die edges inward, with every macro's pins facing logic or a shared
channel.

==================  =========================================================
Region              Contents
==================  =========================================================
West edge           IB0 (south) and IB1 (north), flipped, pins east; the
                    channel gap between them holds the channel input pins
                    and the capture register
IB2                 beside IB1, unflipped, pins west, across a 6 um channel
Unit array          between the input SRAMs and the banks; the register port
                    at the south edge
Bank pairs          DB1 with RB0, RB3 with RB1, DB0 with RB2, around one
                    12 um read channel; inner banks flipped, outer unflipped;
                    the output FIFO in the channel, beside the bank read
                    pins
North-east          units 3 and 4, detector pins on the east edge
==================  =========================================================

The outline is derived in the table below from the five-unit netlist of the
first placement run. It is fixed at RTL freeze, and the floorplan stage holds
it as a setting. On every run the stage and the floorplan check of CI compute
the utilization of the netlist over the frozen outline. Snapping the width
to the site grid and the height to the row grid adds at most one site column
and one row (52.9 um2), so the utilization must lie between 52.82% and 53%.
A netlist outside that band fails the floorplan check. Releases 1.1 and 1.2
held 53.58%. Release 1.3 holds 52.89%, after the area recovery of the run
record *Area recovery*.

=================================================  ==============
Step                                               Value
=================================================  ==============
Scan-inserted cell area (flops at their scan twin  8,181.6 um2
and one lockup latch)
Cell area at 53% utilization                       15,436.9 um2
Nine SRAMs                                         13,550.0 um2
Their 2 um halos, inside the die only              2,395.3 um2
Die area                                           31,382.2 um2
Width, sqrt(area / 1.3), on the site grid          155.412 um
Height, 1.3 times the width, on the row grid       202.230 um
=================================================  ==============

The macro placement is given in the table below. The bank channel is
12.02 um wide and the channel between IB1 and IB2 6.02 um. A strip of 8 um
of the unit array beside the inner banks, and a band of 4 um above the halos
of the top bank row from that strip to the east edge, carry no unit guide.
They hold the result bus and the bank logic, and the band lets the result
words of the north-east units reach the bus along its whole length. The
floorplan check of CI fails where a unit guide enters either of them.

========  ===========  =================  =================
Macro     Orientation  x (um)             y (um)
========  ===========  =================  =================
IB0       MY           0.008 - 16.728     0.288 - 84.288
IB1       MY           0.008 - 16.728     117.936 - 201.936
IB2       R0           22.752 - 39.472    117.936 - 201.936
DB1       MY           76.886 - 110.136   0.288 - 47.088
RB0       R0           122.160 - 155.410  0.288 - 47.088
RB3       MY           76.886 - 110.136   51.120 - 97.920
RB1       R0           122.160 - 155.410  51.120 - 97.920
DB0       MY           76.886 - 110.136   101.952 - 148.752
RB2       R0           122.160 - 155.410  101.952 - 148.752
========  ===========  =================  =================

Each Givens unit is kept together by a region guide sized from its
synthesized area, so that no unit depends on a slot beside the back of an
inner bank.

Signals route on M1 to M7. The power grid has M1 and M2 rails and M5, M6 and
M7 straps, and ends on M7. Its M7 straps (0.544 um wide, VDD and VSS each at a
10.8 um pitch) run from the south to the north row and are the supply pins.
The grid ties to the chip's M8 and M9 straps: the chip's M8 straps cross the
block at any pitch and offset and drop onto the M7 pins, and its M9 straps
join through its M8. M8, M9 and their vias stay free over the block. The
static drop is judged with the block fed where the chip's M8 straps cross
its pins, for straps of each net every 21.6 um. The static drop limit is 3% on each rail, with 4 mW for
each 256x128 macro and 3 mW for each 64x256 macro. These macro powers are
estimates from abstract SRAMs.

10.1 Spare cells
----------------

The layout holds groups of spare cells, so that a metal-only ECO can add or
change logic without moving a placed cell. A group lies in one row, with its
tie cell first and the other cells abutted after it, and is fixed before
timing repair, so that repair and legalization place around it. The groups
stand at three kinds of place:

- One at the register port, at the centroid of the ``u_reg_port``
  registers, placed after global placement.
- A regular grid of 26 um pitch over the core, placed with it. A grid point
  with no free row place within half a pitch, as over an SRAM, is left out.
  A coverage pass then adds a group wherever a row point is still too far
  from every group.
- One beside each of the 12 clock gates of section 9 other than the five
  unit gates. After global placement each gate is moved to the centre of
  its loads and fixed there, and its group abuts it in the same row, ahead
  of the first repair. The clock tree stage leaves fixed gates in place.
  Release 1.2 placed these groups after the clock tree instead, which cost
  7.9 ps of setup.

No point of any row may lie farther than 20 um from the bounding box of the
nearest group. A group must lie within 10 um of the centre of each of the 12
gates and of the centroid of the register port's registers. On a complete
grid of 26 um pitch no point is farther than 26 / sqrt(2) = 18.4 um from a
grid point, so the grid alone meets the 20 um limit away from the SRAMs, and
the coverage pass serves the rows beside them.

The cells of a group are given in the table below. A group is 5.40 um wide
and one row high. The kit has no 2:1 mux cell, so the AND-OR cell with one
of the inverters on its select serves as one.

=======  =====  ==========================================================
Cell     Count  Use
=======  =====  ==========================================================
TIELOx1  1      holds every input of the group low
SDFHx1   1      scan flip-flop for a new register bit
NAND2x1  2      decodes and enables
NOR2x1   2      decodes and enables
AOI21x1  1      decodes and read mux terms
OAI21x1  1      decodes and read mux terms
XOR2x1   1      compares and parity
AO22x1   1      2:1 read mux, with an inverter on the select
INVx1    2      select inversion, polarity and fan-out
BUFx2    1      fan-out and hold delay
=======  =====  ==========================================================

Every spare cell is RVT. It is the flavour of lowest leakage, and an unused
spare does nothing but leak. The micro-rotation loop, whose step sets the
clock, is not changed through spares, and a change made with them is timed
in the ECO's own sign-off like any other path. The power of the spare
cells, tie cells included, has a row of its own in the power tables by
block.

Every input of a group is on the group's own tie net (``spare_NN_low``),
driven by its TIELOx1, and every output is open. The spare flip-flop
therefore has its clock, data, scan input and scan enable held low. It holds
no state and is on no scan chain.

A spare cell is unused while every input is on a net driven by a tie cell
and no output is on a net. The floorplan check and the scan chain checks of
the netlist leave the unused spare flip-flops out of the rule that every
scan flip-flop is on a chain and on ``scan_en``, and report how many they
left out. Once an ECO connects a spare flip-flop, it is held to that rule
like any other flip-flop. The spare check holds every group to the mix
above, in one row, and every spare to being either unused or connected with
no open input and an output on a net. It measures the distances above on every
row, with points at most 0.5 um apart. It runs on the placed layout as part
of the floorplan check, and on the layout of any later stage.

The groups take about 1% of the placed cells. Their figures from the routed
layout of run 34 are given in the table below.

====================================  ====================
Figure                                Value
====================================  ====================
Groups at the register port           1
Groups on the grid and for coverage   35
Groups beside the clock gates         12
Spare cells                           624
Share of the placed cells             0.96% of 64,762
Farthest row point from a group       16.21 um
====================================  ====================

11 Four-carrier derivative
==========================

The four-carrier derivative serves the modem's product that aggregates
four 20 MHz carriers: 4,800 subcarriers in the same 385 us of each 500 us
slot, which is one subcarrier every 80 cycles at 1.0 GHz. It keeps the
1.0 GHz clock, the function, the ports and their names, the register map,
the nine SRAMs and the data flow of the floorplan, and adds Givens units in
an outline of its own. Everything in sections 1 to 10 holds for it except
what this section states. Its sign-off configuration is
``katabatic_qrd_4c``, its settings stand in ``grades/katabatic_qrd_4c.mk``
and it builds in ``build/4c``. The two speed grades of section 8.5 are not
changed by it: their synthesized netlists stay byte for byte those of
release 1.4, which CI checks by hash.

The items that differ are listed in the table below.

=====================================  ======================  ======================
Item                                   1.0 GHz grade           Derivative
=====================================  ======================  ======================
Sign-off configuration                 ``katabatic_qrd``       ``katabatic_qrd_4c``
Givens units (``NUM_UNITS``, CONFIG)   5                       7
Throughput goal (section 2)            107 cycles              80 cycles
Cell ceiling of the limits             100,000                 176,000
Outline (section 11.2)                 155.412 x 202.230 um    168.750 x 219.510 um
Pin places                             pin plan of section 10  bus order, section 11.3
Unit guides                            registers' fan-in       fan-in and own fan-out
Placement                              timing-driven           also room for routes and
                                                               a repair on trial routes
Scan enable trees                      one tree of the port    a buffer for each unit
Routing start                          global routes as built  a repair on the clock
                                                               tree stage's global routes
Port budgets, leakage and ECO stages   read before extraction  read on extracted wires
Setup floor at SS, functional mode     +10 ps                  +10 ps, a goal of its
                                                               sign-off configuration
Scan shift bench window                1,400 cycles            twice the longest chain
Build folder                           ``build``               ``build/4c``
=====================================  ======================  ======================

The locked testbench reads the unit count from CONFIG and cannot override
parameters, so the derivative's top, ``rtl/katabatic_qrd_4c/katabatic_qrd.sv``,
is derived from the shared top by ``scripts/derive_top.py``. Only its banner
and the default of ``NUM_UNITS`` differ, and CI compares the committed copy
with a fresh one. Every other RTL file is shared.

11.1 Sizing
-----------

The unit count is the fewest whose sustained workload run meets 80 cycles.
The workload run and the first synthesis at 1.0 GHz give the figures of the
table below on the sources of release 1.4. Release 1.0's first synthesis
record measured the same intervals (86.1 cycles at six units, 74.4 at
seven).

=============================  ===========  ===========  ===========
Figure                         5 units      6 units      7 units
=============================  ===========  ===========  ===========
``cycles_per_subcarrier``      102.8        86.1         74.4
``latency_cycles``             528          528          528
Synthesized cells              55,943       66,302       76,740
Flip-flops                     6,805        7,919        9,033
Cell area (um2)                7,694.1      9,105.9      10,509.6
=============================  ===========  ===========  ===========

Six units miss the goal, so the derivative has seven. Seven units deliver
4,800 subcarriers in 357 us. The plan of the derivative named about 88,000
placed cells. The first placement of the seven-unit netlist holds 85,618
cells, so the planned size is about 86,000 placed cells, well within the
ceiling of 176,000 and within the 132,000 synthesized cells that the
sign-off command allows against it.

11.2 Outline
------------

The outline is derived as that of section 10, from the derivative's
scan-inserted netlist: the scan-inserted cell area at 53% utilization plus
the nine SRAMs and their 2 um halos inside the die, in a rectangle 1.3
times as tall as it is wide. The width is taken up to the site grid and the
height up to the row grid.

=================================================  ==============
Step                                               Value
=================================================  ==============
Scan-inserted cell area (flops at their scan twin  11,168.3 um2
and one lockup latch)
Cell area at 53% utilization                       21,072.3 um2
Nine SRAMs                                         13,550.0 um2
Their 2 um halos, inside the die only              2,401.6 um2
Die area needed                                    37,023.9 um2
Width, sqrt(area / 1.3), on the site grid          168.750 um
Height, 1.3 times the width, on the row grid       219.510 um
Die area                                           37,042.3 um2
=================================================  ==============

The halos inside the die depend on the outline, because the outer banks are
placed on M5 tracks back from the east edge and their halos reach past it by
a different amount. At a width of 168.750 um they cover 2,401.6 um2 and
sqrt(area / 1.3) lies just above that width, at 168.760 um. At the next
site, 168.804 um, they cover 2,395.3 um2 and the root falls back to
168.746 um. The narrower outline is taken: its area of 37,042.3 um2 holds the
37,023.9 um2 needed, because the height is rounded up to the row grid, and
its utilization lies within the band below.

Snapping adds at most one site column and one row, 57.4 um2, so the
utilization of the scan-inserted netlist must lie between 52.86% and 53.00%
of the 21,090.7 um2 that the SRAMs and their halos leave. That is a window
of 30.4 um2 of scan-inserted cell area, from 11,147.6 to 11,178.1 um2. The
netlist of the RTL freeze holds 11,168.3 um2 by the floorplan stage's count
above, made before scan goes in, and 11,167.4 um2 in the floorplan check,
which reads the stitched netlist: scan stitching takes out the twelve
buffers and the tie cell that synthesis put on the scan outputs, 0.9 um2 in
all. Both are 52.95% (the layout of run 79, whose sign-off is run 80), and
the band is checked on the stitched figure. The frozen outline stands in
the derivative's locked limits as a goal on the die area, 37,020 to
37,050 um2.

11.3 Floorplan and pins
-----------------------

The floorplan keeps the data flow of section 10. The input SRAMs stand on the
west edge with the channel gap between IB0 and IB1, which holds the channel
input pins and the capture register. The six banks stand in pairs around one
12 um read channel on the east side, and the unit array lies between them.
The detector pins are on the east edge above the banks. Clocks, resets, the
register port and scan are on the south edge. The macro places, computed by
the floorplan stage from the outline as in section 10, are given in the table
below. The bank channel is 12.02 um wide and the channel between IB1 and IB2
6.02 um.

========  ===========  =================  =================
Macro     Orientation  x (um)             y (um)
========  ===========  =================  =================
IB0       MY           0.008 - 16.728     0.288 - 84.288
IB1       MY           0.008 - 16.728     135.216 - 219.216
IB2       R0           22.752 - 39.472    135.216 - 219.216
DB1       MY           90.182 - 123.432   0.288 - 47.088
RB0       R0           135.456 - 168.706  0.288 - 47.088
RB3       MY           90.182 - 123.432   51.120 - 97.920
RB1       R0           135.456 - 168.706  51.120 - 97.920
DB0       MY           90.182 - 123.432   101.952 - 148.752
RB2       R0           135.456 - 168.706  101.952 - 148.752
========  ===========  =================  =================

The seven unit guides share the array as in section 10, each sized from its
unit's synthesized area, with the 8 um strip beside the inner banks and the
4 um band above the top bank row left free. In the derivative a guide also
takes every gate that only its own unit's registers and sequencer lane
drive, among them the select of the unit's result word. The guides of the
netlist of the RTL freeze are given in the table below.

=====  =======  =========  ==================================================
Unit   Cells    Area       Boxes x1 y1 x2 y2 (um)
=====  =======  =========  ==================================================
0      9,952    1,430.5    18.7 2.7 80.2 42.7
1      9,967    1,430.1    18.7 42.7 80.2 82.6
2      9,933    1,430.7    18.7 82.6 80.2 122.6
3      9,984    1,437.5    18.7 122.6 80.2 133.2 and 41.5 133.2 80.2 179.9
4      9,861    1,425.7    41.5 179.9 80.2 219.2 and 80.2 154.8 94.3 219.2
5      9,923    1,427.3    94.3 154.8 132.1 219.2
6      9,874    1,423.3    132.1 154.8 168.8 219.2
=====  =======  =========  ==================================================

Without the result selects in the guides, the selects of all seven units
were placed beside the result bus with every working register of its unit
wired to them. Global routing then asked for up to 136% of what detailed
routing can fill in the strip beside DB0, the clock root nets there lost
their wider spacing, and setup on global routes read -214 ps. With the
selects in the guides the crowded gcell edges after placement fell from
2,381 to 709 (the 1.0 GHz grade has 539), and setup on global routes read
-158 ps on result bus paths whose long nets are buffered after detailed
routing.

The pins keep the 1.0 GHz grade's names, directions, layers and sides. Along
each side the buses stand in the order in which the 1.0 GHz grade's pin
placer put them, each bus in bit order from the south or west end, spread
evenly over the side's span on the layer's tracks, as the table below gives.
A check compares the derivative's pin abstract with the 1.0 GHz grade's for
names, directions, use, layers and sides, and holds every bus of the
derivative to bit order.

=====  =====  =====  ========  ======================
Side   Layer  Pins   Step      Span (um)
=====  =====  =====  ========  ======================
West   M4     130    0.336 um  y 88.092 to 131.436
East   M4     258    0.240 um  y 153.324 to 215.004
South  M5     104    0.624 um  x 21.324 to 85.596
=====  =====  =====  ========  ======================

11.4 Buses
----------

The 384-bit input read bus, from the input SRAMs to every unit, and the
256-bit result bus, from every unit into the result bus register and on to
the six banks, are the longest wires. The bus report of the placed layout
gives for each unit the worst setup slack at SS of its paths on each bus and
the distance that they span, as the table below gives for the placement of
the RTL freeze. Every bus reaches every
unit within one cycle at SS, so neither bus gets a register stage and the
latency stays 528 cycles.

=====  ==================  ================  ==================  ================
Unit   Input read, slack   Input read, span  Result, slack       Result, span
=====  ==================  ================  ==================  ================
0      +203.7 ps           198.5 um          +185.3 ps           168.4 um
1      +220.6 ps           159.2 um          +187.1 ps           137.9 um
2      +272.9 ps           168.7 um          +93.2 ps            94.8 um
3      +299.7 ps           199.0 um          +196.1 ps           108.7 um
4      +188.7 ps           264.3 um          +110.2 ps           133.7 um
5      +101.6 ps           295.4 um          +111.0 ps           148.2 um
6      +151.6 ps           334.0 um          +84.9 ps            203.5 um
=====  ==================  ================  ==================  ================

A span is the longest Manhattan distance from the pin at which the data
leaves its SRAM or register to the endpoint. The bank write stage, from the
result bus register to the six banks, is shared by all units and has a worst
slack of +476.3 ps over at most 205.6 um. The tightest row is the
result bus of unit 6 at +84.9 ps; in the first placement, before the design
repair margin of section 11.5, it was the result bus of unit 4 at +48.5 ps.
The report is written by ``make bus_report`` into the placed layout's
reports, and the one of the table is kept as runs/bus_report_4c.rpt.

11.5 RTL freeze
---------------

The derivative's RTL is frozen at commit c6a8d6c, with seven units and the
outline of section 11.2: 168.750 x 219.510 um, a die area of 37,042.3 um2.
Its floorplan check binds the utilization band of 52.86 to 53.00%, which is
11,147.6 to 11,178.1 um2 of scan-inserted cell area. The first full pass,
its layout through sign-off with every own check, called for no RTL change
(run record *Four-carrier derivative*). A later change to the derivative's
RTL, which is the shared RTL and its derived top, cites the report, review
finding or failing test that calls for it. The die area stands in the
derivative's locked limits as a goal of 37,020 to 37,050 um2.

The result words of seven units meet in the strip beside DB0, where a
placement of the 1.0 GHz grade's kind crowded global routing to 132% and
took long nets round the strip. The derivative therefore places with room
for routes and repairs the placed design once more on trial global routes,
gives each unit's scan flops a scan enable buffer of their own, repairs
its result bus nets once more on the clock tree stage's global routes, and
reads the port budgets of its leakage and ECO stages on extracted wires (run
records *Four-carrier derivative, closure* and *Supply tie and scan enable
timing*). Its design repair keeps the grades' 10% of each slew limit in
hand, and detailed routing starts from within the grades' bound of -100 ps
on global routes.

