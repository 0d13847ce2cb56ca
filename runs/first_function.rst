.. ============================================================================
.. first_function.rst  First coverage and mutant runs of the testbench
.. ============================================================================

==============================
First coverage and mutant run
==============================

1 Run
=====

``signoff run signoff/katabatic_qrd.toml --only design,bench,coverage,mutants``
ran on the RTL and testbench of commit 40f39c8 with five units, at four
threads. It took about 11 minutes of wall time.

2 A bench fault found on the way
================================

The first attempt failed coverage and mutants with every run reporting both
``BENCH PASS`` and ``BENCH FAIL``. The builds of those checks printed the pass
line and ``$finish``, then went on in the same task into the fatal branch. The
ending of the testbench now tests for errors first, and nothing follows
``$finish``. The plain bench run had passed before and after the change.

3 Results
=========

The figures are given in the table below.

==============  ============================================  ==========
Check           Result                                        Bar
==============  ============================================  ==========
bench           10 of 10 runs pass                            all
coverage        lines 99.4% (340 of 342), branches 98.8%      90%, 90%
                (167 of 169)
mutants, all    27 of 30 caught, 1 proved equivalent           85%
mutants, ctrl   19 of 20 caught                               70%
==============  ============================================  ==========

The lines and branches not reached are the default arm of the sequencer's
state case, which no state code reaches, and the arm of the control-word
table look-up past the last operation.

4 Survivors
===========

Four mutants survived. Each one is listed in the table below with the reason
that no test of the ports can catch it, worked out from the RTL and the
operation table. None of them was proved equivalent by the tool, so they
stay listed here.

====  ===========================================  ===========================================
No.   Mutant                                       Why no port shows it
====  ===========================================  ===========================================
4     reg_file.sv:101, bit 1 of the in-flight      OUTPUT_FILL is not zero only while a unit
      count stuck at 0 in the BUSY term            works, or while a finished slot is read into
                                                   the FIFO, and each of these sets BUSY by
                                                   itself. BUSY would differ only in the one or
                                                   two cycles between the last bank write and
                                                   the first read, which a register read cannot
                                                   aim at.
22    givens_unit.sv:64, sign bit of the Givens    The y of a Givens operation is a real entry
      y operand stuck at 0                         made non-negative by an earlier operation
                                                   (specification, section 4.2), so its sign
                                                   bit is always 0.
27    givens_unit.sv:179, move enable of E(3,1)    The only move that leaves position 1 in place
      stuck at 1                                   is the one before R1, and it would copy
                                                   E(3,2) into E(3,1). Both lie below the
                                                   diagonal of R0 and are exactly zero.
96    givens_unit.sv:230, '!givens' inverted in    The phase operation on E(3,0) then leaves
      the imaginary write of E(3,0)                its imaginary part unwritten, but the Givens
                                                   operation on rows 2 and 3 that follows reads
                                                   only real parts and writes the imaginary part
                                                   to zero.
====  ===========================================  ===========================================

Later work on these four is recorded in *Mutant survivors*. Mutant 4 is now
caught by a STATUS sweep of the testbench. The reason given above for it was
wrong, because the cycle is fixed by the compute side and a read can be
moved onto it by its ``ctl_clk`` phase. Mutants 27 and 96 are proved
equivalent by induction, and mutant 22 remains a survivor.

5 Not checked
=============

The gate-level runs of the testbench (gatesim) need the layout and were not
part of this run. Random start states reach the testbench only there.
