.. ============================================================================
.. design_review.rst  Katabatic-QRD plan review findings and fixes
.. ============================================================================

=============================
Katabatic-QRD design review
=============================

1 Plan review
=============

Before any design work the plan was read against the requirements three
times. The first reading looked for faults in ordinary operation, the second
at limits, errors and mode changes, and the third against the budgets, which
were recomputed from the plan's own figures. Each reading worked concrete
cases through the plan step by step, and a fault was kept only where a
failing case could show it. The plan was then corrected, and the
specification (*Katabatic-QRD multi-permutation QR block*) and the interface
(*Katabatic-QRD interface*) carry every fix. Section numbers in the tables
below are those of the specification unless the interface is named.

High marks a fault that would have missed a target or corrupted data at the
ports. Medium marks one that would have cost area, timing margin, a valid
measurement or a defined outcome at a port.

The findings of the plan review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With 18 cycles an operation, one unit needed about 567 cycles for a
       subcarrier, so five units delivered one every 113 cycles against the
       limit of 107. The sizing rule took the unit count nearest 50,000
       cells, and it would pick five whenever six units synthesized above
       about 55,000 cells, which the register count made likely.
     - High
     - Gain correction and rounding moved into the write-back cycle, so an
       operation takes 16 cycles and a unit about 507. Five units then
       deliver a subcarrier every 101 cycles and six every 85. NUM_UNITS is
       the count nearest 50,000 cells among those whose simulated interval
       meets 107 cycles (sections 2, 6.2 and 6.3).
     - The value of cycles_per_subcarrier at the chosen NUM_UNITS in
       ``+test=workload``. The run record of the first synthesis gives the
       cell count of each candidate.
   * - 2
     - Units start a few cycles apart and finish together, so the intervals
       between finished subcarriers run 6, 6, 6, 6, 6 and then 540 cycles. A
       testbench could report the last interval, the largest or the mean of
       about 85, and so pass or fail the throughput limit at will.
     - Medium
     - cycles_per_subcarrier is defined as (t(n-1) - t(N-1)) / (n - N) over
       the cycles of the last output beats, with n = 400 and N = NUM_UNITS
       (section 2).
     - ``+test=workload``, which computes the figure by that formula.
   * - 3
     - The sign-off check accepts up to 1.5 times its cell limit, and the
       limit is 100,000 cells, so a design of 150,000 logic cells would
       pass.
     - Medium
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by about half. The planned
       size stays about 50,000 cells, and the measured count is reported
       against it.
     - The run record of the first synthesis and the README's table of
       targets against measured results.
   * - 4
     - The compute side loads read data V and raises its acknowledge at
       0 ns. rst_n falls at 1.2 ns and clears the holding register at 4 ns,
       so the control side captures 0 at 8.5 ns and acknowledges it while
       the compute domain is still in reset. With rst_n near 5.6 ns the 32
       unsynchronized data bits change on the capturing edge.
     - High
     - The holding registers of the crossing have no reset. The control
       side sees the compute reset state through a synchronizer and starts
       no access while it lasts. An access acknowledged before the reset
       completes with the data read before it, and one not yet performed
       waits until the reset ends. The minimum length of rst_n is derived
       from the round trip (sections 8.2 and 8.3).
     - ``+test=reset_during_access``, which asserts rst_n in each ctl_clk cycle
       of a read and of a write transfer. ``+test=reset_traffic`` and
       ``+test=control_reset_request`` start an access in the first cycle after each
       reset ends, and ``+test=reset_minimum`` applies both resets at their
       minimum lengths.
   * - 5
     - While rst_n acts, the sequencer keeps every unit clock gate closed, so
       the unit flip-flops see no clock edge. The synchronous reset would
       still put a gate before each of about 12,000 scan flip-flops, which
       have no reset pin, and none of them would serve. One of these gates
       lies in the micro-rotation loop.
     - Medium
     - Only control state is reset. All unit control is held in the
       sequencer, which runs on the ungated clock, and the unit data
       registers have no reset (sections 6.2 and 8.3).
     - The four-state simulation after reset, in which no control output may
       be unknown. ``+test=reset_traffic``, with rst_n in mid-traffic. The
       cell count of the first synthesis.
   * - 6
     - scan_out was given to ctl_clk although every chain ends in clk
       flip-flops, and the chain that starts with the ctl_clk flip-flops had
       its scan_in on clk. Functional mode then held 13 unbounded paths
       between asynchronous clocks.
     - Medium
     - The scan_in of that chain is timed on ctl_clk and every other scan
       port on clk. In shift mode both clocks are timed together, so the
       lockup latch path is checked (sections 8.4 and 9).
     - The constraint and SDC checks of the early sign-off run in each mode,
       and the scan shift simulation through every chain.
   * - 7
     - In an outline of 160 x 208 um the unit array had only 9,126 um2 of
       free area for about 7,650 um2 of unit cells, 84% before any growth,
       while 8,500 um2 lay in the input and bank channels with little logic
       to use it. The two slots beside DB0 and DB1 offered 616 um2 each,
       against about 1,190 um2 of cells for one unit.
     - High
     - IB2 is placed beside IB1, and the two share one pin channel. The
       banks form three facing pairs around a single 12 um channel at the
       east edge. The north-east region holds the output FIFO, the det\_
       register and units. Units are placed by area, each kept together by
       a region guide. Section 10 gives the regions.
     - The density map and the local utilization of each unit in the first
       placement run, the global route overflow, and the floorplan check in
       CI.
   * - 8
     - Eight macros sit on the die edge, so 1,173 um2 of halo was counted
       outside the die, and 8,500 um2 of cells filled 48.2% of the area
       instead of 53%. The outer banks also ended at x = 160.25 um in a die
       160 um wide.
     - Medium
     - A halo counts only where it lies inside the die, and the macros are
       placed from the die edges inward (section 10).
     - The project's utilization script on the placed design and the macro
       check of the sign-off run.
   * - 9
     - The registers that the plan named added up to at least 12,100
       flip-flops, against the 8,400 that 12 chains of 700 had assumed.
     - Medium
     - A unit presents its R word straight from its working registers while
       it waits for the bus grant, one 240-bit direction register serves D0
       and then D1, and the gain stage has no pipeline registers. The
       estimate is now about 8,100 flip-flops in chains of about 680
       (sections 6.1, 6.2, 6.3 and 9).
     - The flip-flop count of the first synthesis and the chain balance
       check after stitching.
   * - 10
     - About 2,000 SRAM inputs need about 50 ps of hold at FF against a
       clock-to-output of 35 ps. On a balanced tree that costs two or more
       hold buffers for each input.
     - Medium
     - The SRAM clock pins may be clocked slightly early, because their
       write paths have several hundred picoseconds to spare (section 7).
     - Hold at FF in the sign-off run, and the hold buffer count in its run
       record.

The review found no fault in the following: the 31-operation schedule for
each column move, the fit of every operation into one vectoring and six
rotation datapaths, the Q3.14 range with its largest value of 4.66, the word
widths, the pin count on each edge, dispatch reads against input writes, bank
writes against output reads, and the 64-slot output credit. It also found
sound the timing of the unit clock gate enables, estimated by hand at about
600 ps to spare, and the micro-rotation loop, estimated at about 700 ps at SS
with OCV and uncertainty and without SLVT cells. The SRAM paths, the port
budgets, routing over the macros on M6 and the static drop with the supply
pins on M9 were sound as well, and the idle ratio was estimated near 7% at
TT. The measured figures are given in the run records.

2 Second reading
================

A second reading of the plan followed the register port crossing and both
streams through each reset cycle by cycle, and checked that every bit of the
output words was defined. Its findings are listed in the table below, in the
same form as those of section 1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - A compute reset could clear the compute-side acknowledge before the
       control side had sampled it. The access was then performed a second
       time after the reset, so a read returned 0 instead of the value held
       before the reset, and a DISPATCH_EN write was applied again after the
       reset had cleared it. Which outcome occurred depended on the phase
       between the two clocks.
     - High
     - The compute-side acknowledge level has no reset. It falls only when
       the synchronized request is low, and the logic that drives it keeps
       running during a compute reset (section 8.2).
     - ``+test=reset_during_access``, which asserts rst_n in each ctl_clk cycle
       of a read and of a write transfer.
   * - 12
     - The plan left open the row pairs of the Givens operations of R0, the
       bit position of each R value within its beat, and the content of the
       unused word of D1. A detector could therefore replay direction words
       on the wrong rows.
     - High
     - The operation table lists all 31 operations with their rows and the
       position of each direction word. The R word layout places every
       value, and word 15 of D1 is zero (sections 5.2 and 5.3).
     - ``+test=directed``, whose cases are compared bit for bit with the
       reference model.
   * - 13
     - After a compute reset in the middle of a subcarrier, the beat count
       of the block could stay out of step with that of the estimator or the
       detector, so later subcarriers would be assembled from the wrong
       beats.
     - High
     - Both streams restart at beat 0 after rst_n, and the estimator and the
       detector must discard any partial subcarrier during that reset
       (interface, section 5).
     - ``+test=reset_traffic``, with rst_n in mid-traffic.
   * - 14
     - A reg_req held high through ctl_rst_n either left the port hung or
       was acknowledged in a way that the plan did not allow.
     - Medium
     - A reg_req that is still high when ctl_rst_n ends is a new access,
       performed and acknowledged normally. The attempt before the reset
       may already have taken effect (interface, section 7).
     - ``+test=control_reset_request``, which pulses ctl_rst_n while reg_req is held
       high.

3 Floorplan change at first placement
=====================================

The first placement changed the floorplan of the plan in one point, which is
given in the table below with the case that called for it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - With the unit region guides reaching the inner banks, placement
       packed the result bus and bank logic into the 12 um bank channel,
       and the trial global route after placement ran at up to 306% of
       capacity there, with 6,656 gcell edges short.
     - Medium
     - A strip of about 10 um of the unit array beside the inner banks is
       kept free of unit guides, for the result bus and bank logic. The
       guides are sized to fill the rest. The 12 um bank channel of the
       plan stays (section 10).
     - The trial global route of the placement run, with 849 overflow and
       free tracks on every edge, and the floorplan check in CI.

This change came from the placement runs and was checked by them and by
the later sign-off run. Section 4 gives its separate reading.

4 Bank-side strip
=================

The strip of finding 15 changed the floorplan after the plan review, so it
was read on its own against the requirements, the specification, the run
table and run records, the layout settings and the floorplan, guide,
placement, clock tree and route scripts, and the databases, reports and
sign-off data of runs 5 to 9 of the run table (commit e17342c). Four cases
were worked through it: the area of the guides and the strip, congestion in
the strip and the bank channel, the result bus from the units to the banks,
and the unit clock gates. Timing figures are at SS and FF with the derates and
uncertainties of the functional constraints, on the ECO database with the
sign-off parasitics of run 9. The result bus figures of run 7, on its own
database and parasitics, agree with them within 1.5 ps.

Some figures come from trial layouts made for this reading from the
scan-swapped database of the same runs, with copies of the guide, placement,
clock tree and route scripts and one setting changed in each. A copy with no
setting changed gave the placement of those runs again to the last digit.
The trials are not in the run table, no sign-off was run on them, and their
databases are not kept. Each is named below by the setting that it changed.

No fault was found in the area. The strip leaves the utilization of the
specification as it was, 52.83% of the area left by the SRAMs and their
halos (8,180.6 um2 over 15,483.7 um2 in the floorplan check), because it
takes rows from the units and not from the die. It holds 1,498.5 um2 of
rows, and with the bank channel (1,202.7 um2), the gap between IB0 and IB1
(551.2 um2) and the control rows (137.1 um2) it leaves 3,389.5 um2 outside
the guides. The five guides share the other 11,835.5 um2 and hold the
7,001.9 um2 of unit cells at 59.1% at the guide stage, under the placement
density of 0.62 and the guide limit of 0.70. Repair, the clock tree and the
hold buffers then add 7.8% to the units. In the ECO database of run 9 the
guides hold 62.8% to 66.0% of their rows, unit 4 the most, whose guide also
took in 18.7 um2 of detector port buffers at legalization. The strip is
filled to 43.4%, the bank channel to 40.0% and the gap to 35.2%. No unit
cell lies outside its guide. Every guide thus ends above the placement
density and within the guide limit, which is checked only at the guide
stage. The rows left by the blockages cover 15,224.9 um2, mainly because the
2 um channel between IB1 and IB2 carries no row, so the cells fill about
53.7% of the rows. That follows from the specification's definition of
utilization and not from the strip.

No fault was found on the result bus. The worst path from a unit into the
bank-write register has +37.1 ps at SS, from unit 2 to one of the 11 bits
of that register that placement put in the bank channel, 106 um away. The
other units reach it with +75.5 to +170.5 ps, the grant registers with
+125.7 ps. The bank-write register and the bank logic reach the SRAM inputs
with at least +102.6 ps at SS. Hold at FF is at least +27.4 ps into the
bank-write register and +18.3 ps at the SRAM inputs. Every path that starts
or ends at one of the 544 registers in the strip meets setup at SS by at
least +49.8 ps and hold at FF by at least +12.1 ps.

No fault was found at the unit clock gates. Each gate lies in its own
guide, 2.2 to 8.0 um from the centre of its 1,068 clock sinks. The gate of
unit 2 lies 3.3 um west of the strip, and the root buffer of the clock sits
in the strip at (74.2, 111.4) um. At SS the gates see the clock at 85.5 to
91.4 ps, which is the earliest arrival in the block, since no register or
SRAM clock pin sees it before 184.3 ps. The registers behind the gates see
it at 245.9 to 276.7 ps, so the insertion delay below a gate is 140 to
178 ps. The enables, launched by the sequencer on the ungated clock, meet
setup at the gate's own clock pin by 555.8 to 606.9 ps at SS and hold by
132.5 to 162.1 ps at FF.

The strip did empty the bank channel, which holds 33 of the 801 tracks over
the adjusted capacity in the trial global route after the placement of runs
5 to 9. The faults that the reading found are listed in the table below, in
the same form as those of section 1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - No check holds the strip. In a trial with ``bank_side_reserve`` at
       0 the guides reach the inner bank halos again, and the trial global
       route after placement is 20,015 tracks over the adjusted capacity,
       10,498 of them in the bank channel, with 267 gcell edges short of
       free tracks, which the router judges unlikely to close. The
       placement stage still ends without error at +44.1 ps, and the
       floorplan check of CI passes all 20 of its checks on that layout,
       although finding 15 names it as covering the strip.
     - Medium
     - The floorplan check reads the unit regions from the placed DEF and
       the strip and band of finding 17 from the settings, and fails where
       a region box enters either (item ``bank-side reserve``). It failed
       on the trial layout placed with the reserve at 0, where all five
       guides enter the strip, and on the layout of run 12, placed without
       the band, where the guides of units 3 and 4 enter it.
     - The floorplan check of CI.
   * - 17
     - The strip moved the overflow from the bank channel to its own north
       end. In the trial global route after the placement of runs 5 to 9,
       505 of the 801 tracks over the adjusted capacity lie in the 20 x
       30 um around that end (x 60 to 80 um, y 130 to 160 um). Most nets
       there join cells of units 2, 3 and 4 to the bus multiplexer in the
       strip, which the result words of the north-east units reach only
       through that 10 um end. With a tenth of the capacity held back, in a
       route stage that then repaired on global routes, the router left 153
       violations there (*First route and sign-off*, section 3). A trial of
       the present route stage at a tenth closed, but its global route
       asked for 131% of the capacity near (73.0, 148.2) um.
     - Medium
     - ``bank_side_reserve`` at 8 um, and a new placement setting that
       keeps a band of 4 um above the halos of the top bank row free of
       unit guides, from the strip to the east edge. In the unit walk of
       the guide stage the north-east strip then starts at the top of the
       bank halos plus the band. In its trial the global route after
       placement was 430 tracks over, 114 of them at the north end. After
       the clock tree the first global route of the route stage had 737
       edges over by 747 tracks, against 1,180 by 1,557 in run 6, and
       detailed routing closed with no violation at a quarter and at a
       tenth of the capacity held back. Strips of 7 to 9 um with bands of
       3 to 5 um gave 430 to 729 tracks after placement, the band with a
       strip of 10 um 776, and strips of 8 and 10 um alone 731 and 801.
       The flow now has the 8 um strip and the 4 um band
       (``bank_top_reserve``). In run 14 of the run table setup on the
       global routes of the route stage is +8.9 ps against -81.5 ps in
       run 10, routed setup +26.6 ps against +1.9 ps, and detailed routing
       ends with no violation.
     - Run 14 of the run table and the release run.
   * - 18
     - The floorplan table of the specification puts the output FIFO and
       the output register in the north-east, and so does the fix of
       finding 7. With the guides sized to fill the rest, units 3 and 4
       take the whole north-east (x 64.9 to 155.4 um, y 150.8 to
       202.0 um), and all 512 registers of the output FIFO sit in the bank
       channel. In run 9 ``det_data[22]`` leaves its register at (118.8,
       29.8) um, about 160 um from its pin at (155.4, 152.4) um, with
       +35.3 ps at SS, the least of the 257 detector outputs.
     - Medium
     - The floorplan table and text of the specification (section 10) now
       place the output FIFO in the bank channel beside the bank read pins,
       and units 3 and 4 and the detector pins in the north-east. The flow
       stays as it is. A trial that held the output reader
       in a region of 312 um2 at the east edge of the north-east, with the
       units walked short of it, raised the trial global route after
       placement from 801 to 3,929 tracks over, because all 1,536 read data
       pins of the banks face the channel. Leaving that room free without a
       region moved only 51 of the 256 output registers.
     - Setup of the ``det_`` outputs in the timing check of the sign-off
       run, +35.3 ps at SS in run 9.

5 Spare cells and the metal ECO
===============================

Release 1.2 adds spare cells to the base layout and carries CLOCK_CTRL by a
metal-only ECO on it (specification, sections 9 and 10.1). The plan of both
was read against the requirements in the same way as in section 1, and the
runs of the work were read for faults that a test had not yet shown. The
findings are listed in the table below. Run numbers are those of the run
table in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - An ECO that starts from the route or leakage stage's database
       changes cells that the signed-off base has: the ECO stage of the
       base repairs hold in both modes and adds buffers after them, so the
       ECO's layout would not be the base that sign-off judged, and its
       power and timing would be read on another netlist.
     - High
     - The metal ECO reads ``build/pnr/eco.odb``, the database whose DEF
       and GDS the base's sign-off judged, and its configuration freezes
       that DEF (``[frozen] start``) with base layers, pins, pin order and
       outline kept, and goals of zero cells added, removed, resized and
       moved.
     - The frozen check and the goals of the ECO's whole sign-off, and
       its timing and power checks (runs 39 and 41).
   * - 20
     - Spare flip-flops are tied off and on no chain, so the project's
       chain and floorplan checks, which want every flip-flop on a chain
       and on ``scan_en``, fail on the base; a check that left out every
       flop named ``spare_`` would also pass a used spare that an ECO left
       off its chain.
     - Medium
     - The checks leave out only unused spare flops (every input on a tie
       net, every output open), report their count, and judge every other
       flop, used spares included.
     - The floorplan, chain and flop-list checks, seen to fail on a copy
       with one flop's SE or SI open and on one with a connected spare off
       the chains (runs/spare_cells.rst, section 4).
   * - 21
     - CG_DISABLE lives in the compute domain and is written through the
       register port. A new register on ``ctl_clk``, or a write strobe
       decoded from unsynchronized port signals, would be a new crossing.
     - Medium
     - The write uses the held address, write flag and write data bit 0,
       which the qualified crossing of CTRL already covers, and the
       compute side's ``perform``; no flop is added on ``ctl_clk``.
     - The crossings check of the ECO's whole sign-off (run 39).
   * - 22
     - The router rips up and moves neighbouring nets and clock trunks
       around a changed net, and wires marked FIXED stall it, so an
       ordinary incremental route of the ECO moves wires that the base
       signed off, the clock tree among them.
     - High
     - The touched nets are routed in a scratch session in which every
       other net is special wiring, and only their routes are spliced into
       the connected DEF. The stage compares every other net with the
       base's DEF and fails if a clock net changed. Hold is then read at FF
       in both modes.
     - The stage's comparison (0 untouched nets changed, one touched clock
       leaf), seen to fail on a copy with one clock net moved; hold at FF
       in the ECO's sign-off (runs 38 and 39).
   * - 23
     - The groups beside the clock gates were first placed at global
       placement, and then where the clock tree stage moves the gates to
       their loads. The tree builder moves the gates again, so in the
       routed layouts of runs 31 and 32 ten of the twelve gates lay 6 to
       47 um from their groups.
     - Medium
     - The gate groups are fixed after the tree is built, ahead of the
       repair behind it. The grid and register port groups stay at global
       placement, ahead of the first repair.
     - The spare check on the routed layout: every gate within 0.41 um of
       its group (run 34).
   * - 24
     - The tie net of a group took the tie cell's name. Yosys, which
       sign-off's power and IR checks use to read the final netlist, stops
       on a net and a cell of one name.
     - Medium
     - Tie nets are named ``spare_NN_low``.
     - The power and IR checks of run 34.
   * - 25
     - The first override distribution chained nine BUFx2 with branch
       wires on most stages. Sign-off read 0.39 ns of slew at two buffer
       inputs (limit 0.32), and with shorter stages lane 4's gate enable
       missed setup by 28 ps at SS: each RVT spare stage cost about 100 ps.
     - Medium
     - A spine of four buffers about 50 um apart carries the override
       north, and the flop's own loads and the east branch hang on a local
       buffer.
     - The electrical and slack checks (run 38) and the gate report of the
       ECO stage.
   * - 26
     - The gate groups fixed after the tree push the cells under them
       aside without the placement repair that came before. The base's
       worst setup slack at SS fell from +19.8 ps in release 1.1 to
       +11.9 ps, on paths of sequencer lane 4 beside its group.
     - Low
     - None beyond the leakage stage's 15 ps margin: sign-off reads at
       least +10 ps, which the release 1.1 targets ask for.
     - The slack check of the base's whole sign-off (run 34).

6 Release 1.3
=============

Release 1.3 takes CLOCK_CTRL into the sources, retires the release 1.2 ECO
build and recovers cell area to the utilization band (specification,
section 10). The work and its runs were read for faults in the same way as
in section 5. The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 27
     - The locked testbench expects CLOCK_CTRL, and the sources of
       release 1.2 hold it only as a patch. The lock check fails on
       tb/katabatic_qrd_tb.sv, and the bench's CLOCK_CTRL cases would fail
       on the RTL.
     - High
     - Both patches applied to rtl/ and tb/ as they were, in one commit
       (ae3d469).
     - The lock and bench checks of CI.
   * - 28
     - The release 1.2 ECO build patches a copy of the sources. On sources
       that already hold the change, the patch does not apply and every
       make target of the ECO stops.
     - High
     - The patches, the change list, the ECO's sign-off configuration and
       its record rows are gone. The CLOCK_CTRL cases, the override proof
       and its breaks, the scan shift with CG_DISABLE at 0 and 1 and the
       override idle power run on rtl/ and the layout netlist.
     - make ci (run 53) and make release (run 52).
   * - 29
     - On the folded sources the gating proof's induction fails: the
       proof compares the gated block with its always-open copy register
       by register, and CG_DISABLE was missing from the list, so the
       induction starts from states in which the copies differ.
     - Medium
     - CG_DISABLE is compared like the other registers of the register
       file.
     - make formal: 5 proofs pass, 9 breaks fail.
   * - 30
     - The scan-inserted netlist of release 1.2 fills 53.58% of the area
       that the SRAMs and halos leave, above the band of 52.82 to 53.00%.
     - Medium
     - Three changes recover 53.6 um2 (run record *Area recovery*): 52.89%.
       The floorplan check measures it on the scan stitching stage's
       netlist. It failed on the folded sources' layout (53.24%) once the
       pending row was gone, and on the first set in the band while the
       row stayed (stale row).
     - The floorplan check of CI; the area report beside it.
   * - 31
     - The routed area does not fall with the counted one: 8,939.5 um2
       against 8,931.4 um2 for the folded sources. The limit of one gate a
       working register saves 36.6 um2 of gates, and the tree builder and
       hold repair add 33 um2 back.
     - Low
     - None: no set of the changes tried lands in the band without the
       gate limit (run record *Area recovery*, section 3). The shortfall
       is listed in the README.
     - The area report of runs 49 and 51.
   * - 32
     - Synthesis draws the cells anew on any change: the same sources
       spread over 45 um2 across seeds, and a change of 15 flip-flops
       moved the total by 140 um2, about five times the band. Of three
       seeds of the kept sources, only seed 0 lies in the band.
     - Medium
     - Every set is judged by one synthesis at fixed settings, the spread
       is given in the record, and every later change is judged against
       the band again by the floorplan check.
     - The floorplan check of CI.
   * - 33
     - The gate groups placed after the tree cost 7.9 ps of setup
       (finding 26).
     - Low
     - Each of the 12 gates is fixed at the centre of its loads after
       global placement, with its group beside it, ahead of the first
       repair. Sign-off reads +20.2 ps with the groups and +18.5 ps without
       them on the same sources.
     - The slack check of sign-off, and the spare check's gate distance
       (0.57 um), from the placed layout on (run 50).
   * - 34
     - The release 1.2 change list named cells that synthesis and the
       layout had named, and the layout's names change with the thread
       count.
     - Medium
     - A change list reaches a net of a cell that the layout inserted only
       through a pin of a netlist cell (``@CELL/PIN``, such as the clock
       pin of a named flip-flop), and the stage stops on a line that names
       an inserted cell.
     - ``make metal_eco_tests``: the spare_flop list passes, three lists
       stop with their messages (run 46).
   * - 35
     - The Makefile's default of 4 layout threads differs from the 8 of the
       releases, so a plain ``make release`` of a release commit could
       route the metal ECO differently.
     - Low
     - The default is 8.
     - make release at the default (run 52).

7 Release 1.4
=============

Release 1.4 adds a 1.2 GHz grade of the block beside the 1.0 GHz grade, with
the same function, pins, outline and SRAMs (specification, section 8.5). The
work and its runs were read for faults in the same way as in section 5. The
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 36
     - The lock holds the 1.2 GHz grade's limits, and a clone without
       them fails the lock check. A grade with only its own limits and the
       1.0 GHz grade's SDC would be timed at 1.0 ns against a limit of
       0.833 ns.
     - High
     - The limits file is copied in as locked (commit 1863df2). The grade
       is a configuration of its own with its own design description, SDC,
       build folder and settings file.
     - The lock check; the bench at 0.833 ns (run 54) and the grade's
       sign-off (runs 65 and 67).
   * - 37
     - At 833 ps the worst paths of release 1.3's netlist are the gain
       correction and write-back (+14.4 ps), the sequencer lanes (+15.2 ps,
       launched 81 ps late) and the micro-rotation loop (+17.8 ps), at the
       tree stage with 17% SLVT, and the routed layout keeps +2.9 ps.
     - High
     - The grade is synthesized for its own clock, which builds the
       datapaths for 833 ps. The layout reaches +27.5 ps at the tree stage
       and sign-off +16.7 ps at SS with 1.3% SLVT after leakage recovery,
       and +18.0 ps with 1.6% on the final flow (run 67).
     - The path class report before and after
       (runs/path_classes_r13_833.rpt, runs/path_classes_1g2_833.rpt);
       the slack check of runs 58, 65 and 67.
   * - 38
     - Two sequencer lanes are clocked 55 to 58 ps after the mean at SS,
       and hold repair inserts 2,929 buffers, mostly at the SRAM inputs.
       Seven SRAMs hang on the far end of the leaf net that clocks those
       lanes' gates.
     - Medium
     - Each SRAM is fed from the net whose driver lies nearest, through a
       branch buffer beside that driver (commit 8c1c29f): lanes +11.5 and
       +16.0 ps, 1,700 hold buffers.
     - The clock arrivals and hold buffer counts before and after (run 59,
       run record *Sequencer lane clocks and SRAM hold*).
   * - 39
     - A faster grade invites SLVT on every path, over the specification's
       28% cap.
     - Medium
     - Synthesis keeps SLVT out, the layout's repair swaps only the cells of
       paths that need it, and leakage recovery swaps back where slack
       allows. The Vt share check runs alone on any database.
     - The Vt share check, seen to fail once with 30.0% SLVT
       (``make own_check_tests``, run 61).
   * - 40
     - A grade with a moved pin or another outline is no drop-in for the
       floorplan that holds the other. The pin placer orders the pins by
       the netlist, and the 1.2 GHz grade's netlist put 401 of the 494
       pins elsewhere.
     - High
     - ``make handoff`` compares both grades' LEF views: outline, pin
       names, directions, layers and shapes. The 1.2 GHz grade places its
       pins from a table of the 1.0 GHz grade's floorplan
       (flow/pin_places.tsv), which equals release 1.3's.
     - The LEF comparison, seen to fail once on a pin moved one track
       (run 61) and on the grade's own pin places (run 66), and passing in
       the release run (run 68).
   * - 41
     - The own simulations ran their benches at a fixed 1.0 ns, so the
       grade's power windows, scan and override runs would be taken at the
       wrong clock, and the idle ratio would not be the grade's.
     - Medium
     - Every own simulation of a grade passes the grade's period to its
       bench, and the power check reads the bench's clock from the activity
       of each window and fails more than 1% off the grade's constraints.
     - The power check, seen to fail once on a bench run at 1.0 ns against
       0.833 ns (run 61).
   * - 42
     - One pending file serves both grades, so a row of one grade could
       hide a miss of the other, or be judged stale by it. The utilization
       band binds only the 1.0 GHz grade.
     - Medium
     - Keys of the own checks carry the grade's name, and each grade's
       band, budgets and pending keys stand in its settings file.
     - The floorplan, spare and hand-off checks fed rows of the other grade
       and stale rows (run 61); the floorplan and power checks of both
       grades in one release run (run 68).
   * - 43
     - An RTL change made only for the faster grade would move the 1.0 GHz
       grade's synthesis, whose band is a window of 27.9 um2.
     - Medium
     - None needed: the grade closed without an RTL change, so it has no
       RTL file of its own. The 1.0 GHz grade's synthesized netlist is
       byte for byte release 1.3's.
     - The 1.0 GHz grade's floorplan check (52.89%) in CI and in the
       release run.
   * - 44
     - An older release's clone fails its lock check beside today's lock,
       which holds the new grade's limits.
     - Low
     - The README says which locked files to place beside each release's
       clone.
     - Release 1.3 rebuilt through ``make ci`` beside its own locked files
       (run 63), with the same netlist and placed design as run 52.
   * - 45
     - A grade with a listed sign-off miss cannot pass the release bars,
       and a release that stops there writes no views.
     - Medium
     - A grade runs under the release bars unless the pending file lists a
       sign-off item of it, and then goes on to its views and pictures.
     - A release of the 1.2 GHz grade with a listed record miss ended
       SIGNOFF OPEN, ran its own checks and went on to its views, whose
       read-back and comparison found findings 40, 48 and 49 (run 66).
   * - 46
     - A change of the shared flow moves the 1.0 GHz grade's layout, whose
       figures must hold.
     - High
     - The 1.0 GHz grade is laid out and signed off again with the shared
       flow, and its figures are recorded again.
     - Its recorded sign-off (run 64) and its sign-off in the release run
       (run 68).
   * - 47
     - The model's hold arc at ``reg_req`` asked 14.46 ps more than flat
       timing, and the 1.2 GHz grade's views would carry it too.
     - Low
     - Traced to the two inputs of a gate tied to one net, which the model
       sessions timed as switching together. The sessions time them one at
       a time, as sign-off does: 19.90 ps against 19.92 ps flat.
     - The hand-off read-back (run 60, run record *Hold arc of reg_req in
       the models*), and both grades' read-back in run 68.
   * - 48
     - The hand-off views of the 1.2 GHz grade were written from the
       1.0 GHz grade's functional SDC, so its SDC and models held a clock
       of 1000 ps. Its read-back failed on the SDC's setup slack, 182.45 ps
       against sign-off's 15.41 ps at SS.
     - High
     - The view sessions read the grade's own functional SDC (commit
       19a8909).
     - The hand-off read-back of both grades (runs 66 and 68).
   * - 49
     - The hand-off SDC counts the port budgets from a reference register
       near the mean clock arrival, which the view session ranked on its
       own. It picked other registers than sign-off's timer, whose late
       arrival differs by up to 1.5 ps, and the SDC read port paths
       1.47 ps (1.2 GHz, FF) and 0.69 ps (1.0 GHz, FF) off sign-off.
     - Medium
     - Each SDC takes the reference pin of every clock from the
       constraints as sign-off's timer held them at that corner and mode
       (commit d2a5606). Both grades' SDC then match sign-off's slack.
     - The hand-off read-back of both grades (run 66 after the fix, and
       run 68).

8 Four-carrier derivative, part one
===================================

The four-carrier derivative adds two Givens units in an outline of its own
(specification, section 11). Its configuration, sizing, floorplan and first
full pass were read for faults in the same way as in section 5. The
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 50
     - The lock holds the derivative's limits, and a checkout without them
       fails the lock check. Run with the 1.0 GHz grade's configuration,
       the derivative would be held to 107 cycles and a cell ceiling of
       100,000 instead of its own.
     - High
     - The limits file is copied in as locked (commit a0cfe24). The
       derivative is a configuration of its own with its own design
       description, settings file, build folder and sign-off rows.
     - The lock check of every configuration in CI and in the derivative's
       whole sign-off (run 73).
   * - 51
     - Six units deliver a subcarrier every 86.1 cycles, over the goal of
       80.
     - High
     - Seven units (74.4 cycles), the fewest that meet the goal.
     - The workload run of the derivative's bench and its goal check in CI
       and in sign-off (run 70, run 73).
   * - 52
     - The locked testbench cannot override parameters, so a seven-unit
       build of the shared top would run five units under the sign-off
       command.
     - High
     - The derivative's top is derived from the shared top with only the
       banner and the default unit count changed, and CI compares it with a
       fresh copy. A define in the shared top would have changed its text,
       and with it the grades' netlists.
     - ``make check_derived_top`` in CI; CONFIG reads 7 in the derivative's
       bench runs.
   * - 53
     - A change of a shared file or setting for the derivative can move a
       speed grade's synthesized netlist, whose band is a window of
       27.9 um2.
     - High
     - Every setting that the derivative overrides defaults to the grades'
       value, and the grades' file list stays as it was. Both netlists are
       compared with release 1.4's by hash.
     - ``make check_release_netlists`` in CI (NETLIST PASS for both
       grades); its own check test fails on a changed hash.
   * - 54
     - The scan shift bench finds chains of at most 700 flops in its
       window of 1,400 cycles, and the derivative's chains reach 753. The
       bench is among the locked files of the testbench, so its window
       cannot change.
     - High
     - The grades keep the locked bench. The derivative runs a copy with
       every check kept and a window of twice the longest chain of its
       chain table (1,506 cycles). The judging script also fails a chain
       longer than half the window, which it had passed when the bench
       only guessed a length.
     - The derivative's scan shift runs in CI and in sign-off; own check
       tests ``scan_window_short`` (fails one cycle short) and
       ``scan_window_table``.
   * - 55
     - With an outline of its own the derivative cannot take the 1.0 GHz
       grade's pin places, and the pin placer orders pins by the netlist,
       not by bit.
     - Medium
     - Each bus is placed in bit order along its side, in the 1.0 GHz
       grade's order of buses and on its layers. A check compares the
       derivative's pin abstract with the 1.0 GHz grade's for names,
       directions, use, layers and sides, and holds its buses to bit order.
     - ``make compare_pin_sides`` in CI; own check tests
       ``lef_side_moved`` (a pin moved to another edge fails) and
       ``lef_bus_order`` (the grade's own LEF fails bit order).
   * - 56
     - The result word selects of the units joined no guide and were
       placed beside the result bus, with every working register wired to
       them. With seven units global routing asked for 136% of what
       detailed routing can fill beside the top inner bank, the clock root
       nets there lost their spacing and setup on global routes read
       -214 ps.
     - High
     - In the derivative a unit's guide also takes the gates that only its
       own registers drive. Crowded gcell edges after placement fell from
       2,381 to 709, and detailed routing finished with no violation.
       Widening the bank-side strip and band instead overflowed.
     - Runs 71 and 72 (run record *Four-carrier derivative*, section 3).
   * - 57
     - The input read bus spans up to 334 um to the farthest unit, and the
       result bus up to 201 um; a bus that misses a cycle needs a register
       stage and a cycle of latency.
     - Medium
     - The bus report of the placed layout gives each unit's worst slack
       on both buses; every unit is reached with at least +84.9 ps at SS
       in the placement of the RTL freeze (+48.5 ps in the first), so
       neither bus gets a stage.
     - ``make bus_report`` in CI; runs/bus_report_4c.rpt.
   * - 58
     - The halos inside the die follow the outline, so the derivation of
       the width alternates between 168.750 and 168.804 um and has no
       single answer.
     - Low
     - The narrower outline is taken: its area holds the need and its
       utilization (52.95%) lies in the band. The floorplan stage prints
       both.
     - The floorplan stage's outline lines and the floorplan check.
   * - 59
     - The CLOCK_CTRL bench numbered the clock gates for five units and
       failed on the derivative's CONFIG of 7.
     - Low
     - The bench takes the unit count as a parameter from make and numbers
       the gates from it. The design was not changed.
     - The four CLOCK_CTRL cases on the derivative's RTL (run 75) and on the
       1.0 GHz grade's in CI.
   * - 60
     - The first full pass failed sign-off's electrical check on 92 scan
       enable pins of units 3 and 4, up to 448 ps at SS against 320 ps: a
       net buffered at placement with 10% of the limit in hand grew by half
       once routed round the crowded strip, and the routed stages' repair
       rounds that buffered it were undone on new router violations.
     - High
     - The derivative's design repair in the placed and clock tree stages
       keeps 40% in hand. A bound of 80 um on unbuffered wires instead
       crowded the placement (2,462 edges) and missed setup by 32 ps.
     - Runs 74 (the miss) and 79 and 80 (the layout with 40% in hand and its
       whole sign-off).
   * - 61
     - After the RTL freeze a netlist outside the derivative's band of
       30.4 um2 would no longer fit the frozen outline at 53%.
     - Medium
     - The floorplan stage and the floorplan check bind the band for the
       derivative from the freeze on, in CI and in sign-off runs.
     - The derivative's floorplan check in CI (run 82), 52.95%.

9 Four-carrier derivative, closure and release
==============================================

The derivative's closure, hand-off views and release were read for faults
in the same way. The findings are listed in the table below, and the runs
are those of the run table (run record *Four-carrier derivative, closure*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 62
     - The derivative's locked limits held no die area, so an outline other
       than the frozen one would have passed sign-off.
     - Medium
     - The lock's limits hold the frozen outline as a goal on
       ``die_area_um2``, 37,020 to 37,050 um2.
     - ``signoff lock`` (9 locked files) and the die area goal of every
       whole sign-off run from run 94 on.
   * - 63
     - The derivative's setup floor of +10 ps at SS was a target in the
       records only, so a layout under it passed sign-off.
     - Medium
     - The floor is a goal on ``setup_slack_func_SS_ns`` in the
       derivative's own sign-off configuration, so a miss fails the goals
       check and can only be listed under its key.
     - Run 90: run 80's layout fails the goal at +4.95 ps.
   * - 64
     - Detailed routing of the derivative started from -271.7 ps on global
       routes, under a bound widened to -300 ps. Result bus nets in the
       strip beside DB0 were 3 to 5.5 times longer on global routes than
       in the placement estimate, which the placed repair sized for.
     - High
     - The derivative repairs its placed design once more on the
       parasitics of a trial global route. Global routes read -74.3 ps,
       and the bound is the grades' -100 ps again.
     - Runs 86, 87 and 91; the route stage stops on a global route past
       the bound.
   * - 65
     - The strip beside the top inner bank, where the result words of seven
       units meet, asked for 132% of what detailed routing can fill and
       took the unit gates' clock nets round it (80 to 110 ps later on
       global routes than after the tree).
     - High
     - The derivative places with room for routes from trial global routes
       (density cap 0.80). No gcell is over what detailed routing can fill,
       and the unit gates are clocked at 115 to 148 ps on global routes.
       The crowded edges are spread: 3,605 over their adjusted capacity,
       all with free tracks.
     - Runs 85 and 86; the router's crowding warning.
   * - 66
     - The derivative kept 40% of every slew limit in hand for one scan
       enable net, at 307 cells, 193 crowded edges and 11 ps of setup.
     - Medium
     - Each unit guide's scan flops get their own scan enable buffer at
       their centre ahead of placement, and design repair builds each
       unit's tree. The margin is the grades' 10% again.
     - Sign-off's electrical check in runs 88, 89, 93 and 94.
   * - 67
     - The leakage and ECO stages read the port budgets before the routed
       wires were annotated, and took a reference register 13 ps earlier
       than sign-off's. The derivative's ECO stage then read +13.4 ps where
       sign-off failed setup by 1.9 ps on ``det_ready`` paths.
     - High
     - The derivative's leakage and ECO stages annotate the extracted
       wires before they read the constraints. The speed grades keep the
       old order, since the change would move their layouts; their release
       runs pass with it.
     - Runs 89 (the miss) and 93 (+11.0 ps).
   * - 68
     - The derivative took 1,035 hold buffers against the 1.0 GHz grade's
       1,700, and 1,711 once re-placed, without a known reason.
     - Low
     - Traced to the SRAM clock feed, which is chosen by distance: the
       counts follow where the SRAM clocks arrive against the registers
       that write them. No repair is missed, since hold is met at every
       corner in both modes. A feed chosen by arrival could save the
       grades write data buffers but would move their layouts, so it was
       not tried.
     - Run record *Four-carrier derivative, closure*, section 2.5.
   * - 69
     - A change of a shared file or setting could have moved the
       derivative's frozen netlist out of its band of 30.4 um2 unnoticed.
     - Medium
     - The derivative's netlist of its RTL freeze joins the hash check of
       the speed grades' release 1.4 netlists.
     - ``make check_release_netlists`` in CI; own check test
       ``netlist_hash_4c``.
   * - 70
     - The derivative's pins were compared with the 1.0 GHz grade's only on
       placed abstracts that CI builds, not on the LEF that is shipped.
     - Medium
     - ``make compare_handoff_pins`` compares the derivative's hand-off
       LEF with the 1.0 GHz grade's for names, directions, use, layers,
       sides and bus order, in the release; the grades' LEF equality stays
       between the grades.
     - Own check tests ``handoff_pins_side_moved`` and
       ``handoff_pins_copy``; the derivative's read-back in runs 84 and
       the release run.
   * - 71
     - A shared change for the derivative could move a speed grade's
       layout away from release 1.4's.
     - High
     - Every derivative setting is off by default, and each configuration
       is laid out at its pinned thread count (the grades at 8).
     - Run 92: the 1.0 GHz grade's placed and ECO DEF and ECO netlist are
       byte for byte release 1.4's; the release run's figures of both
       grades.
   * - 72
     - The release could name the derivative signed off on a pass outside
       the release bars or with a row of its own pending.
     - Medium
     - The derivative is signed off only with SIGNOFF PASS under
       ``--release``, every own check passing and no row of its name in
       signoff/pending; else the README lists it as not signed off with
       each miss.
     - The release run and the README's status.
   * - 73
     - Release 1.5's limits hold three files, and an older release rebuilt
       beside this lock would fail its lock check.
     - Low
     - The README's rebuild recipe names for each release the lock to place
       beside its clone.
     - README, "Build and test".
   * - 74
     - Two configurations built side by side in the release both rewrite
       the integration notes' generated tables.
     - Low
     - The release writes every configuration's tables once both streams
       are done, one configuration at a time.
     - The release run.
   * - 75
     - The GDS merge is dated against its script, so a fresh clone would
       merge the GDS again with a new time stamp, and the hand-off inputs
       check would then fail against sign-off's hash.
     - Low
     - The hand-off stage takes the layout that sign-off read and checks
       its hashes, without rebuilding it. A fresh clone builds the whole
       layout before sign-off, so the release is not affected.
     - ``handoff_check.py inputs`` in every hand-off run.
   * - 76
     - The first release run stopped after all three sign-offs at the
       hand-off tables, which met the new generated table of chip changes
       and knew no generator for it, and the configuration table's own
       check test on one configuration divided by zero.
     - Medium
     - The hand-off tables leave both configuration tables to their own
       generator, and the table of chip changes is written only with a
       reference and another configuration.
     - Run 96 (the stop) and run 97; own check test
       ``configuration_copy``.

10 Supply tie and scan enable timing
====================================

The power grid's tie to the chip, the timing of ``scan_en`` in the sign-off
modes and the placed cell count were read against the requirements. The
findings are listed in the table below, with the runs of the run table
(run record *Supply tie and scan enable timing*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 77
     - The grid ran M8 and M9 straps of its own with the supply pins on M9,
       and the abstract obstructed M8 and M9 over the whole outline. A chip
       grid whose M8 straps run across the block could not be drawn, and a
       chip M9 grid at another pitch or offset could not join the block.
     - High
     - The grid ends on M7, whose straps run over every row and are the
       supply pins. V7, M8, V8 and M9 carry nothing of the block, so the
       chip's M8 straps cross it at any pitch and offset and drop onto the
       pins. The static drop is judged with the block fed where the chip's
       M8 straps cross the pins, each net's every 21.6 um.
     - ``scripts/supply_tie.py check`` on the hand-off LEF and in CI on
       the placed abstract, which fails on the previous grid's abstract;
       own check tests ``supply_tie_lifted`` and ``supply_tie_copy``; the
       drop of each configuration's whole sign-off.
   * - 78
     - The shift constraints held ``scan_en`` at 1, so no path from
       ``scan_en`` to a scan flip-flop or a clock gate's test enable was
       timed in sign-off or in the hand-off SDC. A scan enable tree faster
       than the clock insertion would have passed sign-off.
     - High
     - The shift constraints leave ``scan_en`` free with its 30% tester
       budget, so sign-off and the hand-off shift SDC time it for setup at
       SS and hold at SS and FF, as the flow's shift scenes already
       repaired it.
     - Shift mode of every whole sign-off run; the hand-off read-back of
       the shift SDC.
   * - 79
     - The README gave about 65,000 placed cells as the limit, so the row
       read as met against the requirement of about 50,000.
     - Medium
     - The row gives the requirement's figure, the measured counts and the
       excess with its cause as a miss, and the specification says the
       same. The design is neither padded nor cut.
     - README, table of targets; specification, sections 1 and 6.3.
   * - 80
     - The new grid moved the derivative's global placement slightly, and
       its route stage then read -135.6 ps on global routes, past the start
       bound of -100 ps, on a result bus path whose OA331x1 and INVx1 drive
       19 to 23 fF unbuffered.
     - Medium
     - The derivative repairs design rules and setup once more on the
       clock tree stage's global routes, with only the touched nets
       rerouted, before the bound is judged (-70.1 ps). A wider bound
       routed the same design with 7 ps less setup at sign-off.
     - Runs 100 to 103; the derivative's release sign-off.
   * - 81
     - The interface and the integration notes left open whether reset
       samples must be consecutive, the acknowledge bound after a compute
       reset, the fields of a request held through ``ctl_rst_n``, when a
       subcarrier joins INPUT_FILL, whether a clock may stop, and the edge
       at which the counters change. They stated a one-cycle wait behind
       dispatch reads, port hold times that missed the clock tables by
       about 6 ps, chain lengths of about 680 flops, a sequencer on the
       ungated clock and the wrong release run.
     - Low
     - Each point is given where a reader looks for it, as the design
       behaves: interface, sections 2, 4.1, 4.2, 5 and 7; specification,
       sections 6.2 and 9; integration notes, sections 1.1, 1.2, 6 and 7.
     - No new test: the documents state what the RTL does. The chain
       lengths are those of the generated chain tables.
