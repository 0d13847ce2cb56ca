.. ============================================================================
.. idle_power.rst  Idle and sustained-workload power at three corners
.. ============================================================================

=====================
Idle power by corner
=====================

1 Run
=====

``make check_power`` ran the testbench's ``+test=idle`` and ``+test=workload``
runs once each on the final netlist of a whole sign-off run. Its first run
read the sign-off run that passed on the ECO database of commit e17342c
(run 9 of the run table, in ``build/signoff/record``). The figures of
sections 4 and 5 come from run 30, the release run of release 1.1, and name
its commit. Each run went twice through the simulator at zero delay, once whole in
four states for its verdict and its window figures, and once up to the end
of its window with the activity of the block recorded over the window. The
activity run starts the block from a random two-state state of seed 1
since commit 1af7000 (section 7). The power of each
window was then computed at TT, SS and FF on that netlist with the corner's
extracted parasitics of the same sign-off run and with propagated clocks.
The simulation runs once, and only the power analysis runs per corner.

Every layout tool and simulation ran at 2 threads. The whole check took
about 3 minutes, of which the power analysis of the six windows and corners
took about 40 s.

2 Windows
=========

The idle window opens 100 cycles after dispatch is enabled, with both
clocks running, no subcarrier buffered and the register port quiet, and
lasts 3,000 cycles.

The workload window opens when the testbench starts offering 400
subcarriers back to back, after one isolated subcarrier has been delivered,
and closes when the last of them has left the block. The activity run
counts the transfers at the ports over each window and the check requires
exactly 1,200 input beats and 2,400 output beats, that is 400 whole
subcarriers in and 400 out, and no beat and no register request in the idle
window. The counts were met. The workload window includes the fill of the
five units at its start and their drain at its end, so it averages 102.9
cycles per subcarrier against the bench's steady interval of 102.8.

3 Binding corner
================

The ratio is judged at SS (0.63 V, 100 C). The DRX budget has to hold on a
hot die, and leakage, which does not fall with activity, is a far larger
share of idle power than of full-load power there, so the ratio is highest
at SS. TT and FF are reported beside it. In the first run of the check
(commit 12398b4 with local changes, on the database of run 9), leakage was
26% of the idle standard-cell power at SS, against 3% at TT (25 C) and 2%
at FF (0 C).

4 Figures
=========

The tables below are written by ``scripts/power_ratio.py`` at every
``make check_power``, and so at every ``make signoff``. Their first
paragraph names the run that made them.

.. include:: idle_power_figures.rst

In the release run of release 1.0 (run 18, four-state activity), 41% of
the idle standard-cell power at SS was the clock tree, 33% the registers and
26% leakage, against 42%, 32% and 26% in the first run (run 9), whose ratio
at SS was 14.39%. The combinational logic showed no
activity in the idle window, so its idle power was leakage alone.

The TT figure of run 9 in the route record was 11.68%, read from a power
report of two decimal places with ideal clocks. On the same database, with
propagated clocks and four places, it became 11.67%. The idle register
power fell by 0.04 mW and the clock tree rose by 0.02 mW.

Release 1.0, the gated layout, the first layout with the leakage stage and
release 1.1 are compared in the table below, at SS, in mW, all with the
random-start activity (runs 21, 20, 22 and 30). The budget of release 1.1 is
checked by ``make check_power`` since commit 9168c75.

====================  ===========  ===========  ===========  ===========  ===========
Figure                Release 1.0  Run 20       Run 22       Release 1.1  Budget of
                                   gates        stage at     run 30       release 1.1
                                                25 ps
====================  ===========  ===========  ===========  ===========  ===========
Idle, clock tree      0.833        0.327        0.327        0.356        -
Idle, registers       0.672        0.007        0.006        0.006        -
Idle, leakage         0.834        0.944        0.549        0.391        0.42
Idle, cells           2.339        1.278        0.882        0.753        1.00
Full load, cells      14.326       14.126       13.435       12.853       14.32
Full load, leakage    0.510        0.572        0.339        0.247        0.42
Idle ratio            16.33%       9.05%        6.56%        5.86%        7.5%
====================  ===========  ===========  ===========  ===========  ===========

The idle clock tree rose by 0.029 mW from run 22 to release 1.1. The
release's netlist comes from synthesis without SLVT, and its tree builder
made 25 cells above the gates against 20 (section 5).

5 Idle power by block, clock tree and Vt
========================================

The tables below are written by ``scripts/power_hierarchy.py`` at every
``make check_power``. The power of every instance in the idle window is
computed at SS with the same netlist, parasitics and activity as the idle
report of section 4, and each table must add up to that report within 0.5%,
or the check fails. The full report, with the workload window beside the
idle one and every cell that is not in one block, is written to
``build/checks/power/idle.SS.hierarchy.rpt``.

.. include:: idle_power_hierarchy.rst

Release 1.1's tables came from run 30, its release run. On the
release 1.0 layout the tree above the gates took 0.573 mW and 438 registers
were clocked straight from it (*Clock gates outside the units*, section 1).
With the gates of release 1.1 the tree above them takes 0.211 mW in 25
cells (run 20: 0.179 mW in 20), and 11 registers, the synchronizers of both
clocks, are clocked from it. The 17 gates of the table and the trees below
them take 0.066 mW together, 0.051 mW of it below the gates, and the nine
SRAM clock buffers, which hang on the free tree, about 0.14 mW. Leakage is
0.391 of the 0.753 mW; the five units give 0.35 mW of it, against 0.82 mW in
run 20 (*Leakage recovery*).

5.1 Release 1.2 and the override
--------------------------------

The tables above come from run 41, the release run of release 1.2, on the
base with its spare cells; the spare cells, tie cells included, have a line
of their own (0.001 mW in idle at SS). The metal ECO's netlist is checked
the same way with CG_DISABLE at 0, its reset value, and its figures are
written to ``eco_power_figures.rst`` and ``eco_power_hierarchy.rst``: 0.747
mW idle at SS, 5.84% of 12.784 mW, as the base.

With CG_DISABLE at 1, ``make eco-override-power`` runs the bench's idle
window again on the ECO's netlist, with CLOCK_CTRL written to 1 and read
back first (``eco/verif/override_idle_tb.sv``), and computes its power with
the parasitics of the ECO's sign-off run. The figures of the ECO's sign-off
run are given in the table below, in mW.

======  =====================  =====  =========  =======  =====  ==========
Corner  Window                 Clock  Registers  Leakage  Cells  Ratio
======  =====================  =====  =========  =======  =====  ==========
SS      idle, CG_DISABLE 0     0.380  0.006      0.361    0.747  5.84%
SS      idle, CG_DISABLE 1     1.011  0.421      0.357    1.789  14.00%
TT      idle, CG_DISABLE 1     1.263  0.530      0.035    1.828  11.60%
FF      idle, CG_DISABLE 1     1.683  0.674      0.020    2.377  11.46%
======  =====================  =====  =========  =======  =====  ==========

The 1.04 mW added at SS is the tree below the 11 covered gates, which now
toggles, and the registers behind them, whose clock pins take every edge.
The limits apply at the reset value, so these figures are reported and not
judged. The run fails when CLOCK_CTRL does not read back 1, as on the base
netlist, which has no CLOCK_CTRL.

5.2 Release 1.3
---------------

The tables above come from run 52, the release run of release 1.3, on the
one layout that carries CLOCK_CTRL in its sources. Idle standard-cell power
at SS is 0.728 mW, 5.60% of 12.989 mW. Leakage in the idle window is 0.410
mW against 0.360 mW in release 1.2, within the budget of 0.42 mW by little:
with the register group gates fixed at placement the ECO stage reads setup
under the leakage stage's 15 ps margin on more paths, so fewer cells were
moved to a higher threshold (751 SLVT cells against 462 with the groups
after the tree), and hold repair inserts 2,929 buffers against 1,453. With
CG_DISABLE at 1 (``make check_override_power``) idle power at SS is 1.824
mW, 14.04%, reported and not judged.

6 Checks seen to fail
=====================

Each new part of the check was run once on a bad input and failed, as
listed in the table below.

===========================================  =================================================
Bad input                                    Result
===========================================  =================================================
Limit of 1% (``POWER_LIMIT=1``)              ``POWER RATIO FAIL`` at 14.39%, and make stops
Sign-off folder without ``FF.spef``          make stops with no rule for the missing file
FF workload report taken out of a copy       ``no FF power report of the workload window``
Conditions line taken out of a report        ``no conditions line``
Workload window held to 401 subcarriers      ``1200 input and 2400 output beats in the window,
                                             expected 1203 and 2406``
Idle window log with one register request    ``register requests in an idle window: 1``
Instance table cut after 30,000 lines        ``no end line``
Instance table less one row, counts mended   ``1 netlist instances without power``
Idle report Total raised by 0.1 mW           ``tables do not add up to the report total``
                                             (4.676% over 0.5%), and make stops
Idle report Clock group raised by 0.1 mW     ``tables do not add up to the report total:
                                             clock cells``
Power reports of run 22 against the budget   ``POWER BUDGET FAIL`` on idle leakage 0.549 mW
of release 1.1                               (at most 0.42 mW), exit 1
===========================================  =================================================

The power analysis also stops when a loaded driver of the netlist has no
parasitics in the file that it reads. Run on the final netlist of run 9
with the SS parasitics of the first sign-off run, which predate the ECO, it
stopped with ``79 loaded drivers have no parasitics``.

7 Not checked or open
=====================

* The activity comes from zero-delay runs with the kit's RVT models at TT
  for every flavour, so glitches are not counted, and every corner uses the
  same activity.
* The kit has one set of extraction rules, so the three parasitic files of
  the sign-off run are identical and the corners differ only by their
  libraries.
* The kit has no fast corner at high temperature. FF is at 0 C, so leakage
  at fast process and 100 C, where it is highest, is not analysed.
* The SRAM power comes from the typical-only abstract views at every corner
  and is an estimate. It is not part of the ratio.
* Entry into and exit from idle are not part of either window.
* In the four-state runs of release 1.0, the registers without a reset
  stayed unknown through the idle window, and the power analysis gave a
  cell whose pins were all unknown little or no leakage. 54,841 of the
  block's 71,716 nets were unknown for the whole window. The activity runs
  now start the block from a random two-state state of seed 1, which took
  the idle leakage of release 1.0 at SS from 0.527 to 0.834 mW and its idle
  ratio at SS from 14.18% to 16.33%, over the limit (*Clock gates outside
  the units*, section 5). Another seed gives other register values, and
  the leakage of the idle window depends on them. Only seed 1 was run.
* Leakage at SS reads higher in the idle window than at full load (0.391
  against 0.247 mW in release 1.1). The kit's leakage is given by state, with
  the output pins in each state, and under activity the power analysis
  weights the states as if the pins were independent (*Leakage recovery*,
  section 6). The budget holds both windows to 0.42 mW.
