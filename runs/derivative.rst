.. ============================================================================
.. derivative.rst  The four-carrier derivative up to its RTL freeze
.. ============================================================================

=======================
Four-carrier derivative
=======================

1 Configuration and size
========================

The derivative's limits are the 1.0 GHz grade's with a cell ceiling of
176,000, a throughput goal of 80 cycles and no die area goal. The lock check
passed once the file was copied in (commit a0cfe24). The derivative is the
sign-off configuration ``katabatic_qrd_4c`` with its own design description
(``design_4c.json``), settings file (``grades/katabatic_qrd_4c.mk``) and
build folder (``build/4c``). It shares the constraints and the flow's
scripts with the 1.0 GHz grade. Every layout setting that its settings file
overrides defaults to the 1.0 GHz grade's value.

The workload run of the locked testbench was run on the sources of release
1.4 with six and seven units, and both netlists were synthesized at 1.0 GHz
(run 70). The figures are given in the table below.

=============================  ===========  ===========  ===========
Figure                         5 units      6 units      7 units
=============================  ===========  ===========  ===========
``cycles_per_subcarrier``      102.8        86.1         74.4
``latency_cycles``             528          528          528
Synthesized cells              55,943       66,302       76,740
Flip-flops                     6,805        7,919        9,033
Cell area (um2)                7,694.1      9,105.9      10,509.6
Estimated worst slack (ps)     -205.2       -166.6       -287.6
=============================  ===========  ===========  ===========

Six units miss the goal of 80 cycles, so the derivative has seven. The
synthesis estimate is that of the release netlists too, and it sits on the
reset synchronizer's fan-out to ``det_valid``, which the layout buffers.

The locked testbench cannot override parameters and reads the unit count
from CONFIG, so the derivative's top is derived from the shared top by
``scripts/derive_top.py`` with only its banner and the default of
``NUM_UNITS`` changed. A define set only by the derivative's design
description would have changed the shared top's text, and synthesis draws
the cells anew on any change of a file's text. Both speed grades'
synthesized netlists are byte for byte those of release 1.4, which ``make
check_release_netlists`` checks by hash in CI; its own check test fails on
a changed hash.

2 Outline
=========

The floorplan stage prints the outline that the netlist gives, derived as
the 1.0 GHz grade's was. The lines of the seven-unit netlist are::

    scan-inserted cell area      11168.3 um2
    over 53% utilization        21072.3 um2
    SRAM area (9 macros)         13550.0 um2
    halos inside the die          2401.6 um2
    die area needed              37023.9 um2
    frozen outline               168.750 x 219.510 um = 37042.3 um2
    area left for cells          21090.7 um2
    snapping allowance              57.4 um2
    utilization                    52.95 % (allowed 52.86 to 53.00 %)

The floorplan stage counts the synthesized netlist with each flop at its
scan twin and one lockup latch, before scan goes in. The floorplan check
reads the stitched netlist of the same layout and finds 11,167.4 um2
(52.95%): scan stitching takes out the twelve buffers and the tie cell that
synthesis put on the scan outputs, 0.9 um2 in all. The band is checked on
the stitched figure. Both figures are those of the layout of run 79.

The halos inside the die follow the outline, because the outer banks stand
on M5 tracks back from the east edge. At 168.750 um they cover 2,401.6 um2
and the width from the area comes to 168.760 um, one site more. At 168.804
um they cover 2,395.3 um2 and the width comes back to 168.746 um. The
narrower outline is taken, since its area holds the need and its
utilization lies in the band. The band is 52.86 to 53.00%, a window of
30.4 um2 of scan-inserted cell area (11,147.6 to 11,178.1 um2).

3 Floorplan, placement and global route
=======================================

The floorplan stage placed the macros from the derivative's outline as for
the 1.0 GHz grade, the seven unit guides over the array, and the pins in
bit order (specification, section 11.3). Placement with the scan flops,
clock gates, derates and uncertainty met setup at SS with +41.4 ps
(run 71), within the 5% of the period that the first pass asks. The trial
global route after placement found 2,381 gcell edges over their adjusted
capacity, against 539 for the 1.0 GHz grade, and the route stage's global
route warned::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
    fill, up to 136% near (87.8, 147.1) um.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
    slow       setup  worst   -214.2 ps  total   -29273.0 ps  failing    702

The crowding lay in the strip beside the top inner bank DB0, from x 72 to
96 um and y 102 to 156 um, where the 1.0 GHz grade is crowded too but less.
The clock tree's upper buffers stand there, at the centre of the sinks, and
11 clock nets lost their double spacing; the lane gate of unit 3 was then
clocked at 441 ps against 298 ps at the result bus register, and the worst
paths ran from the sequencer's control word through the result select into
the result bus. Of the 4,531 nets in the crowded gcells, 2,358 ran between
gates that belong to no unit, and 1,056 from a unit's registers to such
gates: the result word selects, which feed the result bus register and so
joined no guide. Each sat beside the bus with all 576 working register bits
of its unit wired to it.

Two changes were tried at global route, each from its cause.

============================================  ==========  ===========  ==========  ===============
Run                                           Placed WNS  Crowded      Global      Result
                                                          edges        route WNS
============================================  ==========  ===========  ==========  ===============
71: selects outside the guides                +41.4 ps    2,381        -214.2 ps   crowded, clock
                                                                                   nets rerouted
72: bank-side strip 12 um, band 8 um          +24.1 ps    (not kept)   -           overflow,
                                                                                   GRT-0116
73: each guide takes its unit's own fan-out   +40.9 ps    709          -158.4 ps   routed, no
                                                                                   violation
============================================  ==========  ===========  ==========  ===============

The wider strip and band shrank the guides to 61.4% and moved the crowding
to the corner above the band (141% near (76.4, 157.3) um); global routing
ended with overflow and the run was dropped. In run 73 a unit's guide also
takes every gate that only its own registers and sequencer lane drive (a
setting of the derivative, ``GRADE_UNIT_RESULT_LOGIC``): 54,362 gates, of
which the result selects are new, 132 um2 more in the guides in all. The
crowding fell to 130% at its worst, no clock net lost its spacing, and the
paths that fail on global routes are result bus paths with long nets that
are not yet buffered. Detailed routing started from there, which the
derivative's settings allow from -200 ps, and ended with no violation;
after the repair on extracted wires the route stage read +1.6 ps.

4 Bus report
============

``make bus_report`` times the input read bus and the result bus of each
unit on the placed layout (runs/bus_report_4c.rpt, run 73). Every row meets
the cycle at SS; its lines are::

    Unit                 Bus         Endpoints  Worst slack (ps)  Span of worst (um)  Longest span (um)
    gen_unit[6].u_unit   input read        480             173.8               160.9              334.0
    gen_unit[4].u_unit   result            257              48.5                84.8              132.1
    all units            bank write       1536             457.6               199.4              205.6

Neither bus gets a register stage, and the latency stays 528 cycles. The
report is in CI for every configuration. A report that finds no path for a
unit or a bus stops with an error, which was seen on a copy of the release
1.4 database with the data pins of one unit's entry registers cut.

5 First full pass
=================

The layout of run 73 went on through the leakage and ECO stages to its GDS
(ECO stage: setup +0.8 ps at SS, hold +10.4 ps at FF, every mode met) and
the whole sign-off ran on it at commit 4a58797 (run 74). It ended::

    FAIL  electrical   7 of 13 items passed, 802 s
            fail slew/func/SS: 92 pins over; worst
            gen_unit[4].u_unit.g_rotate[1].u_imag.b[3]$_DFF_P_/SE 0.448 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 2329 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL katabatic_qrd_4c (not signed off): 27 passed; failed: electrical

Every other check passed: lock, size, placement, design, structure,
crossings, LVS, equivalence, grid, parasitics, slack, corners, power,
exceptions, constraints, clocks, SDC, coverage (99.5% of lines, 98.9% of
branches), RTL, bench (74.4 cycles, latency 528), IR drop (1.16%), routing,
macros, gate-level simulation, DRC (0 violations) and mutants (96.7%, 85%
in control logic). The make target stops at the first failure, so the own
checks were run on the same sign-off folder by their targets (run 75).
Their lines are::

    SCAN CHAINS PASS          (12 chains of 752 or 753 flops, window 1506 cycles, three runs)
    RESETX PASS               (RTL and netlist, four reset orders)
    POWER RATIO PASS          SS 5.38%, target 7.5%, limit 15%
    POWER HIERARCHY PASS
    SCANIDLE PASS, RESETIDLE PASS
    1764 loop paths in 7 units, worst +21.7 ps   LOOP PATHS PASS
    SLVT 0.7 % of 87868 cells, cap 28.0 %: PASS
    spare coverage 15.22 um (limit 20 um), 63 groups, 819 cells, 0.93 % of the placed cells
    spares at clock gates     14 of 14 gates, farthest 0.57 um
    clock_ctrl_access, clock_ctrl_reset, override_workload, override_idle: BENCH PASS
    CLOCK_CTRL 0 and 1: SCANOVERRIDE PASS
    OVERRIDE POWER MEASURED   idle at SS with CG_DISABLE 1: 2.160 mW (12.24%)
    metal ECO test list: spare_flop, layout_cell, missing_pin, existing_net as they must

The CLOCK_CTRL bench first failed on the derivative, since it numbered the
gates for five units and expected CONFIG to read 5. Its gate indices now
follow the unit count, which make passes to it (commit 913b7cd); the
design was not changed. The power figures are in
runs/idle_power_figures_4c.rst and runs/idle_power_hierarchy_4c.rst, and the
loop paths in runs/loop_paths_4c.rpt, all generated from run 74's folder.

The one sign-off miss called for no RTL change. It is the scan enable tree
of units 3 and 4: a net of 28 loads buffered at placement by a BUFx5 at
(15.9, 132.8) um with its loads spread over 67 x 80 um read 453 ps once its
routes went round the crowded strip. The repair of the routed stages saw
only part of it, since in the functional mode the net is under case
analysis, and with that included (commit 59e2fed) the router left new
violations in the crowded area, so the rounds that buffered it were undone.

6 Scan enable repair and second pass
====================================

Three changes were tried against the scan enable miss, each on the layout
of run 73's sources.

=======================================  ========  ==========  ==========  ==========================
Run and change                           Placed    Crowded     Global      Result
                                         WNS       edges       route WNS
=======================================  ========  ==========  ==========  ==========================
76: routed repair sees case ports        +40.9 ps  709         -158.4 ps   the same 92 pins; its
                                                                           rounds undone on router
                                                                           violations
77: 40% of the slew limit in hand in     +38.5 ps  902         -271.7 ps   stopped at the bound of
the placed and clock tree repair                                           -200 ps then set
78: unbuffered wires at most 80 um       -32.1 ps  2,462       -           145% at global route,
                                                                           dropped
79: as 77, detailed routing from         +38.5 ps  902         -271.7 ps   ECO stage met, no slew,
-300 ps                                                                    load or fanout miss
=======================================  ========  ==========  ==========  ==========================

With 40% in hand the placed stage splits the long scan enable nets, at the
cost of 307 more placed cells and 55 um2. Global routing was less crowded
(188 tracks over 115% against 451, the worst gcell at 132% against 130%)
but read worse slack, on
result bus nets whose last gate drives a long wire that detailed routing
then buffers, as in run 73. Run 79 started detailed routing from there and
the route stage read +4.5 ps, the ECO stage +4.8 ps at SS and +10.1 ps at
FF, with no violation of a slew, load or fanout limit.

The recorded whole sign-off of run 79 at commit 0f5a55b (run 80) ended::

    PASS  electrical   13 of 13 items passed, 824 s
    PASS  slack        36 of 36 items passed, 827 s
    PASS  drc          3 of 3 items passed, 2099 s
    PASS  mutants      2 of 2 items passed, 2346 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS katabatic_qrd_4c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the derivative's rows of runs/signoff.csv. Its own checks ran in
the same make call:

    SCAN CHAINS PASS          (12 chains of 752 or 753 flops, window 1506 cycles, three runs)
    RESETX PASS               (RTL and netlist, four reset orders)
    POWER RATIO PASS          SS 5.60% (0.999 of 17.820 mW), target 7.5%, limit 15%
    POWER BUDGET PASS, POWER HIERARCHY PASS
    SCANIDLE PASS, RESETIDLE PASS
    1764 loop paths in 7 units, worst +20.4 ps   LOOP PATHS PASS
    SLVT 1.0 % of 88283 cells, cap 28.0 %: PASS
    spare coverage 15.22 um (limit 20 um), 63 groups, 819 cells, 0.93 % of the placed cells
    spares at clock gates     14 of 14 gates, farthest 0.57 um
    clock_ctrl_access, clock_ctrl_reset, override_workload, override_idle: BENCH PASS
    CLOCK_CTRL 0 and 1: SCANOVERRIDE PASS
    OVERRIDE POWER MEASURED
    metal ECO test list: spare_flop, layout_cell, missing_pin, existing_net as they must

The generated power figures (runs/idle_power_figures_4c.rst,
runs/idle_power_hierarchy_4c.rst), loop path reports
(runs/loop_paths_4c.rpt, runs/loop_paths_worst_4c.rpt), the bus report of
run 79's placement (runs/bus_report_4c.rpt) and the pictures
(doc/images/\*_4c.png) come from runs 79 and 80. Nothing of the derivative
stands in signoff/pending.

CI ran the derivative's part (lock, design and bench checks, the flow
through placement, the bus report, the placed netlist proof in 91 s, the
early sign-off, the floorplan check and the netlist checks) on a clean clone
of commit 4a58797 at 2 threads (run 81), and the whole of ``make ci`` with
the three configurations side by side on a clean clone of commit 0f5a55b,
with an empty HOME, in 16.9 minutes at 3 threads each while a sign-off ran
beside it (run 82): the derived top matched, the floorplan check bound the
derivative's band (52.95%), the pin sides compared equal with every bus in
bit order, and both grades' netlists read NETLIST PASS. On a clean clone of
commit 7fd5924, on an otherwise idle machine at the default of 5 threads for each
configuration, ``.ci/run`` passed in 12.8 minutes (run 83).

7 Figures beside the 1.0 GHz grade
==================================

The derivative's figures of both passes are given beside the 1.0 GHz
grade's release run in the table below. Hold buffers are counted by name on
the ECO stage's layout, and the other figures come from sign-off.

=====================================  ===============  ===============  ===============
Figure                                 1.0 GHz, run 68  4c, run 74       4c, run 80
=====================================  ===============  ===============  ===============
Synthesized cells                      55,943           76,740           76,740
Synthesized cell area                  7,694.1 um2      10,509.6 um2     10,509.6 um2
Placed cells, taps and fill out        64,281           87,868           88,283
Routed standard-cell area              8,940.6 um2      12,154.2 um2     12,162.4 um2
Hold buffers                           1,700            973              1,035
Die area                               31,429 um2       37,042 um2       37,042 um2
Setup at SS                            +20.4 ps         +16.5 ps         +5.0 ps
Hold, worst mode and corner            +11.6 ps         +8.8 ps          +5.9 ps
Static IR drop                         1.01%            1.16%            1.15%
Wire length                            -                1,125,112 um     1,126,713 um
=====================================  ===============  ===============  ===============

The derivative has 37% more synthesized cells and 36% more routed cell area
than the 1.0 GHz grade for 40% more units, and 18% more die area, since the
SRAMs do not grow. It takes fewer hold buffers, which was not traced.
Setup and hold keep less
in hand than in the 1.0 GHz grade, whose layout went through the leakage
and closure work of releases 1.1 to 1.3; that is left to the closing part.

8 RTL freeze
============

The first full pass called for no RTL change: its one miss was a layout
setting, and the benches, the proofs and every own check passed on the
sources of commit c6a8d6c. The derivative's RTL is frozen there, with the
outline of 168.750 x 219.510 um and the band of 11,147.6 to 11,178.1 um2,
which the floorplan check binds from commit 0f5a55b on (specification,
section 11.5).

9 Hand-off views
================

Run 84 wrote the derivative's views from the layout and parasitics of run
80 (``make handoff_grade GRADE=katabatic_qrd_4c``). The first call wanted to
merge the GDS again, because the merge is dated against its script and a
fresh clone dates every script after the build. A new GDS would carry a new
time stamp and fail the inputs check against the stream that sign-off read.
The hand-off therefore no longer lists the layout as a prerequisite. It
stops when a layout file is missing, and the inputs check still compares
the hashes of the DEF and GDS with sign-off's.

The read-back passed on the first run with the derivative's outline taken
from its settings file. Its figures against sign-off are given in the table
below.

=====================================  ==================  ==================
Read-back                              Hand-off            Sign-off
=====================================  ==================  ==================
Abstract and layout                    168.75 x 219.51 um  168.75 x 219.51 um
                                       494 pins            494 pins
Netlist cells and nets                 88,292 and 97,696   88,292 and 97,696
Setup, func at SS                      +4.95 ps            +4.95 ps
Hold, func at FF                       +7.30 ps            +7.30 ps
Mean ``clk`` arrival at SS             268.7 ps            268.7 ps
Largest model arc off flat timing      +1.27 ps            -
=====================================  ==================  ==================

::

    Abstract build/4c/handoff/katabatic_qrd.lef: 168.75 x 219.51 um, 494 pins; layout 168.75 x 219.51 um, 494 pins; frozen 168.75 x 219.51 um
    SS     ch_   clock to output, late        1    760.5    759.2    +1.27    +1.27
    HANDOFF CHECK PASS

The hand-off tables of the integration notes were written for the
derivative with the suffix ``_4c``. The pin order sentence of the pin table
is now chosen from the abstract, because the derivative's buses are in bit
order and the grades' are not. The grades' tables come out unchanged from
their release 1.4 views. ``make compare_handoff_pins`` holds the hand-off
LEF to the 1.0 GHz grade's and passed with the seven buses in bit order,
and its own check tests fail on a copy with ``ch_data[0]`` on the east
edge. ``make configuration_table`` wrote the configuration table from the
release 1.4 folders of both grades and run 80's folder with these views.

10 Not run or open
==================

The items below stood open at the end of this part. The closure, the
release and what stays open after them are in the run record
*Four-carrier derivative, closure*.

- The derivative was not signed off: run 80 passed against its locked
  limits as they stood before the die area goal joined them, and not under
  the release bars. Its hand-off views came from that run's layout.
- ``make own_check_tests`` passed 19 of 19 on the release 1.4 layout after
  the last change of an own check. The five tests added with run 84 and the
  pending row tests were run on the derivative's folder only.
- Setup at SS had +5.0 ps and hold +5.9 ps in hand in run 80. Global routes
  read -272 ps before detailed routing, so the derivative started detailed
  routing from -300 ps, and the crowding beside the top inner bank was
  still at 132%.
- The result selects in the guides and the design repair margin were
  settings of the derivative only.
- The derivative's coverage and mutants ran in its whole sign-off runs
  only; CI runs them for the 1.0 GHz grade, whose RTL differs only in the
  unit count.
