.. ============================================================================
.. loop_paths.rst  Micro-rotation loop paths of the final layout at SS
.. ============================================================================

=====================
Loop paths at SS
=====================

1 Run
=====

``make final_reports`` timed the ECO database at SS with the SS parasitics
of the whole sign-off run that passed on it, under the functional
constraints with the 5%
derates and propagated clocks, at 2 threads. It took 5 s. A loop path is
the worst path into each datapath register of a unit from the datapath
registers of the same unit.

The step writes two files under runs/, each with a header that names the
commit, the sign-off folder, the database, the corner and the parasitics.

* ``loop_paths.rpt`` holds a summary line for each unit and then one line
  for each path with its slack, startpoint and endpoint.
* ``loop_paths_worst.rpt`` holds the worst path of each unit pin by pin,
  with the cell of each pin and the wire and cell delays.

``scripts/loop_paths.py`` then reads the report back. It fails on a missing
or extra unit, a line that it cannot parse, a summary that disagrees with
the path lines, an endpoint listed twice, or a path with negative slack.
Before any path is timed, the step also stops if a loaded driver of the
database has no parasitics in the file that it read.

2 Results
=========

The committed reports come from the release run of release 1.0 (run 18),
whose summary lines are::

    unit   gen_unit[0].u_unit           252       252      +68.5       0
    unit   gen_unit[1].u_unit           252       252      +69.5       0
    unit   gen_unit[2].u_unit           252       252      +53.8       0
    unit   gen_unit[3].u_unit           252       252      +69.6       0
    unit   gen_unit[4].u_unit           252       252      +63.0       0

All 1,260 paths meet timing. The worst path of each unit is given in the
table below, from loop_paths_worst.rpt, which lists its stages pin by pin.
Each ends in the carry chain of its datapath's adder (five or six full
adder cells, with XOR gates of the add or subtract select ahead of them).

===========  ========================  ========================  =========  ==========  ==========  =======
Unit         Start                     End                       Cell arcs  Clock to Q  Logic and   Slack
                                                                 after it   (ps)        wires (ps)  (ps)
===========  ========================  ========================  =========  ==========  ==========  =======
gen_unit[0]  g_rotate[2].u_imag.b[17]  g_rotate[2].u_imag.a[17]  19         126.6       749.5       +68.5
gen_unit[1]  u_vector.x[15]            u_vector.y[7]             16         125.6       719.9       +69.5
gen_unit[2]  g_rotate[2].u_imag.b[17]  g_rotate[2].u_imag.a[16]  19         135.3       754.6       +53.8
gen_unit[3]  g_rotate[2].u_imag.b[8]   g_rotate[2].u_imag.a[16]  20         124.3       738.9       +69.6
gen_unit[4]  g_rotate[2].u_real.a[0]   g_rotate[2].u_real.b[17]  20         118.3       763.8       +63.0
===========  ========================  ========================  =========  ==========  ==========  =======

The first report, made at commit 12398b4 with local changes on the sign-off
run of e17342c (run 9, in ``build/signoff/record``), had these summary
lines::

    unit   gen_unit[0].u_unit           252       252      +56.4       0
    unit   gen_unit[1].u_unit           252       252      +62.0       0
    unit   gen_unit[2].u_unit           252       252      +74.3       0
    unit   gen_unit[3].u_unit           252       252      +73.2       0
    unit   gen_unit[4].u_unit           252       252      +63.5       0

All 1,260 paths meet timing, and 19 of them have less than 70 ps of slack.
The worst, in unit 0, runs from ``g_rotate[1].u_imag.a[15]`` to
``g_rotate[1].u_imag.b[17]``. Its clock arrives at 248.8 ps, the register
takes 121.9 ps to its output, 21 further cell arcs take 755.5 ps and the
wires 3.1 ps in all, against a required time of 1,185.7 ps. These figures
match the summary of run 9 in the route record.

3 Checks seen to fail
=====================

Each part of the check was run once on a bad input and failed, as listed
in the table below. The pre-ECO sign-off run is the first whole run, which
``build/signoff/full`` still holds.

===========================================  ===================================================
Bad input                                    Result
===========================================  ===================================================
One unit 2 path set to -3.2 ps in a copy     ``fails by -3.2 ps``, and the summary disagrees on
                                             worst slack and failing count
Lines of unit 4 taken out of a copy          ``unit gen_unit[4].u_unit has no summary line``
One path line garbled in a copy              ``cannot parse``
Six units asked of the five-unit report      ``unit gen_unit[5].u_unit has no summary line``
SS parasitics of the pre-ECO sign-off run    ``79 loaded drivers of build/pnr/eco.odb have no
                                             parasitics``
===========================================  ===================================================

4 Not checked or open
=====================

* Only the worst path to each endpoint is listed. Other paths into the
  same register have more slack.
* Hold and the FF corner are not reported. Paths between the datapath
  registers and the working registers, the sequencer or the input buffer
  are outside the loop and are timed by the sign-off run, not listed here.
* The slack is that of the layout tool's own timer on the sign-off
  parasitics, not a figure of the sign-off command.
