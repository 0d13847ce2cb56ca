.. ============================================================================
.. release.rst  Recorded sign-off and release runs of releases 1.0 and 1.1
.. ============================================================================

==========
Releases
==========

Release 1.0 is given in sections 1 to 5, release 1.1 in sections 6 to 10 and release 1.2 in sections 11 to 15.

Release 1.0
===========

1 Runs
------

Release 1.0 is commit d7b1da9. Three whole runs were made for it, each from
a fresh clone with an empty build folder, at 8 threads.

* Run 16, on a clone of commit 4dae8a3, ran ``make release``, which stopped
  at the sign-off command with ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``, since the
  command takes no ``--record`` under the release bars. Synthesis and the
  layout to the GDS had taken 3 minutes. In the same clone ``make signoff
  SIGNOFF_FLAGS=--record`` then ran the whole sign-off and the own checks
  in 24 minutes 45 s: SIGNOFF PASS with 28 checks passed, the lock
  included, and every own check passing. It wrote runs/signoff.csv.
* Run 17, on a clone of commit 0f99996, which carries that record, ran
  ``make release``. The sign-off under the release bars passed with 29
  checks, the record check included, and so did the own checks, but the
  read-back of ``make handoff`` failed on two items, which section 7 of the
  run record *Hand-off views and their read-back* gives with their fixes.
* Run 18, on a clone of commit d7b1da9, ran ``make release``: synthesis,
  the layout, the whole sign-off under the release bars, the own checks,
  ``make handoff`` and the pictures. It took 30 minutes 14 s.

The layout of all three runs is byte for byte that of run 14, since every
stage runs at a pinned thread count.

2 Sign-off
----------

The last lines of run 18's sign-off report were::

    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  rtl          7 of 7 items passed, 1200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=55769 die_area_um2=31429 cell_area_um2=8865.3
             wire_length_um=8.3898e+05 power_mw=72.168 setup_slack_ns=0.037052
             hold_slack_ns=0.010604 ...
    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 16's, so the record check passed. No item is
pending, and signoff/ holds no pending list. The checks that
stand as not applicable have nothing to judge: the configuration freezes
nothing and lists no rebuilt view and no planted fault, the kit has no
antenna rules, and the block holds no hardened partition.

3 Own checks
------------

The own checks of ``make signoff`` passed on run 18's final netlist and
parasitics, as listed in the table below.

==================================  ===============================================
Check                               Result
==================================  ===============================================
Scan shift, 12 chains, three runs   SCAN CHAINS PASS in each run (aligned clocks,
                                    clk 3 ns late, ctl_clk 3 ns late)
Reset from X, RTL and netlist       RESETX PASS in all eight runs
Idle to full ratio at SS            14.18% against 15% (TT 11.51%, FF 11.15%),
                                    POWER RATIO PASS
Loop paths at SS                    1,260 paths, worst +53.8 ps, LOOP PATHS PASS
SLVT share                          9.0% of 63,786 cells against 28%
==================================  ===============================================

4 Hand-off
----------

``make handoff`` wrote the eight views of the integration notes from the
ECO layout and run 18's parasitics and read each one back. The read-back
report ended::

    func   FF       321.18   321.05    10.60    10.60   143.1    143.1    63.0     62.9
    FF     det_  hold                         1     71.5     68.1    +3.42    +3.42
    note: ff det hold at det_ready: model +3.42 ps from flat timing, conservative
    HANDOFF CHECK PASS

5 Not checked
-------------

The figures that rest on the SRAM macros use their abstract, typical-only
views and are estimates. Mutant 22 survives, and mutants 27 and 96 count
as survivors in the sign-off command, which does not read their proofs
(*Mutant survivors*). The items that the hand-off read-back leaves out are
listed in section 12 of the integration notes.

Release 1.1
===========

6 Runs
------

Release 1.1 is commit 80b7d51. Two whole runs were made for it, each from a
fresh clone with an empty build folder, at 8 threads.

* Run 29, on a clone of commit db70718, ran ``make signoff
  SIGNOFF_FLAGS=--record``: SIGNOFF PASS with 27 checks passed and every own
  check passing. It wrote runs/signoff.csv, which commit 80b7d51 carries.
  The clone had no locked limits beside it.
* Run 30, on a clone of commit 80b7d51 beside the locked limits, ran ``make
  release``: synthesis, the layout, the whole sign-off under the release
  bars, the own checks, ``make handoff`` and the pictures. It took 41
  minutes, with a CI run beside it for its first 16 minutes.

The flow of the two commits is the same, and the layout of run 30 is that
of run 29; the generated run reports differ only in the commit that they
name.

7 Sign-off
----------

The first and last lines of run 30's sign-off report were::

    signoff 1.6d: katabatic_qrd (block, asap7); logs in build/signoff/full
    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  rtl          7 of 7 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=56847 die_area_um2=31429 cell_area_um2=9013.9
             wire_length_um=8.4555e+05 power_mw=70.987 setup_slack_ns=0.019789
             hold_slack_ns=0.007687 ...
    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 29's, so the record check passed. One item is pending
in signoff/pending, the utilization of the frozen outline (53.58%), which the
floorplan stage and its check read; the sign-off command judges the die
area of the outline, which meets its goal.

8 Own checks
------------

The own checks of ``make signoff`` passed on run 30's final netlist and
parasitics, as listed in the table below.

==================================  ===============================================
Check                               Result
==================================  ===============================================
Scan shift, 12 chains, three runs   SCAN CHAINS PASS in each run (aligned clocks,
                                    clk 3 ns late, ctl_clk 3 ns late)
Reset from X, RTL and netlist       RESETX PASS in all eight runs
Scan shift from functional idle     SCANIDLE PASS, 12 chains
Reset from X with the gates closed  RESETIDLE PASS, 6,819 flops
Idle to full ratio at SS            5.86% against 15% (TT 3.10%, FF 2.96%),
                                    POWER RATIO PASS
Power budget of release 1.1 at SS   idle 0.753 mW, ratio 5.86%, leakage 0.391 and
                                    0.247 mW, full load 12.853 mW, POWER BUDGET PASS
Idle power by block and Vt          POWER HIERARCHY PASS
Loop paths at SS                    1,260 paths, worst +22.6 ps, LOOP PATHS PASS
SLVT share                          1.0% of 64,885 cells against 28%
==================================  ===============================================

9 Hand-off
----------

``make handoff`` wrote the views from the ECO layout and run 30's
parasitics, one corner a session, and read each one back. The read-back
report ended::

    FF     reg_  setup                       12     50.9     50.9    -0.02    +0.01
    FF     reg_  hold                        12     27.6     27.6    -0.01    +0.01
    FF     reg_  clock to output, late       33    176.8    176.6    +0.10    +0.20
    FF     reg_  clock to output, early      33    113.8    113.8    -0.00    +0.03

    HANDOFF CHECK PASS

The generated tables of the integration notes were written from these
views.

10 Not checked
--------------

As for release 1.0 (section 5). The power figures rest on activity seed 1
alone, and the leakage of the idle window on the state that it leaves
(*Idle power by corner*, section 7).

Release 1.2
===========

11 Runs
-------

Release 1.2 is the base layout with spare cells and the metal-only ECO of
CLOCK_CTRL on it. Its runs are given below, each in a fresh clone beside
the locked limits, at 8 threads.

* Run 34 (base) and run 39 (ECO) recorded the figures of both sign-off
  configurations in runs/signoff.csv (*Spare cells*, *Metal-only ECO*).
* Run 41, on a clone of commit 2b6ac65, ran ``make release`` in 77 minutes:
  synthesis, the base layout, the base's whole sign-off under the release
  bars and its own checks, the patched copy and its synthesis, the metal
  ECO, the ECO's whole sign-off under the release bars and its own checks,
  all of which passed. It then stopped at the read-back of ``make
  handoff``, on the slack of the hand-off SDC (section 14).
* Run 42, in the same clone, ran ``make handoff`` and ``make
  layout_image`` with the hand-off scripts and pending file of commit
  83d0f5f, which change nothing that the layouts or the sign-offs read.
* Run 43, a ``make release`` of commit a05d933, passed the base's sign-off
  (SIGNOFF PASS, 29 checks) and was stopped in the base's own checks, for
  the session's time.

Release 1.2 is therefore commit 83d0f5f: its layout flow, RTL, patches and
configurations are those of 2b6ac65, and no single ``make release`` of it
was run end to end.

12 Sign-off
-----------

The last lines of the two sign-off reports of run 41 were::

    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=56847 cell_area_um2=8965.4 wire_length_um=8.3423e+05
             power_mw=70.941 setup_slack_ns=0.011911 hold_slack_ns=0.013346 ...
    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 262 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=56124 cells_added=0 cells_removed=0 cells_resized=0
             cells_moved=0 nets_rerouted=99 setup_slack_ns=0.011747 hold_slack_ns=0.006499 ...
    SIGNOFF PASS katabatic_qrd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's layout is byte for byte that of run 34, apart from the order of
the members of each guide group in the DEF, and the ECO's figures equal
run 39's. Two items are pending, the utilization of the frozen outline and
the hand-off SDC's slack (section 14); neither is a check of the sign-off
command.

13 Own checks
-------------

The own checks of run 41 passed on both netlists, as listed in the table
below.

==================================  ==================================  ==================================
Check                               Base                                ECO
==================================  ==================================  ==================================
Scan shift, 12 chains, three runs   SCAN CHAINS PASS                    SCAN CHAINS PASS, new flop on
                                                                        chain 4 (569 flops)
Reset from X, RTL and netlist       RESETX PASS, 8 runs                 RESETX PASS, 8 runs, patched RTL
Scan shift and reset from idle      SCANIDLE PASS, RESETIDLE PASS       SCANIDLE PASS, RESETIDLE PASS
                                    (6,819 flops)                       (6,820 flops)
Power budget of release 1.1 at SS   idle 0.747 mW, 5.84%, leakage       idle 0.747 mW, 5.84%, leakage
                                    0.360 and 0.231 mW, full load       0.361 and 0.231 mW, full load
                                    12.783 mW: PASS                     12.784 mW: PASS
Idle power by block and Vt          POWER HIERARCHY PASS                POWER HIERARCHY PASS
Loop paths at SS                    1,260 paths, worst +21.4 ps: PASS   not run, no loop net touched
SLVT share                          0.7% of 64,762 cells                same cells
Spare check                         0 misses, 576 unused                0 misses, 525 unused, 51 used
CLOCK_CTRL cases, override proof    -                                   4 BENCH PASS, proof PASS, 2
                                                                        breaks FAIL as they must
Scan shift with CG_DISABLE 0 and 1  -                                   SCANOVERRIDE PASS, both
Idle with CG_DISABLE at 1           -                                   1.789 mW at SS, 14.00%, reported
==================================  ==================================  ==================================

14 Hand-off
-----------

``make handoff`` writes the views of the ECO's layout from the ECO's
sign-off run. In run 41 the read-back ended::

    fault: func at SS on the hand-off SDC: setup slack 15.21 ps, sign-off 11.75 ps
    fault: func at FF on the hand-off SDC: setup slack 275.25 ps, sign-off 273.51 ps
    HANDOFF CHECK FAIL

The constraints count the port budgets from the register nearest the mean
clock arrival, and sign-off times each corner in a session of its own, with
that corner's nearest register. The one SDC for both corners took the
register nearest both means, which on this layout lay 3.5 ps early at SS,
so the top would read the port paths' setup 3.5 ps better than sign-off.
The three ways of writing the SDC that were tried are given in the table
below, as the read-back's setup slack against sign-off's (+11.75 ps at SS,
+273.51 ps at FF).

=========================================  ============  =============
SDC                                        SS            FF
=========================================  ============  =============
one for both corners, layout tool          +15.21 ps     +275.25 ps
one a corner, layout tool (kept)           +11.87 ps     +274.20 ps
one a corner, open timer                   +12.53 ps     +274.19 ps
=========================================  ============  =============

Even a session of one corner picks another register than sign-off's of the
same near tie, since the two timers place each arrival a fraction of a
picosecond apart; hold and every clock arrival agree within 0.1 ps. The
kept writer misses the 0.5 ps of the read-back by 0.19 ps at FF, on a path
with 274 ps of slack. The item stands in signoff/pending as
``handoff.sdc_slack``, and the read-back prints such a difference as open,
up to 1 ps, while the row is there. Run 42 ended::

    Hand-off SDC on the hand-off netlist and SPEF against sign-off, in ps
    Mode   Corner    Setup Sign-off     Hold Sign-off     clk Sign-off ctl_clk Sign-off
    func   SS        11.87    11.75    38.26    38.26   246.2    246.2   108.5    108.4
    func   FF       274.20   273.51    13.34    13.34   145.0    145.0    63.3     63.2
    ...
    open: func at FF on the hand-off SDC: setup slack 274.20 ps, sign-off 273.51 ps, listed in the pending file as handoff.sdc_slack
    HANDOFF CHECK OPEN

The read-back was seen to fail on the same views without the pending row
and with a bound of 0.5 ps. The generated tables of the integration notes
were written from these views, and ``make layout_image`` drew the pictures
of the README from the base's and the ECO's DEFs of run 41.

15 Not checked
--------------

As for release 1.1 (section 10). The CLOCK_CTRL cases run in the
four-state simulator only, and the power with CG_DISABLE at 1 rests on
seed 1 of the activity runs, as every power figure does.

16 Release 1.3, runs
--------------------

Release 1.3 is one layout again, with CLOCK_CTRL in the sources and the
cell area recovered to the utilization band. Its runs are given below,
each in a fresh clone beside the locked limits, at 8 threads.

* Run 51, on a clone of commit e81cdd1, ran ``make signoff
  SIGNOFF_FLAGS=--record`` and then ``make handoff``. The sign-off passed
  (SIGNOFF PASS, 28 checks) with every own check, and wrote
  runs/signoff.csv. The hand-off read-back failed on two items: the pending
  row of the hand-off SDC was stale, and the hold arc of ``reg_req`` in the
  models lay past its bound (section 18).
* Run 52, on a clone of commit 4ad5761, ran ``make release`` end to end in
  42 minutes (2,506 s): synthesis, the layout, the whole sign-off under the
  release bars, the own checks, the metal ECO stage's test list, the
  hand-off views and their read-back, and the pictures. The layout and
  every figure equal those of run 51.
* Run 53, ``.ci/run`` with an empty HOME on a clone of 4ad5761, passed in
  12 minutes (725 s), as it did on e81cdd1.

17 Release 1.3, sign-off and own checks
---------------------------------------

The sign-off of run 52 ended as below::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS katabatic_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are given in the table below.

===============================================  =======================
Figure                                           Run 52
===============================================  =======================
Setup at SS, functional                          +20.2 ps
Hold at FF, both modes                           +10.1 ps
Loop paths at SS                                 1,260, worst +21.9 ps
Throughput and latency                           102.8 and 528 cycles
Scan-inserted cells, utilization                 8,189.5 um2, 52.89%
Routed standard cells                            9,062.1 um2, 65,699
SLVT share                                       1.1%
Idle standard-cell power at SS, ratio            0.728 mW, 5.60%
Leakage at SS, idle and full load                0.410 and 0.258 mW
Full-load standard-cell power at SS              12.989 mW
Idle with CG_DISABLE at 1, SS                    1.824 mW, 14.04%
Static drop                                      1.07% (7.5 mV)
Clock-pin slew at TT                             34.8 ps
Port registers from the mean clock arrival       19.3 ps
===============================================  =======================

Every own check passed: scan shift through the 12 chains of 567 or 568
flops in the three clock alignments, reset from X on the RTL and the
netlist, scan shift and reset from functional idle, the power budget, the
power hierarchy, the loop paths, the Vt share, the spare check (0.57 um from
each register group gate to its group), the four CLOCK_CTRL cases, the scan
shift with CG_DISABLE at 0 and 1, the override idle power, and the four
lists of the metal ECO stage (runs/metal_eco.rst, section 8). The
utilization is checked by the floorplan check of CI (run 53).

18 Release 1.3, hand-off
------------------------

The read-back of run 52 ended as below::

    open: ss reg hold at reg_req: model +14.46 ps from flat timing, conservative, listed in the pending file as handoff.model_arcs
    open: ff reg hold at reg_req: model +7.27 ps from flat timing, conservative, listed in the pending file as handoff.model_arcs
    HANDOFF CHECK OPEN

The hand-off SDC of release 1.2 read FF setup 0.69 ps better than sign-off.
On this layout every slack of the hand-off SDC equals sign-off's within
the read-back's 0.5 ps, so the row was removed, and run 51 had shown the
read-back failing on it as stale. The hold arc of ``reg_req`` in the models
asks 34.38 ps at SS where flat timing asks 19.92 ps. The difference is on
the side that costs the top margin, and it is over the 5 ps that the
read-back allows such an arc. Its cause inside the model writer was not
traced; the register port's clock gate, which ``reg_req`` enables, is fixed
at placement from this release on. The row stands in signoff/pending.

19 Release 1.3, not checked
---------------------------

As for release 1.1 (section 10). The CLOCK_CTRL cases run in the
four-state simulator only, every power figure rests on seed 1 of the
activity runs, and the routed area's rise against the folded sources is
described, not repaired (runs/area_recovery.rst, section 4).

20 Release 1.3 beside its own locked files
------------------------------------------

Commit 1863df2 of release 1.4 added a second locked limits file,
signoff/katabatic_qrd_1g2.limits.toml, for the 1.2 GHz speed grade. A clone
of release 1.3 does not carry that file, so its lock check fails beside the
current locked files. Run 63 cloned commit 4ad5761 into an empty build folder
and copied the current locked files into the lock folder that the sign-off
command reads beside the clone. ``signoff lock`` then failed::

    fail files: 1 of 8 locked files are missing or changed: signoff/katabatic_qrd_1g2.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

The lock folder was emptied and filled from the commit itself with ``git
archive 4ad5761 signoff/katabatic_qrd.limits.toml tb``. Commit 4ad5761 holds
no tb/pending, so none was placed, and the lock check reads the locked
pending list as empty. The check then passed::

    pass files: 0 of 7 locked files are missing or changed
    LOCK PASS

Beside these files, ``make ci THREADS=4`` ran in the clone with an empty HOME
and only PATH, FLOW_HOME and PDK_ROOT set. It passed in 17 minutes 55 s
(1,075 s), against 725 s for run 53 at the default of 8 threads. The function
sign-off ended as below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 486 s
    SIGNOFF PARTIAL katabatic_qrd (not signed off): 5 passed; not run: ...

The clock gate bench, the CLOCK_CTRL cases and the five proofs passed, and
each of the nine planted breaks failed as it must. The placed netlist was
proved equivalent to the RTL (``Verdict: EQUIVALENT (exit 0)``, 53 s). The
early sign-off of the placed design passed lock, placement, constrained,
exceptions and sdc. The floorplan check and the spare check reported 0
misses, with the utilization at 52.89%. The scan shift passed on all 12
chains in all three runs, and the reset checks passed on the RTL and on the
placed netlist, including the runs from functional idle. The bench figures
equal those of run 52 (102.8 cycles per subcarrier, latency 528 cycles).
The mutant scores were also the same (93.3% for all mutants, 90.0% for
control). The four surviving mutants named in the report (23, 29, 97 and
103) are the same ones that run 52 names.

``make synth THREADS=4`` had nothing left to do after CI. The table below
compares the files of run 63 with those of the release run (run 52) by the
first 16 digits of their SHA-256.

=======================  ================  ================  =====
File                     Run 52            Run 63            Equal
=======================  ================  ================  =====
synth/katabatic_qrd.v    f4929df82eebed02  f4929df82eebed02  yes
pnr/placed.v             f7d1422246d6184a  f7d1422246d6184a  yes
pnr/placed.def           bdf66a2a9187f14e  bdf66a2a9187f14e  yes
pnr/scan_chains.tsv      f6712f852519cfa3  f6712f852519cfa3  yes
=======================  ================  ================  =====

The locked files of each release are listed in the table below. The limits
file is the same in all four commits. The testbench of release 1.3 differs
from that of releases 1.0 to 1.2, which are equal. No release commit holds a
tb/pending.

=======  =======  ==========================================================
Release  Commit   Locked files
=======  =======  ==========================================================
1.3      4ad5761  signoff/katabatic_qrd.limits.toml, tb/activity_window.sv,
                  tb/katabatic_qrd_tb.sv, tb/models/fakeram7_64x256.sv,
                  tb/models/fakeram_256x128.sv, tb/reset_unknown_tb.sv,
                  tb/scan_shift_tb.sv
1.2      83d0f5f  the same seven paths
1.1      80b7d51  the same seven paths
1.0      d7b1da9  the same seven paths
=======  =======  ==========================================================

Clones of 83d0f5f, 80b7d51 and d7b1da9 each passed ``signoff lock`` beside
their own files placed in the same way. Beside the current locked files, each
failed on two files, signoff/katabatic_qrd_1g2.limits.toml and
tb/katabatic_qrd_tb.sv.

Run 63 did not run ``.ci/run`` itself, so its package step is not covered,
but ``make check-tools`` passed separately. It did not run ``make release``,
the whole sign-off, or the layout beyond placement, and it made no hand-off
views. The older releases were checked only with ``signoff lock``, and none
of them was rebuilt.
