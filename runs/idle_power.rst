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
section 4 come from the release run of release 1.0 (run 18), on the layout
with the 8 um strip and the 4 um band, and name it. Each
run went twice through the simulator at zero delay, once whole for its
verdict and its window figures, and once up to the end of its window with
the activity of the block recorded over the window. The power of each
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

In the release run, 41% of the idle standard-cell power at SS was the
clock tree, 33% the registers and 26% leakage, against 42%, 32% and 26% in
the first run (run 9), whose ratio at SS was 14.39%. The combinational logic showed no
activity in the idle window, so its idle power was leakage alone.

The TT figure of run 9 in the route record was 11.68%, read from a power
report of two decimal places with ideal clocks. On the same database, with
propagated clocks and four places, it became 11.67%. The idle register
power fell by 0.04 mW and the clock tree rose by 0.02 mW.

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

In the tables above, which were made on the release 1.0 layout, the tree
above the gates took 0.573 mW, 28% of the idle standard-cell power, and the
nine SRAM clock buffers a further 0.137 mW. The output reader was the largest block at 0.369 mW, of which its
37 inferred gates and the tree below them took 0.110 mW. The five units were
gated at level 2 of the compute clock tree and drew leakage alone, 0.459 mW
together. 438 registers were clocked straight from the tree above the
gates. SLVT cells were 9% of the cells and gave half of the leakage.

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
* Registers without a reset stay unknown through the idle run, so most of
  the datapath has no defined state in the idle window. The analysis gives
  a cell whose pins are all unknown little or no leakage, and the tables of
  section 5 count 20,272 cells with none. In the idle activity of the
  run named in section 5, 54,841 of the block's 71,716 nets were unknown for the
  whole window, and the 29,486 cells with every pin unknown were analysed at
  0.160 mW of leakage at SS, against 0.447 mW from the kit's
  state-independent leakage of the same cells. With that difference the
  idle power at SS would be 2.318 mW and the ratio 16.18%, over the limit.
  In the workload window no net was unknown for more than 8% of the window.
  These counts were made once, outside the check, and the ratio of section 4
  does not include them.
