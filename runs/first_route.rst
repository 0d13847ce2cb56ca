.. ============================================================================
.. first_route.rst  Clock tree, first routes and the first full sign-off
.. ============================================================================

===========================
First route and sign-off
===========================

1 Run
=====

The flow of ``make route`` and ``make gds`` took the five-unit placement
through the clock tree, global and detailed routing, repair on extracted
wires, fill and the GDS merge. The sign-off command then ran once in full on
the routed DEF and the GDS. Every layout tool ran at 8 threads. Slack in the
flow's own reports is at SS and FF with the 5% derates, the 10% SRAM derate
and the clock uncertainty, on estimated or extracted wires as stated.
With the final scripts, ``make layout`` took the synthesized netlist to the
ECO database and its GDS in 7 minutes 22 s, in at most 2.9 GB, and wrote
the same ECO DEF and netlist as the run that was signed off.

2 Clock tree
============

The first tree met neither the skew nor the clock pin slew. Its report
lines were::

    Latency 224.6 - 291.8 ps, skew 67.2 ps, largest slew at a register 140.3 ps
    u_input_buffer.IB2.u_macro/clk  latency 496.69 ps, slew 598.8 ps

Three faults caused this, and each was mended in the clock tree stage.

* The clock gates that synthesis infers join no unit guide, so legalization
  had left 306 of the 445 gates more than 15 um from their registers, up to
  106 um. Each gate is now moved to the centre of its loads and joins the
  guide that it then lies in.
* The tree's own legalizer pushed leaf buffers out of the unit guides. One
  leaf at (65.9, 149.0) um drove registers at (42 to 54, 158 to 185) um. The
  guides are now lifted while the tree is built and laid again after it,
  with the buffers that lie in them.
* Each SRAM clock pin loads 25 fF, and two SRAMs hung on one leaf net 90 um
  away. Each SRAM now gets its own BUFx12f beside its pin, fed from the net
  that feeds the nearest leaf buffer. Leaves right below the root buffer are
  passed over, because one of them clocked DB0 125 ps ahead of its flops.

Every switching port also gets a buffer of its own (154 inputs and 303
outputs), because sign-off asks for one. The figures of the tree are given
in the table below, at SS on estimated wires.

=====================================  ===========  ============
Figure                                 First tree   Final tree
=====================================  ===========  ============
clk latency at registers (ps)          225 to 292   202 to 283
clk tree skew, builder's report (ps)   67.2         28.3
Largest clock pin slew (ps)            140.3        57.5
Clock pins over 60 ps                  1,790        0
Hold buffers after the tree            4,644        1,573
ctl_clk latency (ps)                   68 to 76     67 to 71
Port registers, largest gap (ps)       not run      14.6
=====================================  ===========  ============

The unit clock gates sit at the roots of their subtrees. Their clock
arrives at 112 to 135 ps at SS, against a mean of 243 ps at the registers,
and their enables are timed against that early arrival with 537 to 625 ps
of slack.

3 Routing
=========

The first detailed route left 66 violations, all at the west and east die
edges. The pin placer had put horizontal pins on M6 beside the M6 straps,
which run to the die edge there::

    Lef58EolKeepOut  srcs: net:ch_data[37] net:VSS  (0.0000, 92.4390) on Layer M6

The horizontal pins are now on M4 alone, which holds every pin of both
edges.

Repair on global routes, with the global route of the repaired design that
it needs, lost the slack that it had gained. After a full route setup fell
from -18 to -93 ps, and after an incremental one to -101 ps. The root net
of the clock was routed the long way round to the clock gate of unit 2,
whose branch then came 200 ps late::

    2  15.39  64.18  247.72  340.43 ^ gen_unit[2].u_unit.u_clock_gate.u_cell/GCLK

Holding the whole clock network with dont_touch gave the same figures, so
the repair did not change the tree. With a tenth of the capacity held back
in place of a quarter, the global route held (+12.4 ps after two rounds),
but detailed routing then left 153 violations after 22 rounds, all between
x = 60 and 80 um and y = 130 and 150 um, where the result bus passes north
of the banks into the bank channel. The stage now routes globally once,
routes in detail, and repairs on extracted wires.

4 First sign-off
================

The whole sign-off ran once on the routed DEF and its first GDS. It took
19 minutes at ``-j 8`` and read SIGNOFF FAIL, with drc, lvs, slack,
electrical and record failing. Its lines for the failing checks were::

    fail gds/cells: 315738 cells differ between the GDS and the database:
         FILLER_101_1007 (FILLER_ASAP7_75t_R) is not at its place in the GDS
    fail slew/func/SS: 113 pins over; worst gen_unit[2].u_unit.entry_re[3][2][4]$_DFFE_PP_/SE
         0.4233 ns (at most 0.32)
    fail hold/shift/FF: -0.071186 ns, u_reg_port.request_level$_DFF_P_/QN to
         u_reg_file.u_request_sync.first_stage$_DFF_P_/D; 41 of 16082 endpoints miss
    error run: runs/signoff.csv has no row for katabatic_qrd

The causes and fixes are listed below.

* GDS. The merge read the DEF with the technology LEF alone, so every cell
  was an empty cell of no size and was placed off its place in the
  database. The deck's markers on the active, gate and M1 layers all
  followed from that. The merge now reads the cell and SRAM LEFs for the
  sizes and takes each cell's layout from the kit's GDS.
* Scan enable slew. The flow holds scan_en at 0 by case analysis, and the
  timer then gives its nets no slew, so no repair saw the tree of unit 2
  reach 423 ps at SS. The ECO stage repairs with scan_en free.
* Shift hold. Shift mode times both clocks together, so the register port
  crossing from ctl_clk to clk and the reset pins have hold checks there,
  which the functional constraints waive. ctl_clk reaches its registers at
  67 ps and clk at 241 ps at SS, so these paths missed by up to 88 ps. The
  ECO stage repairs hold under the shift constraints, with scan_en free.
* Record. The run table of the sign-off command gets its row only from a
  full run with ``--record``, which is left to the release run.

The ECO stage (``flow/eco.tcl``) took 30 s. It added 57 hold buffers and 3
buffers for slew, and detailed routing closed with no violation.

5 Results
=========

The figures of each stage are given in the table below. Slack is in ps.
The flow's figures are on estimated wires up to global route and on its
own extraction after it. Area is the standard-cell area without SRAMs,
taps and fill.

=================================  ========  ========  ========  ========  ========  ========
Figure                             Tree      Global    Routed    Sign-off  ECO       Sign-off
                                             route               routed              ECO
=================================  ========  ========  ========  ========  ========  ========
Setup, func, SS                    +34.0     -81.5     +1.9      +17.8     n/a       +17.8
Setup TNS, func, SS                0         -1,926    0         0         n/a       0
Hold, func, SS                     +30.5     +15.4     +29.3     +28.6     n/a       +28.6
Hold, func, FF                     +15.0     -14.5     +10.2     +10.0     n/a       +10.0
Hold, shift, FF                    n/a       n/a       n/a       -71.2     +10.2     +10.0
Scan enable pins over slew limit   n/a       n/a       n/a       113       0         0
Global route overflow              n/a       0         n/a       n/a       n/a       n/a
Router violations                  n/a       n/a       0         0         0         0
Cell area (um2)                    8,912     8,912     8,916     8,916     8,921     8,921
=================================  ========  ========  ========  ========  ========  ========

The global route held a quarter of each layer's tracks back. Against that
reserve 1,180 gcell edges were over by 1,557 tracks, all with free tracks,
and against the real capacity none was over. The global route slack of
-81.5 ps comes from long nets that were not yet buffered. Repair on the
detailed routes closed it in one round, and the two rounds after that were
undone as too small a gain.

Sign-off's clock figures on the routed layout were a clk latency of 241 ps
at SS (178 ps at TT, 143 ps at FF), a ctl_clk latency of 67 ps at SS, a clk
skew of 36.7 ps, a clock pin slew of at most 38.5 ps at TT against 60 ps,
and port registers at most 16.2 ps from the mean arrival against 50 ps.
The static drop was 1.06%, and the power at the workload 72.5 mW, of which
55.4 mW is the SRAMs' stated power.

The groups that the ECO touches (timing, layout, decks, logic and the gate
simulation) then ran again on the ECO database and its GDS, in 16 minutes
at ``-j 8``, and all 22 of these checks passed (SIGNOFF PARTIAL). The deck
noted 57,165 markers in 12 rules that stock blocks also break, which are not
judged, and ran on 68 of the die's 336 windows. lock, design, bench,
coverage, mutants and goals did not change with the layout and passed in
the full run. record was listed as pending until a full run with ``--record`` passed.

That whole run (``signoff run signoff/katabatic_qrd.toml -j 8 --record``) on
the ECO database and its GDS then ended in SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. It took 18 minutes 15 s and at most 9.6 GB. Its closing line
was::

    SIGNOFF PASS katabatic_qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on that run's final netlist and
parasitics, with the figures of the table below.

=============================  ==============================================
Check                          Result
=============================  ==============================================
Scan shift, 12 chains          every chain shifts its length, 6,819 flops
Reset from X, RTL and netlist  no control output unknown after reset, 8 runs
Idle power ratio, TT           2.025 of 17.330 mW, 11.68% (limit 15%)
Loop paths at SS, extracted    1,260 endpoints, worst +56.4 ps, none failing
SLVT share                     9.0% of 64,571 cells (cap 28%)
=============================  ==============================================

The idle ratio counts standard cells alone, with 100% of the pins annotated
from the gate-level runs of the idle and workload windows. The gate-level
runs use the kit's RVT models for every flavour, at zero delay.

6 Not checked or open
=====================

* Hold at the SRAM inputs, and every SRAM path, rests on typical-only
  views with a 10% derate and is an estimate.
* The ECO repairs hold under the shift constraints alone. Functional hold
  and setup after it are judged by the sign-off run on the ECO, not by the
  flow.
* The flow's hold repair before the ECO ran with scan_en free under the
  functional constraints, which waive hold between the clocks, so the shift
  hold misses were seen only by sign-off.
* The SRAM clock arrival is judged by no check. IB1 and IB2 are clocked
  through buffers 19 and 25 um from their pins, because their pins face a
  channel without rows.
* An extraction of the ECO database in a session of its own read a mean clk
  latency of 135 ps at SS, against 239 ps in the routing stage's session and
  241 ps in sign-off. The cause was not found, and no figure here rests on
  that session.
* The global route leaves the corner north-west of the top inner bank
  crowded. A route with less capacity held back did not close there.
* A build with another thread count synthesized again and rebuilt every
  layout stage, until the thread count left the stamps. One such rebuild at
  2 threads ran while the first full sign-off read the routed DEF. It gave
  the same figures as the run at 8 threads, and the ECO and its sign-off
  rest on the database that it left.
