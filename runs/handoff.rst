.. ============================================================================
.. handoff.rst  Hand-off views of the ECO layout and their read-back
.. ============================================================================

==================================
Hand-off views and their read-back
==================================

1 Run
=====

Every figure below comes from ``make handoff`` on the ECO layout of the
working tree after commit a38ab20, at 2 threads, unless a line names a probe
session. The parasitics were those of the whole sign-off run that read the
ECO layout and ended in SIGNOFF PASS (run record *First route and sign-off*,
section 5). The target wrote the eight views, read each one back and wrote
the generated tables of the integration notes in about 7 minutes.

The default sign-off folder still held the first full sign-off, which had
read the routed layout before the ECO. The hand-off now checks the layout
hashes that a sign-off run records, and it refused that folder::

    fault: the sign-off run in build/signoff/full read no eco.def, but build/pnr/final.def, build/pnr/final.gds
    HANDOFF INPUTS FAIL

The run was therefore given the passing run's folder as ``HANDOFF_SIGNOFF``.
Until ``make signoff`` runs again on the ECO layout, that setting is needed.

2 Clock latency in a session of its own
=======================================

An earlier session of its own had read a mean ``clk`` latency of 135 ps at
SS on the ECO database, against 241 ps in sign-off. Probe sessions on the
same database and the sign-off SPEF gave the figures of the table below, as
the mean over the register clock pins, with the SRAM clock pins included.

============================================  =========  ============
Session                                       clk (ps)   ctl_clk (ps)
============================================  =========  ============
Constraints read, SPEF not yet read           135.0      53.5
Same session once the SPEF was read           241.5      66.9
Model session, no drivers, SPEF read          212.6      55.3
Sign-off, func, SS                            241.4      66.8
============================================  =========  ============

The 135 ps is the latency on wires with no parasitics. The functional
constraints ask for the mean clock arrival while they are read, to place
the port budgets on it, and the hand-off script read them ahead of the
SPEF. The figure was taken at that point, and the reference registers of the
budgets were chosen on those unloaded wires. Once the SPEF was read, every
loaded net was annotated (the 236 drivers without parasitics are adder
outputs and unread ``reg_wdata`` pins with no load) and the latency matched
sign-off. The other suspects were ruled out by probes: the clocks were
propagated, one corner was loaded, the netlist has the same cells and nets
as sign-off's, and sign-off's own session in OpenROAD gave 241.4 ps with and
without its on-chip-variation mode and its copy of the register views.

The script now reads the SPEF ahead of the constraints and again after
them, as sign-off does. The model sessions leave the port drivers out, so
their clock pins see an edge of no slew and read ``clk`` 29 ps earlier. That
is intended, because the model's clock arcs are tables of the slew at the
pin, and the top supplies its own.

The hand-off sessions with the constraints as sign-off reads them now agree
with sign-off at every register clock pin, as the table below gives (ps).
Sign-off also counts the lockup latch as a sink of ``ctl_clk``, which sets
its minimum of 63.3 ps at SS.

=========  ======  =======================  =======================  ==========
Clock      Corner  Hand-off min/mean/max    Sign-off min/mean/max    Largest
                                                                     pin gap
=========  ======  =======================  =======================  ==========
clk        SS      226.4 / 241.5 / 263.2    226.4 / 241.4 / 263.1    0.15
ctl_clk    SS      64.6 / 66.9 / 68.6       63.3 / 66.8 / 68.6       0.01
clk        FF      132.7 / 143.4 / 165.0    132.7 / 143.4 / 165.0    0.08
ctl_clk    FF      36.6 / 38.0 / 40.8       36.6 / 38.0 / 40.8       0.01
=========  ======  =======================  =======================  ==========

3 Read-back
===========

The views were read back as listed in the table below.

==============  ===============================================  =================================
View            Read back by                                     Result
==============  ===============================================  =================================
LEF             parsed against the DEF, read by OpenROAD         155.412 x 202.230 um, as frozen;
                                                                 494 pins, each on its DEF layer
                                                                 and side; VDD, VSS on M9 alone
GDS             KLayout under ``$PYTHON_EXE``                    one top cell ``katabatic_qrd``,
                                                                 155.412 x 202.230 um from (0, 0)
Netlist         compared with sign-off's netlist by cells and    64,580 cells and 72,482 nets,
                the pins of every net                            the same as sign-off's
Liberty SS/FF   OpenSTA in OpenROAD, with the LEF, against       every port arc within 1.2 ps
                flat timing of the netlist and SPEF              (section 4)
SDC func/shift  OpenSTA on the hand-off netlist and SPEF with    slack and clock arrival as in
                the kit's Liberty alone                          sign-off (section 5)
SPEF            the SDC and flat sessions above                  no loaded driver unannotated
==============  ===============================================  =================================

4 Timing models
===============

The first models gave clock to output arcs well off flat timing, while the
input checks matched. The late arcs were short and the early arcs long, so
a top would have seen setup and hold met that the block does not give. The
model values were the flat ones without the 5% derates (ch_ready late, 605.5
/ 1.05 = 576.7 against 577.7 ps), so the model writer leaves the derates out
of these arcs. OpenROAD's model writer, tried once on sign-off's database,
gave no early arc at all and the same late one. The view script now scales
the clock to output delay tables of the model by 1.05 late and 0.95 early.
The differences from flat timing at SS, model less flat in ps, are given in
the table below.

==============================  ==================  ===============
Arc at SS                       First models        Now
==============================  ==================  ===============
ch_ready, late                  -27.8               +1.1
ch_ready, early                 +18.3               +0.1
``det_`` outputs, late          -31.8 to -21.8      +0.4 to +1.2
``det_`` outputs, early         +20.6 to +29.1      -0.5 to +0.2
``reg_`` outputs, late          -12.4 to -10.3      +0.2 to +0.3
``reg_`` outputs, early         +9.6 to +11.6       +0.0 to +0.1
``ch_`` setup and hold          -0.1 to +0.3        -0.1 to +0.3
``reg_`` setup and hold         -0.1 to +0.0        -0.1 to +0.0
==============================  ==================  ===============

At FF every arc is now within -0.4 and +0.6 ps of flat timing. The
remaining differences come from the model's tables, which are read between
their load points, and the check allows 2 ps. The worst figures over the
ports are given in the table below, in ps.

======  ========  ========================  =======  =======
Corner  Ports     Arc                       Model    Flat
======  ========  ========================  =======  =======
SS      ``ch_``   setup                     218.7    218.7
SS      ``ch_``   hold                      125.6    125.5
SS      ``det_``  clock to output, late     685.6    684.7
SS      ``det_``  clock to output, early    392.4    392.5
SS      ``reg_``  setup                     194.1    194.1
SS      ``reg_``  clock to output, late     264.6    264.4
FF      ``ch_``   setup                     98.2     98.1
FF      ``ch_``   hold                      97.3     97.3
FF      ``det_``  clock to output, late     357.5    357.4
FF      ``det_``  clock to output, early    218.5    218.6
FF      ``reg_``  setup                     90.8     90.8
FF      ``reg_``  clock to output, late     130.2    130.0
======  ========  ========================  =======  =======

5 Constraints
=============

The hand-off SDC files are written by the timer from the project's
constraints, and source no file. Read in OpenSTA with the hand-off netlist,
the SPEF and the kit alone, the functional SDC gave the slack of sign-off
to 0.01 ps. The shift SDC at first did not::

    fault: shift at SS on the hand-off SDC: setup slack 9049.87 ps, sign-off 4777.49 ps
    fault: shift at SS: 0 loaded drivers without parasitics, 9894 unconstrained endpoints

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1, and
OpenSTA with the kit's register views then drops the gates' conditional
clock arc, so only 430 ``clk`` registers kept a clock. Sign-off reads those
arcs without their condition. The shift read-back now does the same with
run-time copies of the kit's register views, and the integration notes warn
the top. The figures are given in the table below, in ps.

======  ======  =================  =================  ===============
Mode    Corner  Setup, sign-off    Hold, sign-off     clk mean
                and hand-off       and hand-off       arrival
======  ======  =================  =================  ===============
func    SS      17.84 / 17.84      28.62 / 28.61      241.4 / 241.4
func    FF      276.85 / 276.85    9.98 / 9.98        143.4 / 143.4
shift   SS      4777.49 / 4777.49  28.62 / 28.61      241.4 / 241.4
shift   FF      4832.77 / 4832.77  9.98 / 9.98        143.4 / 143.4
======  ======  =================  =================  ===============

The hand-off SDC takes its reference registers from the helper of the layout
tool, which counts the SRAM clock pins, so they differ from sign-off's. Both
lie at the mean, and the slack is the same. Section 7 gives how the SDC came
to be written with both corners loaded. From release 1.4 on, the SDC takes
the reference registers that sign-off chose, because other registers at the
mean read port paths up to 1.47 ps off (run record *Speed grades*, section
5).

6 Checks on bad inputs
======================

The read-back was run once with an abstract in which ``ch_data[0]`` had
moved 0.96 um north, and once with the project's own functional SDC in
place of the hand-off one. Both ended in HANDOFF CHECK FAIL::

    fault: pin ch_data[0]: abstract shapes differ from the layout's, [('M4', 0.0, 86.976, 0.084, 87.0), ('M4', 0.0, 87.936, 0.084, 87.96)]
    fault: build/handoff_work/bad/views_sdc/katabatic_qrd_func.sdc is not self-contained: 'source'

The check of the sign-off run's inputs failed on the stale folder, as
section 1 gives.

7 Release layout
================

The first ``make release`` on the layout of release 1.0, with the 8 um
strip and the 4 um band (*Closure of the first sign-off pass*, section 4),
stopped at this read-back::

    fault: func at FF on the hand-off SDC: setup slack 318.71 ps, sign-off 321.05 ps
    fault: ff det hold at det_ready: model +3.42 ps from flat timing
    HANDOFF CHECK FAIL

The first fault came from the SDC's reference registers. The constraints
pick the register nearest the mean clock arrival of the corners loaded, and
the SDC was written from the SS session, whose register lay 2.3 ps off the
mean at FF, while sign-off's FF session picked one at the FF mean. The SDC
is now written from a session with both corners loaded, which picks a
register near the mean at both, and reads 321.18 ps at FF. In that session
the timer names the slow library of the port drivers, which the FF
read-back cannot find, so the view script leaves the library name out.

The second fault is in the model writer. The FF model's rise hold arc at
``det_ready`` is 71.54 ps, while flat timing needs 65.13 ps for a rising
``det_ready`` and 68.12 ps for a falling one, which the model's fall arc
gives exactly. The model therefore asks the top for 3.42 ps more hold than
the block needs. The cause inside the model writer was not traced. Such an
arc costs the top margin and hides no miss, while an arc that asks less
than flat timing hides misses. The check now fails an optimistic arc past
2 ps as before, fails a conservative one past 5 ps, and lists every
conservative arc past 2 ps as a note. It failed on copies of the FF figures
with that arc at +6.42 ps and at -2.28 ps from flat timing. The release run
passed with the note::

    note: ff det hold at det_ready: model +3.42 ps from flat timing, conservative
    HANDOFF CHECK PASS

8 Not checked or open
=====================

* The GDS was checked for its top cell and extent only, with no layer
  comparison against the database and no LVS.
* The model arcs were compared at one slew and load for each port. The
  clock tree path arcs of the models were not compared with flat timing.
* The shift read-back relies on copies of the kit's register views without
  the clock gates' condition. A top with the kit's views as shipped meets
  the same 9,894 untimed endpoints.
* The derate scaling of the output arcs repeats the 5% of the constraints.
  If they change, the read-back fails until the view script follows.
* The FF model's rise hold arc at ``det_ready`` is 3.42 ps conservative,
  for a cause inside the model writer that was not traced.
* Every SRAM figure rests on abstract, typical-only views and is an
  estimate.
