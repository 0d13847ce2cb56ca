.. ============================================================================
.. clock_hold.rst  Late sequencer lanes and hold buffers at the SRAMs
.. ============================================================================

===================================
Sequencer lane clocks and SRAM hold
===================================

1 Findings
==========

The release 1.3 layout (run 52) clocks two sequencer lanes late, and its
hold repair inserts 2,929 buffers (241.4 um2), against 1,453 in release 1.2.
Both were read on the ECO stage's database with the sign-off parasitics of
run 52 at SS, as the midpoint of the early and late arrival at each clock
pin, against the mean over the 6,754 register clock pins of clk. The lanes
and SRAMs are given in the table below, in ps from that mean.

===========================  ==============  ==============
Sinks                        SS              FF
===========================  ==============  ==============
sequencer lane 3 (40 flops)  +58.3           +55.8
sequencer lane 4 (40 flops)  +55.2           +51.6
sequencer lanes 0 to 2       +1.1 to +22.1   -0.8 to +13.5
SRAMs IB1 and IB2            +34.2, +33.0    +46.8, +45.6
SRAMs DB0 and RB2            +11.0, +11.3    +25.1, +25.4
===========================  ==============  ==============

The launch clock of ``u_sequencer.g_unit[3].control[0]`` shows where lane 3
loses the time::

    74.3  150.7 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   117.7  268.4 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
    24.5  293.0 ^ u_sequencer.g_unit[3].u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
    32.2  325.2 ^ clkbuf_0__008741_/Y (BUFx12f_ASAP7_75t_L)
     3.9  329.1 ^ u_sequencer.g_unit[3].control[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

2 Cause
=======

The register group gates are fixed at the centre of their loads after
global placement. The gates of lanes 3 and 4 lie with units 3 and 4 at the
north edge, near (96, 159) and (134, 158) um, and the tree builder reaches
them from ``clknet_leaf_0_clk``, whose driver stands at (72.6, 66.6) um,
through leaf buffers placed beside each gate. The tree stage then hangs
each SRAM clock pin, through a buffer beside the pin, on the net that feeds
the leaf buffer nearest the pin. Measured from the leaf, the north SRAMs
found the lanes' own leaf buffers, so seven of the nine SRAMs were hung on
``clknet_leaf_0_clk``, four of them (IB1, IB2, DB0 and RB2) at its far end,
115 um north of its driver, on a net that the builder had balanced without
them. The tree
stage's log of run 52 reads::

    u_input_buffer.IB1.u_macro   fed from clknet_leaf_0_clk   beside leaf clkbuf_leaf_2_clk  120.4 um away
    u_output_banks.DB0.u_macro   fed from clknet_leaf_0_clk   beside leaf clkbuf_leaf_2_clk   26.0 um away
    u_output_banks.RB2.u_macro   fed from clknet_leaf_0_clk   beside leaf clkbuf_leaf_3_clk   20.8 um away

On the routed database the input slew at that far end is 236 to 274 ps at
SS, and the lane buffers take 112 to 118 ps. The builder reported a
latency of 241 to 267 ps, and the stage's summary after the SRAMs were hung
on reads 210 to 323 ps (that summary counts the SRAM pins too). The lanes
and the four north SRAMs share the delay.

The SRAM inputs need 50 ps of hold in the macro views, 10 ps of
uncertainty and the tree stage's 15 ps margin. Their write data come from
``u_input_buffer.capture_data`` and ``u_result_bus.write_data``, clocked
near the mean, through an inverter and 30 to 55 ps of wire. At the tree
stage, before repair, the write data of IB1 and IB2 (128 bits each) missed
hold by up to 52.9 and 48.0 ps at FF, and 252 of the 256 bits of DB0 and
of RB2 by up to 53.3 and 52.6 ps::

    103.4  191.2 ^ u_output_banks_DB0_u_macro_clock8093/Y (BUFx12f_ASAP7_75t_L)
     50.0  249.2   library hold time
     -4.5   slack (VIOLATED)       u_output_banks.DB0.u_macro/wd_in[5]
   121.6  209.4 ^ u_input_buffer_IB1_u_macro_clock8091/Y (BUFx12f_ASAP7_75t_L)
     50.0  283.8   library hold time
    -43.6   slack (VIOLATED)       u_input_buffer.IB1.u_macro/wd_in[5]

The late lanes also take hold buffers on the scan inputs of their own
flops, whose chain neighbours are clocked near the mean (lane 3 ``SI`` at
-64.8 ps before repair at FF).

3 Fix
=====

The tree stage now picks the feed net whose driver lies nearest the SRAM
pin, and puts a second clock buffer beside that driver to carry the branch
to the buffer at the pin. The shared net gains only a buffer input at its
source, and its far end keeps the arrival that the builder balanced. All
nine SRAMs are fed from ``clknet_leaf_0_clk`` through their own branch.
The gate places, spare groups, tree settings and margins are unchanged.

4 Results
=========

Both layouts come from the same synthesis and placed database, since the
change starts at the tree stage. Release 1.3 is run 52 at 8 threads, and
the fix (run 59) was laid out from its placed database through the tree,
route, leakage and ECO stages at 4 threads. Hold buffers are counted by name on the ECO
stage's database, each once, by the ends that it reaches through hold
buffers and logic, and are given in the table below.

==========================================  ===============  ===============
Ends protected                              Release 1.3      Fix
==========================================  ===============  ===============
output bank SRAMs, write data and enables   1,018            190
input buffer SRAMs, write data              749              426
channel input registers (``ch_data``)       450              481
sequencer lanes 3 and 4, scan inputs        205              60
other scan inputs                           447              454
other                                       60               89
all                                         2,929 (241.4     1,700 (135.6
                                            um2)             um2)
==========================================  ===============  ===============

The stage and sign-off figures are given in the table below. Slack is the
worst of the functional mode, setup at SS and hold at FF, in ps. Arrivals
are from the sign-off parasitics of each layout at SS.

=========================================  ===========  ===========
Figure                                     Release 1.3  Fix
=========================================  ===========  ===========
Hold buffers inserted, tree stage          2,528        1,340
Hold buffers inserted, route stage         315          251
Hold buffers inserted, ECO stage           86           130
Setup, tree stage                          +19.5        +17.8
Hold, tree stage                           +15.0        +15.0
Setup on global routes                     -79.2        -38.3
Setup, route stage                         +8.0         +9.2
Hold, route stage                          +12.5        +12.6
Setup, ECO stage                           +8.1         +10.2
Hold, ECO stage                            +11.2        +12.1
Setup, sign-off SS                         +20.2        +20.4
Hold, sign-off FF, both modes              +10.1        +11.6
Lane 3 / lane 4 from the mean, SS          +58.3/+55.2  +11.5/+16.0
IB1 / IB2 from the mean, SS                +34.2/+33.0  +4.5/+14.4
DB0 / RB2 from the mean, SS                +11.0/+11.3  -13.3/-11.0
=========================================  ===========  ===========

The sign-off run of the fix was ``--only slack,electrical``, and both
passed (13 and 36 items). The lane 3 clock path now reads::

    75.1  155.0 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    64.6  219.6 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     4.0  279.3 ^ u_sequencer.g_unit[3].control[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

5 Open and not checked
======================

* IB1 and IB2 still take 426 buffers. Their branches run about 190 um from
  the driver, and they arrive 30 to 40 ps after IB0. A branch that starts
  earlier in the tree for these two was not tried.
* The channel input registers take 481 buffers. They hold ``ch_data``
  with an input delay of 0 ps at the mean arrival, and the registers are
  clocked about 30 ps after it at FF. This does not depend on the SRAM
  branches and was not traced further.
* The release 1.2 arrangement (gate groups after the tree) was not laid out
  again, so its 1,453 buffers are taken from its record and not split by
  end.
* The whole sign-off, the idle power check, the loop path report at
  sign-off, the spare check and the 1.2 GHz grade were not run on the new
  layout. The leakage stage's swaps, and so the SLVT share and the idle
  leakage, were not compared.
* The comment of the SRAM feed was shortened after the run. The stage's
  commands are the ones that were run.
* The fix went into the shared flow (commit 8c1c29f), so both grades were
  laid out with it for release 1.4, and their whole sign-off runs
  (*Speed grades*, runs 64 and 67) give the figures of the final layouts.
