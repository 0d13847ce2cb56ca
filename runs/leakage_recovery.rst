.. ============================================================================
.. leakage_recovery.rst  Vt recovery of leakage, release 1.1 work
.. ============================================================================

==================
Leakage recovery
==================

1 Cause
=======

After the clock gates (run 20, commit 7808389), leakage was 0.944 of the
1.278 mW of idle standard-cell power at SS. The lines of the idle hierarchy
report of run 20 (*Idle power by block, clock tree and Vt*) that this work
takes on are given in the table below, in mW of leakage at SS.

==============================  =====  =======
Line of the run 20 report       Cells  Leakage
==============================  =====  =======
SLVT, other logic               6574   0.557
LVT, other logic                13208  0.192
RVT, other logic                37004  0.068
LVT, clock cells                943    0.056
LVT, SLVT and RVT registers     6820   0.071
Givens units, five              52528  0.822
Drives output ports only        814    0.050
==============================  =====  =======

Synthesis had mapped 16.2% of the cells (9,188) to SLVT. It times on wires
estimated by fan-out, and read the clock 90 ps short on a netlist that the
layout closed with 30 ps to spare, so it put SLVT on paths that never needed
it.

2 Stage
=======

``flow/leakage.tcl`` runs on the routed database between the route and ECO
stages. It reads both corners with the sign-off derates and clock
uncertainty, extracts the routed wires, and swaps cells to the next higher
threshold of the same footprint, SLVT to LVT first and then LVT to RVT, in
batches of 500 and then 100 for the cells sent back. A cell is tried when the
worst setup slack through it at SS is at or above the margin, and a member of
a batch is swapped back when the slack through it, or at an endpoint in its
fan-out or behind its clock nets, falls under the margin, or when its output
slew passes its bound. Flip-flops are swapped like any cell; clock buffers
and clock gates are held (section 4). No cell moves, so no net is routed
again. The ECO stage then repairs both modes at SS and FF on the extracted
routes. The stage writes ``reports/leakage_swaps.rpt``: cells by class and
flavour before and after, leakage by corner at the timer's default state
probabilities, worst slack by scene, and the setup slack of every endpoint
in bins of 10 ps.

3 Runs
======

Each attempt is given in the table below. Idle leakage is at SS in the idle
window with the random-start activity. For the whole sign-off runs it comes
from ``make check_power``; for the trials it comes from a power session on
the stage's database with that layout's own idle activity (the activity of
run 20 where the netlist is run 20's), which gives the leakage of the
sign-off check within 0.001 mW on run 22. Setup is the worst at SS after the
ECO stage, and for sign-off runs the sign-off figure.

==  ==============================  ========  =======  ==========  ======  ========
No  Attempt                         Commit    Margin   Idle        SLVT    Setup at
                                              (ps)     leakage     after   SS (ps)
                                                       (mW)
==  ==============================  ========  =======  ==========  ======  ========
20  no stage (reference)            7808389   -        0.944       10.4%   +37.3
22  stage, whole sign-off           e7667d1   25       0.549       3.5%    +23.0
23  stage, trial                    e7667d1   12       0.511       2.9%    +11.8
24  stage with clock cells, trial   e7667d1   12       0.475       2.9%    +1.2
25  RVT tree and gates, trial       e7667d1   12       0.480       3.1%    +12.0
26  synthesis without SLVT, trial   a87bfae   12       0.384       0.9%    +11.8
27  synthesis without SLVT, trial   db70718   15       0.391       1.0%    +14.8
28  as 27, route repair to +25 ps   db70718   15       0.392       1.0%    +14.9
29  whole sign-off of 27, recorded  db70718   15       see 5       1.0%    +19.8
==  ==============================  ========  =======  ==========  ======  ========

Runs 23 to 28 were made in scratch copies of the repository, from the
routed database of run 22's layout (runs 23 and 24), from its placed
database (run 25) or from synthesis (runs 26 to 28). The commit column gives
the content that they ran, with the change of their row: runs 26 to 28 ran
the content of commits a87bfae and db70718 before those were made, run 26
with a margin of 12 ps and run 28 with the route repair's setup margin of
25 ps.

* Run 22 met every target of release 1.1 but idle leakage (0.549 mW).
* Run 23: a lower margin swapped 431 more SLVT cells, but most of the
  remaining SLVT sat on paths that started within 5 ps of the margin.
* Run 24: with the clock cells swapped (605 of 943 to RVT), the ECO stage
  read the constraints again, and the port budgets moved with the register
  nearest the new mean arrival: +1.2 ps. Rejected.
* Run 25: a tree built by the tree builder from RVT buffers, with the gates
  swapped to RVT ahead of it. In a timed power session with the routed
  parasitics, the tree's idle leakage at SS fell from 0.056 to 0.013 mW,
  but its idle dynamic power rose from 0.326 to 0.422 mW through slower
  edges, its mean insertion delay at SS rose from 253 to 373 ps and its
  clock pin slew at SS from 59.7 to 65.8 ps. Rejected.
* Runs 26 and 27: synthesis without SLVT (commit a87bfae). The routed design
  then carried 7.2% SLVT, all of it from the layout's timing repair, and the
  stage left 1.0%. Margin 15 ps was adopted (commit db70718) for the floor
  of +10 ps at sign-off: run 22's sign-off read 2 ps under its stage.
* Run 28: repair on the routes to +26.0 ps gave the stage more slack to
  spend, but it ended at the same leakage and slack. Not adopted.

4 Clock cells and base flavours
===============================

Flip-flops take their base flavour from the first library that synthesis
reads, RVT. Release 1.0's specification named LVT; timing repair had raised
about 1,000 flip-flops to LVT, most of them loop registers. The stage moved
42 more flip-flops to RVT in run 29 (6,014 to 6,056 of 6,820), and none of
the 763 LVT loop registers that remain has the slack. The clock tree and the
clock gates stay LVT, for the results of runs 24 and 25 (specification,
section 9).

5 Result of run 29
==================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` of commit db70718 in a
clean clone, at eight threads, which reproduced the swaps and slack of
run 27 exactly. It ended in SIGNOFF PASS and wrote runs/signoff.csv. The
clone had no locked limits beside it, so its lock check had nothing to
compare; CI and the release compare it. The stage's report, excerpt:

.. code-block:: text

   SL to L     4643 tried    3938 swapped      71 on retry     634 kept back  worst setup   14.1 ps
   L  to R    20633 tried    8795 swapped    1028 on retry   10810 kept back  worst setup   14.8 ps

   Class           When           R        L       SL    Cells
   registers       before      6014      806        0     6820
   registers       after       6056      764        0     6820
   loop registers  before       497      763        0     1260
   loop registers  after        536      724        0     1260
   clock cells     before         0      946        0      946
   clock cells     after          0      946        0      946
   other logic     before     36496    15826     4652    56974
   other logic     after      46277    10054      643    56974
   SLVT share before   7.2 % of 64740 cells
   SLVT share after    1.0 % of 64740 cells

   Corner   Group           Before mW   After mW   Change
   slow     total              0.4561     0.2383   -47.8%
   typical  total              0.0584     0.0241   -58.6%
   fast     total              0.0362     0.0149   -58.8%

   Setup slack ps      Before    After
      10 to    20           2      661
      20 to    30          60      825
      30 to    40         160      571
      40 to    50         238      382
      50 to    60         382      350
     300 and more       11370    11083
   endpoints            16526    16526

The leakage by corner in the stage's report uses the timer's default state
probabilities, without activity. The power check of the run gave:

.. code-block:: text

   Corner  Window       Clock  Registers    Logic  Leakage    Cells  (mW)
   TT      idle         0.441      0.008    0.000    0.040    0.489
   TT      full load    2.965      3.468    9.339    0.025   15.797
   SS      idle         0.356      0.006    0.000    0.391    0.753
   SS      full load    2.369      2.758    7.479    0.247   12.853
   FF      idle         0.582      0.010    0.000    0.023    0.616
   FF      full load    3.950      4.480   12.335    0.015   20.781

   idle to full standard-cell power at SS 5.86% (limit 15%)

Every power target of release 1.1 is met at SS: idle 0.753 mW (at most
1.00), idle ratio 5.86% (at most 7.5%), leakage 0.391 mW in the idle window
and 0.247 mW at full load (at most 0.42), full load 12.853 mW (at most
14.32). Against run 22, idle leakage fell by 0.158 mW and full load by
0.58 mW, while the idle clock tree rose from 0.327 to 0.356 mW.

6 Reading of the leakage figures
================================

Leakage at SS reads higher in the idle window than in the full-load window
(0.549 against 0.339 mW in run 22). The kit's leakage tables are given by
state, and each state names the output pins as well as the inputs. In the
idle window every net holds one value, so each cell is in one state. Under
activity the power analysis weights each state by the product of its pins'
probabilities, as if they were independent, which gives the states that are
consistent with the cell's function less than their share. This reading
comes from the tables (a full adder has 8 consistent states of 32) and from
the factor of 3 to 4 between the two windows on the full adders; the power
analysis's source was not read. The limit of 0.42 mW is held in both
windows, so the idle window binds.

7 Open
======

* The clock tree and the clock gates stay LVT, for the reasons of section 4.
* The 634 SLVT cells that the stage keeps sit on paths within the margin;
  the loop registers at LVT likewise.
* The trial figures of runs 23 to 28 come from scratch copies and are not
  rebuilt by the repository; runs 22 and 29 are.
