.. ============================================================================
.. area_recovery.rst  Cell area recovered to the utilization band
.. ============================================================================

=============
Area recovery
=============

1 Starting point
================

The specification sizes the frozen outline for the scan-inserted netlist at
53% of the 15,483.7 um2 that the SRAMs and their halos leave (section 10).
Snapping allows 52.82 to 53.00%, which is 8,178.5 to 8,206.4 um2. Release 1.2
held 8,295.9 um2 (53.58%). With CLOCK_CTRL in the sources (commit ae3d469)
synthesis gave 7,746.6 um2 and 6,820 flip-flops, and the scan stitching stage
8,243.1 um2 (53.24%), so about 51 um2 had to go to reach the middle of the
band.

The area report (``make area_report``, scripts/area_report.py) splits the
scan-inserted and the routed netlist by block and by cell class. Each logic
cell is counted with the registers, gates, macro pins and ports that its
forward cone reaches. The lines of the report of the folded sources that
led the work are given below (one Givens unit, um2, layout of commit
e6c3110 at 8 threads, run 45).

======================  =============  ======  ===========================
Part of unit 0          Scan-inserted  Routed  Note
======================  =============  ======  ===========================
Vectoring datapath      124.1          126.2
Rotation datapaths      395.2          406.6   shifters and add/subtract
Gain correction         347.8          353.9   13 constant multipliers
Working registers       425.9          447.9   576 bits and their selects
Direction register      105.2          107.6   240 bits
Clock gates             20.3           20.3    73 gates: 56 for the 32
                                               working registers
======================  =============  ======  ===========================

The output reader holds 368 um2, of which the two 256-bit output registers
take 187 um2 and the bank read multiplexer most of the rest. The result bus
holds 324 um2, into which synthesis merged the units' clipping and word
selection.

2 Changes kept
==============

Three changes were kept. Each is a commit of its own.

- Direction words 4, 6 and 11 are written only by Givens operations, which
  never pre-rotate, so their pre-rotation bit was always 0. The 15
  flip-flops that held it (three a unit) are gone (commit 1369bf6).
- Left to itself, synthesis split the enable of each 18-bit working
  register on a critical path over two gates of 9 bits, or a gate of 15 bits
  and 3 bits with multiplexers. A limit of 18 bits a gate gives one gate to
  each register: 308 inferred gates in place of 440, 36.6 um2 less gate area
  (commit f8bbf36).
- The bit positions of the direction banks that always hold 0 (bit 14 of
  every value, bit 15 of words 4, 6 and 11, and word 15 of D1) are left out
  of the bank read multiplexer (commit 9eb4029).

The same lines for the kept set are given in the table below, from the
area report of its layout (commit 9eb4029, flow of e6c3110, 8 threads),
with the folded sources beside them. The output reader, which holds the bank
read multiplexer, fell from 369.4 to 363.9 um2, and the result bus stayed
at 323 um2.

======================  ==================  ==================
Part of unit 0          Folded, scan/routed Kept, scan/routed
======================  ==================  ==================
Vectoring datapath      124.1 / 126.2       122.2 / 125.1
Rotation datapaths      395.2 / 406.6       395.8 / 409.4
Gain correction         347.8 / 353.9       348.1 / 351.7
Working registers       425.9 / 447.9       425.2 / 442.5
Direction register      105.2 / 107.6       102.5 / 103.9
Result word             4.2 / 23.4          3.1 / 38.3
Clock gates             20.3 / 20.3         13.7 / 13.7
Units 0 to 4            7,100.5 / 7,344.4   7,059.2 / 7,330.9
Whole block             8,243.1 / 8,931.4   8,189.5 / 8,939.5
======================  ==================  ==================

3 Synthesis of each set
=======================

Synthesis draws the cells anew on any change of the text: the same sources
spread over 7,746.6 to 7,791.8 um2 at seeds 0 to 3, and a change of a few
cells moved the total by up to 140 um2. Every set was therefore judged by
one synthesis of the whole set at the fixed settings (seed 0), never by
adding up figures of single changes. The table below gives every set that
was synthesized. A scan-inserted figure marked with an asterisk is
estimated from the flop count (0.0729 um2 a flop for the scan twin, less
0.68 um2, as measured on the three layouts).

=========================================  =========  =====  =============  ===========
Set                                        Synthesis  Flops  Scan-inserted  Utilization
=========================================  =========  =====  =============  ===========
Release 1.2 base                           7,799.5    6,819  8,295.9        53.58%
Folded sources, seed 0                     7,746.6    6,820  8,243.1        53.24%
Folded sources, seed 1                     7,791.8    6,820  8,288.3 *      53.53%
Folded sources, seed 2                     7,751.0    6,820  8,247.5 *      53.27%
Folded sources, seed 3                     7,781.9    6,820  8,278.4 *      53.47%
Clipping after the result bus              7,754.6    6,820  8,251.1 *      53.29%
Gate limit                                 7,745.7    6,820  8,242.2 *      53.23%
Gate limit with ICGx1 gates                7,824.6    6,820  8,321.1 *      53.74%
Direction bits                             7,887.1    6,805  8,382.5 *      54.14%
Direction bits, gate limit                 7,708.4    6,805  8,203.8        52.98%
Direction bits, lane state                 7,912.4    6,775  8,405.6 *      54.29%
Direction bits, gate limit, lane state     7,787.1    6,775  8,280.3 *      53.48%
Direction bits, read mux                   7,861.8    6,805  8,357.2 *      53.97%
Direction bits, lane state, read mux       7,809.6    6,775  8,302.8 *      53.62%
Gate limit, read mux                       7,716.1    6,820  8,212.6 *      53.04%
Gate limit, lane state                     7,854.3    6,790  8,348.6 *      53.92%
All four                                   7,895.9    6,775  8,389.1 *      54.18%
Direction bits, gate limit, read mux       7,694.1    6,805  8,189.5        52.89%
  the same, seed 1                         7,755.4    6,805  8,250.8 *      53.29%
  the same, seed 2                         7,724.5    6,805  8,219.9 *      53.09%
=========================================  =========  =====  =============  ===========

The large steps come from the adder mapping. The sets that came out 100 um2
or more above the folded sources map about 150 um2 fewer full adders and
about 250 um2 more XOR and AND-OR cells in their place. Of the three seeds
of the kept set, only seed 0 lies in the band, so the band holds for these
sources at these settings and may not survive the next change of the text.
Every later RTL change is judged against the band again by the floorplan
check.

4 Routed area and timing
========================

The layout is deterministic: the folded sources and the first kept set gave
the same routed figures at 4 and at 8 threads. The table below compares
the layouts of commit e6c3110's flow.

===============================  =============  =======  ==========  =========  ==========
Netlist                          Scan-inserted  Routed   Tree        Hold       Setup, SS
===============================  =============  =======  ==========  =========  ==========
Release 1.2 base (run 34)        8,295.9        8,965.4  131.0       102.4      +11.9 (1)
Folded sources                   8,243.1        8,931.4  137.5       99.6       +15.0 (2)
Direction bits, gate limit       8,203.8        8,972.1  150.4       110.0      +14.9 (2)
Kept set                         8,189.5        8,939.5  153.5       116.5      +15.8 (1)
===============================  =============  =======  ==========  =========  ==========

(1) sign-off. (2) the layout's ECO stage. Tree is the clock tree's buffers
and hold the hold buffers, in um2. The rows are runs 34, 45, 48 and 49.
Release 1.3 itself (runs 51 and 52) places the register group gates and
their spare groups before the first repair (runs/spare_cells.rst, section
6), and reads 9,062.1 um2 routed, tree 155.4 um2 and hold 241.4 um2, with
setup +20.2 ps.

The routed area did not fall with the counted figure: the kept set reads
8.1 um2 more than the folded sources. The gate limit saves 36.6 um2 of gates,
but the tree builder adds 16 um2 of buffers below the larger gates and hold
repair 17 um2 more. The first set in the band (direction bits and gate
limit) placed 54 ps short on a working register input and took 1,743 upsized
cells at placement, 40.7 um2 more routed than the folded sources; the kept
set placed 5 ps short. The routed area is reported beside the counted one
here and in the README, and the shortfall is listed there as open.

5 Tried and not kept
====================

- Clipping after the result bus: the units sent their R values at 18 bits
  and one clipper after the bus multiplexer replaced five. Synthesis had
  already merged the clipping into the multiplexer, and the wider bus made
  the set 8.0 um2 larger.
- ICGx1 for the inferred gates: 6.4 um2 less gate area at the cell, but the
  set synthesized 78.9 um2 larger, with the weaker gates on critical enables.
- Lane state from the control word: the step and factor registers of each
  sequencer lane repeat the control word's shift and move position (30
  flip-flops in all). Each set that held this change came out 79 to 203 um2
  larger, in the XOR mapping of section 3.
- The output reader's second 256-bit register, which a replay read from the
  bank could replace, would recover about 120 um2, more than the band allows,
  and change the output timing; it was not built.
