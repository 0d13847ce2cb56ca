.. ============================================================================
.. derivative_closure.rst  Closure, hand-off and release of the derivative
.. ============================================================================

==================================
Four-carrier derivative, closure
==================================

The derivative's RTL and outline stayed frozen (RTL at c6a8d6c, 168.750 x
219.510 um). Its first signed-off layout, run 79 with its sign-off run 80,
met setup with +5.0 ps and hold with +5.9 ps, but it started detailed
routing from -271.7 ps on global routes under a bound widened to -300 ps,
crowded the strip beside the top inner bank DB0 to 132% at global route, and
kept 40% of every slew limit in hand for one scan enable net. Each of these
was traced to its cause on run 79's layout and fixed in the layout stages.
The synthesized netlists of all three configurations are unchanged, and the
frozen netlist's utilization is 52.95% in every run below.

1 Global routes against the placement estimate
==============================================

Run 79's global route was timed again with the nets of every path under
-30 ps and every clock net reported on both estimates (the placement
estimate and the parasitics of the global routes). The median net's
capacitance grew by 1.37 times from one to the other, and the worst by 3 to
5.5 times. Those worst nets all lie in the strip between the unit guides and
the bank column, at x 80 to 86 um, and run north and south along it from
the units above the banks down to the result bus registers beside DB0 and
RB3. Their lines are::

    Net         Placement HPWL  Placement  Global route  Ratio
    net5496             47.4 um    8.44 fF      46.78 fF   5.5
    _085011_            40.2 um    6.96 fF      33.77 fF   4.9
    _001113_            48.5 um    8.41 fF      35.52 fF   4.2
    net5472             56.2 um   10.21 fF      42.54 fF   4.2
    _032080_            84.2 um   14.63 fF      43.38 fF   3.0

The worst path (-271.7 ps) ends at ``u_result_bus.write_data[186]``, one of
the 14 of 256 result bus registers that placement put away from the strip,
east of DB0. The last gate of its result select, an AND3x1 west of DB0,
drives 40 um of straight distance that global routing took as 197 um over
M2 to M7 (7.0 fF placed, 34.4 fF routed), with a slew of 554 ps. The same
crowding took the clock: the leaf buffer that feeds the gates of units 2 to
6 stands at (88.1, 155.0) um, the corner where the strip meets the band
above the banks, and its net of 174.6 um half-perimeter grew from 29.9 to
46.5 fF. Units 2 to 4 were clocked 80 to 110 ps later on global routes than
after the tree (unit 2's gate from 111.6 to 206.2 ps), and the result bus
registers 32 ps later, so the launch alone took some 60 ps of the miss.

So the gap between the two estimates is not a wire model that the placed
stage could be given. It is the detour of nets through a crowded strip,
which global routing sees and placement does not.

2 Changes and runs
==================

Each change went in as a setting of the derivative, off by default, so
that the speed grades' layouts stay release 1.4's. The runs were laid out
at 4 threads in clones, each with the settings of its row on the make
command line (runs 85 to 87), then from the committed settings (run 91).
The sign-off figures of runs 86, 87 and 91 are those of runs 88, 89 and
93.

==========================================  ========  =========  ==========  ==========  ========  ========  =======
Run and change                              Placed    Crowded    Crowding    Global      ECO       Sign-off  Hold
                                            WNS       edges      message     route WNS   WNS       WNS       buffers
==========================================  ========  =========  ==========  ==========  ========  ========  =======
79: first pass, 40% slew margin             +38.5     902        132%        -271.7      +4.8      +5.0      1,035
85: unit scan enable buffers, 10% margin    -74.8     847        132%        -154.1      +2.0      -         1,204
86: as 85, placement with room for routes   +38.5     3,232      none        -151.4      +10.9     +10.2     2,146
87: as 86, repair on trial global routes    +53.7     3,605      none        -74.3       +13.4     -1.9      1,711
91: as 87, port budgets on extracted wires  +53.7     3,605      none        -74.3       +13.4     +11.0     1,711
==========================================  ========  =========  ==========  ==========  ========  ========  =======

Slack is in ps at SS in the functional mode. Crowded edges are the gcell
edges of the trial global route after placement over their adjusted
capacity. The crowding message is the router's warning of gcells that ask
for more than detailed routing can fill, with its worst share. Sign-off WNS
is that of ``signoff run --only slack,electrical,goals`` with its own
``--out`` on the ECO stage's layout. Every run routed with no violation.

2.1 The crowded strip
---------------------

The strip is crowded because the result words of seven units meet there.
In run 85 the placer packed the result selects along the strip as before
and global routing still found 132% near (90.1, 135.7) um. Run 86 places
with ``-routability_driven``, which swells cells where trial routes crowd,
with the density cap at 0.80. The crowding warning is gone: no gcell asks
for more than detailed routing can fill, and the route stage's congestion
report holds 902 entries in the strip (x 72 to 96, y 102 to 156 um)
against 1,195 in run 79 and 1,557 in run 85. The cost is spread: 3,232 gcell
edges are over their adjusted capacity, against 902, all of them with free
tracks, and the placed cells rose by 838 (0.98%). The clock followed: the
unit gates were clocked at 115 to 148 ps on global routes, all seven, where
those of units 2 to 4 had been at 189 to 239 ps in run 79, and the worst
register latency on global routes fell from 397.7 to 347.4 ps. A wider strip and band, the floorplan change tried in run 72,
had overflowed, so room is made at placement instead.

2.2 Detailed routing start
--------------------------

With room for routes the worst path on global routes was still -151.4 ps,
on result bus nets whose placed repair had sized weak gates for the short
wires that placement saw (an INVx1 pair on 27 fF). Run 87 repairs setup
and design rules once more at placement on the parasitics of a trial global
route from the legal places, then legalizes. That trial route read -86.9 ps
before the repair and +51.7 ps after it. The route stage's global route
then read -74.3 ps with 27 failing ends, against -271.7 ps and 206 in run
79, and the derivative's start bound is the grades' -100 ps again. The
worst path left there is again a result bus path of unit 2, an OA331x1 on
21.4 fF, which detailed routing and the routed repair close.

2.3 Scan enable
---------------

The scan enable of every unit was one net of the port, which placement and
design repair buffered as one tree. In run 74 one of its clusters mixed 28
loads over 67 x 80 um behind one buffer, and routed round the crowded strip
its slew reached 448 ps. From run 85 on, each unit guide's scan flops (1,107
a unit) get a BUFx12f of their own at their centre, placed before the
timing-driven placement and kept through the repairs, and design repair
builds each unit's tree below it. Runs 86, 87 and 91 passed sign-off's
electrical check with the grades' margin of 10%, so the blanket 40% margin
is gone. It had cost 307 placed cells and 193 more crowded edges in run 79.

2.4 Setup floor and port budgets
--------------------------------

Run 87's ECO stage read +13.4 ps, and its sign-off failed setup by 1.9 ps,
on nine paths from ``det_ready`` to clock gate enables. The port budgets
count from the register nearest the mean clock arrival when the
constraints are read. The leakage and ECO stages read them before the
routed wires were annotated, and took ``gen_unit[2]...direction_slot[1][0]``
at 271.9 ps, where sign-off takes ``gen_unit[6]...entry_im[3][2][8]`` at
285.1 ps. Those stages therefore saw the ``det_ready`` paths 13 ps better
than sign-off and left them alone. From run 91 the derivative's leakage and
ECO stages annotate the extracted wires first and then read the
constraints (``PORT_BUDGETS_ON_ROUTES``). The stages then took a register at
280.7 ps, and sign-off read +11.0 ps. The speed grades keep their order,
which their release runs passed with.

The setup floor of +10 ps at SS in the functional mode stands as a goal on
``setup_slack_func_SS_ns`` in the derivative's own sign-off configuration.
It was seen to fail on the layout of runs 79 and 80 (run 90)::

    fail setup_slack_func_SS_ns: 0.004953 (at least 0.01)
    SIGNOFF FAIL katabatic_qrd_4c (not signed off): 1 passed; failed: goals

2.5 Hold buffers
----------------

The hold buffers of each layout were counted by the end that each one
pads, walking through chains of hold buffers to the first other load. The
counts are given in the table below.

================================  ===============  ===========  ===========
End                               1.0 GHz, run 68  4c, run 79   4c, run 91
================================  ===============  ===========  ===========
Input buffer registers, D         478              331          338
SRAM write data                   418              172          810
Scan inputs outside the units     258              106          111
Scan inputs inside the units      251              321          343
Other                             295              105          109
All                               1,700            1,035        1,711
================================  ===============  ===========  ===========

The counts follow the clock arrival at the SRAM clock pins against the
registers that write them. Each SRAM clock pin gets its own buffer fed from
the nearest net of the register tree, so its arrival depends on that net.
At FF after the tree, the 1.0 GHz grade's output banks were clocked 3 to
24 ps before the result bus registers (mean 264 ps), with 370 write data
pins within the 15 ps hold margin. Run 79's were clocked 24 to 39 ps
before them (mean 285 ps), with 82. In run 91 the input buffer SRAMs IB1
and IB2 were clocked 80 ps after their writing registers (360 against 281
ps), so 382 write data pins missed hold before repair, by up to 39.7 ps.

The derivative misses no repair: hold is met at every corner in both
modes. Its count is set by where the SRAM clock feed lands. The grades
could save write data buffers with a feed chosen by arrival rather than by
distance. That would move their layouts, so it was not tried.

3 The speed grades' layouts
===========================

The settings of the derivative and the shared stages' new branches are off
for the grades. The 1.0 GHz grade's layout was rebuilt from the commit with
the derivative's settings and hand-off changes at release 1.4's 8 threads
(run 92). Its placed
DEF, ECO DEF and ECO netlist are byte for byte those of release 1.4, and its
GDS differs only in the merge's time stamp.

4 Whole sign-off and release
============================

The layout of run 91 went through the recorded whole sign-off at commit
84ee05e (run 94), which wrote the derivative's rows of runs/signoff.csv
and ended::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS katabatic_qrd_4c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed in the same make call: 12 chains of 752 or 753
flops, reset from an unknown state, the power ratio at SS of 5.65% (1.017
of 17.990 mW), the power hierarchy, the scan and reset runs from idle,
1,764 loop paths with the worst at +21.6 ps, SLVT 0.8% of 89,632 cells,
63 spare groups of 819 cells within 15.22 um of every row point and
0.57 um of each of the 14 clock gates, the four CLOCK_CTRL cases, scan
shift with CG_DISABLE at 0 and 1, the idle power with CG_DISABLE at 1
(2.231 mW at SS) and the metal ECO test list. CI passed on a clean clone
of commit ea795a2 in 12.5 minutes at the default threads, beside that
sign-off run (run 95).

The first release run, of commit 6a3d9df with the grades one after the
other beside the derivative, took 102 minutes (run 96). All three
configurations passed their whole sign-off under the release bars and
their own checks and wrote their views, read back with HANDOFF CHECK PASS.
Their placed and ECO DEF were those of run 91 for the derivative and of
release 1.4 for both grades. The run then stopped at the hand-off tables,
which did not know the new generated table of chip changes, and the own
check test of the configuration table on one configuration failed on a
division by zero. Both were fixed, and on that run's outputs the tables,
both LEF comparisons, the configuration tables and all 25 own check tests
then passed.

Release 1.5 is commit f370906. One ``make release`` from a fresh clone of
it, beside the lock of three limits files, built the three configurations
side by side in 71.5 minutes (run 97), each at its pinned layout thread
count (8 for the grades, 4 for the derivative) with four sign-off jobs.
Its lines are::

    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS katabatic_qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS katabatic_qrd_4c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    HANDOFF CHECK PASS                        (each of the three configurations)
    LEF PASS  katabatic_qrd: ... 506 pin shapes on 3 layers (M4 M5 M9), 15 obstruction shapes compared, all equal
    LEF PASS  katabatic_qrd: 494 pins with direction, use, layers (M4 M5 M9) and side (130 west, 258 east,
              104 south, 0 north, 2 supply), 7 buses of the candidate in bit order compared, all equal
    CONFIGURATION TABLE PASS
    own check tests: 25 of 25 as they must

The derivative's placed and ECO DEF are again those of run 91, and both
grades' ECO DEF are release 1.4's, so every figure of both grades is
release 1.4's (setup +20.4 and +18.0 ps, hold +11.6 and +12.5 ps, routed
area 8,940.6 and 9,333.5 um2). The derivative meets every target of this
part: SIGNOFF PASS under the release bars with 29 checks, its die area goal
and its setup floor among them, every own check, HANDOFF CHECK PASS, its
hand-off pins equal to the 1.0 GHz grade's with every bus in bit order,
and no row in signoff/pending. It is signed off. CI passed on a clean clone
of commit f370906 in 13.3 minutes at the default threads, beside the end of
the release run (run 98).

5 Not run or open
=================

- The crowded edges rose from 902 to 3,605. None is short of free tracks
  and no gcell asks for more than detailed routing can fill, but the
  demand is spread over more of the die.
- The hold buffers rose from 1,035 to 1,711, 640 of them more on the input
  buffer SRAMs' write data, because their clock feed is late in this
  placement. A feed chosen by arrival was not tried.
- The remaining worst paths on global routes are result bus paths of weak
  gates on long wires in the strip; detailed routing and the routed repair
  close them, and the margin at sign-off is +11.0 ps.
- The port budgets of the speed grades' leakage and ECO stages are still
  read before the routed wires are annotated. Their release runs pass, but
  the stages see the port paths with another reference register than
  sign-off.
