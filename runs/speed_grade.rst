.. ============================================================================
.. speed_grade.rst  The 1.2 GHz grade, from limits to sign-off
.. ============================================================================

============
Speed grades
============

1 Grade
=======

The 1.2 GHz grade is the block of release 1.3 closed at a ``clk`` period of
833 ps at SS, with the pins, outline, SRAMs and SRAM places of the 1.0 GHz
grade. Its limits are the 1.0 GHz grade's with that period and SRAM power
estimates scaled to 4.8 and 3.6 mW, and the lock check passed once the file
was copied in (commit 1863df2). The grade is the sign-off configuration
``katabatic_qrd_1g2`` with its own design description, functional SDC
(``constraints/func_1g2.sdc``), build folder (``build/1g2``) and settings
file (``grades/katabatic_qrd_1g2.mk``). The specification, section 8.5,
lists what differs between the grades.

The locked testbench runs unchanged at the grade's period, which the
sign-off command passes to it. Run 54 (``--only lock,design,bench``) passed
every run at 0.833 ns with 102.8 cycles per subcarrier and a latency of 528
cycles, the figures of the 1.0 GHz grade.

The own checks read pending rows by keys that start with the grade's name,
take the grade's period, band and budgets from its settings file, and run
every own simulation at the grade's period. ``make own_check_tests`` (run 61,
on release 1.3's layout, views and power folder) fed each check a bad input
and passed 13 of 13 tests. Excerpts of the lines of the checks that must
fail follow::

    lef_pin_moved FAIL as it must, ...: difference: pin ch_data[0]: shapes differ, only in the
        reference M4 RECT 0 87.072 0.084 87.096, only in the candidate M4 RECT 0 87.12 0.084 87.144
    power_other_period FAIL as it must, ...: error: idle window: clk period 1.0002 ns, 5999 toggles
        of katabatic_qrd_tb/dut/clk in 3000.0 ns ..., but the grade asks 0.833 ns: the bench clock
        is more than 1% off the grade period
    slvt_over_cap FAIL as it must, on the layout with cells swapped in memory to their SLVT twins
        up to 30% of the cells: Error: vt_share_swap.tcl, 45 SLVT share over the cap
    floorplan_report_row FAIL as it must, ...: its pending row katabatic_qrd_1g2.floorplan.utilization
        is stale
    handoff_stale_row FAIL as it must, ...: fault: the pending row katabatic_qrd.handoff.sdc_slack
        is stale: no slack of the hand-off SDC is off sign-off's

A row of one grade was neither read nor judged stale by the other grade's
floorplan and hand-off checks. CI with both grades (run 62) passed on a clean
clone of commit deadba5 in 18.6 minutes, with the 1.2 GHz grade's bench,
placed netlist proof, early sign-off, floorplan report (56.00%), scan and
reset checks.

2 Where the time goes
=====================

Release 1.3's netlist, synthesized for 1.0 GHz, was laid out with the
grade's SDC through the clock tree (run 56) and timed by class of path with
``make path_classes`` (runs/path_classes_r13_833.rpt). The same report of
release 1.3's own tree stage at 1.0 GHz is runs/path_classes_r13_1000.rpt.
Both are at SS with the 5% derates, the uncertainty and the scan flops, on
placement parasitics. The worst setup slack of each class is given in the
table below, in ps. No endpoint failed in either.

==================================  ===========  ===========
Class                               1000 ps      833 ps
==================================  ===========  ===========
Micro-rotation loop                 +40.8        +17.8
Sequencer lane control              +21.3        +15.2
Channel input handshake             +59.4        +28.9
SRAM inputs                         +105.2       +89.5
SRAM outputs                        +286.9       +153.7
Result bus and output reader        +113.2       +89.3
Detector outputs                    +85.9        +31.2
Register port and ctl_clk side      +315.2       +146.9
Clock gate enables                  +104.6       +58.4
Everything else                     +19.5        +14.4
==================================  ===========  ===========

The paths close because the layout's timing repair swaps cells to faster
flavours where they need it. At the tree stage 17.0% of the cells were SLVT
at 833 ps, against 6.6% at 1000 ps, and the cell area grew from 8,798 um2
after placement to 9,186 um2. The worst path of the block is the gain
correction and write-back into the working registers (class "everything
else"): 100 ps clock-to-output, 391 ps in 15 AND-OR gates and 139 ps in
three carry cells. The worst loop path spends 300 ps in eight AND-OR gates
of the add and subtract selection, 156 ps in the inverters and buffer that
spread the sign to the six rotation datapaths, and 59 ps in a full adder
and its carry. The worst sequencer path starts 81 ps late, behind the lane's
own clock gate. Routed (run 56), the same layout reached +2.9 ps at the
route stage, with no margin for the detailed routing and extraction.

The late sequencer lanes (lanes 3 and 4, 55 to 58 ps after the mean at SS)
and the hold buffers at the SRAM inputs were traced to one cause in the
clock tree stage: seven SRAMs hung on the far end of the leaf net that also
clocks those lanes' gates. The run record *Sequencer lane clocks and SRAM
hold* gives the cause and the fix, which went into the shared flow (commit
8c1c29f) and applies to both grades.

3 Closure
=========

The classes were taken in the order of the cheapest fix. The grade's
synthesis target is its own clock (run 55), which builds the datapath
adders and multiplexers for 833 ps. Synthesis gives 61,997 cells and
8,175.7 um2, 6% more than at 1000 ps, and its estimate misses the clock by
50 ps on the paths from the compute reset synchronizer to ``det_valid`` and
``ch_ready``, which the layout then meets. The placed scan-inserted netlist
fills 56.01% of the area left by the SRAMs and halos, which this grade only
reports.

The scan-inserted cell area of both grades' netlists is given by cell
class in the table below, from ``make area_report`` on the layouts of runs
64 and 65 (same netlists as runs 64 and 67). The faster adders of the
1.2 GHz grade take fewer full adder cells and more XOR, AND-OR and other
logic.

==========================  ================  ================
Cell class (um2)            1.0 GHz grade     1.2 GHz grade
==========================  ================  ================
Flip-flops and latches      2,481.1           2,481.5
Clock gates                 90.5              90.5
Adders                      1,236.9           1,111.6
XOR and XNOR                423.4             575.5
Multiplexers and and-or     2,806.7           3,035.3
Buffers and inverters       556.7             644.6
Other logic                 594.3             732.1
Total                       8,189.5           8,671.1
==========================  ================  ================

The layout of the grade's netlist (run 57) met the tree stage at +27.5 ps
with 12.0% SLVT, the route stage at +22.4 ps and the ECO stage at +15.0 ps
after leakage recovery, which swapped the SLVT share back to 1.3%. Its
sign-off slack run (run 58) read +16.7 ps of setup at SS and +12.0 ps of
hold at FF. The path classes of the grade's final layout at the tree stage (run 67,
with the clock tree fix and the 1.0 GHz grade's pin places) are in
runs/path_classes_1g2_833.rpt, and their worst setup slack is given in the
table below beside the report of section 2, in ps.

==================================  ====================  ====================
Class                               Release 1.3 netlist   Grade's netlist
==================================  ====================  ====================
Micro-rotation loop                 +17.8                 +34.2
Sequencer lane control              +15.2                 +25.3
Channel input handshake             +28.9                 +52.8
SRAM inputs                         +89.5                 +56.4
SRAM outputs                        +153.7                +231.5
Result bus and output reader        +89.3                 +73.5
Detector outputs                    +31.2                 +38.8
Register port and ctl_clk side      +146.9                +177.5
Clock gate enables                  +58.4                 +85.2
Everything else                     +14.4                 +25.4
==================================  ====================  ====================

The worst loop path of each unit lies between +34.2 and +45.3 ps at the
tree stage. No Vt setting, placement guide or RTL
change was needed, so the grade has no RTL file of its own and the 1.0 GHz
grade's sources and synthesis settings are release 1.3's. Its synthesized
netlist is byte for byte release 1.3's (sha256 f4929df8...).

The figures of both grades' recorded sign-off runs on the final flow (runs
64 and 67) are given in section 4.

4 Figures
=========

Both grades were laid out with the final flow in clean clones and signed
off there with ``make signoff SIGNOFF_FLAGS=--record``, each with every own
check: the 1.0 GHz grade on commit 12b43d7 (run 64) and the 1.2 GHz grade on
commit 6eb20d3 with the 1.0 GHz grade's pin places (run 67, section 5). The
1.0 GHz grade's layout in run 67's clone equals that of run 64 in every DEF
and netlist of the stages. Both ended in SIGNOFF PASS with 28 checks, and
every own check passed. Their figures are given in the table below, at SS
with CG_DISABLE at 0 unless named, beside release 1.3's release run (run
52). Run 65, the 1.2 GHz grade with its own pin places, read +15.4 ps of
setup and +11.9 ps of hold.

=========================================  ===========  ===========  ===========
Figure                                     1.3, 1.0 GHz 1.4, 1.0 GHz 1.4, 1.2 GHz
=========================================  ===========  ===========  ===========
Setup slack, SS, ps                        +20.2        +20.4        +18.0
Hold slack, FF, both modes, ps             +10.1        +11.6        +12.5
Worst loop path at sign-off, ps            +21.9        +21.8        +20.5
Throughput, cycles per subcarrier          102.8        102.8        102.8
Latency, cycles                            528          528          528
Scan-inserted cell area, um2               8,189.5      8,189.5      8,671.1
Utilization of the area left, %            52.89        52.89        56.00
Routed cell area, um2                      9,062.1      8,940.6      9,333.5
Placed cells, taps and fill out            65,699       64,281       69,559
SLVT share, %                              1.1          1.0          1.6
Idle power, mW                             0.728        0.778        1.001
Idle to full load, %                       5.60         5.98         6.18
Leakage, idle and full load, mW            0.410/0.258  0.387/0.246  0.524/0.324
Full-load power, mW                        12.989       13.002       16.206
Idle power with CG_DISABLE at 1, mW        1.824        1.873        2.256
Static drop, worst rail, %                 1.07         1.01         1.38
Clock-pin slew, TT, ps                     34.8         34.4         38.4
Scan chains, flops                         567-568      567-568      567-568
Router and DRC violations                  0 and 0      0 and 0      0 and 0
=========================================  ===========  ===========  ===========

The 1.0 GHz grade holds every budget of release 1.3. Its idle power rose by
0.050 mW, in the clock tree, and its leakage fell by 0.023 mW in the idle
window, with 122 um2 less routed area from the fewer hold buffers. The
1.2 GHz grade's idle ratio is within its design target of 10%, and its
scan-inserted netlist fills 56.00% of the area left, which this grade only
reports. Its SRAM estimates of 4.8 and 3.6 mW give the larger static drop.

5 Release with a listed miss, hand-off and drop-in
==================================================

Run 66 ran ``make release_grade GRADE=katabatic_qrd_1g2`` in a scratch clone
of commit 7a3086e on the grade's layout of run 65, with one row added to the
pending file, ``katabatic_qrd_1g2:record``, and no row of the grade in
runs/signoff.csv. The grade then ran without the release bars::

    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN katabatic_qrd_1g2 (not signed off): 28 passed; open: record; ...

Every own check of the grade passed, and the target went on to the hand-off
views. Their read-back failed, which found two faults of the view flow::

    fault: func at SS on the hand-off SDC: setup slack 182.45 ps, sign-off 15.41 ps
    fault: func at FF on the hand-off SDC: setup slack 338.98 ps, sign-off 170.51 ps

The view sessions read the 1.0 GHz grade's functional SDC whatever the
grade, so the SDC and the models held a 1000 ps clock. With the grade's SDC
(commit 19a8909), the setup slack at FF still read 171.98 ps against
170.51 ps. The view session ranks the registers by their clock arrival on
its own to find the register nearest the mean, and picked another than
sign-off's timer did: many registers lie within a fraction of a ps of the
mean, and their late arrivals differ by up to 1.5 ps. The 1.0 GHz grade's
SDC read 0.69 ps off at FF for the same reason. Each SDC now takes the
reference pin of every clock from sign-off's constraints at that corner and
mode (commit d2a5606), and both grades' read-back matched sign-off's slack
to 0.01 ps and passed.

The comparison of both grades' LEF views then failed on 401 differences:
the pin placer orders the pins by the netlist, so the grade's netlist put
401 of the 494 pins elsewhere::

    difference: pin scan_out[9]: shapes differ, only in the reference M5 RECT 66.72 0 66.744 0.084, ...
    LEF FAIL  401 differences over 3 outline and class fields, 494 pins with direction and use, ...

The grade now places every pin from flow/pin_places.tsv, written by
scripts/pin_places.py from the 1.0 GHz grade's floorplan, whose pins equal
release 1.3's (commit 6eb20d3). Its floorplan then holds the same pins as
the 1.0 GHz grade's, byte for byte in the DEF, and the grade was laid out
and signed off again (run 67).

6 Release 1.4
=============

Release 1.4 is commit 9a6c7f1. Run 68 ran ``make release`` in a fresh clone
of it with an empty build folder at the default of 8 threads, and ended
after 84 minutes with exit 0 (while CI ran beside it for 18 of them). Each
grade ran under the release bars, since the pending file lists nothing::

    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    HANDOFF CHECK PASS
    SIGNOFF PASS katabatic_qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    HANDOFF CHECK PASS
    LEF PASS  katabatic_qrd: 3 outline and class fields, 494 pins with direction and use,
        506 pin shapes on 3 layers (M4 M5 M9), 15 obstruction shapes compared, all equal

Every own check of each grade passed, among them the scan shift, the reset
checks, the idle power ratio with the bench's clock at the grade's period
(1.0002 and 0.8340 ns), the loop paths, the Vt share, the spare groups, the
CLOCK_CTRL cases, the scan shift and idle power with CG_DISABLE at 1 and the
metal ECO test list. The floorplan and power checks of both grades ran in
the one run, each with its own band, budgets and pending keys. ``make
own_check_tests`` then passed 13 of 13 tests on the 1.0 GHz grade's views.
Every figure equals that of the recorded runs 64 and 67 (section 4). The
generated reports in runs/, the tables of the integration notes and the
pictures in doc/images are those of this run.

CI (run 69) passed on a clean clone of 9a6c7f1 with an empty HOME in 17.7
minutes.

7 Tried and not kept
====================

* Release 1.3's netlist at 833 ps (run 56): it closes the tree stage with
  17% SLVT, but reaches only +2.9 ps at the route stage. The grade's own
  synthesis gives 19.5 ps more at the route stage for 55 um2 more cells
  after the tree (run 57).

8 Not checked
=============

* The reset check from an unknown state runs the locked bench at its own
  1.0 ns clock, which has no period argument. It runs without delays, so
  the period does not change what it checks.
* CI runs the grade's lock, design and bench checks but not its coverage
  and mutants, since its RTL and bench are the 1.0 GHz grade's. The
  grade's whole sign-off runs both.
* The hand-off SDC takes its reference registers from sign-off's record of
  its constraints, so the views need the whole sign-off run of the layout.
* The grade's spare groups make 0.90% of its placed cells, since it has
  more cells than the 1.0 GHz grade and the same 48 groups.
* The hold buffers at IB1 and IB2 and at the channel input registers
  (runs/clock_hold.rst, section 5) were not traced further in either grade.
