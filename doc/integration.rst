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
specification unless the interface is named. Figures that are known only
after layout are given in the run records.

2 Hand-off views
================

``make handoff`` writes the views of the table below into
``build/handoff/``, from the routed database of the block. The run records
name that database and state whether it has signed off.

=================  =========================  ==============================
View               File                       Content
=================  =========================  ==============================
Layout             katabatic_qrd.gds          full layout of the block
Abstract           katabatic_qrd.lef          outline, signal and supply
                                              pins, obstructions
Gate netlist       katabatic_qrd.v            routed netlist with scan
                                              chains and clock tree
Timing model, SS   katabatic_qrd_ss.lib       SS corner, 0.63 V, 100 C
Timing model, FF   katabatic_qrd_ff.lib       FF corner, 0.77 V, 0 C
Parasitics         katabatic_qrd.spef         extracted parasitics of the
                                              routed block
Constraints        katabatic_qrd_func.sdc     functional mode, ``func``
Constraints        katabatic_qrd_shift.sdc    scan shift mode, ``shift``
Constraints        ports.tcl                  port groups, drivers and
                                              loads, read by both modes
=================  =========================  ==============================

The timing models are written from the constraints without the port
drivers, so that no arc carries the delay of a driving cell. Both SDC files
read the sign-off command's helper for budgets from the mean clock arrival
(``at_mean_arrival``), which the top's own constraints replace by its
arrival figures.

The kit has one set of extraction rules, so one SPEF serves both corners.
The gate netlist and the SPEF let the top be timed flat across the block
boundary. The netlist instantiates the macros ``fakeram_256x128`` (IB0 to
IB2) and ``fakeram7_64x256`` (RB0 to RB3, DB0 and DB1), whose LEF and
Liberty views come from the kit. Section 10 of these notes lists the figures
that rest on those views.

3 Outline and pins
==================

The outline is a rectangle about 1.3 times as tall as it is wide, fixed at
RTL freeze. Its size is given in the LEF and in the run records.

The block has 492 signal pins on three edges, as the table below gives. The
north edge carries no pins. Every port name starts with the prefix of its
interface, and the constraints match ports by these prefixes.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 38

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - ``ch_valid``, ``ch_ready``, ``ch_data``
     - 130
     - in the channel gap between IB0 and IB1, facing the estimator
   * - East
     - ``det_valid``, ``det_ready``, ``det_data``
     - 258
     - in the north-east region, beside the output FIFO and the ``det_``
       register
   * - South
     - ``clk``, ``rst_n``, ``ctl_clk``, ``ctl_rst_n``, ``reg_req``,
       ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 104
     - below the unit array, where the register port is placed

The pin layers, positions and bit order are given in the LEF. Signals inside
the block use M1 to M7, and M8 and M9 carry only its power grid.

4 Power grid
============

The block has one supply net, ``VDD``, and one ground net, ``VSS``, which
are the supply names of the kit's cells and SRAMs. Its grid has M1 and M2
rails, M5 and M6 straps over the cells and macros, and M7, M8 and M9
straps. The grid ties to the chip's M8 and M9 straps, and the supply pins
are on M9. The chip's straps must be aligned to those pins, whose positions,
widths and pitch are given in the LEF.

The static drop inside the block is held to 3% on each rail. The drop
analysis counts 4 mW for each 256x128 macro and 3 mW for each 64x256 macro,
and these macro powers are estimates from abstract SRAMs. The drops of the
block and of the chip's grid add, so the chip's limit must be divided between
the two levels. The block's own figure is given in the run records.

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
     - ``reg_`` port and the head of one scan chain

In functional mode the two clocks are asynchronous, and the top needs no
phase or frequency relation between them. They meet only at the register
port crossing, where the request and the acknowledge each pass a two-flop
synchronizer and the address and data are held while the other side samples
them (section 8.2). In shift mode both clocks run at 100 MHz and are timed
together, so the lockup latch path between them is checked. The top must
then deliver them as clocks of one source.

The block is timed with the uncertainties of the table, which must cover
the jitter of the clocks that the top delivers. The insertion delay from each
clock pin to the port registers is given in the run records and is part of
the timing models.

6 Resets
========

Both resets are active low and asynchronous at their pins. Each passes a
two-flop synchronizer in its own domain and then acts synchronously, so the
top may release a reset at any time relative to the clocks. A domain is in
reset from the second rising edge of its clock at which its reset pin is
sampled low to the second rising edge at which it is sampled high. The
minimum lengths count cycles of both clocks, so both clocks must run
throughout either reset. Section 8.3 derives the lengths.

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
interface, sections 4 and 7.

7 Port timing
=============

Port budgets count from the mean clock arrival at the block's port
registers. For an input, the budget is the time that the top may use from
that clock edge to the block's pin. For an output, it is the time that the
top may use from the block's pin to its own capturing register, setup
included. The block uses the rest of the period. The budgets are given in
the table below.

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
   * - Every port, shift mode
     - ``clk`` or ``ctl_clk``
     - 3.0 ns, 30% of the period
     - 3.0 ns, 30% of the period
     - as above
     - tester strobe

Every input is timed as driven by ``BUFx4_ASAP7_75t_L``, so the top's
drivers must be at least that strong, and its loads no larger than those of
the table. Hold at the ports is checked with a minimum delay of zero outside
the block. An input must therefore not change before the clock edge at the
block's mean arrival, and the hold of a top register behind an output must be
met by the top's own path. ``ch_ready`` and ``det_valid`` come from
registers and do not depend on ``ch_valid`` or ``det_ready``, so neither
handshake closes a combinational loop through the block.

8 Scan
======

Every flip-flop is a scan flip-flop, and every reset acts synchronously. The
block has 12 chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each
within 10% of the mean length, which is planned at about 680 flip-flops.
The chains are stitched by placement, so their lengths and order are given
by the flow in the run records.

Every chain inverts, because the kit's scan flip-flop has only an inverted
output, and the pattern tools must take each flip-flop's polarity from the
chain order. The ``ctl_clk`` flip-flops sit at the head of one chain, with a
lockup latch between them and the ``clk`` flip-flops that follow. The
``scan_in`` of that chain is timed on ``ctl_clk``, and every other scan port
on ``clk``. The run records name that chain.

``scan_en`` high selects shift in every scan flip-flop and the test enable of
every clock gate. It is timed on ``clk`` and must be held low in functional
mode, for which the constraints set it to 0 by case analysis. ``scan_out``
is not defined in functional mode.

9 Idle power
============

The modem's DRX budget limits the block's idle standard-cell power to 15% of
its power at the sustained workload. Idle means both clocks running, no
subcarrier pending and the register port quiet. The limit is set with the
clocks running, so it applies without any clock stop at the top. Each unit's
clock is gated at the root of its subtree and is enabled only while the unit
holds a subcarrier.

The block is idle once the estimator has stopped offering beats without
leaving a subcarrier partly sent, the detector has taken every output beat
and ``reg_req`` stays low. BUSY in STATUS shows whether a subcarrier is
still pending (interface, section 4.2). The ratio is measured from the
activity of the testbench runs ``+test=idle`` and ``+test=workload`` on the
routed netlist with extracted parasitics, and its figure is given in the run
records. SRAM power is not part of the ratio.

10 Estimates
============

The nine SRAMs are the kit's abstract macros, and their timing views are
typical only. The figures listed below rest on those models and are
therefore estimates:

* setup and hold of every path to and from an SRAM at SS and at FF, which
  use the typical views with a 10% derate, and the same arcs in the block's
  timing models
* the hold of about 50 ps that the SRAM inputs need
* the SRAM powers of 4 mW and 3 mW and the static drop computed from them

The kit has no layout for these macros, so their cells in the GDS are empty.
The kit also ships no usable behavioural model of them, so a gate-level
simulation at the top uses the project's own SRAM models, which the
testbench uses as well (section 7).
