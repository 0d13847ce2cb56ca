.. ============================================================================
.. closure.rst  Frozen outline, both modes in the flow, pictures
.. ============================================================================

=========================================
Closure of the first sign-off pass
=========================================

1 Runs
======

The runs of this record rebuilt the layout of the five-unit netlist of the
RTL freeze with the flow of commit b4c512e, at 8 threads, in
``build/pnr_mm`` (runs 10 and 12 of the run table), and judged it with the
sign-off command's slack and electrical checks (run 13, configuration of
commit 9ad92bf with ``-D layout=build/pnr_mm``). The stages from the clock
tree to the GDS took 8 minutes 16 s.

2 Frozen outline
================

The outline of the RTL freeze (155.412 x 202.230 um) is now a setting of
the floorplan stage, and the derivation stays in section 10 of the
specification. The stage and the CI floorplan check compute the utilization
of the scan-inserted netlist over the frozen outline and fail outside the
band that snapping explains, at most one site column and one row of the die
(52.9 um2). The floorplan stage's lines for this netlist are::

    frozen outline               155.412 x 202.230 um = 31429.0 um2
    area left for cells          15483.7 um2
    snapping allowance              52.9 um2
    utilization                    52.84 % (allowed 52.82 to 53.00 %)

The floorplan DEF is byte for byte the one that the derivation wrote, and
so is the placed DEF of the new flow. The check was seen to fail once on a
bad input: an outline 0.594 um wider stopped the floorplan stage at
52.44%, a 0.054 um wider one failed the CI check's frozen outline item, and
a target of 54% failed its utilization item.

3 Both modes in the flow
========================

The flow timed only the functional mode, so the shift-mode hold misses of
the register port crossing and of the reset pins were seen first by
sign-off. The clock tree, route and ECO stages now read both modes once
the tree is built, with a scene for each mode and corner (``slow``,
``fast``, ``shift_slow``, ``shift_fast``), and report setup and hold of
each. The ECO stage repairs both modes at once. Routed reports read the
extracted wires back from a SPEF, since the router's own extraction
leaves the timer without wires until then, and the old ECO report of shift
hold had in fact been read without them.

The first try also repaired shift hold at the clock tree stage. Its hold
buffers on the crossing paths and the changed placement behind them
doubled the global route overflow west of the inner banks, and setup on
global routes fell from -81.5 to -231.2 ps, past the bound at which the
route stage stops. The tree stage therefore keeps its functional repair,
with the scan enable free for hold, and shift hold is left to the ECO. The
figures of each stage are given in the table below, in ps, on estimated
wires up to the tree and on extracted wires after routing.

======================  ===========  ===========  ===========  ===========
Stage                   func setup   func hold    shift hold   shift hold
                        SS           FF           SS           FF
======================  ===========  ===========  ===========  ===========
Clock tree              +34.0        +15.0        -92.7        -74.2
Route                   +1.9         +10.2        -80.7        -66.9
ECO                     +1.9         +10.2        +26.1        +10.2
Sign-off (run 13)       +17.8        +10.0        +10.0        +10.0
======================  ===========  ===========  ===========  ===========

The ECO repaired the 9 and 36 shift hold ends that failed at SS and FF, on
the crossing and reset paths, and the functional figures did not move.
Sign-off gives one worst hold slack over both modes and corners, which the
table repeats in each hold column. Its slack check passed all 36 items on
this layout, with worst setup +17.8 ps and worst hold +10.0 ps, the same as
run 9. The lines of its report::

    PASS  electrical   13 of 13 items passed, 414 s
    PASS  slack        36 of 36 items passed, 414 s
    figures: period_ns=1 setup_slack_ns=0.017841 hold_slack_ns=0.009979

4 Strip and band beside the banks
=================================

A reading of the strip beside the inner banks (*Katabatic-QRD design
review*, section 4) found that the overflow had moved to the strip's north
end, where the result words of units 2 to 4 enter the bus multiplexer
through the 10 um end of the strip. The strip is now 8 um wide, and a band
of 4 um above the halos of the top bank row, from the strip to the east
edge, also stays free of unit guides. The floorplan check of CI fails where
a guide enters either. It failed on a trial layout placed without the
strip and on the layout of run 12, placed without the band.

Run 14 took the netlist through the flow of commit 43c5e78 with the new
settings, at 8 threads, in ``build/pnr_band``, and run 15 judged it with
the whole sign-off under the release bars. The figures of both layouts are
given in the table below.

==========================================  ==================  ==================
Figure                                      10 um strip         8 um strip and
                                            (runs 12, 13)       4 um band (14, 15)
==========================================  ==================  ==================
Placement, worst setup                      +7.5 ps             +45.9 ps
Trial global route, tracks over capacity    801                 430
Clock tree stage, setup SS / hold FF        +34.0 / +15.0 ps    +28.6 / +15.0 ps
Route stage global route, setup SS          -81.5 ps            +8.9 ps
Route stage global route, tracks over       1,557               747
Routed, setup SS / hold FF                  +1.9 / +10.2 ps     +26.6 / +12.9 ps
Shift hold before the ECO, SS / FF          -80.7 / -66.9 ps    -62.2 / -53.6 ps
After the ECO, worst hold of both modes     +10.2 ps            +12.9 ps
Sign-off setup / hold                       +17.8 / +10.0 ps    +37.1 / +10.6 ps
Hold buffers                                1,361               1,639
Cells, taps and fill left out               64,574              63,786
Cell area                                   8,921 um2           8,865 um2
Idle ratio at SS (binding)                  14.39% (run 9)      14.18%
==========================================  ==================  ==================

Run 15 passed every check but the record check, which failed only because
the wire length fell by 5.6%, more than the 2% that it allows against the
figures of run 9::

    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 8.3898e+05, recorded as 8.8866e+05 (within 1.78e+04)
    figures: ... cell_area_um2=8865.3 wire_length_um=8.3898e+05 power_mw=72.168
             period_ns=1 setup_slack_ns=0.037052 hold_slack_ns=0.010604

The release run records the new figures. The band relieves the route of the
north-east units, so setup on the global
routes, which had been the stage's largest risk, is now met, and the
routed layout has 25 ps more setup. The layout also has 788 fewer cells and
a lower idle ratio. It has 278 more hold buffers, whose cause was not
traced.

5 Pictures
==========

``make layout_image`` now also draws the placement, with the cells of each
unit's guide in their own colour, the control logic, the macros, the guides
and the pins, and the clock tree, with the clk and ctl_clk wiring and the
tree's buffers and gates. Both are drawn by ``flow/pictures.py`` from the
routed DEF and committed in ``doc/images``.

6 Not checked
=============

The shift mode is still repaired only by the ECO stage, so a shift miss
that the ECO cannot mend would be seen only there. The pictures show cell
outlines, not their layouts.
