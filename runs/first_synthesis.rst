.. ============================================================================
.. first_synthesis.rst  First synthesis of the four unit counts
.. ============================================================================

=========================
First synthesis at size
=========================

1 Run
=====

The RTL of commit bbe51ed was synthesized at full size for each allowed unit
count, one run at a time with four threads, by
``make synth NUM_UNITS=N SYNTH_DIR=build/synth_N`` for N = 5 to 8. Synthesis ran
against the functional constraints at 1.0 GHz on the SS libraries of all three
Vt, with every register kept under its name and polarity and with clock gating
inferred on register enables in addition to the six unit gates of the RTL.
The settings are those of *Tools*, section 4. Each run took 9 to
16 s of wall time.

2 Results
=========

The figures of each run are given in the table below. Cells are standard cells
without the nine SRAM macros, whose 13,232 um2 come on top of the cell area.
Clock gates count the unit gates of the RTL and the inferred gates. The
estimated slack is the one that synthesis reports at its end, with wires, clock
tree and the buffers that layout will add estimated. The ideal slack is timed on the
netlist as written, with ideal clocks and wires by fan-out, before any
buffering of the high-fanout nets that synthesis leaves to layout.

=====  ======  ======  ===========  ==========  =====  =========  =========
Units  Cells   Flops   Clock gates  Cell area   SLVT   Est. WNS   Ideal WNS
                                    (um2)       (%)    (ps)       (ps)
=====  ======  ======  ===========  ==========  =====  =========  =========
5      55,769  6,819   5 + 440      7,684       13.5   +5         -141
6      66,102  7,936   6 + 513      9,108       13.6   0          -201
7      76,975  9,053   7 + 586      10,565      13.9   +3         -134
8      87,072  10,170  8 + 659      11,950      14.1   0          -183
=====  ======  ======  ===========  ==========  =====  =========  =========

One unit adds about 10,400 cells and 1,117 flip-flops, and the rest of the
block holds about 3,600 cells and 1,234 flip-flops. The specification estimated
7,200 cells and 1,090 flip-flops a unit and 8,000 cells and 1,600 flip-flops
elsewhere, so a unit is about 45% larger than planned. Inverters are 13,455 of
the 66,102 cells at six units (20%), largely because every register keeps the
polarity of the RTL while the kit's flip-flops have only an inverted output.

Every count meets the 1.0 GHz clock by the estimate, and synthesis spends the
remaining time on area, so the estimated slack stays near zero. The SLVT share
is below the 28% cap at every count.

3 Worst paths
=============

By the estimate, the latest path at six units runs from the rotation datapath
register ``gen_unit[1].u_unit.g_rotate[1].u_imag.a[1]`` through the gain
correction of the write-back cycle to the working register
``gen_unit[1].u_unit.entry_im[2][1][15]``, inside one Givens unit. It starts at
21 ps, arrives at 950.71 ps and is needed at 950.74 ps.

On the netlist as written, the worst paths start at the registered control
word of the op sequencer and end in a unit's datapath registers. The kind bit
(``u_sequencer.g_unit[2].control[13]``) drives 101 loads and then an inverter
with 117, and reaches the vectoring register
``gen_unit[2].u_unit.u_vector.y[17]`` at -201 ps. Shift bit 1
(``u_sequencer.g_unit[1].control[19]``) reaches the rotation register
``gen_unit[1].u_unit.g_rotate[3].u_imag.b[16]`` at -196 ps. Both nets are left
for layout to buffer, and the estimate, which counts those buffers, meets the
clock. At five units the latest path by the estimate runs from lower-row bit 0
of the control word (``u_sequencer.g_unit[2].control[7]``) to
``gen_unit[2].u_unit.u_vector.y[17]`` with 4.6 ps to spare. No path lies far
off the clock.

4 Checks on the netlist
=======================

The six-unit netlist, and later the five-unit one, were proved equal to the
RTL by ``make lec`` (exit 0) in 53 s and 44 s of wall time, with scan_en held
low and the scan outputs taken off both designs. The same check on a copy of an
earlier netlist with one AND2x2 replaced by an OR2x2 found a difference (exit 1)
after 378 s and named the changed gate.

The early sign-off run on each of these netlists
(``signoff run signoff/katabatic_qrd.toml --early build/synth/katabatic_qrd.v``)
gave SIGNOFF PARTIAL, with lock, constrained (19 items), exceptions (8
exceptions, each with a reason, none blanket, all matching paths) and sdc (21
items, both modes) passing. The placement check had nothing to judge on a
netlist, and the scan inputs, which drive nothing before the chains are
stitched, were not judged.

5 Decision
==========

By the sizing rule of *Katabatic-QRD multi-permutation QR block*, section 6.3,
the unit count is the one nearest 50,000 cells among those whose simulated
interval meets 107 cycles. The workload run of the testbench
(``signoff run signoff/katabatic_qrd.toml --only bench``, on copies of commit
bbe51ed with the top's default changed) gave the intervals of the table below.
The latency of a lone subcarrier does not depend on the unit count.

=====  ======  ========================  ==============
Units  Cells   cycles_per_subcarrier     latency_cycles
=====  ======  ========================  ==============
5      55,769  102.8                     528
6      66,102  86.1                      528
7      76,975  74.4                      528
8      87,072  64.2                      528
=====  ======  ========================  ==============

Every count meets 107 cycles, and five units (55,769 cells) are nearest
50,000, so NUM_UNITS is 5. Five units leave 4% of margin on the interval. The
planned size of about 51,000 cells for six units was low by about 30%, and the
specification now gives the measured figures.

6 Not checked
=============

Synthesis slack rests on an estimate with ideal clocks and no placement. The
SRAM timing views are typical only, so paths through the macros are estimates.
Hold is not timed by synthesis.
