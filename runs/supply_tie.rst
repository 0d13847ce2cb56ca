.. ============================================================================
.. supply_tie.rst  Supply tie to the chip's straps and scan enable timing
.. ============================================================================

=====================================
Supply tie and scan enable timing
=====================================

Up to release 1.5 the block's grid ran M8 and M9 straps of its own with the
supply pins on M9, and the hand-off abstract obstructed M8 and M9 over the
whole outline. The chip's M8 straps could therefore not cross the block, and
its M9 straps could join only over the block's pins, at their width, pitch
and offset. The shift constraints also held ``scan_en`` at 1, so no path from
``scan_en`` was timed in sign-off or in the hand-off SDC. Both were changed in
one commit (faf6648), and every configuration was laid out and signed off
again. The runs are those of the run table.

1 Supply tie
============

The grid now ends on M7. Its M7 straps (0.544 um wide, VDD and VSS each at a
10.8 um pitch) run from the south row to the north row and are the supply
pins. V7, M8, V8 and M9 carry nothing of the block, so the chip's M8 straps
cross it at any pitch and offset and drop onto the pins, and its M9 straps
join through them. The M5, M6 and M7 straps, and so the tracks that they
take from signal routing, are those of release 1.5.

``scripts/supply_tie.py check`` holds an abstract to the tie: supply pins on
M7 alone, each strap over every row, no gap between the straps of one net or
to an edge over their pitch, and no pin or obstruction on V7, M8, V8 or M9.
It runs on the hand-off LEF of every configuration and in CI on the placed
abstract. On the abstract of the power grid stage of commit 9920422 (release
1.5's flow) it fails::

    fault: supply pin VDD on ['M9'], expected M7 alone
    fault: supply pin VDD: no strap over the rows on M7
    fault: supply pin VSS on ['M9'], expected M7 alone
    fault: supply pin VSS: no strap over the rows on M7
    fault: OBS has shapes on M8 M9, which the chip's straps need free
    fault: pin VDD has shapes on M9, which the chip's straps need free
    fault: pin VSS has shapes on M9, which the chip's straps need free
    SUPPLY TIE FAIL

On the same stage of commit faf6648 it passes::

    VDD: 15 straps on M7, x 3.088 to 154.288 um, widest gap 10.800 um
    VSS: 15 straps on M7, x 2.000 to 153.200 um, widest gap 10.800 um
    SUPPLY TIE PASS

The hand-off abstract of run 104 obstructs M1 to M7 and the implant layers
and nothing above.

Sign-off feeds a net over its block pins unless the configuration gives
feed points, so with pins on M7 it would have fed every M7 strap over its
whole length. The configurations give feed points instead, one where each
of the chip's M8 straps crosses a pin of its own net, for straps of each net
every 21.6 um with VDD and VSS 10.8 um apart: 150 and 135 points in the
grades, 160 and 160 in the derivative. ``scripts/supply_tie.py sources``
writes them from the power grid stage into
``signoff/common/supply_sources*.toml``, and CI compares them with a fresh
copy. The drop on the worse rail, with the SRAM estimates of the
specification, is given in the table of section 4. The chip's M8 straps, its
V7 vias and the chip's own grid are not part of that figure.

2 Scan enable in shift mode
===========================

The shift constraints no longer set ``scan_en`` by case analysis. The
layout flow's shift scenes had freed it before, so the flow's repairs are
those of release 1.5. Sign-off's shift mode now times every path from
``scan_en`` with the tester's budget (3.0 ns at most, 0 at least). In the
grades the timed endpoints rose from 32,474 to 39,604, and in the
derivative from 41,590 to 51,050, and the exceptions fell from 8 to 7 (the
rows of runs 99 and 103 against release 1.5's). ``make scan_enable_paths``
reads sign-off's database and parasitics with the shift constraints and
names the paths: 7,130 endpoints in the grades, of which 325 are clock gate
test enables, and 9,460 in the derivative, of which 427. Its figures are
given in section 4. The
worst hold path ends at an SE pin inside a unit, and the clock gates' test
enables have the most setup in hand.

The hand-off SDC of shift mode carries ``scan_en``'s input delays and no
case analysis, and its read-back (run 104) matched sign-off's shift slack
at SS and FF. It no longer needs run-time copies of the kit's register views
without the clock gate condition, which the case analysis had made
necessary.

3 Derivative routing start
==========================

With the new grid the derivative's global placement came out slightly
different (final overflow 0.0968 against 0.0974 on the same netlist). The
cause inside the placer was not traced. The 1.0 GHz grade's placed netlist
differs from release 1.5's in 109 of 65,377 cells, sized or moved by the
placed repair. The derivative's trial route after placement read -60.1 ps
before its repair and +61.2 ps after it, against -86.9 and +51.7 ps in
release 1.5, but the route stage's global route read -135.6 ps with 42
failing ends, past the start bound of -100 ps (run 100). The worst path is
of the class that the derivative's closure record describes: a result bus
path from sequencer lane 3 whose OA331x1 and INVx1 drive 23.5 and 19.1 fF
unbuffered, with 227 and 243 ps of slew::

    _138996_/Y (OA331x1_ASAP7_75t_L)    23.46 fF   227.15 ps   109.91 ps
    _139184_/Y (INVx1_ASAP7_75t_L)      19.13 fF   243.27 ps    99.62 ps
    u_result_bus.write_data[234] D                               -135.60 slack

The next worst path read -43.7 ps. Two fixes were tried from the same clock
tree database, each in a scratch copy.

====================================================  ==========  =========  ========  ========
Run and change                                        Global      ECO        Sign-off  Sign-off
                                                      route WNS   stage WNS  setup     hold
====================================================  ==========  =========  ========  ========
101: start bound widened to -150 ps                   -135.6      +3.0       +10.4     +9.8
102: repair on the global routes, incremental         -70.1       +11.3      +17.5     +10.2
====================================================  ==========  =========  ========  ========

Slack is in ps at SS in the functional mode, hold at FF. The sign-off
figures are those of ``signoff run --only slack,electrical,goals`` with its
own ``--out``, both with electrical PASS and the setup goal of +10 ps met.

Run 102 repairs design rules and setup once more on the clock tree stage's
global routes, between ``global_route -start_incremental`` and
``-end_incremental``, so that only the touched nets are rerouted and the
clock nets keep their routes (``ROUTE_GR_REPAIR``, on for the derivative
only). It keeps the start bound at -100 ps and more setup in hand, so it was
taken (commit 6e6959c). The recorded sign-off of the committed settings
(run 103) reproduced run 102's global route figures.

4 Figures before and after
==========================

The figures of each configuration before and after the change are given in
the table below. The release 1.5 figures are those of run 97, the new ones
those of the recorded sign-off runs 99 (grades, commit faf6648) and 103
(derivative, commit 6e6959c).

==============================  ===============  ===============  ===============
Figure                          1.0 GHz grade    1.2 GHz grade    Derivative
==============================  ===============  ===============  ===============
Setup at SS, release 1.5        +20.4 ps         +18.0 ps         +11.0 ps
Setup at SS, new                +19.7 ps         +14.9 ps         +17.5 ps
Hold at FF, release 1.5         +11.6 ps         +12.5 ps         +5.9 ps
Hold at FF, new                 +10.4 ps         +12.7 ps         +10.2 ps
Static drop, release 1.5        1.01%            1.38%            1.13%
Static drop, new                1.03% (7.2 mV)   0.90% (6.3 mV)   0.84% (5.8 mV)
Placed cells, release 1.5       64,281           69,559           89,632
Placed cells, new               64,632           69,527           89,654
Routed cell area, release 1.5   8,940.6 um2      9,333.5 um2      12,279.6 um2
Routed cell area, new           8,955.5 um2      9,337.5 um2      12,263.3 um2
Timed endpoints, release 1.5    32,474           32,474           41,590
Timed endpoints, new            39,604           39,604           51,050
scan_en endpoints               7,130            7,130            9,460
scan_en setup at SS             +5,730.5 ps      +5,459.0 ps      +5,577.1 ps
scan_en hold at SS and FF       +83.2, +35.0 ps  +69.4, +34.0 ps  +33.5, +19.1 ps
==============================  ===============  ===============  ===============

Release 1.5's drop fed each net over its whole M9 pins, so current came down
through the V7 and V8 vias, which the new figure does not cross. The new
figures of the 1.2 GHz grade and the derivative are therefore lower, and
that of the 1.0 GHz grade about the same, although each net is now fed at
points only. The derivative's setup and hold in hand are now close to the
1.0 GHz grade's.

5 Placed cell count
===================

The README had given about 65,000 placed cells as the limit of the grades,
so that row read as met. The requirement is about 50,000 placed cells, and
the grades place 29% and 39% more. The README's table of targets now lists
the row as a miss with its cause (a Givens unit synthesizes to about 10,400
cells against the plan's 7,200, and five units are the fewest that the
range allows), and the specification says the same in sections 1 and 6.3.
The design was not changed for this.

6 Release 1.6
=============

Release 1.6 is commit 64983a1. One ``make release`` from a fresh clone of
it, beside the locked files (LOCK PASS), built the three configurations side
by side in 98.8 minutes (run 105), the grades at 8 layout threads and the
derivative at 4. Each configuration's ECO DEF is byte for byte that of its
recorded run (99 or 103), and run 103's is that of run 102, so the figures
of section 4 are the release's. Each configuration's whole
sign-off under ``--release`` passed 29 checks (SIGNOFF PASS), with every
own check, the scan enable report, HANDOFF CHECK PASS and SUPPLY TIE PASS
on its hand-off LEF. The grades' LEF views compared equal (LEF PASS), the
derivative's hand-off LEF held to the 1.0 GHz grade's pins (LEF PASS), and
the configuration table was written (CONFIGURATION TABLE PASS). Its
derivative column names the own checks of "commit 64983a1 with local
changes": the grades' streams had already written their generated reports
into the clone when the derivative's own checks ran, and no source file
differed.

The run then stopped in its last step, the own check tests, at the 26th of
27, ``supply_tie_lifted``. The supply tie check failed on the lifted
abstract as it must::

    fault: supply pin VDD on ['M9'], expected M7 alone
    ...
    SUPPLY TIE FAIL

but the test's expected message quoted ``'M9'``, which broke the runner's
shell quoting, so the message did not match. Commit 884aa7f expects
``expected M7 alone`` instead. ``make own_check_tests`` in the same clone
with that one line (run 106) then passed all 27 tests as they must, the
two supply tie tests among them.

No ECO script or metal change list became unneeded with the new layouts:
the metal ECO stage is a script on the signed-off database, and its test
list ran on each configuration's new layout within ``make signoff`` and
passed.

7 Not run or open
=================

* The drop assumes the chip's M8 straps of each net every 21.6 um and feeds
  each crossing as an ideal source. The chip's straps, its V7 vias and its
  own grid add to the drop. Wider chip straps apart raise the block's part.
* The abstract's M7 obstruction covers the supply pins as well. The chip
  reaches them from M8 through V7, which the abstract leaves free; a chip
  tool that refuses a pin under an obstruction of its own layer would need
  the obstruction cut around the pins, which was not tried.
* No chip grid was drawn over the abstract, and no LVS of a chip with the
  block was run.
