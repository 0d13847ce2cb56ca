.. ============================================================================
.. clock_gating.rst  Clock gates outside the units, release 1.1 work
.. ============================================================================

======================================
Clock gates outside the units
======================================

1 Cause
=======

Release 1.0 met the idle ratio at SS with 14.18%, a margin of 0.82 points on
a hot die. Only the five unit gates stopped the clock in idle. About 1,200
flip-flops outside the units and the tree above them kept switching, and
every clock cell was LVT. Release 1.1 gates the logic outside the units and
then recovers leakage by Vt.

The idle window at SS of release 1.0 is split by block in the table below,
in mW, from ``make check_power`` on the release 1.0 layout (the tables of
``scripts/power_hierarchy.py``, four-state activity, see section 5).

================================  =====  =========  ========  =========  =======  =====
Block                             Cells  Registers  Internal  Switching  Leakage  Total
================================  =====  =========  ========  =========  =======  =====
Clock tree above the gates        55     0          0.217     0.353      0.002    0.573
Output reader                     2101   529        0.302     0.061      0.007    0.369
Output banks                      1289   70         0.096     0.060      0.003    0.159
Register file                     722    132        0.097     0.000      0.005    0.102
Input buffer                      1739   171        0.043     0.032      0.005    0.080
Sequencer, five lanes             1151   200        0.203     0.000      0.013    0.215
Result bus and dispatch           3607   324        0.033     0.000      0.020    0.053
Givens units, five                51933  5341       0.000     0.000      0.457    0.459
All                               63786  6820       0.999     0.506      0.527    2.031
================================  =====  =========  ========  =========  =======  =====

The nine SRAM clock buffers took a further 0.137 mW, inside the tree row
above. 438 registers were clocked straight from the tree above the gates,
and 80 inferred gates hung on it. SLVT cells were 9% of the cells and gave
half of the leakage.

2 Change
========

Commit 4a087f4 puts a clock gate at the root of each group of registers
outside the units: the input buffer, dispatch, each of the five sequencer
lanes, the result bus, the bank flags and read select, the output reader,
the register file and the control-side holding registers. The
synchronizers and the reset synchronizers stay on the free clocks. Each
enable is decoded in the same cycle from the group's state and inputs, so
waking takes no cycle (specification, section 9). The sequencer's reset
control word became the word that an idle lane computes for itself, and the
output register loads only with a word, so that both hold still in idle.

Synthesis then gave 7,751 um2 of cells against 7,684 for release 1.0, so
the netlist lies at 53.27% of the frozen outline, above the band of 52.82
to 53.00%. The outline stays frozen, and the miss stands in signoff/pending.

The first whole sign-off of the gated layout (run 19) failed only the
crossing check. The scan stitch had ended the control segment of chain 0 on
the first stage of a synchronizer, which then fed the lockup latch. Commit
5b098ee moves the last flop that is no first stage to the end of each
segment, and the crossing check passed again.

3 Proofs and cases
==================

The proofs and runs that cover the gates are listed in the table below.
Every one of them passed on the RTL of commit 5b098ee, or on the final
netlist of run 20 where a netlist is named.

============================================  ===============================  ============================
Case                                          Covered by                       Fails on
============================================  ===============================  ============================
No gated register loses an update             ``make formal``, task gating     three enable terms dropped
                                              (induction, two copies)
Reset at minimum length, gates closed, every  ``make formal``, task reset      reset dropped from two
reset register at its reset value             (bounded, from any state)        enables
First beat after 10,000 idle cycles accepted  ``verif/gating_tb.sv``,          ``ch_valid`` dropped
in its cycle and delivered bit-exact          wake_after_idle
DISPATCH_EN write and STATUS read in idle     register_idle                    ``perform`` dropped
Result held with ``det_ready`` low for        output_hold                      ``out_valid`` dropped
10,000 cycles
Each reset with every gate closed, then a     reset_idle                       reset dropped from three
beat and an access in the next cycle                                           enables
Reset from X, then traffic, idle and a        ``make check_reset_idle``        one gate's reset cut
second reset with the gates closed            (netlist)
Scan shift of all 12 chains from functional   ``make check_scan_idle``         a test enable tied low
idle                                          (netlist)
Enable setup and hold at SS and FF            sign-off, slack and clocks       not planted
============================================  ===============================  ============================

Two enable faults pass every port run: the reset term of the input buffer
gate and the control reset term of the register port gate, because the
registers behind them already hold their reset values in idle. The formal
reset task and the netlist reset check see such faults. The new mutant 103,
the register file gate held open, is equivalent by the gating proof
(*Mutant survivors*, section 6).

4 Results
=========

Run 20, the whole sign-off of the gated layout at commit 7808389, ended in
SIGNOFF PASS, and every own check passed on its final netlist. Its figures
are compared with release 1.0 in the table below. The power figures of both
columns come from the random-start activity of section 5, at SS, in mW
(runs 21 and 20), and the targets are those of release 1.1.

=============================  ==============  ===========  ==========  ==========
Figure                         Release 1.1     Release 1.0  Run 20      Met
                               target
=============================  ==============  ===========  ==========  ==========
Idle cells at SS               <= 1.00         2.339        1.278       no
Idle ratio at SS               <= 7.5%         16.33%       9.05%       no
Idle leakage at SS             <= 0.42         0.834        0.944       no
Full-load leakage at SS        <= 0.42         0.510        0.572       no
Full-load cells at SS          <= 14.32        14.326       14.126      yes
Idle clock tree at SS          reported        0.833        0.327       -
Idle registers at SS           reported        0.672        0.007       -
Tree above the gates, idle     reported        0.573 (1)    0.179       -
Setup slack at SS              >= +10 ps       +37.1 ps     +37.3 ps    yes
Hold slack at FF               >= 0            +10.6 ps     +9.8 ps     yes
Loop paths, worst at SS        met             +53.8 ps     +47.0 ps    yes
SLVT share                     <= 28%          9.0%         10.4%       yes
Static IR drop                 <= 3%           1.04%        1.09%       yes
Cycles per subcarrier          <= 107          102.8        102.8       yes
Latency, cycles                <= 640          528          528         yes
Cells synthesized / placed     reported        55,769 /     56,549 /    -
                                               63,786       64,549
=============================  ==============  ===========  ==========  ==========

(1) From the four-state activity of run 18. The clock and register figures
do not depend on the unknown states.

The gates took 1.17 mW of clock and register power out of the idle window
at SS. Leakage is now three quarters of the idle power, and the five units
give 0.82 mW of the 0.944 mW. It rose with the gated netlist, whose
synthesis took SLVT from 9.0% to 10.4% of the cells. The leakage targets
need the Vt recovery of section 6.

5 Unknown states in the activity runs
=====================================

The tables of section 1 showed 54,841 of the block's 71,716 nets unknown for
the whole idle window. The registers that have no reset stay unknown in a
four-state run that never loads a subcarrier, and the power analysis gives
a cell whose pins are all unknown little or no leakage. The activity runs
now start the block from a random two-state state of a fixed seed (commit
1af7000). On the release 1.0 netlist this raised the idle leakage at SS
from 0.527 to 0.834 mW, and the idle ratio at SS from 14.18% to 16.33%,
over the limit of 15%. Release 1.0's own record of 14.18% therefore rests on
the unknown states, and release 1.0 does not meet the idle limit under the
corrected activity. The workload window changed little (14.32 to 14.33 mW).

6 Clock tree above and below the gates
======================================

The tree builder builds the tree below each gate, with the gate as the root
of its subtree. Before the tree is built, each gate that belongs to no unit
guide is moved to the centre of the registers that it drives and joins the
guide that it then lies in (``flow/cts.tcl``). In the idle window of release
1.1 (run 30) at SS, the tree above the gates takes 0.211 mW in 25 cells, the
17 gates of the RTL with the inferred gates nested below them and their
trees 0.066 mW, 0.051 mW of it below the gates, and the nine SRAM clock
buffers on the free tree about
0.14 mW (*Idle power by corner*, section 5). Against release 1.0's 0.573 mW
above the gates, the tree's idle power fell by 0.36 mW.

7 Open
======

* The clock tree below the new gates is the tree builder's own. No tree was
  built by hand, and no other placement of the gates was tried.
* The nine SRAM clock buffers stay on the free tree, because the SRAMs hang
  on leaf nets of the register tree for hold margin. They take about
  0.14 mW in idle.
* The utilization of the netlist over the frozen outline is 53.58% in
  release 1.1 (53.27% with the gates alone), listed in signoff/pending.
* The leakage targets are met by the leakage stage and synthesis without
  SLVT (*Leakage recovery*); the figures of section 4 are those of run 20,
  before either.
