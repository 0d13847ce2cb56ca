.. ============================================================================
.. integration.rst  Katabatic-QRD integration notes for the chip top
.. ============================================================================

==================================
Katabatic-QRD integration notes
==================================

1 Block
=======

Katabatic-QRD is the QR preprocessor of the modem's layered soft detector.
It is hardened as one flat ASAP7 level, ``katabatic_qrd``, which holds nine
abstract SRAM macros and is placed once on the chip. The channel estimator
abuts its west edge, and the detector sits east of it across a routing
channel. The block runs on a 1.0 GHz compute clock and a 250 MHz control
clock that is asynchronous to it.

Function, ports and registers are given in the specification
(*Katabatic-QRD multi-permutation QR block*) and the interface
(*Katabatic-QRD interface*). Section numbers below refer to the
specification unless the interface is named.

The register map is that of the interface, section 4.2, and includes
CLOCK_CTRL at 0x1C, whose bit 0 (CG_DISABLE) holds the compute-domain clock
gates of the register groups open (section 10.1). Release 1.2 carried that
register as a metal-only ECO. From release 1.3 it is part of the RTL, with
the same behaviour and reset value.

The area figures of release 1.3 are given in the table below, from its
release run (run 52 of the run table).

=============================================  ======================
Figure                                         Value
=============================================  ======================
Die                                            155.412 x 202.230 um,
                                               31,429 um2
Nine SRAMs                                     13,550.0 um2
Scan-inserted standard cells                   8,189.5 um2, 55,931
                                               cells
Utilization of the area left by the SRAMs and  52.89% (band 52.82 to
their 2 um halos                               53.00%)
Routed standard cells, tap and fill cells out  9,062.1 um2, 65,699
                                               cells
=============================================  ======================

1.1 Choosing a configuration
----------------------------

The block comes in three configurations: two speed grades and the
four-carrier derivative. The block must finish each slot's subcarriers in
385 us of the 500 us slot (specification, section 2), and a 20 MHz carrier
brings 1,200 subcarriers a slot. A top chooses the configuration by the
carriers that it aggregates and the compute clock that it delivers, and
takes that configuration's views. Every column comes from the release run
of release 1.6 (run 105 of the run table), which built the three
configurations from one commit.

.. generated table: configurations
.. Written by scripts/configuration_table.py from the release outputs of each configuration
.. (1.0 GHz grade from build, 1.2 GHz grade from build/1g2, Four-carrier derivative from build/4c).

The configurations are compared in the table below. Outline, pins and supply
straps come from each hand-off abstract, cells and area from its sign-off
run, the cycle figures from that run's workload simulation, and power from
its own power check on the routed netlist with extracted parasitics.
Power is that of the standard cells without the SRAMs. The run row names
each configuration's sign-off run and the commit of its own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
     - Four-carrier derivative
   * - Sign-off configuration
     - ``katabatic_qrd``
     - ``katabatic_qrd_1g2``
     - ``katabatic_qrd_4c``
   * - Run
     - sign-off PASS under the release bars, own checks of commit 64983a1, read-back PASS
     - sign-off PASS under the release bars, own checks of commit 64983a1, read-back PASS
     - sign-off PASS under the release bars, own checks of commit 64983a1 with local changes, read-back PASS
   * - Givens units
     - 5
     - 5
     - 7
   * - ``clk`` period
     - 1.000 ns
     - 0.833 ns
     - 1.000 ns
   * - Subcarrier interval
     - 102.8 cycles, 102.8 ns
     - 102.8 cycles, 85.6 ns
     - 74.4 cycles, 74.4 ns
   * - Latency, one subcarrier
     - 528 cycles, 528 ns
     - 528 cycles, 440 ns
     - 528 cycles, 528 ns
   * - 20 MHz carriers in 385 us of the 500 us slot
     - 3 (3,600 subcarriers in 370 us), 4 would take 493 us
     - 3 (3,600 subcarriers in 308 us), 4 would take 411 us
     - 4 (4,800 subcarriers in 357 us), 5 would take 446 us
   * - Outline
     - 155.412 x 202.230 um
     - 155.412 x 202.230 um
     - 168.750 x 219.510 um
   * - Die area
     - 31,429 um2
     - 31,429 um2
     - 37,042 um2
   * - Placed cells, taps and fill out
     - 64,632
     - 69,527
     - 89,654
   * - Routed standard-cell area
     - 8,955.5 um2
     - 9,337.5 um2
     - 12,263.3 um2
   * - SRAMs
     - 3 ``fakeram_256x128``, 6 ``fakeram7_64x256``, 13,550.0 um2
     - 3 ``fakeram_256x128``, 6 ``fakeram7_64x256``, 13,550.0 um2
     - 3 ``fakeram_256x128``, 6 ``fakeram7_64x256``, 13,550.0 um2
   * - Signal pins
     - 492: 130 west on M4, 258 east on M4, 104 south on M5
     - 492: 130 west on M4, 258 east on M4, 104 south on M5
     - 492: 130 west on M4, 258 east on M4, 104 south on M5
   * - Pins against the first column
     - reference
     - the same abstract: outline, pins, layers and places
     - the same names, directions, use, layers and sides, other places
   * - Supply pins
     - 15 ``VDD`` and 15 ``VSS`` straps on M7, 0.544 um wide, 10.8 um pitch
     - 15 ``VDD`` and 15 ``VSS`` straps on M7, 0.544 um wide, 10.8 um pitch
     - 16 ``VDD`` and 16 ``VSS`` straps on M7, 0.544 um wide, 10.8 um pitch
   * - Static drop, worst rail
     - 1.03% (7.2 mV)
     - 0.90% (6.3 mV)
     - 0.84% (5.8 mV)
   * - Full-load standard-cell power, SS
     - 12.972 mW
     - 16.226 mW
     - 17.909 mW
   * - Idle standard-cell power, SS
     - 0.769 mW (5.93%)
     - 0.986 mW (6.08%)
     - 0.977 mW (5.46%)
   * - Leakage at SS, idle and full-load windows
     - 0.380 and 0.242 mW
     - 0.511 and 0.317 mW
     - 0.530 and 0.335 mW

.. end of generated table

.. generated table: configuration_changes
.. Written by scripts/configuration_table.py from the same outputs as the table above.

What the chip's floorplan, power grid, clock and power budget must change for
each configuration, against the 1.0 GHz grade, is given in the table
below, from the figures of the table above.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Chip item
     - 1.2 GHz grade
     - Four-carrier derivative
   * - Floorplan
     - none: the same outline, pins, layers and pin places
     - the outline +13.338 um in width and +17.280 um in height (37,042 against 31,429 um2, +17.9%), the same names, directions, use, layers and sides, other places: the abutment and channels are planned again
   * - Power grid
     - none: the same supply straps
     - 16 ``VDD`` and 16 ``VSS`` straps on M7, 0.544 um wide, 10.8 um pitch, against 15 ``VDD`` and 15 ``VSS`` straps on M7, 0.544 um wide, 10.8 um pitch
   * - Clock
     - ``clk`` at 1.20 GHz (0.833 ns), with the configuration's Liberty models and SDC
     - none
   * - Standard-cell power at SS
     - full load +3.254 mW (+25.1%), idle +0.217 mW, leakage at full load +0.075 mW
     - full load +4.937 mW (+38.1%), idle +0.208 mW, leakage at full load +0.093 mW

.. end of generated table

The SRAM powers are estimates of section 9 and are not in these tables: 30.0
mW for the 1.0 GHz grade and the derivative, whose SRAMs are the same, and
36.0 mW for the 1.2 GHz grade.

Each configuration holds its static drop within the limit of 3% on its own
(generated table above), on the estimated SRAM powers. The drops of the
block and of the chip's grid add, so the chip's share is the rest of its
limit (section 11).

The two speed grades have the same LEF view, netlist interface, register
map and cycle timing (specification, section 8.5). The 1.2 GHz grade drops
into the floorplan that holds the 1.0 GHz grade: both LEF views have the
same outline, pins, layers and pin places, which ``make handoff`` checks.
A top chooses the grade by the compute clock that it delivers and takes
that grade's Liberty models and SDC. Both grades cover three 20 MHz carriers (3,600 subcarriers) in that window, in 370 us
at 1.0 GHz and 308 us at 1.2 GHz. Four carriers (4,800 subcarriers) take
the 1.2 GHz grade 411 us (85.7 ns, or 102.8 cycles, a subcarrier), which
is past the window, and the 1.0 GHz grade 493 us. Four carriers need the
four-carrier derivative, which delivers a subcarrier every 74.4 cycles at
1.0 GHz and takes 357 us for them. The derivative has its own outline and
pin places (section 1.2).

The figures of each grade at SS are given in the table below, from the
recorded sign-off runs of commit faf6648 (run 99 of the run table), whose
layouts the release run rebuilt.
Power is that of the standard cells, without the SRAMs, whose estimates
are given in section 9.

=========================================  =================  =================
Figure                                     1.0 GHz grade      1.2 GHz grade
=========================================  =================  =================
``clk`` period                             1.0 ns             0.833 ns
Setup slack, SS                            +19.7 ps           +14.9 ps
Hold slack, FF                             +10.4 ps           +12.7 ps
Port budgets (section 7)                   400 ps ``ch_``,    the same
                                           450 ps ``det_``,
                                           2.0 ns ``reg_``
Full-load power                            12.972 mW          16.226 mW
Idle power, CG_DISABLE at 0                0.769 mW (5.93%)   0.986 mW (6.08%)
Leakage, idle and full-load windows        0.380, 0.242 mW    0.511, 0.317 mW
Idle power, CG_DISABLE at 1                1.861 mW (14.35%)  2.240 mW (13.81%)
SRAM power estimate for the drop           4.0 and 3.0 mW     4.8 and 3.6 mW
Static drop, worst rail                    1.03%              0.90%
Routed standard-cell area                  8,955.5 um2        9,337.5 um2
Placed cells, taps and fill out            64,632             69,527
SLVT share                                 0.8%               1.3%
=========================================  =================  =================

The views of the 1.2 GHz grade are written into ``build/1g2/handoff/`` with
the same file names as the 1.0 GHz grade's views. The tables of sections 5,
7 and 8 are given for both grades.

The tables of sections 3, 4, 5, 7 and 8 that are marked as generated are
written by ``make handoff`` and ``make handoff_grade`` from the hand-off
views, and the configuration table by ``make configuration_table`` from
every configuration's release outputs. Each names the run that it comes
from. The other figures name their run in the text.

1.2 Four-carrier derivative
---------------------------

The four-carrier derivative (specification, section 11) is released with
both grades from release 1.5 on. Its RTL and outline are frozen, and its locked
limits hold its die area as a goal of 37,020 to 37,050 um2 (37,042 um2).
Its whole sign-off ran under the release bars in the release run (run 105
of the run table). Its hand-off views are written from the signed-off
layout into ``build/4c/handoff/``, with the same file names as the grades'
views, and are read back as the grades' are.
The generated tables of sections 3, 4, 5, 7 and 8 are given for it as well.
It differs from the 1.0 GHz grade for integration as the tables of section
1.1 give.

The pin places along each edge differ from the grades', so the derivative
does not drop into the grades' floorplan. The west edge still abuts the
channel estimator and the east edge faces the detector. ``make
compare_handoff_pins`` holds its hand-off abstract to the 1.0 GHz grade's
for pin names, directions, use, layers and sides, and each of its buses to
bit order along its edge.

2 Hand-off views
================

``make handoff`` writes the views of the table below into
``build/handoff/``. Every view comes from the signed-off layout and the
parasitics of the whole sign-off run that read that layout, and the target
stops if that run read another layout or if a view is missing or empty.

=================  ==========================  ==============================
View               File                        Content
=================  ==========================  ==============================
Layout             katabatic_qrd.gds           full layout of the block
Abstract           katabatic_qrd.lef           outline, signal and supply
                                               pins, obstructions
Gate netlist       katabatic_qrd.v             routed netlist with scan
                                               chains and clock tree, without
                                               fill and tap cells
Timing model, SS   katabatic_qrd_ss.lib        SS corner, 0.63 V, 100 C
Timing model, FF   katabatic_qrd_ff.lib        FF corner, 0.77 V, 0 C
Parasitics         katabatic_qrd.spef          extracted parasitics of the
                                               routed block
Constraints, SS    katabatic_qrd_func_ss.sdc   functional mode, ``func``
                   katabatic_qrd_shift_ss.sdc  scan shift mode, ``shift``
Constraints, FF    katabatic_qrd_func_ff.sdc   functional mode, ``func``
                   katabatic_qrd_shift_ff.sdc  scan shift mode, ``shift``
=================  ==========================  ==============================

Each timing model is written in a session of its own, with one corner
loaded and the sign-off parasitics read ahead of the constraints. The
models are written without the port drivers, so that no arc carries the
delay of a driving cell, and their clock pins take the top's own slew. The
models carry the block's derates (5% on cells and wires, 10% on the SRAMs),
so the top must not derate the block's instance again. The model writer
leaves the derates out of the clock to output arcs, and the view script
scales those arcs by the same 5% after writing.

The SDC files are written by the timer from the project's constraints as
sign-off reads them, one corner a session as sign-off times them, so that
each port budget counts from the register nearest that corner's mean clock
arrival. That register is the one that sign-off's timer chose, taken from its
constraints of that corner and mode, because many registers lie within a
fraction of a ps of the mean and their late arrivals differ by up to 1.5 ps. One SDC for both corners would count from a register near both
means, which on the release 1.2 layout lay 3.5 ps early at SS and read the
port paths' setup better than sign-off. They source no file, are in ps and fF, and give every
port budget as a number that counts from the clock arrival at a named
reference register (section 7). They name the kit's ``BUFx4_ASAP7_75t_L`` as
the driver of every input.

The kit has one set of extraction rules, so one SPEF serves both corners.
The gate netlist and the SPEF let the top be timed flat across the block
boundary. The netlist instantiates the macros ``fakeram_256x128`` (IB0 to
IB2) and ``fakeram7_64x256`` (RB0 to RB3, DB0 and DB1), whose LEF and
Liberty views come from the kit.

Every view is read back by the tools that a top level uses: the SDC files
in OpenSTA on the hand-off netlist and SPEF alone, the abstract and both
models in OpenROAD, and the GDS in KLayout. The results and the
differences that remain are given in the run record *Hand-off views and
their read-back*.

3 Outline and pins
==================

The outline is a rectangle of 155.412 um by 202.230 um, fixed at RTL
freeze. The block has 492 signal pins on the west, east and south edges,
and the north edge carries none. Every port name starts with the prefix of
its interface, and the constraints match ports by these prefixes. Pins lie
on M4 on the west and east edges and on M5 on the south edge. Signals inside
the block use M1 to M7, and the block draws nothing on M8 or M9 (section
4).

.. generated table: pins
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The ports are listed in the table below, by edge. Positions are pin centres
along the edge, in um from the die's south-west corner. Every pin reaches
0.084 um into the die from its edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 30

   * - Port
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``ch_ready``
     - west
     - M4
     - 1
     - 86.316 to 86.316
   * - ``ch_valid``
     - west
     - M4
     - 1
     - 86.412 to 86.412
   * - ``ch_data``
     - west
     - M4
     - 128
     - 87.084 to 103.116
   * - ``reg_wdata``
     - south
     - M5
     - 32
     - 18.828 to 73.164
   * - ``reg_rdata``
     - south
     - M5
     - 32
     - 44.652 to 66.060
   * - ``reg_addr``
     - south
     - M5
     - 8
     - 48.588 to 49.932
   * - ``reg_we``
     - south
     - M5
     - 1
     - 50.028 to 50.028
   * - ``ctl_rst_n``
     - south
     - M5
     - 1
     - 52.332 to 52.332
   * - ``ctl_clk``
     - south
     - M5
     - 1
     - 52.620 to 52.620
   * - ``reg_req``
     - south
     - M5
     - 1
     - 54.060 to 54.060
   * - ``reg_ack``
     - south
     - M5
     - 1
     - 54.444 to 54.444
   * - ``scan_out``
     - south
     - M5
     - 12
     - 58.092 to 66.732
   * - ``rst_n``
     - south
     - M5
     - 1
     - 70.188 to 70.188
   * - ``scan_in``
     - south
     - M5
     - 12
     - 73.260 to 74.412
   * - ``scan_en``
     - south
     - M5
     - 1
     - 73.548 to 73.548
   * - ``clk``
     - south
     - M5
     - 1
     - 74.796 to 74.796
   * - ``det_data``
     - east
     - M4
     - 256
     - 150.828 to 175.308
   * - ``det_ready``
     - east
     - M4
     - 1
     - 175.404 to 175.404
   * - ``det_valid``
     - east
     - M4
     - 1
     - 175.500 to 175.500

The order of the pins along each edge is given in the table below. The pin
placer put each pin near the logic that it serves, so buses are
not in bit order, and a run such as ``ch_data[8:7]`` lists adjacent pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 76

   * - Edge
     - Layer
     - Pins
     - Order
   * - west
     - M4
     - 130
     - from the south end: ``ch_ready``, ``ch_valid``, ``ch_data[0]``, ``ch_data[10:13]``, ``ch_data[2:4]``, ``ch_data[15]``, ``ch_data[9]``, ``ch_data[7]``, ``ch_data[1]``, ``ch_data[6]``, ``ch_data[14]``, ``ch_data[5]``, ``ch_data[8]``, ``ch_data[17:16]``, ``ch_data[21]``, ``ch_data[25]``, ``ch_data[18:20]``, ``ch_data[31]``, ``ch_data[22]``, ``ch_data[26]``, ``ch_data[24]``, ``ch_data[28]``, ``ch_data[37]``, ``ch_data[32]``, ``ch_data[23]``, ``ch_data[27]``, ``ch_data[34]``, ``ch_data[29:30]``, ``ch_data[33]``, ``ch_data[35:36]``, ``ch_data[39]``, ``ch_data[42]``, ``ch_data[53]``, ``ch_data[38]``, ``ch_data[55]``, ``ch_data[57]``, ``ch_data[48]``, ``ch_data[60]``, ``ch_data[45]``, ``ch_data[54]``, ``ch_data[40]``, ``ch_data[44]``, ``ch_data[49]``, ``ch_data[56]``, ``ch_data[58]``, ``ch_data[51]``, ``ch_data[47]``, ``ch_data[43]``, ``ch_data[46]``, ``ch_data[41]``, ``ch_data[50]``, ``ch_data[52]``, ``ch_data[59]``, ``ch_data[61:63]``, ``ch_data[85]``, ``ch_data[72]``, ``ch_data[69]``, ``ch_data[73]``, ``ch_data[66]``, ``ch_data[64]``, ``ch_data[71]``, ``ch_data[83:82]``, ``ch_data[70]``, ``ch_data[65]``, ``ch_data[81]``, ``ch_data[84]``, ``ch_data[80]``, ``ch_data[87]``, ``ch_data[75]``, ``ch_data[67]``, ``ch_data[76]``, ``ch_data[86]``, ``ch_data[89]``, ``ch_data[68]``, ``ch_data[77]``, ``ch_data[74]``, ``ch_data[78:79]``, ``ch_data[90]``, ``ch_data[88]``, ``ch_data[91:95]``, ``ch_data[99]``, ``ch_data[96]``, ``ch_data[98]``, ``ch_data[113:114]``, ``ch_data[97]``, ``ch_data[100]``, ``ch_data[112]``, ``ch_data[101]``, ``ch_data[104]``, ``ch_data[115]``, ``ch_data[106]``, ``ch_data[116]``, ``ch_data[105]``, ``ch_data[119]``, ``ch_data[102:103]``, ``ch_data[117]``, ``ch_data[109:107]``, ``ch_data[123]``, ``ch_data[110:111]``, ``ch_data[118]``, ``ch_data[121:122]``, ``ch_data[120]``, ``ch_data[127]``, ``ch_data[125:124]``, ``ch_data[126]``
   * - south
     - M5
     - 104
     - from the west end: ``reg_wdata[10:29]``, ``reg_wdata[2]``, ``reg_wdata[30:31]``, ``reg_wdata[3]``, ``reg_rdata[10:7]``, ``reg_rdata[5:4]``, ``reg_rdata[11]``, ``reg_rdata[6]``, ``reg_rdata[3]``, ``reg_rdata[12]``, ``reg_rdata[2]``, ``reg_rdata[13]``, ``reg_rdata[1]``, ``reg_addr[0]``, ``reg_addr[2:3]``, ``reg_addr[1]``, ``reg_rdata[0]``, ``reg_addr[4]``, ``reg_addr[7]``, ``reg_addr[5:6]``, ``reg_we``, ``reg_wdata[0:1]``, ``reg_rdata[14:15]``, ``ctl_rst_n``, ``ctl_clk``, ``reg_req``, ``reg_ack``, ``reg_rdata[17:18]``, ``reg_rdata[16]``, ``scan_out[0]``, ``reg_rdata[19]``, ``scan_out[2]``, ``reg_rdata[20]``, ``scan_out[10:11]``, ``reg_rdata[21:23]``, ``reg_rdata[31]``, ``scan_out[1]``, ``scan_out[5]``, ``reg_rdata[24]``, ``scan_out[3]``, ``reg_rdata[25:26]``, ``reg_rdata[28:27]``, ``reg_rdata[29:30]``, ``scan_out[4]``, ``scan_out[6]``, ``scan_out[8:7]``, ``scan_out[9]``, ``rst_n``, ``reg_wdata[4:9]``, ``scan_in[0]``, ``scan_in[10:11]``, ``scan_en``, ``scan_in[1:9]``, ``clk``
   * - east
     - M4
     - 258
     - from the south end: ``det_data[0]``, ``det_data[100:104]``, ``det_data[10:11]``, ``det_data[120:122]``, ``det_data[105]``, ``det_data[123:128]``, ``det_data[106]``, ``det_data[129]``, ``det_data[12]``, ``det_data[130:139]``, ``det_data[13]``, ``det_data[140:141]``, ``det_data[144:147]``, ``det_data[149]``, ``det_data[14]``, ``det_data[150:152]``, ``det_data[118]``, ``det_data[153]``, ``det_data[115]``, ``det_data[143]``, ``det_data[15:16]``, ``det_data[116]``, ``det_data[172]``, ``det_data[17]``, ``det_data[113]``, ``det_data[18:19]``, ``det_data[108]``, ``det_data[1]``, ``det_data[20]``, ``det_data[148]``, ``det_data[21]``, ``det_data[142]``, ``det_data[107]``, ``det_data[22:23]``, ``det_data[114]``, ``det_data[119]``, ``det_data[109]``, ``det_data[24]``, ``det_data[112]``, ``det_data[254]``, ``det_data[177]``, ``det_data[25:28]``, ``det_data[175:176]``, ``det_data[117]``, ``det_data[183]``, ``det_data[29]``, ``det_data[2]``, ``det_data[110:111]``, ``det_data[30:33]``, ``det_data[178:179]``, ``det_data[246:247]``, ``det_data[180]``, ``det_data[34:35]``, ``det_data[155]``, ``det_data[36]``, ``det_data[182]``, ``det_data[250]``, ``det_data[37]``, ``det_data[171]``, ``det_data[156]``, ``det_data[173]``, ``det_data[181]``, ``det_data[186:187]``, ``det_data[154]``, ``det_data[222]``, ``det_data[225]``, ``det_data[159]``, ``det_data[157]``, ``det_data[174]``, ``det_data[185]``, ``det_data[224]``, ``det_data[158]``, ``det_data[162]``, ``det_data[239]``, ``det_data[248]``, ``det_data[161]``, ``det_data[249]``, ``det_data[160]``, ``det_data[165]``, ``det_data[226]``, ``det_data[228:227]``, ``det_data[229]``, ``det_data[223]``, ``det_data[167]``, ``det_data[240:241]``, ``det_data[166]``, ``det_data[163:164]``, ``det_data[169]``, ``det_data[184]``, ``det_data[242:243]``, ``det_data[170]``, ``det_data[168]``, ``det_data[238:237]``, ``det_data[232]``, ``det_data[235]``, ``det_data[244:245]``, ``det_data[231]``, ``det_data[194]``, ``det_data[233]``, ``det_data[251]``, ``det_data[200]``, ``det_data[230]``, ``det_data[192]``, ``det_data[234]``, ``det_data[236]``, ``det_data[188]``, ``det_data[190:191]``, ``det_data[197:195]``, ``det_data[198]``, ``det_data[201:202]``, ``det_data[204:203]``, ``det_data[193]``, ``det_data[208]``, ``det_data[205]``, ``det_data[212]``, ``det_data[199]``, ``det_data[189]``, ``det_data[206]``, ``det_data[217:218]``, ``det_data[216]``, ``det_data[213]``, ``det_data[219]``, ``det_data[207]``, ``det_data[210:211]``, ``det_data[209]``, ``det_data[214:215]``, ``det_data[220:221]``, ``det_data[252:253]``, ``det_data[255]``, ``det_data[38:39]``, ``det_data[3]``, ``det_data[40:49]``, ``det_data[4]``, ``det_data[50:59]``, ``det_data[5]``, ``det_data[60:69]``, ``det_data[6]``, ``det_data[70:79]``, ``det_data[7]``, ``det_data[80:89]``, ``det_data[8]``, ``det_data[90:99]``, ``det_data[9]``, ``det_ready``, ``det_valid``

.. end of generated table

The derivative's outline is a rectangle of 168.750 um by 219.510 um, fixed
at its RTL freeze (specification, section 11.2). Its pins keep the names,
directions, layers and edges above, at places of its own. The same table of
the four-carrier derivative follows.

.. generated table: pins_4c
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The ports are listed in the table below, by edge. Positions are pin centres
along the edge, in um from the die's south-west corner. Every pin reaches
0.084 um into the die from its edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 30

   * - Port
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``ch_ready``
     - west
     - M4
     - 1
     - 88.092 to 88.092
   * - ``ch_valid``
     - west
     - M4
     - 1
     - 88.428 to 88.428
   * - ``ch_data``
     - west
     - M4
     - 128
     - 88.764 to 131.436
   * - ``reg_wdata``
     - south
     - M5
     - 32
     - 21.324 to 40.668
   * - ``reg_addr``
     - south
     - M5
     - 8
     - 41.292 to 45.660
   * - ``reg_we``
     - south
     - M5
     - 1
     - 46.284 to 46.284
   * - ``ctl_rst_n``
     - south
     - M5
     - 1
     - 46.908 to 46.908
   * - ``ctl_clk``
     - south
     - M5
     - 1
     - 47.532 to 47.532
   * - ``reg_req``
     - south
     - M5
     - 1
     - 48.156 to 48.156
   * - ``reg_ack``
     - south
     - M5
     - 1
     - 48.780 to 48.780
   * - ``reg_rdata``
     - south
     - M5
     - 32
     - 49.404 to 68.748
   * - ``scan_out``
     - south
     - M5
     - 12
     - 69.372 to 76.236
   * - ``rst_n``
     - south
     - M5
     - 1
     - 76.860 to 76.860
   * - ``scan_en``
     - south
     - M5
     - 1
     - 77.484 to 77.484
   * - ``scan_in``
     - south
     - M5
     - 12
     - 78.108 to 84.972
   * - ``clk``
     - south
     - M5
     - 1
     - 85.596 to 85.596
   * - ``det_data``
     - east
     - M4
     - 256
     - 153.324 to 214.524
   * - ``det_ready``
     - east
     - M4
     - 1
     - 214.764 to 214.764
   * - ``det_valid``
     - east
     - M4
     - 1
     - 215.004 to 215.004

The order of the pins along each edge is given in the table below. Each bus
is placed in bit order along its edge, and a run such as ``ch_data[0:127]``
lists adjacent pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 76

   * - Edge
     - Layer
     - Pins
     - Order
   * - west
     - M4
     - 130
     - from the south end: ``ch_ready``, ``ch_valid``, ``ch_data[0:127]``
   * - south
     - M5
     - 104
     - from the west end: ``reg_wdata[0:31]``, ``reg_addr[0:7]``, ``reg_we``, ``ctl_rst_n``, ``ctl_clk``, ``reg_req``, ``reg_ack``, ``reg_rdata[0:31]``, ``scan_out[0:11]``, ``rst_n``, ``scan_en``, ``scan_in[0:11]``, ``clk``
   * - east
     - M4
     - 258
     - from the south end: ``det_data[0:255]``, ``det_ready``, ``det_valid``

.. end of generated table

4 Power grid
============

The block has one supply net, ``VDD``, and one ground net, ``VSS``, which
are the supply names of the kit's cells and SRAMs. Its grid has M1 and M2
rails and M5, M6 and M7 straps over the cells and macros, and ends on M7.
The M7 straps run north to south over every row and are the supply pins.
The block draws nothing on V7, M8, V8 or M9, and the abstract has no
obstruction there.

.. generated table: supplies
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The supply pins are listed in the table below. Each is a set of vertical
straps, with x of the left edge of each strap and y of their extent, in um.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 10 22 10 18

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Left edges x (um)
     - Pitch (um)
     - Extent y (um)
   * - ``VDD``
     - power
     - M7
     - 15
     - 0.544
     - 2.816 to 154.016
     - 10.800
     - 0.261 to 201.969
   * - ``VSS``
     - ground
     - M7
     - 15
     - 0.544
     - 1.728 to 152.928
     - 10.800
     - 0.261 to 201.969

.. end of generated table

The same table of the four-carrier derivative follows. Its straps have the
same width and pitch, and its wider outline holds 16 of each net.

.. generated table: supplies_4c
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The supply pins are listed in the table below. Each is a set of vertical
straps, with x of the left edge of each strap and y of their extent, in um.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 10 22 10 18

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Left edges x (um)
     - Pitch (um)
     - Extent y (um)
   * - ``VDD``
     - power
     - M7
     - 16
     - 0.544
     - 2.816 to 164.816
     - 10.800
     - 0.261 to 219.249
   * - ``VSS``
     - ground
     - M7
     - 16
     - 0.544
     - 1.728 to 163.728
     - 10.800
     - 0.261 to 219.249

.. end of generated table

The grid ties to the chip's M8 and M9 straps as follows. The chip's M8
straps run east to west across the block at any pitch and offset and drop
onto each M7 pin of their own net with V7 vias where they cross it. The
chip's M9 straps join through its M8 straps, over the block or outside it.
The abstract obstructs M1 to M7 over the whole outline, so the chip draws
nothing of its own on those layers over the block. The static drop of
section 11 is judged with the block fed where the chip's M8 straps cross
its pins, for straps of each net every 21.6 um with ``VDD`` and ``VSS``
10.8 um apart. Straps further apart add to the block's drop. ``make
handoff_grade`` holds the abstract to this tie: supply pins on M7 alone,
each strap over every row, no gap between the straps of one net or to an
edge over their pitch of 10.8 um, and nothing on V7, M8, V8 or M9.

5 Clocks
========

The two clocks enter on the south edge and are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty, setup / hold
     - Domain
   * - ``clk``
     - 1.0 GHz (1.0 ns)
     - 100 MHz (10 ns)
     - 30 / 10 ps
     - datapath, buffers, ``ch_``, ``det_`` and scan
   * - ``ctl_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns)
     - 120 / 10 ps
     - ``reg_`` port and the head of scan chain 0

In functional mode the two clocks are asynchronous, and the top needs no
phase or frequency relation between them. They meet only at the register
port crossing, where the request and the acknowledge each pass a two-flop
synchronizer and the address and data are held while the other side samples
them (section 8.2). In shift mode both clocks run at 100 MHz and are timed
together, so the lockup latch path between them is checked. The top must
then deliver them as clocks of one source.

The block is timed with the uncertainties of the table, which must cover
the jitter of the clocks that the top delivers.

.. generated table: clocks
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The insertion delay of each clock is given in the table below, in ps. It is
measured from the clock pin to the clock pin of every edge-triggered
register, midway between the early and the late arrival, on the sign-off
parasitics with the pin driven by ``BUFx4_ASAP7_75t_L``. SRAMs, clock gates
and the lockup latch are left out. The last column gives the models' early
and late clock tree paths for a clock edge of no slew at the pin, without
the driver.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 10 10 20

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Model early / late
   * - ``clk``
     - SS
     - 6754
     - 230.1
     - 245.5
     - 266.4
     - 183.8 / 246.1
   * - ``ctl_clk``
     - SS
     - 51
     - 113.7
     - 122.2
     - 123.9
     - 99.4 / 117.8
   * - ``clk``
     - FF
     - 6754
     - 135.3
     - 146.4
     - 165.2
     - 112.5 / 158.9
   * - ``ctl_clk``
     - FF
     - 51
     - 65.9
     - 70.6
     - 75.1
     - 59.2 / 71.1

.. end of generated table

The same table of the 1.2 GHz grade follows.

.. generated table: clocks_1g2
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The insertion delay of each clock is given in the table below, in ps. It is
measured from the clock pin to the clock pin of every edge-triggered
register, midway between the early and the late arrival, on the sign-off
parasitics with the pin driven by ``BUFx4_ASAP7_75t_L``. SRAMs, clock gates
and the lockup latch are left out. The last column gives the models' early
and late clock tree paths for a clock edge of no slew at the pin, without
the driver.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 10 10 20

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Model early / late
   * - ``clk``
     - SS
     - 6754
     - 233.9
     - 250.0
     - 274.0
     - 124.9 / 253.3
   * - ``ctl_clk``
     - SS
     - 51
     - 92.7
     - 100.9
     - 105.3
     - 78.3 / 99.2
   * - ``clk``
     - FF
     - 6754
     - 139.5
     - 148.6
     - 164.2
     - 81.6 / 157.1
   * - ``ctl_clk``
     - FF
     - 51
     - 52.0
     - 57.7
     - 60.6
     - 44.7 / 57.6

.. end of generated table

The same table of the four-carrier derivative follows.

.. generated table: clocks_4c
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The insertion delay of each clock is given in the table below, in ps. It is
measured from the clock pin to the clock pin of every edge-triggered
register, midway between the early and the late arrival, on the sign-off
parasitics with the pin driven by ``BUFx4_ASAP7_75t_L``. SRAMs, clock gates
and the lockup latch are left out. The last column gives the models' early
and late clock tree paths for a clock edge of no slew at the pin, without
the driver.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 10 10 20

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Model early / late
   * - ``clk``
     - SS
     - 8982
     - 242.6
     - 260.3
     - 283.1
     - 145.9 / 264.1
   * - ``ctl_clk``
     - SS
     - 51
     - 157.6
     - 165.3
     - 175.0
     - 130.3 / 154.3
   * - ``clk``
     - FF
     - 8982
     - 141.8
     - 155.1
     - 173.9
     - 90.5 / 168.1
   * - ``ctl_clk``
     - FF
     - 51
     - 93.2
     - 97.3
     - 108.5
     - 81.9 / 100.9

.. end of generated table

The same figures were read by sign-off and by the hand-off SDC in OpenSTA to
within 0.2 ps, as the run record *Hand-off views and their read-back*
gives. A top that balances its registers against the block's should aim at
the mean.

6 Resets
========

Both resets are active low and asynchronous at their pins. Each passes a
two-flop synchronizer in its own domain and then acts synchronously, so the
top may release a reset at any time relative to the clocks. After each
rising edge of its clock, a domain is in reset if its reset pin was sampled
low at the edge before. It therefore enters reset at the edge after the
first low sample and leaves it at the edge after the first high sample, so
one high sample between two low times ends the reset for one cycle. The
minimum lengths count cycles of both clocks, so both clocks must run
throughout either reset. Outside reset either clock may stop low and
restart, ``clk`` only while the register port is quiet. The block resumes
where it stopped. Section 8.3 derives the lengths.

The requirements of each reset are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 38 34

   * - Reset
     - Minimum low time
     - Effect at the ports
     - Required at the top
   * - ``rst_n``
     - 16 ``clk`` cycles (16 ns)
     - ``ch_ready`` and ``det_valid`` are low. Every subcarrier in the block
       is dropped, and CTRL and the counters are cleared. A register access
       acknowledged before the reset completes with the data read before
       it. One not yet performed waits until the reset ends.
     - The estimator and the detector discard any partial subcarrier and
       restart their beat counts during the reset. After it, the first beat
       on each stream is beat 0 of a subcarrier. DISPATCH_EN is written to 1
       again.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles (16 ns)
     - ``reg_ack`` is low. An access in flight may or may not take effect
       and is not acknowledged. A ``reg_req`` still high when the reset ends
       is a new access. The compute domain and both streams are not
       affected.
     - The register master treats an access in flight as lost and may
       repeat it.

The ports carry no start-of-subcarrier mark, so both sides of each stream
count beats from reset, and a neighbour that keeps its count through
``rst_n`` splits every later subcarrier wrongly. DISPATCH_EN is 0 after
``rst_n``, so no subcarrier is processed until it is set. Input is still
accepted in the meantime until the input buffer holds 256 subcarriers, and
``ch_ready`` then stays low.

The two resets may be applied alone or together. Applied together, each
domain acts as for its own reset, and once both have ended the next access
is performed normally. At power-up both resets are applied for at least
their minimum lengths, with both clocks running. The register port protocol
and the outcome of every access that meets a reset are given in the
interface, sections 4 and 7. In timing, each reset pin is bounded by one
``clk`` period to its synchronizer and has no hold check.

7 Port timing
=============

Port budgets count from the clock arrival at the block's registers. For an
input, the budget is the time that the top may use from that clock edge to
the block's pin. For an output, it is the time that the top may use from the
block's pin to its own capturing register, setup included. The block uses
the rest of the period. The reasons for the budgets are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 10 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
     - Reason
   * - ``ch_``
     - ``clk``
     - 400 ps
     - 400 ps
     - 5 fF
     - the estimator abuts the west edge
   * - ``det_``
     - ``clk``
     - 450 ps
     - 450 ps
     - 10 fF
     - the detector sits across a routing channel
   * - ``reg_``
     - ``ctl_clk``
     - 2.0 ns
     - 2.0 ns
     - 5 fF
     - control clock
   * - ``scan_``, functional mode
     - ``clk``, ``scan_in[0]`` on ``ctl_clk``
     - 30% of the period
     - 30% of the period
     - 5 fF
     - tester strobe
   * - Every port, shift mode
     - ``clk`` or ``ctl_clk``
     - 3.0 ns
     - 3.0 ns
     - as above
     - tester strobe, 30% of the period

In each SDC each budget counts from the arrival at one reference register of
its clock, the register nearest that corner's mean arrival. The generated table
below gives the budgets as the SDC holds them.

.. generated table: budgets
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The budgets of the functional SDC are listed in the table below, in ps from
the clock arrival at the reference register of each clock, which is the
register nearest the mean arrival at SS:

* ``clk``: ``gen_unit[2].u_unit.entry_re[3][2][11]$_DFFE_PP_/CLK``
* ``ctl_clk``: ``u_reg_port.reg_rdata[7]$_DFFE_PP_/CLK``

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12

   * - Ports
     - Clock
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``ch_``
     - ``clk``
     - 400
     - 0
     - 400
     - 0
   * - ``det_``
     - ``clk``
     - 450
     - 0
     - 450
     - 0
   * - scan_in, scan_en
     - ``clk``
     - 300
     - 0
     - -
     - -
   * - ``scan_out``
     - ``clk``
     - -
     - -
     - 300
     - 0
   * - ``reg_``
     - ``ctl_clk``
     - 2000
     - 0
     - 2000
     - 0
   * - ``scan_in[0]``
     - ``ctl_clk``
     - 1200
     - 0
     - -
     - -

.. end of generated table

The same table of the 1.2 GHz grade follows.

.. generated table: budgets_1g2
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The budgets of the functional SDC are listed in the table below, in ps from
the clock arrival at the reference register of each clock, which is the
register nearest the mean arrival at SS:

* ``clk``: ``gen_unit[3].u_unit.entry_im[2][3][14]$_DFFE_PP_/CLK``
* ``ctl_clk``: ``u_reg_port.reg_rdata[10]$_DFFE_PP_/CLK``

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12

   * - Ports
     - Clock
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``ch_``
     - ``clk``
     - 400
     - 0
     - 400
     - 0
   * - ``det_``
     - ``clk``
     - 450
     - 0
     - 450
     - 0
   * - scan_in, scan_en
     - ``clk``
     - 250
     - 0
     - -
     - -
   * - ``scan_out``
     - ``clk``
     - -
     - -
     - 250
     - 0
   * - ``reg_``
     - ``ctl_clk``
     - 2000
     - 0
     - 2000
     - 0
   * - ``scan_in[0]``
     - ``ctl_clk``
     - 1200
     - 0
     - -
     - -

.. end of generated table

The same table of the four-carrier derivative follows.

.. generated table: budgets_4c
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The budgets of the functional SDC are listed in the table below, in ps from
the clock arrival at the reference register of each clock, which is the
register nearest the mean arrival at SS:

* ``clk``: ``gen_unit[2].u_unit.direction_slot[13][10]$_DFFE_PP_/CLK``
* ``ctl_clk``: ``u_reg_port.reg_rdata[18]$_DFFE_PP_/CLK``

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12

   * - Ports
     - Clock
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``ch_``
     - ``clk``
     - 400
     - 0
     - 400
     - 0
   * - ``det_``
     - ``clk``
     - 450
     - 0
     - 450
     - 0
   * - scan_in, scan_en
     - ``clk``
     - 300
     - 0
     - -
     - -
   * - ``scan_out``
     - ``clk``
     - -
     - -
     - 300
     - 0
   * - ``reg_``
     - ``ctl_clk``
     - 2000
     - 0
     - 2000
     - 0
   * - ``scan_in[0]``
     - ``ctl_clk``
     - 1200
     - 0
     - -
     - -

.. end of generated table

The budgets assume the following of the neighbours. Every input is driven
by ``BUFx4_ASAP7_75t_L`` or a stronger cell, and no output sees more than
the load of the table. An input must not change before the clock edge at
the reference register, because hold at the ports is checked with a minimum
delay of zero outside the block, and the hold of a top register behind an
output must be met by the top's own path. At SS an input of ``ch_`` must
therefore be valid at the pin within the mean ``clk`` insertion at SS of
its configuration's clock table (section 5) plus 400 ps after the clock
edge at the block's clock pin, and must stay valid until at least that
insertion after it. ``ch_ready`` and ``det_valid`` come from
registers and do not depend on ``ch_valid`` or ``det_ready``, so neither
handshake closes a combinational loop through the block.

8 Scan
======

Every flip-flop is a scan flip-flop, and every reset acts synchronously. The
block has 12 chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each
within 10% of the mean length. They shift at 100 MHz, with both clocks at
the same period and edge. The kit's scan flip-flop has only an inverted
output, so a chain of an odd length gives ``scan_in`` inverted at
``scan_out``, as the table gives, and the pattern tools must take each
flip-flop's polarity from the chain order.

The ``ctl_clk`` flip-flops sit at the head of chain 0, with the lockup latch
``scan_lockup_latch`` (``DLLx1_ASAP7_75t_R``) between them and the ``clk``
flip-flops that follow. The ``scan_in[0]`` port is therefore timed on
``ctl_clk``, and every other scan port on ``clk``.

.. generated table: scan
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The chains are listed in the table below, traced in the hand-off netlist from
``scan_in[i]`` to ``scan_out[i]``. The mean length is 567.1 flip-flops, and
the longest departure from it is 0.2%. The clock column names the
clock of the first flip-flop, on which the chain's ``scan_in`` is timed.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 16 16 20

   * - Chain
     - Clock at scan_in
     - Flip-flops
     - ctl_clk flip-flops
     - Lockup latch
     - scan_out against scan_in
   * - 0
     - ``ctl_clk``
     - 568
     - 51
     - after flop 51
     - true
   * - 1
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 2
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 3
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 4
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 5
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 6
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 7
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 8
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 9
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 10
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 11
     - ``clk``
     - 567
     - 0
     - -
     - inverted

.. end of generated table

The same table of the 1.2 GHz grade follows.

.. generated table: scan_1g2
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The chains are listed in the table below, traced in the hand-off netlist from
``scan_in[i]`` to ``scan_out[i]``. The mean length is 567.1 flip-flops, and
the longest departure from it is 0.2%. The clock column names the
clock of the first flip-flop, on which the chain's ``scan_in`` is timed.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 16 16 20

   * - Chain
     - Clock at scan_in
     - Flip-flops
     - ctl_clk flip-flops
     - Lockup latch
     - scan_out against scan_in
   * - 0
     - ``ctl_clk``
     - 568
     - 51
     - after flop 51
     - true
   * - 1
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 2
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 3
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 4
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 5
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 6
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 7
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 8
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 9
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 10
     - ``clk``
     - 567
     - 0
     - -
     - inverted
   * - 11
     - ``clk``
     - 567
     - 0
     - -
     - inverted

.. end of generated table

The same table of the four-carrier derivative follows.

.. generated table: scan_4c
.. Written by scripts/handoff_tables.py from make release of commit 64983a1.

The chains are listed in the table below, traced in the hand-off netlist from
``scan_in[i]`` to ``scan_out[i]``. The mean length is 752.8 flip-flops, and
the longest departure from it is 0.1%. The clock column names the
clock of the first flip-flop, on which the chain's ``scan_in`` is timed.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 16 16 20

   * - Chain
     - Clock at scan_in
     - Flip-flops
     - ctl_clk flip-flops
     - Lockup latch
     - scan_out against scan_in
   * - 0
     - ``ctl_clk``
     - 753
     - 51
     - after flop 51
     - inverted
   * - 1
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 2
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 3
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 4
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 5
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 6
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 7
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 8
     - ``clk``
     - 753
     - 0
     - -
     - inverted
   * - 9
     - ``clk``
     - 752
     - 0
     - -
     - true
   * - 10
     - ``clk``
     - 752
     - 0
     - -
     - true
   * - 11
     - ``clk``
     - 752
     - 0
     - -
     - true

.. end of generated table

``scan_en`` high selects shift in every scan flip-flop and the test enable of
every clock gate. It must be held low in functional mode, for which the
functional SDC sets it to 0 by case analysis. In shift mode it is timed on
``clk`` with the tester's budget of 3.0 ns and a minimum delay of zero, at
every scan flip-flop and at the test enable of every clock gate, for setup
at SS and hold at SS and FF, as the shift SDC holds it. ``scan_out`` is not
defined in functional mode.

9 Macros and estimates
======================

The nine SRAMs are the kit's abstract macros, listed in the table below.
Their timing views are typical only and carry a 10% derate, their layouts
are empty cells in the GDS, and the kit ships no usable behavioural model of
them.

========  ===============  ==============  =============================
Instance  Macro            Size (um)       Power used for the drop
========  ===============  ==============  =============================
IB0-IB2   fakeram_256x128  16.72 x 84.0    4 mW each, an estimate
RB0-RB3   fakeram7_64x256  33.25 x 46.8    3 mW each, an estimate
DB0, DB1  fakeram7_64x256  33.25 x 46.8    3 mW each, an estimate
========  ===============  ==============  =============================

The figures listed below rest on those models and are therefore estimates:

* setup and hold of every path to and from an SRAM at SS and at FF, and
  the same arcs in the block's timing models
* the hold of about 50 ps that the SRAM inputs need
* the SRAM powers of 4 mW and 3 mW, the SRAM share of the workload power,
  and the static drop computed from them

A gate-level simulation at the top must use the project's own SRAM models,
which the testbench uses as well (section 7).

10 Power
========

The power figures are given in the table below. The block figure comes from
the sign-off of the release run of release 1.3 (run 52 of the run table) at
TT, with the activity of the testbench's sustained run on the routed
netlist. The window figures come from the project's power check of the same
run, on the routed netlist with extracted parasitics and activity runs
started from a random two-state state (run record *Idle power by corner*),
with CG_DISABLE at 0 unless the row says otherwise.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Block at the sustained workload, TT             71.1 mW
SRAMs at the workload, stated powers            55.4 mW, an estimate
Standard cells at the workload, TT              15.92 mW
Standard cells at the workload, SS              12.99 mW
Idle standard-cell power, SS (binding)          0.728 mW of 12.989 mW, 5.60%
Idle standard-cell power, TT                    0.443 mW of 15.920 mW, 2.78%
Idle standard-cell power, FF                    0.580 mW of 20.977 mW, 2.76%
Leakage at SS, idle and workload windows        0.410 mW and 0.258 mW
Idle with CG_DISABLE at 1, SS                   1.824 mW, 14.04%
Idle with CG_DISABLE at 1, TT and FF            1.822 mW (11.44%), 2.402 mW
                                                (11.45%)
==============================================  ==============================

Release 1.0 gave 2.339 mW idle at SS, 16.33% of the workload, under the
same activity runs, release 1.1 0.753 mW (5.86%) and release 1.2 0.747 mW
(5.84%).

The modem's DRX budget limits the block's idle standard-cell power to 15%
of its power at the sustained workload. Idle means both clocks running, no
subcarrier pending and the register port quiet, so the limit applies
without any clock stop at the top. Each unit's clock is gated at the root
of its subtree and is enabled only while the unit holds a subcarrier.
Since release 1.1 every register group outside the units has a gate of its
own as well (specification, section 9): the input buffer, dispatch, each
sequencer lane, the result bus, the output banks and reader, the register
file and the control-side holding registers. Each enable is decoded in the
same cycle from ``ch_valid``, pending work, undelivered output, a register
request or either reset, so a wake costs no cycle and ``ch_ready`` does not
change in the wake cycle. The synchronizers and the reset synchronizers
stay on the free clocks. BUSY in STATUS shows whether a subcarrier is still
pending (interface, section 4.2).

The release's 65,699 standard cells hold 624 unused spare cells (48 groups,
specification section 10.1). Their threshold flavours at sign-off are RVT
80.4%, LVT 18.5% and SLVT 1.1%. The flip-flops are RVT and LVT, the clock
tree buffers and clock gates LVT. Synthesis maps to RVT and LVT only, the layout's timing repair
adds SLVT where the routed paths need it, and the leakage stage moves every
cell with 15 ps of setup slack at SS to the next higher threshold (run
record *Leakage recovery*).

10.1 Clock gate override
------------------------

CLOCK_CTRL (0x1C) bit 0, CG_DISABLE, holds the 11 compute-domain clock gates
of the register groups open while it is 1 (interface, section 4.2;
specification, section 9). It is 0 after ``rst_n`` and keeps its value
through ``ctl_rst_n`` alone. A write performed in ``clk`` cycle N opens the
register file's gate from the edge that ends cycle N and every other
covered gate from the edge that ends cycle N+1; a write of 0 in cycle M
closes them after the edge that ends cycle M. The register port gate and the
five unit gates are not covered, and ``scan_en`` opens every gate at either
value. Results, throughput and latency do not depend on the bit.

CG_DISABLE is a flip-flop of the register file, on that group's gated clock,
and is ORed into each covered gate's enable in the RTL from release 1.3 on.
Release 1.2 built the same function from spare cells by its metal ECO. Each
enable is timed as a setup check at its gate against the gate's own clock
arrival, as the other enables are, and the top needs no new constraint for
it. With the bit at 1 the block draws about 1.0 mW more in
idle at SS (table above), so the register is meant for debug and for
characterizing the gates, not for normal operation.

11 Static drop
==============

The static drop inside the block is held to 3% on each rail, with the
block fed where the chip's M8 straps cross its M7 supply pins (section 4).
Each configuration's drop on the worse rail is given in the configuration
table of section 1.1, with the macro powers of section 9. Those figures
rest on the estimated SRAM powers.
The drops of the block and of the chip's grid add, so the chip's limit must
be divided between the two levels.

12 Not checked
==============

The items below were not checked for the hand-off:

* The GDS was read back for its top cell and extent only. It was not
  compared layer by layer with the database, and no LVS of the abstract
  against the GDS was run.
* The port arcs of the models were compared with flat timing at one point
  of each table, with no slew at the port and the loads of section 7. Other
  slews and loads rest on the model writer's tables.
* The models hold no path inside the block, and the clock gates' enable
  timing and the crossing bounds are left out of them. Flat timing with the
  netlist and the SPEF covers those.
* No model exists at TT, and no view carries crosstalk, noise or
  electromigration figures.
* The FF model's rise hold arc at ``det_ready`` asks 3.42 ps more than
  flat timing, for a cause inside the model writer that was not traced.
  It costs the top margin and hides no miss.
* No chip grid was drawn over the abstract. The static drop of section 11
  takes the chip's M8 straps of each net every 21.6 um as ideal feeds where
  they cross the pins; the chip's straps, its V7 vias and its own grid are
  not in it.
* The SRAM figures of section 9 are estimates.
* The table of what the chip must change in section 1.1 gives the
  differences that the views and figures show. The SRAM power estimates
  stand beside it in the text, and the chip's own grid and budget are not
  known to it.
