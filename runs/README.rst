.. ============================================================================
.. README.rst  Table of layout and sign-off runs
.. ============================================================================

=========
Run table
=========

Every run that decided something is listed in the table below, with its
record. Slack is at the SS corner with 5% derates and the clock uncertainty,
in ps. Overflow is that of the trial global route after placement. Area is
the standard-cell area without the SRAMs. A dash marks a figure that the
stage does not give.

===  =====================  ============  =========  ======  ======  =====  ========  ===  ===========  ========================
No   Run                    Commit        Stage      WNS     TNS     Hold   Overflow  DRC  Area (um2)   Record
===  =====================  ============  =========  ======  ======  =====  ========  ===  ===========  ========================
1    synthesis, 5-8 units   bbe51ed       synthesis  +5      0       -      -         -    7,684 (5)    first_synthesis.rst
2    placement, 6 units     bbe51ed       placement  -316    -25906  -      -         -    -            first_placement.rst
3    placement, 6 units     bbe51ed       placement  +40.9   0       -      -         -    -            first_placement.rst
4    placement, 5 units     b9be69d       placement  +18.8   0       -      849       -    10,331       first_placement.rst
5    clock tree, 5 units    e17342c       cts        +34.0   0       +15.0  -         -    8,912        first_route.rst
6    route, 5 units         e17342c       route      +1.9    0       +10.2  0         0    8,916        first_route.rst
7    sign-off of run 6      e17342c       sign-off   +17.8   0       -87.6  -         -    8,916        first_route.rst
8    ECO, sign-off          e17342c       eco        +17.8   0       +10.0  -         0    8,921        first_route.rst
9    whole sign-off, PASS   e17342c       sign-off   +17.8   0       +10.0  -         0    8,921        first_route.rst
10   route, guides          b4c512e       route      +1.9    0       +10.2  801       0    8,916        first_placement.rst
11   route, no guides       b4c512e       route      +12.7   0       +15.0  245       0    8,972        first_placement.rst
12   ECO, both modes        b4c512e       eco        +1.9    0       +10.2  -         0    8,921        closure.rst
13   slack of run 12        9ad92bf       sign-off   +17.8   0       +10.0  -         -    8,921        closure.rst
14   ECO, strip and band    43c5e78 (1)   eco        +26.6   0       +12.9  430       0    8,865        closure.rst
15   whole sign-off of 14   43c5e78 (1)   sign-off   +37.1   0       +10.6  -         0    8,865        closure.rst
16   recorded sign-off      4dae8a3       sign-off   +37.1   0       +10.6  -         0    8,865        release.rst
17   release, read-back     0f99996       release    +37.1   0       +10.6  -         0    8,865        release.rst
18   release 1.0            d7b1da9       release    +37.1   0       +10.6  -         0    8,865        release.rst
19   sign-off, gated        c5b481b       sign-off   +29.6   0       +12.8  -         0    8,923        clock_gating.rst
20   sign-off, gated        7808389       sign-off   +37.3   0       +9.8   -         0    8,952        clock_gating.rst
21   power, release 1.0     80d29c0 (2)   check      -       -       -      -         -    8,865        clock_gating.rst
22   sign-off, stage 25 ps  e7667d1       sign-off   +23.0   0       +9.4   -         0    8,952        leakage_recovery.rst
23   stage, margin 12       e7667d1 (3)   eco        +11.8   0       +10.7  -         -    -            leakage_recovery.rst
24   stage, clock cells     e7667d1 (3)   eco        +1.2    0       +10.0  -         -    -            leakage_recovery.rst
25   RVT clock tree         e7667d1 (3)   eco        +12.0   0       +13.6  -         -    -            leakage_recovery.rst
26   no SLVT synthesis, 12  a87bfae (3)   eco        +11.8   0       +11.3  -         -    -            leakage_recovery.rst
27   no SLVT synthesis, 15  db70718 (3)   eco        +14.8   0       +11.3  -         -    -            leakage_recovery.rst
28   route repair to +25    db70718 (3)   eco        +14.9   0       +11.3  -         -    -            leakage_recovery.rst
29   recorded sign-off      db70718       sign-off   +19.8   0       +7.7   -         0    9,014        leakage_recovery.rst
30   release 1.1            80b7d51       release    +19.8   0       +7.7   -         0    9,014        release.rst
31   spares at placement    efeed76 (4)   eco        +13.7   0       +13.9  -         -    -            spare_cells.rst
32   gate spares at move    efeed76 (4)   eco        +13.4   0       +10.8  -         -    -            spare_cells.rst
33   gate spares, tree      efeed76 (4)   eco        +7.5    0       +14.1  -         -    -            spare_cells.rst
34   base sign-off, record  87e6bab       sign-off   +11.9   0       +13.3  -         0    8,965        spare_cells.rst
35   metal ECO, first list  f4f8284 (4)   metal eco  -6.1    -7.1    -11.7  -         0    -            metal_eco.rst
36   ECO, reset and delays  f4f8284 (4)   metal eco  +7.5    0       +11.8  -         0    -            metal_eco.rst
37   ECO, 25 um spine       d4575c6 (4)   metal eco  -28.2   -28.2   +12.7  -         0    -            metal_eco.rst
38   ECO, 50 um spine       336bb8b       sign-off   +11.7   0       +6.5   -         0    8,965        metal_eco.rst
39   ECO sign-off, record   336bb8b       sign-off   +11.7   0       +6.5   -         0    8,965        metal_eco.rst
40   CI, clean clone        2f9ac2f       CI         -       -       -      -         -    -            release.rst
41   release 1.2            2b6ac65       release    +11.7   0       +6.5   -         0    8,965        release.rst
42   hand-off of run 41     83d0f5f (5)   hand-off   -       -       -      -         -    -            release.rst
43   release, stopped       a05d933       sign-off   +11.9   0       +13.3  -         0    8,965        release.rst
44   synthesis, folded      ae3d469       synthesis  -       -       -      -         -    7,747 (7)    area_recovery.rst
45   layout, folded         e6c3110       eco        +15.0   0       +13.6  -         -    8,931        area_recovery.rst
46   metal ECO test list    8795aed       metal eco  -       -       -      -         -    -            metal_eco.rst
47   synthesis, area sets   8795aed (6)   synthesis  -       -       -      -         -    7,694 (7)    area_recovery.rst
48   layout, first set      8795aed       eco        +14.9   0       +12.7  -         -    8,972        area_recovery.rst
49   sign-off, kept set     3fe5f51       sign-off   +15.8   0       +11.2  -         0    8,940        area_recovery.rst
50   gate groups at place   3fe5f51 (6)   sign-off   +20.2   0       +10.1  -         -    9,062        spare_cells.rst
51   recorded sign-off      e81cdd1       sign-off   +20.2   0       +10.1  -         0    9,062        release.rst
52   release 1.3            4ad5761       release    +20.2   0       +10.1  -         0    9,062        release.rst
53   CI, clean clone        4ad5761       CI         -       -       -      -         -    -            release.rst
54   bench, 1.2 GHz grade   1863df2 (8)   function   -       -       -      -         -    -            speed_grade.rst
55   synthesis, 1.2 GHz     1863df2 (8)   synthesis  -50     -       -      -         -    8,176 (7)    speed_grade.rst
56   layout, 1.3 at 833 ps  1863df2 (8)   route      +2.9    0       +10.8  -         -    -            speed_grade.rst
57   layout, 1.2 GHz        1863df2 (8)   eco        +15.0   0       +13.0  -         -    -            speed_grade.rst
58   slack, 1.2 GHz         1863df2 (8)   sign-off   +16.7   0       +12.0  -         -    -            speed_grade.rst
59   SRAM clock feed        1863df2 (8)   sign-off   +20.4   0       +11.6  -         -    -            clock_hold.rst
60   hand-off, tied inputs  deadba5 (8)   hand-off   -       -       -      -         -    -            handoff_arc.rst
61   own check tests        d0b36bf (8)   checks     -       -       -      -         -    -            speed_grade.rst
62   CI, clean clone        deadba5       CI         -       -       -      -         -    -            speed_grade.rst
63   1.3 beside own lock    4ad5761       CI         -       -       -      -         -    -            release.rst
64   recorded, 1.0 GHz      12b43d7       sign-off   +20.4   0       +11.6  -         0    8,941        speed_grade.rst
65   recorded, 1.2 GHz      12b43d7       sign-off   +15.4   0       +11.9  -         0    9,348        speed_grade.rst
66   listed miss, 1.2 GHz   7a3086e (9)   release    +15.4   0       +11.9  -         0    9,348        speed_grade.rst
67   recorded, 1.2 GHz      6eb20d3       sign-off   +18.0   0       +12.5  -         0    9,334        speed_grade.rst
68   release 1.4, 1.0 GHz   9a6c7f1       release    +20.4   0       +11.6  -         0    8,941        speed_grade.rst
68   release 1.4, 1.2 GHz   9a6c7f1       release    +18.0   0       +12.5  -         0    9,334        speed_grade.rst
69   CI, clean clone        9a6c7f1       CI         -       -       -      -         -    -            speed_grade.rst
70   sizing, 6 and 7 units  c6a8d6c (10)  synthesis  -287.6  -       -      -         -    10,510 (7)   derivative.rst
71   placement, 4c          c6a8d6c (10)  placement  +41.4   0       -      2,381     -    11,897       derivative.rst
72   strip 12, band 8       c6a8d6c (10)  route      +24.1   0       -      -         -    11,862       derivative.rst
73   layout, 4c             c6a8d6c       eco        +0.8    0       +10.4  709       0    12,154       derivative.rst
74   sign-off of 73         4a58797       sign-off   +16.5   0       +8.8   -         0    12,154       derivative.rst
75   own checks of 74       913b7cd (10)  checks     -       -       -      -         -    -            derivative.rst
76   routed design repair   59e2fed (10)  eco        +0.9    0       +10.4  709       0    -            derivative.rst
77   design margin 40%      0f5a55b (10)  route      +38.5   0       -      902       -    11,830       derivative.rst
78   wire length 80 um      0f5a55b (10)  placement  -32.1   -335    -      2,462     -    11,957       derivative.rst
79   layout, margin 40%     0f5a55b       eco        +4.8    0       +10.1  902       0    12,162       derivative.rst
80   sign-off of 79         0f5a55b       sign-off   +5.0    0       +5.9   -         0    12,162       derivative.rst
81   CI, derivative part    4a58797       CI         -       -       -      -         -    -            derivative.rst
82   CI, clean clone        0f5a55b       CI         -       -       -      -         -    -            derivative.rst
83   CI, clean clone        7fd5924       CI         -       -       -      -         -    -            derivative.rst
84   hand-off of run 80     a9514a3 (11)  hand-off   -       -       -      -         -    -            derivative.rst
85   scan enable per unit   3028aff (12)  eco        +2.0    0       +11.5  847       0    12,127       derivative_closure.rst
86   room for routes        c8248a3 (12)  eco        +10.9   0       +10.4  3,232     0    12,298       derivative_closure.rst
87   trial route repair     cafc143 (12)  eco        +13.4   0       +10.2  3,605     0    12,280       derivative_closure.rst
88   slack of run 86        c8248a3 (12)  sign-off   +10.2   0       +3.3   -         -    12,298       derivative_closure.rst
89   slack of run 87        d77e461 (12)  sign-off   -1.9    -13.2   +5.9   -         -    12,280       derivative_closure.rst
90   setup goal, run 79     d77e461 (12)  sign-off   +5.0    0       +5.9   -         -    12,162       derivative_closure.rst
91   layout, 4c settings    84ee05e       eco        +13.4   0       +10.2  3,605     0    12,280       derivative_closure.rst
92   1.0 GHz layout again   e3e9b75       eco        +10.2   0       +12.1  539       0    8,941        derivative_closure.rst
93   slack of run 91        84ee05e       sign-off   +11.0   0       +5.9   -         -    12,280       derivative_closure.rst
94   whole sign-off of 91   84ee05e       sign-off   +11.0   0       +5.9   -         0    12,280       derivative_closure.rst
95   CI, clean clone        ea795a2       CI         -       -       -      -         -    -            derivative_closure.rst
96   release, tables stop   6a3d9df       release    -       -       -      -         -    -            derivative_closure.rst
97   release 1.5, 1.0 GHz   f370906       release    +20.4   0       +11.6  -         0    8,941        derivative_closure.rst
97   release 1.5, 1.2 GHz   f370906       release    +18.0   0       +12.5  -         0    9,334        derivative_closure.rst
97   release 1.5, 4c        f370906       release    +11.0   0       +5.9   -         0    12,280       derivative_closure.rst
98   CI, clean clone        f370906       CI         -       -       -      -         -    -            derivative_closure.rst
99   M7 grid, 1.0 GHz       faf6648       sign-off   +19.7   0       +10.4  -         0    8,956        supply_tie.rst
99   M7 grid, 1.2 GHz       faf6648       sign-off   +14.9   0       +12.7  -         0    9,337        supply_tie.rst
100  M7 grid, derivative    faf6648       route      -135.6  -458    -5.5   5,300     -    -            supply_tie.rst
101  start bound -150 ps    faf6648 (14)  sign-off   +10.4   0       +9.8   -         0    -            supply_tie.rst
102  repair on routes       faf6648 (14)  sign-off   +17.5   0       +10.2  -         0    -            supply_tie.rst
103  recorded, derivative   6e6959c       sign-off   +17.5   0       +10.2  -         0    12,263       supply_tie.rst
104  hand-off of run 99     faf6648       hand-off   -       -       -      -         -    -            supply_tie.rst
105  release 1.6, 1.0 GHz   64983a1       release    +19.7   0       +10.4  -         0    8,956        supply_tie.rst
105  release 1.6, 1.2 GHz   64983a1       release    +14.9   0       +12.7  -         0    9,337        supply_tie.rst
105  release 1.6, 4c        64983a1       release    +17.5   0       +10.2  -         0    12,263       supply_tie.rst
106  own check tests        884aa7f (14)  release    -       -       -      -         -    -            supply_tie.rst
107  CI, clean clone        19992d6       CI         -       -       -      -         -    -            supply_tie.rst
===  =====================  ============  =========  ======  ======  =====  ========  ===  ===========  ========================

Hold is not timed before the clock tree. From run 5 on, hold is the worst
of both corners and, for sign-off runs and from run 12 on, of both modes.
Runs 10 and 11 give the functional hold of the route stage, ahead of the
ECO that repairs shift hold. (1) Runs 14 and 15 used commit 43c5e78 with the
strip of 8 um and the band of 4 um of the next commit, which adopted them.
Run 15 failed only its record check, on a wire length 5.6% below run 9's.
Run 16 wrote runs/signoff.csv, and run 17 failed the read-back of its
hand-off views after passing sign-off.
Run 19 failed only the crossing check, on a scan chain that ended on a
synchronizer's first stage. (2) Run 21 is ``make check_power`` on the
release 1.0 layout of run 18's design with the random-start activity runs
of commit a06dd4b. Runs 20 and 21 ran in clones without the locked limits
beside them, so their lock check had nothing to compare. CI compares it.
(3) Runs 23 to 28 are trials in scratch copies, each with the change of its
row, from the commit's content (*Leakage recovery*, section 3); their slack
and hold are those of the ECO stage, hold at FF. Runs 22 and 29 ran in
clones without the locked limits beside them; runs 29 and 30 carry
synthesis without SLVT.
(4) Runs 31 to 33 and 35 to 37 ran on the working tree after the commit
named, which then took the change of the row; the slack of runs 31 to 33 and
35 to 37 is that of the stage (base ECO stage or metal ECO stage), hold at FF
in both modes. Run 33's first sign-off stopped in its power and IR checks
on a tie net named like its tie cell, and run 34 is its layout with the
nets renamed. Runs 38 and 39 are the ECO's sign-off runs, 38 with ``--only
slack,electrical``; their hold is that of shift at FF.
(5) Run 42 ran in the clone of run 41 with the hand-off scripts and the
pending file of the commit named. Run 41's slack is the ECO's; its base
read +11.9 ps and +13.3 ps as run 34. CI passed on clean clones of 2f9ac2f
(run 40, 24 minutes) and d473943 (25 minutes).
Overflow of run 6 is against the real capacity of the global route, and DRC
is the router's count. Area from run 5 on leaves out taps and fill.
(6) Run 47 synthesized copies of the sources with the changes of the next
commits, one set a synthesis (runs/area_recovery.rst, section 3). Run 50
laid out the sources of 3fe5f51 at 4 threads with the placement flow of
the next commit, e81cdd1, which it decided. (7) Synthesized cell area; the
scan-inserted netlists of runs 44 and 47 hold 8,243.1 and 8,189.5 um2.
From run 44 the sources hold CLOCK_CTRL.
(8) Runs 54 to 61 ran in working trees or clones after the commit named,
with the grade's files, the fix or the checks of the next commits; runs 56
to 58 and 61 ran on the layout of the stage named with their own make
variables (runs/speed_grade.rst). Run 55's slack is synthesis's estimate,
and runs 56 and 57 give the stage's own figures, hold at FF. Run 59's
layout started from run 52's placed database. (9) Run 66 ran in a scratch
clone with a pending row added (runs/speed_grade.rst, section 5). Run 68 is
one ``make release`` of both grades, given in one row for each. From run
54 on, rows of the 1.2 GHz grade are at 833 ps, and rows 64, 65, 67 and 68
name the grade they ran.
(10) Rows 70 to 82 are of the four-carrier derivative, each in its own
build folder. Runs 70 to 72 and 76 to 78 ran in working trees or clones
with the change of their row, from the content of the commit named; runs 71
and 72 had the result selects outside the unit guides. Run 70's slack is
synthesis's estimate for seven units, and its area the synthesized cell
area. Runs 71, 72, 77 and 78 give the placed stage's slack; 72 ended in
global routing with overflow, 77 on global routes at -271.7 ps, past the
bound of -200 ps that it then had, and 78 was dropped at placement. Run 75
ran the own checks on run 74's sign-off folder with the CLOCK_CTRL bench of
commit 913b7cd. Run 76's slack is its ECO stage's.
(11) Run 84 wrote and read back the derivative's hand-off views from run
80's layout, in a working tree after the commit named with the hand-off,
table and own check test changes of the next commit.
(12) Runs 85 to 87 laid out the derivative at 4 threads in clones of the
commit named, with the settings of their row given on the make command
line: 85 the unit scan enable buffers at the grades' 10% slew margin, 86
also placement with room for routes, 87 also the repair on trial global
routes. Their slack and hold are the ECO stage's, hold at FF. Runs 88, 89
and 93 are ``signoff run --only slack,electrical,goals`` with their own
``--out``, each on its row's layout; their hold is the worst of both modes.
Run 89 ran with the setup goal of the next commit in its configuration, as
did run 90, on run 79's layout, which fails that goal. Run 91 is the
layout of the committed settings, whose leakage and ECO stages read the
port budgets on extracted wires. Run 92 rebuilt the 1.0 GHz grade's layout
at 8 threads: its placed and ECO DEF and ECO netlist are release 1.4's.
(13) Run 94 is ``make signoff SIGNOFF_FLAGS=--record`` of run 91's layout,
whose own checks all passed, at 8 sign-off jobs. Run 95 ran ``.ci/run``
with an empty HOME beside run 94. Run 96, ``make release`` of commit
6a3d9df, signed off all three configurations under the release bars and
wrote their views, then stopped at the hand-off tables. Run 97 is one
``make release`` of the three configurations from a fresh clone, given in
one row for each. Run 98 ran ``.ci/run`` with an empty HOME beside the end
of run 97.
(14) Runs 99 and 103 are ``make signoff SIGNOFF_FLAGS=--record`` of their
commit's layout at the release thread counts, whose own checks all passed;
run 99's hold is that of both modes. Run 100 is the derivative's layout of
the same commit, stopped by the route stage at its start bound; its hold
is at FF on global routes and its overflow the gcell edges over their
adjusted capacity. Runs 101 and 102 continued run 100's clock tree
database in scratch copies, each with the change of its row, and are
``signoff run --only slack,electrical,goals`` with their own ``--out`` on
their ECO stage's layout. Run 104 wrote and read back the 1.0 GHz grade's
hand-off views of run 99's layout. Run 105 is one ``make release`` of the
three configurations from a fresh clone, given in one row for each; it
signed off all three, wrote and read back their views, tables and
comparisons, and stopped at the own check test ``supply_tie_lifted``,
whose check failed as it must but whose expected message, quoted, did not
match. Run 106 ran ``make own_check_tests`` in the same clone with that
test's message of commit 884aa7f. Run 107 ran ``.ci/run`` with an empty
HOME on a clean clone beside the end of run 105.

The function checks of the testbench are recorded in first_function.rst
(commit 40f39c8: coverage 99.4% of lines and 98.8% of branches, mutants 27 of
30 and 19 of 20 caught), and the later work on the surviving mutants in
mutants.rst (28 of 30 caught, two more proved equivalent, one survivor).

The other records are listed in the table below.

========================  ====================================================
Record                    Content
========================  ====================================================
closure.rst               frozen outline, both modes in the flow, the strip
                          and band beside the banks, pictures
idle_power.rst            idle and sustained-workload power at TT, SS and FF,
                          with the generated figures of idle_power_figures.rst
                          and idle_power_hierarchy.rst
loop_paths.rst            micro-rotation loop paths at SS, with the generated
                          reports loop_paths.rpt and loop_paths_worst.rpt
handoff.rst               hand-off views and their read-back
release.rst               the release run of release 1.0
clock_gating.rst          clock gates outside the units, their proofs and
                          cases, and the corrected idle activity
spare_cells.rst           spare cell groups of release 1.2: places, checks
                          and cost
metal_eco.rst             the metal-only ECO of CLOCK_CTRL on the base: the
                          change list, held routing, runs and sign-off, and
                          the stage's test list from release 1.3
area_recovery.rst         release 1.3's cell area by block, the changes kept
                          and tried, and the routed area beside them
speed_grade.rst           the 1.2 GHz grade: configuration, path classes at
                          833 ps, closure, both grades' figures, the
                          release with a listed miss and the drop-in
clock_hold.rst            late sequencer lanes and hold buffers at the SRAM
                          inputs, and the SRAM clock feed that fixed them
handoff_arc.rst           the hold arc of reg_req in the hand-off models
derivative.rst            the four-carrier derivative: size, outline,
                          floorplan and bus report, the first full pass and
                          the scan enable repair, and its RTL freeze
derivative_closure.rst    the derivative's closure at its causes: global
                          routes against placement, the crowded strip, the
                          scan enable, the port budgets, the hold buffers,
                          and its release
supply_tie.rst            the grid that ends on M7 with the chip's tie, the
                          scan enable timed in shift, the derivative's
                          repair on global routes, and release 1.6
========================  ====================================================

runs/signoff.csv holds the main figures of the last recorded whole sign-off
run of each configuration. It is written by ``signoff run signoff/NAME.toml --record``
and compared by the record check of every later whole run. Up to release 1.2
it also held the rows of the metal ECO's configuration
(``katabatic_qrd_eco``), which left with that configuration.
