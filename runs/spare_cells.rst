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
