.. ============================================================================
.. mutants.rst  Tests and proofs for the surviving mutants
.. ============================================================================

==================
Mutant survivors
==================

1 Run
=====

The first function run (*First coverage and mutant run*, section 4) left four
mutants alive. One is now caught by a new testbench run, two are proved
equivalent by induction, and one remains a survivor. The figures come from
the working tree after commit a38ab20.

``signoff run signoff/katabatic_qrd.toml -j 4 --only bench,coverage,mutants``
ran at four threads in about 9 minutes of wall time, and the set that CI
runs, ``--only lock,design,bench,coverage,mutants``, passed in 8 minutes.
The proofs ran with ``make -f formal/formal.mk -j 2 formal`` in under 2
minutes. The results for the four mutants are given in the table below.

====  ==========================================  ========================================
No.   Mutant                                      Result
====  ==========================================  ========================================
4     reg_file.sv:101, bit 1 of the in-flight     caught by test=status_sweep
      count stuck at 0 in the BUSY term
22    givens_unit.sv:64, sign bit of the Givens   survivor, proof undecided (section 5)
      y operand stuck at 0
27    givens_unit.sv:179, move enable of E(3,1)   survivor of sign-off, proved equivalent
      stuck at 1                                  (section 3)
96    givens_unit.sv:230, '!givens' inverted in   survivor of sign-off, proved equivalent
      the imaginary write of E(3,0)               (section 3)
====  ==========================================  ========================================

The sign-off figures before and after are given in the table below. The
sign-off command does not read the proofs, so mutants 27 and 96 still count
as survivors there.

==============  ==============================  ==============================  ======
Check           First function run              Working tree after a38ab20      Bar
==============  ==============================  ==============================  ======
bench           10 of 10 runs pass              11 of 11 runs pass              all
coverage        lines 99.4%, branches 98.8%     lines 99.4%, branches 98.8%     90%
mutants, all    27 of 30 caught                 28 of 30 caught                 85%
mutants, ctrl   19 of 20 caught                 19 of 20 caught                 70%
==============  ==============================  ==============================  ======

2 BUSY term
===========

The mutant clears bit 1 of the in-flight count inside the BUSY term only,
so STATUS shows OUTPUT_FILL = 2 with BUSY low when every other term of BUSY
is zero. That happens in one ``clk`` cycle when two units finish one cycle
apart. In that cycle the second unit has just gone idle, both slots are
still counted, and the first bank read of the older slot has not yet put a
word into the output FIFO. The first function record held that no register
read can aim at that cycle. That was wrong, because the cycle is fixed by
the compute side alone and a read can be moved onto it by its ``ctl_clk``
phase.

The run ``+test=status_sweep`` buffers two subcarriers with DISPATCH_EN
clear and starts them with one write of DISPATCH_EN. STATUS is then read
back to back until both are delivered. Back-to-back reads start every 5
``ctl_clk`` cycles, so the run makes 20 passes, and each pass moves the
first read one ``clk`` cycle later against the start, by whole ``ctl_clk``
cycles and by one stretched ``ctl_clk`` phase of up to three ``clk``
periods. Every read is checked against the definition of BUSY in
*Katabatic-QRD interface*, section 4.2. BUSY must be set when INPUT_FILL or
OUTPUT_FILL is not zero, and when a subcarrier of the pair was in the block
from the request to the acknowledge. The run takes 13 us of simulated time
and 0.1 s in Verilator.

A probe simulation with a monitor on internal signals, which is not part of
the testbench, showed that the read of pass 12 is performed in that cycle
and returns 0x80020000 on the design. The mutant run of sign-off ended with
this line::

    ERROR [status_sweep] 8428.300 ns, clk cycle 8428: STATUS 00020000 in pass 12 has a fill that is not zero without BUSY

The STATUS polls of the back-pressure and register runs now make the same
check of BUSY against the two fill fields. Before, they checked the fills
against their limits only.

3 Proofs of equivalence
=======================

3.1 Harness
-----------

The proofs run on one Givens unit and a sequencer of one unit
(formal/unit_harness.sv). The sequencer holds the same generated logic for
every unit, so the proof covers each of them. Start, grant, reset, scan
enable and the load data are free in every solver step, which covers every
order in which dispatch and the result bus can drive them. The harness clock
gives one ``clk`` edge in every step, so one cycle takes two steps, and the
unit's clock gate is a behavioural model of the cell (formal/clock_gate_cell.sv,
a latch open while CLK is low and an AND with CLK), so the unit clock is
gated as in the design. The gain-correction results are cut to free values,
which only adds behaviours, so a pass holds for the design too. Each proof
starts at the end of a reset, with the design and the mutant in one state,
and any later reset is free.

Twenty assertions relate the sequencer's phase, operation, step and factor
to each other and to the registered control word. They are proved in every
task, and they make the unit's schedule known to the induction.

Each proof keeps a copy of the one register whose write enable the mutant
changes. The copy is written with the mutant's enable, built from the unit's
own signals, and with the unit's own next value. The mutant differs from the
design in that enable alone, so where the copy equals the register at every
read of it, the mutant's other registers and its outputs equal the design's.

3.2 Results
-----------

The two proofs are given in the table below. Both used SymbiYosys in prove
mode with smtbmc and Z3, a base case of 8 steps (4 ``clk`` cycles) from the
end of reset, and k-induction.

=====  ==========================================  =========  ======  =====
No.    Property                                    Induction  Result  Time
=====  ==========================================  =========  ======  =====
27     the mutant's E(3,1) equals E(3,1) in every  4 steps    PASS    1 s
       state
96     the mutant's Im E(3,0) equals Im E(3,0)     2 steps    PASS    1 s
       wherever the unit reads it
=====  ==========================================  =========  ======  =====

For mutant 27 the induction also proves that Im E(3,1) is zero from
operation 9 and Re E(3,1) from operation 10, that Im E(3,2) is zero from
operation 13 and Re E(3,2) from operation 14, each until the move ahead of
R1. That move is the only one in which the mutant's extra write of E(3,2)
into E(3,1) takes place, so the write changes nothing.

For mutant 96 the unit reads Im E(3,0) in two places only: as the vectoring
y of a phase operation on row 3 at position 0, and as the source of E(3,3)
in the move ahead of R3. The induction also proves that the mutant's value
differs only during operation 4, or between a reset and the next matrix
load, and that Im E(3,0) is zero during operation 4, so the Givens write of
operation 4 leaves the mutant equal to the design.

4 Proofs on a bad input
=======================

Each proof was run once more with a break planted in the design by the
proof script. Bounded model checking from reset with ABC's bmc3, to 600
steps, must find a counterexample. The results are given in the table below.

============================  ===================================  ====================  =======
Task                          Break                                Result                Time
============================  ===================================  ====================  =======
column_move_break             write enable of Re E(3,2) stuck at   FAIL at step 485      92 s
                              0, the same change as mutant 1 of
                              the draw, which the testbench
                              catches
phase_imaginary_break         write enable of Im E(3,0) stuck at   FAIL at step 5        1 s
                              0
============================  ===================================  ====================  =======

The first break fails the zero of Re E(3,2) after operation 14, which is
the fact that the argument for mutant 27 rests on. The second fails the
bound on where the mutant's Im E(3,0) may differ, right after the first
matrix load. A copy of the RTL with the second change failed
``+test=directed +seed=3`` at its fifth subcarrier. The formal target
passes only when both proofs end PASS and both breaks end FAIL.

5 Remaining survivor
====================

Mutant 22 sets the sign bit of the vectoring y of a Givens operation to 0.
It is equivalent if that y is never negative when it is loaded. The y is a
pivot that an earlier operation wrote as its corrected x, or moved there,
and x does not fall during the 14 micro-rotation steps unless a sum wraps.
The specification (*Katabatic-QRD multi-permutation QR block*, section 3)
rules out wrapping by the column norm, at most 2.83 before the CORDIC gain
and 4.66 after it. That bound is a sum of squares over the arithmetic of
every operation, and no induction of it was found. Bounds on each value
alone do not close, because a rotation lets them grow in each operation.

The task ``givens_sign`` of formal/unit_proofs.sby states the invariant on
the unit with its whole datapath, without cuts. With smtbmc and Z3 and a
depth of 24 steps it passed the base case and ended UNKNOWN after 5 minutes
35 s. Its induction counterexample starts in a state that no reset reaches,
in which operation 19 of R2 runs on a matrix with Re E(2,1) negative, and
operation 20 then loads that value as y. The proof is undecided, so the
mutant stays a survivor. The formal target does not run this task.

By the same argument, which is not proved, no test at the ports can catch
the mutant either. Every value of ``ch_data`` is a legal channel matrix, and
by the bound above none of them makes a Givens y negative.

6 Draw with the clock gates
===========================

The clock gates of release 1.1 changed the RTL, so the draw changed with
it. ``signoff run signoff/katabatic_qrd.toml -j 4 --only design,mutants``
on the working tree after commit 0931560, with the gate bench of
``verif/gating_tb.sv`` as an extra bench, caught 28 of 30 mutants of the
whole design and 18 of 20 of the control logic, over the bars of 26 and 14.
The survivors are given in the table below.

====  ==========================================  ========================================
No.   Mutant                                      Result
====  ==========================================  ========================================
22    givens_unit.sv:64, sign bit of the Givens   survivor, proof undecided (section 5)
      y operand stuck at 0
29    givens_unit.sv:179, move enable of E(3,1)   mutant 27 of the first draw, proved
      stuck at 1                                  equivalent (section 3)
97    givens_unit.sv:230, '!givens' inverted in   mutant 96 of the first draw, proved
      the imaginary write of E(3,0)               equivalent (section 3)
103   reg_file.sv:60, compute reset stuck at 1    equivalent by the gating proof (below)
      in the register file gate's enable
====  ==========================================  ========================================

Mutant 103 holds the register file's clock gate open in every cycle. The
task ``gating`` of formal/gating.sby proves, by induction, that every
register and output of the block is equal in the design and in a copy
whose twelve gate enables are all forced to 1. By induction over the
cycles, the mutant's state then equals the design's in every cycle. Its
forced group takes its next value in every cycle, as in the open copy,
whose registers equal the design's, and its other groups are gated as in
the design. So its outputs equal the design's. No port can show the difference, which
is power alone, and the sign-off command counts it as a survivor because
its own equivalence search did not decide it.

7 Not checked and known limits
==============================

* The gate-level runs of the testbench need the layout and were not part
  of this run, so ``+test=status_sweep`` has not run on a netlist. The
  earlier netlist runs went at 3 to 5 us of simulated time a second, which
  gives an estimate of 3 to 4 s for each start of the new run.
* The new run reaches the cycle of section 2 only because the two units of
  the pair finish one cycle apart. A change to the dispatch or to the
  arbitration of the result bus can take the two finishes apart, and then
  the cycle does not occur. No port marks it, so the run cannot check that
  it still samples it.
* The proofs start with the design and the mutant in one state at the end
  of the first reset. Before any reset the control word is not defined, and
  the writes that it causes could leave the mutant's E(3,1) or Im E(3,0)
  different until the first matrix load. That case was not proved.
* The clock gate cell of the proofs is a model of the cell's function, not
  the kit's own model.
* The proofs abstract dispatch and the result bus to free inputs, and cover
  the unit and its sequencer, not the rest of the block.
