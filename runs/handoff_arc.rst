.. ============================================================================
.. handoff_arc.rst  Hold arc of reg_req in the hand-off models
.. ============================================================================

=================================
Hold arc of reg_req in the models
=================================

1 Run
=====

Release 1.3's hand-off left one item open. The hold arc of ``reg_req`` in
the Liberty models asked 14.46 ps more than flat timing at SS and 7.27 ps
more at FF, beyond the read-back's 5 ps for a conservative arc. Every figure
below comes from ``make handoff`` on release 1.3's signed-off layout and
the parasitics of its sign-off run, copied unchanged, at 4 threads. The
figures before the fix are from commit 1863df2. The figures after it are
from commit deadba5 with the fix of the next commits (run 60, ``make
handoff_grade GRADE=katabatic_qrd``). Lines that name a probe session come from a session
of the layout tool that loads the design as the model session does, or from
the open timer with the flat read-back's constraints.

2 Cause
=======

``reg_req`` reaches three endpoints: the enable of the register port's
clock gate, the enable of the holding registers' gate, and the D pin of
``u_reg_port.request_level``. The hold arc that is off is the falling one
at ``request_level``, checked against the rising edge of ``ctl_clk`` at the
first point of the table (no slew at either pin). The model and flat timing
agree on every part of that check except one cell, as the following table
shows.

=====================================  ==================  ==============
Hold check at request_level, SS        Model session (ps)  Flat (ps)
=====================================  ==================  ==============
Clock at request_level/CLK             112.67              112.67
Library hold time                      1.73                1.14
Data at request_level/D                80.02               93.89
``_078145_`` (AO32x1) B1 to Y, fall    15.03               28.91
Hold arc (clock + hold - data)         34.38               19.92
=====================================  ==================  ==============

Both paths run through ``input8238`` (BUFx2), ``_077762_`` (AND5x1) and
``_078145_``. That AO32x1 has B1 and B2 on one net (``_025582_``).
Synthesis maps small functions onto such gates, and 10,185 of the 65,708
cells of the netlist, spare cells aside, have two or more inputs on one
net. By default the
layout tool times the inputs of a gate that share a net as switching
together. It then reads the falling B1 to Y delay as 15.03 ps with a
9.44 ps output slew. The open timer and sign-off time each input alone, and
the fastest of the cell's conditional arcs gives 28.91 ps with 12.67 ps.
The model writer takes the layout tool's reading, so the model's early data
path is 13.87 ps shorter, and the sharper slew asks 0.59 ps more hold. At
FF the same gate reads 6.49 against 13.49 ps and the hold time 0.43
against 0.15 ps, which makes up the 7.27 ps there.

The probe ruled out the other suspects. The clock arrives at the flop at
the same time and slew in both (112.67 ps and 6.56 ps at SS), through the
same clock gate, so the gate's fixed place plays no part. The derates are
the same, and the arc holds none of the 10 ps hold uncertainty, since the
model session's own check without it gives 112.67 + 1.73 - 80.02 =
34.38 ps, exactly the arc. Each model is written with one corner loaded.

3 Fix
=====

``flow/handoff.tcl`` now has each hand-off session time tied inputs one at
a time before it reads the constraints. The option is the layout tool's
own, so it stands in ``tools/handoff_hooks.tcl``. It is kept out of
``tools/layout_hooks.tcl`` because that file is part of every layout
stage's content stamp. The layout stages keep the tool's default, which
reads such gates faster and so errs on the safe side for hold repair. The
pending row ``katabatic_qrd.handoff.model_arcs`` is taken out, because the
read-back fails on a listed row that nothing is off under::

    fault: the pending row katabatic_qrd.handoff.model_arcs is stale: no model arc is past its bound
    HANDOFF CHECK FAIL

4 Results
=========

The read-back's figures at the first table point are given in the table
below.

==================  ==============  =============  ==========  ============
Hold arc, reg_req   Before (ps)     After (ps)     Flat (ps)   After - flat
==================  ==============  =============  ==========  ============
SS                  34.38           19.90          19.92       -0.02
FF                  28.48           21.20          21.21       -0.01
==================  ==============  =============  ==========  ============

The read-back ended in ``HANDOFF CHECK PASS``, with these lines for the
register port::

    SS     reg_  hold                        12     50.5     50.5    -0.02    +0.02
    FF     reg_  hold                        12     36.4     36.4    -0.02    -0.01

Only the two models changed. The SDC of both modes at both corners, the
abstract, the netlist and the clock arrival files are the same byte for
byte. Of the 433 ports, only ``reg_req`` and ``det_ready`` moved by more
than 0.3 ps in either model. The SS hold arc at ``det_ready`` went from
-1.08 to -1.86 ps, against -1.76 ps in flat timing. Its shortest path has
no tied gate, and the reason for that change was not traced. The worst
difference from flat timing over every port arc is now 0.90 ps (SS,
``det_`` clock to output, late), and before it was the 14.46 ps of
``reg_req``.

5 Not checked
=============

* The kit's Liberty describes each input switching alone, and sign-off,
  flat timing and the models now all read tied gates that way. Where the
  tied inputs switch together, the gate is faster than that. The layout
  tool's estimate for ``_078145_`` is 13.9 ps faster at SS, and no reading
  of the cell's transistor netlist checked either figure. The hold slack of
  ``reg_req`` into ``request_level`` in the probe session was 75.3 ps timed
  one input at a time and 60.8 ps timed together, so this path is met
  either way. Other tied gates inside the block were not looked at.
* Both grades' views of release 1.4 are written with the fix, and their
  read-back is in the run record *Speed grades*, section 4.
* Other slews and loads of the model tables were not compared with flat
  timing.
