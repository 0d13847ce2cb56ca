.. ============================================================================
.. spare_cells.rst  Spare cells of the release 1.2 base layout
.. ============================================================================

=============
Spare cells
=============

1 Groups
========

The base layout of release 1.2 holds 48 groups of spare cells, 624 cells in
all, 0.96% of the 64,762 placed cells of run 34. Each group is one row of 13
abutted RVT cells named ``spare_NN_*``: a tie cell, a scan flip-flop, two
NAND2, two NOR2, AOI21, OAI21, XOR2, AO22 as a mux, two inverters and a
buffer (specification, section 10.1). Every input is on the group's tie net
``spare_NN_low`` and every output is open. A group is 5.4 um wide, and the
48 take 70.0 um2. The groups stand as given in the table below.

===========  =======  ==================================================
Groups       Count    Place
===========  =======  ==================================================
spare_00     1        centroid of the 50 register port flip-flops
spare_01-35  35       26 um grid over the core; points over a macro are
                      left out
spare_36-47  12       beside each clock gate of the register groups
===========  =======  ==================================================

The coverage pass of ``flow/spares.tcl`` samples every fourth row at 1 um and
would add a group at the farthest point while any lies beyond 19 um. The
grid alone left the farthest point at 16.0 um, so it added none. The places
are drawn in ``doc/images/spare_cells.png`` (spares that the metal ECO uses
in red).

2 Checks
========

``make check_spares SPARE_STAGE=eco`` reads the routed base DEF. Its report
for run 34 is::

    PASS  spare groups       48 groups numbered spare_00 to spare_47, 624 cells
          spare share of the placed cells  624 of 64762 = 0.96 % (aim about 1 %)
    PASS  spare mix          48 of 48 groups hold exactly the tie cell and the 12 cells of the mix
    PASS  spare placement    48 of 48 groups fixed and abutted in one row
    PASS  spare tie-off      576 unused with every input on a tie net and every output open, 0 used, 48 tie cells
    PASS  spare coverage     farthest of 114432 row points (1305 rows, at most 0.5 um apart) 16.21 um from a group, at (0.00 101.11) (limit 20 um)
    PASS  spare at register port  group spare_00 0.00 um from the centroid of 50 port registers at (49.14 1.20) (limit 10 um)
    PASS  spares at clock gates   12 of 12 gates (expected 12) have a group within 10 um of their centre, farthest 0.41 um at u_dispatch.u_clock_gate.u_cell

The floorplan check in CI runs the same script on the placed DEF, where the
gate groups do not exist yet and that item is skipped. The floorplan, chain
and flop-list checks leave out the 48 unused spare flip-flops and report
them (36 on the placed layout).

3 Places of the gate groups
===========================

The groups beside the gates took three runs, given in the table below. The
distance is from a gate's centre to its nearest spare cell in the routed
DEF.

===  ============================================  ======================
Run  Gate groups placed                            Gate to its group
===  ============================================  ======================
31   at global placement, beside the gates         6 to 47 um, 10 of 12
                                                   over 10 um
32   where the clock tree stage moves the gates    up to 25 um; the tree
     to their loads                                builder moves them again
33   after the tree is built, ahead of its repair  0.41 um at most
===  ============================================  ======================

In run 31 the clock tree stage moved every gate outside the unit guides to
the centre of its loads, for example the output reader's gate 47 um from its
group. Run 32 placed the groups at that point, and the tree builder then
moved the gates again (the result bus gate from about (70, 98) to (73.6,
111.8) um). From run 33 the groups are fixed once the trees and the SRAM
clock buffers are in, so the gates are where they stay. The grid and the
register port groups stay at global placement, ahead of the first repair.

4 Checks seen to fail
=====================

Each check was run once on a copy of a layout with a planted fault, and
failed as given below.

=========================================  ==========================================
Copy                                       Result
=========================================  ==========================================
one flop's SE removed                      ``FAIL scan enable``, first missing
                                           ``u_reg_file.hold_rdata\[2\]$_DFFE_PP_``
one flop's SI removed                      ``FAIL chain trace``, chain 3 breaks
                                           after 564 flops
spare_05_sdfh connected, on no chain       ``scan enable`` and ``chain trace`` fail
                                           on ``spare_05_sdfh``; ``SCAN CHAINS
                                           FAIL`` on the netlist
grid group 11 removed                      ``FAIL spare coverage`` 26.03 um, and
                                           numbering gaps
corner group 35 removed                    ``FAIL spare coverage`` 38.25 um
spare_18_xor2 removed                      ``FAIL spare mix``, ``FAIL spare placement``
one spare input left open                  ``FAIL spare tie-off``
=========================================  ==========================================

5 Cost
======

The tie net of each group first took the tie cell's name. The first whole
sign-off of run 33 then failed its power and IR checks: Yosys, which reads
the final netlist for them, stops with ``Cannot add cell `\spare_00_tie'
because a signal with the same name was already created``. The nets are
named ``spare_NN_low`` from run 34.

The gate groups go in after the placement repair, and the cells under them
are only legalized aside. The base's worst setup slack at SS fell from
+19.8 ps in release 1.1 to +11.9 ps in the sign-off of run 34, on paths
inside sequencer lane 4 (``factor[0]`` to ``control[7]``), beside its group.
The target of at least +10 ps holds. The spares' leakage is a line of the
idle power hierarchy report (runs/idle_power_hierarchy.rst).

6 Gate groups at placement
==========================

The gate groups of run 34 were fixed after the clock tree, and the cells
under them were only legalized aside, behind the placement's repair
(design review, finding 26). The placement stage now moves each of the 12
register group gates to the centre of its loads right after global
placement, fixes it there and abuts its group at the end that leaves the
gate nearer that centre. This is done in the pass that places the grid
groups, ahead of the first repair. The clock tree stage passes over fixed
gates when it moves the gates to their loads, and places no groups.

On the netlist of commit 3fe5f51 the gates moved 0.4 to 44.5 um from their
places at global placement. After the move, eleven lie within 0.3 um of the
centre of their loads and the output reader gate 5.7 um from it, at the
nearest free row place. The tree builder leaves fixed gates where they are: each of the 12
has the same place and the same cell (ICGx4) in the placed, clock tree,
routed and ECO DEFs, on both netlists below, and the five sequencer lane
gates stay inside their unit guides.

Each netlist was laid out from floorplan to the ECO stage in the flows
given in the tables below, all at 4 threads. Slack is the worst at SS in
functional mode and hold the worst at FF, which is the same in both modes,
in ps. The clock pin slew is the ECO stage's largest at SS. The distance is
the largest from a gate's centre to its nearest spare cell in the ECO DEF.
The layouts without gate groups were built from scratch copies in which the
12 gates were fixed alone at their places, with no group beside them. They
served this comparison only.

The first table gives the netlist of commit e6c3110.

========================================  =====  =====  ========  =========  ==========  ========
Layout                                    Clock  Route  Sign-off  Sign-off   Clock pin   Gate to
                                          tree          setup     hold       slew        group
========================================  =====  =====  ========  =========  ==========  ========
groups after the tree                     +32.3  +37.7  +15.1     +12.6      60.4        0.14 um
gate groups at placement, gate at the     +28.2  +30.1  not run   not run    60.9        0.57 um
west end
gate groups at placement                  +33.4  +27.7  +18.9     +9.9       60.3        0.57 um
gates fixed at placement without gate     +28.6  +18.1  +18.2     +11.2      61.2        12.12 um
groups
========================================  =====  =====  ========  =========  ==========  ========

The second table gives the netlist of commit 3fe5f51.

========================================  =====  =====  ========  =========  ==========  ========
Layout                                    Clock  Route  Sign-off  Sign-off   Clock pin   Gate to
                                          tree          setup     hold       slew        group
========================================  =====  =====  ========  =========  ==========  ========
groups after the tree                     +36.5  +24.0  +15.8     +11.2      47.8        1.75 um
gate groups at placement                  +19.5  +8.0   +20.2     +10.1      47.4        0.57 um
gates fixed at placement without gate     +37.2  +40.2  +18.5     +14.2      58.1        12.06 um
groups
========================================  =====  =====  ========  =========  ==========  ========

The flow with the groups after the tree gave the same ECO DEF on the first
netlist at 8 threads as at 4 threads, and the same clock tree and ECO stage
reports, so the thread count changed nothing there, although figures can
differ between thread counts. The first try placed every gate at the west
end of its group. That left the output banks gate 6.0 um and the result bus
gate 7.9 um from the centre of their loads, so the gate now takes the end
nearer it.

With the gate groups at placement the sign-off setup slack is +18.9 and
+20.2 ps, against +15.1 and +15.8 ps for the groups after the tree and
+18.2 and +18.5 ps without gate groups, so the groups cost no setup at
sign-off. The worst sign-off path moved from the channel input (``ch_valid``
to ``u_input_buffer.occupied[8]``, on both netlists) to the sequencer lanes
(``control[21]`` of lanes 2 and 3 to a rotation register of their unit).

The stage figures do not follow sign-off. With the groups at placement the
route stage read 10 and 16 ps less than with the groups after the tree, and
on the second netlist the ECO stage read +8.1 ps against +8.9 ps, both under
the leakage stage's 15 ps margin. The leakage stage therefore swapped fewer
cells. The ECO layouts of the second netlist keep 751 SLVT cells against
462, and their standard-cell leakage at SS reads 248 uW against 231 uW (the
router's power report on the ECO database, leakage column only). The idle
power check was not run, so the effect on the idle ratio is not measured.

On the second netlist the paths of run 34, from ``factor`` to ``control``
in lane 4, are again the worst of the five lanes in every layout. At SS on
the ECO stage's parasitics they read +19.8 ps with the groups at placement,
against +38.7 ps with the groups after the tree and +33.9 ps without gate
groups. The worst of them is ``factor[0]`` to ``control[7]`` in both flows.
With the groups at placement its launch clock arrives 22 ps later and its
data path takes 18 ps longer, against a capture clock 17 ps later. Sign-off
reads every path of that layout at +20.2 ps or more. On the first netlist
the lane 4 paths read +96.9 ps with the groups at placement and +82.1 ps
with the groups after the tree. Hold is met at sign-off in both modes, with 1.1 and
2.7 ps less margin at FF than with the groups after the tree.

The spare check passes on the placed and the ECO DEF of the new flow, with
every gate 0.57 um from its group, which abuts it. The placed layout now
holds all 48 groups, so the floorplan check holds the gates to their groups
as well. On the placed DEF without gate groups of the second netlist it
failed as expected::

    FAIL  spares at clock gates        8 of 12 gates (expected 12) have a group within 10 um of their centre, farthest 12.06 um at u_output_reader.u_clock_gate.u_cell; 4 farther, first u_output_banks.u_clock_gate.u_cell 11.9 um

The group count check passed on that DEF with 36 groups, because it asks
only for more groups than gates. The floorplan check passes on the second
netlist's layout. Sign-off's clock and electrical checks pass on the
layouts of both netlists with the groups at placement. On the second, the
clock pin slew at TT is at most 34.8 ps (limit 60 ps), and the port
registers lie within 19.3 ps of the mean clock arrival at SS (limit 50 ps).
The whole sign-off, the idle power check and the metal ECO were not run on
the new layouts.
