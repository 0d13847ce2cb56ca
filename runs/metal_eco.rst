.. ============================================================================
.. metal_eco.rst  Metal-only ECO of CLOCK_CTRL on the release 1.2 base
.. ============================================================================

==================
Metal-only ECO
==================

1 Change
========

The ECO adds CLOCK_CTRL (0x1C) with CG_DISABLE, which holds the 11
compute-domain clock gates of release 1.1 open (specification, section 9;
interface, section 4.2). The RTL and bench changes are patches in eco/ that
make applies to a copy of the sources in ``build/eco/src``. The layout change
is the readable list ``eco/clock_ctrl.eco``: one connection a line, a pin
and the net it moves to. ``flow/metal_eco.mk`` runs it on the base's
signed-off database ``build/pnr/eco.odb`` in three steps.

* ``flow/metal_eco.tcl`` checks that every spare the list names exists and
  is unused (every input on its tie net, every output open), makes the
  connections and removes the wiring of every net that gains or loses a pin.
* ``flow/metal_eco_route.tcl`` reads that DEF in a scratch session, turns
  every other net into special wiring with its own shapes, and routes the
  touched nets alone. ``scripts/eco_wiring.py`` splices their routes into
  the connected DEF, and compares every other net, the cells, pins and
  supply nets with the base's DEF. A changed clock net that the list does
  not touch fails the stage.
* ``flow/metal_eco_views.tcl`` reads the spliced DEF and writes
  ``metal_eco.odb``, the netlist and the chain list with the new flop in
  its place, and the timing reports of both modes at SS and FF.

The GDS is merged from the spliced DEF. The base's files are only read.

2 Spares and nets
=================

The list uses 51 spare cells, given in the table below by kind, and moves
13 pins of existing cells: the enables of the 11 gates, bit 0 of the held
read data and the scan input of DISPATCH_EN.

=========  =====  ==========================================================
Cell       Used   Function
=========  =====  ==========================================================
SDFHx1     1      CG_DISABLE, on the register file's gated clock, on the
                  chain ahead of DISPATCH_EN
NAND2x1    16     address decode, write strobe, one at each gate
NOR2x1     7      address decode, write strobe, reset, read data
AO22x1     1      next state: written bit or held bit
INVx1      15     write strobe, read data, hold delays, one at each gate
BUFx2      11     override spine (4), local and east branch (4), hold
                  delays (2), read select (1)
=========  =====  ==========================================================

The stage's report of run 38 is::

    Spare cells used                 51
    Existing pins moved              13
    Nets touched                     99
    Held nets: 71942 with 1752530 shapes; nets to route: 99
    Touched clock nets              1  clknet_leaf_1__008741_
    Untouched clock changed         0
    Untouched other changed         0
    ECO WIRING PASS

The one touched clock net is the leaf of the register file's tree that
the new flop joins. Detailed routing of the 99 nets took 6 s and went from
46 violations to none in seven passes; the whole stage takes under a
minute at 4 threads.

3 Runs
======

The runs of the ECO are given in the table below (run table in
runs/README.rst). Slack is at SS for setup and at FF for hold.

===  ==============================  =========  =========  ==============================
Run  Change                          Setup      Hold       Result
===  ==============================  =========  =========  ==============================
35   first list                      -6.1 ps    -11.7 ps   reset and port paths miss
36   reset from its buffered net,    +7.5 ps    +11.8 ps   sign-off: slew 0.39 ns at two
     hold delays                     (stage)    (stage)    spine buffers (limit 0.32)
37   nine 25 um spine stages         -28.2 ps   +12.7 ps   lane 4 gate enable misses
                                     (stage)    (stage)
38   four 50 um spine stages, local  +11.7 ps   +6.5 ps    slack and electrical PASS
     buffer
39   whole sign-off of run 38        +11.7 ps   +6.5 ps    SIGNOFF PASS, 29 checks
===  ==============================  =========  =========  ==============================

In run 35 the reset input of the next-state NOR took the reset
synchronizer's own output, which drives ``det_valid`` and ``ch_ready``
through the output logic, and with the added load those paths read
-6.1 ps at SS. The list now takes the reset from the buffered net that
feeds the register file. The held write data is a ``ctl_clk`` flop, and in
shift both clocks are timed together, so its path into the new flop missed
hold at FF by 11.7 ps; four spare cells (a buffer, two inverters, a buffer)
now delay it, and one buffer delays the read select into bit 0 of the read
data, which had 3.3 ps.

The override runs from the register file at the south edge to lane 4's
gate at (134, 160) um. Each BUFx2 stage at SS costs about 100 ps with its
wire, the flop's own output 155 ps with five loads, and lane 4's gate is
clocked 175 ps into the tree. With the spine of four stages about 50 um
apart, and the flop's own loads and the east branch on a separate buffer,
the enables of the gates read at least +15.6 ps of setup at SS in the
stage (the result bus gate), and lane 4's +173.9 ps.

4 Sign-off of the ECO
=====================

``signoff run signoff/katabatic_qrd_eco.toml --record`` (run 39) ended::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    8 of 8 items passed, 224 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS katabatic_qrd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures and the main figures of the base and the ECO are given in
the table below.

=============================  =====================  =====================
Figure                         Base (run 34)          ECO (run 39)
=============================  =====================  =====================
cells added, removed           -                      0, 0
cells resized, moved           -                      0, 0
nets rerouted                  -                      99
setup at SS                    +11.9 ps               +11.7 ps
hold at FF, func and shift     +13.3 ps, +13.3 ps     +13.3 ps, +6.5 ps
static drop                    1.07% (7.5 mV)         1.07% (7.5 mV)
block power at TT, workload    70.94 mW               70.94 mW
synthesized cells              56,847                 56,124 (patched RTL)
mutants caught                 -                      93.3% and 90.0%
=============================  =====================  =====================

The equivalence check compares the ECO's netlist with the synthesis of the
patched RTL, and the crossings check finds the new flop behind the
qualified crossing of the held write data, as CTRL's is. The patched
synthesis has 723 fewer cells than the base's because synthesis maps the
whole netlist again; only the layout is frozen.

5 Cases, proofs and netlist checks
==================================

``make eco_checks`` runs the project's checks on the ECO's netlist and the
patched copy after its sign-off. Their results on the sign-off run of run
39 are given in the table below; the release run repeats them (run 41).

===========================================  ============================================
Case or check                                Result
===========================================  ============================================
``clock_ctrl_access``: read-back of 0, 1     BENCH PASS
and all ones, unlisted bits zero, CTRL and
CLOCK_CTRL independent
``clock_ctrl_reset``: cleared by ``rst_n``,  BENCH PASS
kept through ``ctl_rst_n`` alone
``override_workload``: 30 subcarriers at 0,  BENCH PASS, latency 528, 102.8 cycles a
at 1 and toggled, bit-exact                  subcarrier in every phase
``override_idle``: each covered gate passes  BENCH PASS
edges at 1 and closes at 0, in the cycles
of specification section 9
override proof, gated copy against the       PASS (induction, depth 6)
always-open copy on the patched RTL
planted breaks: an enable XORed with the     both FAIL with a counterexample, as they
bit; the result bus without the override     must
scan shift of the ECO netlist, 12 chains,    SCAN CHAINS PASS in each run
clocks aligned and either one 3 ns late
scan shift with CG_DISABLE at 0 and at 1     SCANOVERRIDE PASS, both
reset from an unknown state, RTL and         RESETX PASS, 8 runs
netlist, four offsets of ``ctl_rst_n``
scan shift and reset from functional idle    SCANIDLE PASS, RESETIDLE PASS
power budget with CG_DISABLE at 0            POWER RATIO PASS, POWER BUDGET PASS: 0.747
                                             mW idle, 5.84%, leakage 0.361 and 0.231 mW,
                                             full load 12.784 mW at SS
spare check on the ECO's DEF                 0 misses, 525 unused spares, 51 used
                                             and 48 tie cells
===========================================  ============================================

Every case was run once on the unpatched RTL and failed there, and a scratch
copy of the patched RTL with one gate left without the override, or
dispatch taking the bit a cycle late, failed ``override_idle``. The
CLOCK_CTRL cases were written from the interface and the specification,
apart from the RTL patch.

6 Checks seen to fail
=====================

The stage and the comparison were run once each on a bad input, and failed
as given below.

===========================================  ===================================================
Input                                        Result
===========================================  ===================================================
list with ``spare_99_sdfh/D``                ``line 61: no pin spare_99_sdfh/D in the base``,
                                             the stage stops
the list on the ECO's own database           ``spare spare_00_nand0 is already used`` (its
                                             input A on a decode net) and 48 more, the stage
                                             stops
ECO DEF with one segment of                  ``FAULT clock net clknet_leaf_3_clk changed``
``clknet_leaf_3_clk`` moved 36 nm            (not touched by the change), ``ECO WIRING FAIL``
===========================================  ===================================================

7 Not done
==========

* The spare flop joins the chain by its functional output, as every flop
  does; no lockup is needed since it shares the register file's clock.
* The CLOCK_CTRL cases count gated clock edges by hierarchical name inside
  the block, which the sign-off command's mutant and netlist builds cannot
  compile, so they run in ``make eco-bench`` on the patched RTL and not in
  the sign-off bench. The gate-level scan shift with CG_DISABLE at 0 and 1
  runs on the ECO's netlist in ``make eco_checks``.
* The five unit gates are not covered by the override (specification,
  section 9).

8 The stage after release 1.2
=============================

From release 1.3 CLOCK_CTRL is part of the sources, and the patches, the
change list and the ECO's own sign-off configuration of this record are no
longer on the main line. They stay buildable from commit 83d0f5f. The
stage itself (flow/metal_eco.mk, flow/metal_eco*.tcl, scripts/eco_wiring.py
and the spare check) stays for the next change.

A change list names each net either as a new net or as ``@CELL/PIN``, the
net on a pin of a cell of the scan-inserted netlist, such as the clock pin
of a named flip-flop for a clock net that the tree builder named. A line
that names a cell that the layout inserted (tree, repair and port buffers)
stops the stage, because those names change with the thread count. The
stage reads the netlist's cell names from the scan stitching stage's DEF.

``make metal_eco_tests`` runs the lists of tests/cases/eco on the
signed-off layout, each in a folder of its own, after the project's checks
of ``make signoff``. Run 46 on the layout of commit 8795aed gave the results
below, in under a minute.

============  =======  ===============================================================
List          Outcome  Result
============  =======  ===============================================================
spare_flop    pass     3 spares used, 6 nets touched, one clock net among them
                       (``clknet_leaf_8__008727_``), no untouched net changed, spare
                       check passes
layout_cell   fail     ``clkbuf_0_clk/Y is on a cell inserted by the layout``
missing_pin   fail     ``no net on u_reg_file.missing_register$_DFF_P_/QN in the base``
existing_net  fail     ``new net rst_n already exists in the base``
============  =======  ===============================================================

The first run of the lists reported the missing register twice, once as a
cell inserted by the layout. The layout check now applies to cells of the
base only.
