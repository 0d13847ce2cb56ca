.. ============================================================================
.. release.rst  Recorded sign-off and release runs of releases 1.0 and 1.1
.. ============================================================================

==========
Releases
==========

Release 1.0 is given in sections 1 to 5 and release 1.1 in section 6.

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
