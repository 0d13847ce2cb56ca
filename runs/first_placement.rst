.. ============================================================================
.. first_placement.rst  First placements of the full-size netlist
.. ============================================================================

=================
First placement
=================

1 Run
=====

The flow of ``make place`` took the synthesized netlist through the floorplan,
the power grid, the scan swap, the unit region guides, a first placement, the
stitching of 12 chains by location, timing-driven placement, repair and
detailed placement. Timing is at SS with the 5% derates, the 10% SRAM derate,
the clock uncertainty and ideal clocks. The first runs used the six-unit
netlist of commit bbe51ed, and the last one the five-unit netlist of commit
b9be69d. A whole pass takes about 41 s of wall time at 8 threads and about
5 minutes in CI at 4 threads, equivalence and early sign-off included.

2 What was changed
==================

In the first run the repair buffers joined no region, so legalization moved
them out of the unit guides, up to 96 um from their loads, and the unit
datapaths missed the clock by up to 316 ps. The flow now adds each repair
buffer to the guide it lies in. That met timing, but the guides then reached
the inner banks and packed the result bus and bank logic into the 12 um bank
channel, where the trial global route ran at up to 306% of capacity with
6,656 gcell edges short. A strip of about 10 um beside the inner banks is now
kept free of unit guides, and the guides are sized to fill the rest. A second
repair after legalization then recovered the rest of the slack. Each unit's
slice of the op sequencer is placed inside that unit's guide, because taking
it out cost about 40 ps.

The figures of each change, measured on the six-unit netlist, are given in
the table below.

=====================================================  ========  ========  =================================
Change                                                 WNS (ps)  TNS (ps)  Congestion
=====================================================  ========  ========  =================================
Repair buffers outside the guides                      -316      -25906    not run
Buffers join the guide they lie in                     -1.5      -1.5      up to 268%, 6,033 edges short
Same, sequencer slices outside the unit guides         -41.4     -121.7    not run
No guides                                              +44.5     0         routable
10 um strip beside the banks, guides fill the rest     +30.6     0         routable
Same, with a second repair after legalization          +40.9     0         routable
=====================================================  ========  ========  =================================

3 Result at five units
======================

The five-unit netlist placed with the settings of the last row. Its figures
are given in the table below.

=================================  =========================================
Figure                             Value
=================================  =========================================
Outline                            155.412 x 202.230 um (1.301)
Utilization, scan-inserted         52.83% of the area left by the SRAMs
                                   and their halos (target 53%)
Placed cells                       61,554, 10,331 um2
SLVT share                         9.9% of cells (cap 28%)
Worst setup slack                  +18.8 ps, TNS 0
Micro-rotation loop paths          1,260, worst +45.0 ps, none failing
Trial global route                 849 overflow, 858 edges over the
                                   adjusted capacity, all with free tracks
Chains                             12 of 568 or 569 flops
=================================  =========================================

The worst path runs from unit 0's sequencer control word through the operand
select and the pre-rotation negation into the vectoring register
``u_vector.x[16]``. It is logic rather than wire. The next 19 endpoints are
unit working and datapath registers at +34 to +49 ps. The worst loop path of
each unit lies between +45.0 and +66.8 ps, from a rotation register through
the shifter and the adder back into its partner. Lines of the loop report::

    gen_unit[0].u_unit   252 registers   252 endpoints  worst    52.1 ps      0 failing
    gen_unit[3].u_unit   252 registers   252 endpoints  worst    45.0 ps      0 failing
    gen_unit[4].u_unit   252 registers   252 endpoints  worst    66.8 ps      0 failing

The largest congestion (440 of the overflow) is on M6 over the banks. The
output reader's registers sit in the bank channel rather than in the
north-east region of the plan, and still meet timing.

4 Region guides at five units
=============================

The six-unit runs of section 2 left open whether the units need their
guides. Both variants were therefore taken through the clock tree and
detailed routing on the five-unit netlist, with the same repair steps and 8
threads: run 10 of the run table with the guides of the flow, and run 11
with ``UNIT_GUIDES=0``, which places the units without regions. Both used
the flow of commit b4c512e. Slack is from the flow's own extraction, which
read 16 ps less setup slack than sign-off on run 8. The idle ratio is that
of the project's power check on each routed netlist and its extracted
parasitics at TT. The figures are given in the table below.

==========================================  ==================  ==================
Figure                                      Guides (run 10)     No guides (run 11)
==========================================  ==================  ==================
Placement, worst setup                      +7.5 ps             +17.3 ps
Trial global route, edges over capacity     723 (801 tracks)    243 (245 tracks)
Clock tree stage, setup SS / hold FF        +34.0 / +15.0 ps    +18.4 / +15.0 ps
Global route, worst setup                   -81.5 ps            -3.1 ps
Global route, edges over capacity           1,180 (1,557)       206 (208)
Routed, setup SS / hold FF                  +1.9 / +10.2 ps     +12.7 / +15.0 ps
Hold buffers                                1,301               3,137
Clock tree buffers                          455                 513
clk latency at SS, mean                     239.5 ps            269.3 ps
Clock pin slew at SS, worst                 61.1 ps             67.7 ps
Clock power, idle / full load (TT)          1.10 / 3.53 mW      1.20 / 3.75 mW
Idle to full standard-cell power (TT)       11.56%              12.16%
Cells, taps and fill left out               64,511              65,219
==========================================  ==================  ==================

Without guides the units spread into the bank channel and the strip, which
relieves the global route by a factor of seven and gives 11 ps more setup.
The price is a wider clock tree over scattered unit registers: 58 more tree
buffers, 30 ps more insertion delay, a worse clock pin slew and 0.1 mW more
clock power when idle, and the longer and more uneven tree needs 1,836 more
hold buffers. The guided layout meets setup and hold and routes without a
violation, so its larger congestion costs nothing that a limit measures.
The idle ratio, which the specification names as a risk, is 0.6 points
better with the guides, and the insertion delay that the chip's top level
must balance is 30 ps shorter. The guides are therefore kept.

5 Not checked
=============

The clock is ideal, so hold, clock skew and the clock gate enables are not
timed. Shift mode is timed only by the early sign-off run, which judges
constraints and not slack. Nothing has been routed in detail, and the static
drop is not analysed. SRAM paths rest on typical-only views and are
estimates.
