# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros. It is
built in two speed grades with the same function, pins, outline and SRAMs:
1.0 GHz and 1.2 GHz at SS (0.63 V, 100 C). A four-carrier derivative with
seven Givens units in an outline of its own is frozen at RTL and is not
yet released (see "Four-carrier derivative").

<img src="doc/images/placement.png" width="240" alt="Placement by unit">

The picture shows the placement of the 1.0 GHz grade of release 1.4 (run
68), with the cells of each Givens unit in their own colour, the SRAMs
hatched and the pins in red. The [clock tree](doc/images/clock_tree.png),
the [routed layout](doc/images/layout.png) and the
[spare cells](doc/images/spare_cells.png) of the same run are drawn beside
it, and the same pictures of the 1.2 GHz grade
([placement](doc/images/placement_1g2.png),
[clock tree](doc/images/clock_tree_1g2.png),
[layout](doc/images/layout_1g2.png),
[spare cells](doc/images/spare_cells_1g2.png)).

## Status

Release 1.4 is commit 9a6c7f1. It adds a 1.2 GHz grade of the block, a
drop-in for the 1.0 GHz grade: the same register map, pins and pin places,
outline, SRAMs and SRAM places, closed with its clock at 833 ps
(specification, section 8.5). One `make release` from a fresh clone of
9a6c7f1 at its default of 8 threads built both grades, ran the whole
sign-off of each under the release bars with its locked limits, and both
ended in **SIGNOFF PASS**; every own check of both grades passed, both
grades' hand-off views were written and read back with HANDOFF CHECK PASS,
and their LEF views are equal in outline, pins, layers and places (run
68 of [runs/](runs/README.rst), record
[runs/speed_grade.rst](runs/speed_grade.rst)). Nothing is listed in
signoff/pending.

The 1.2 GHz grade is synthesized for its own clock and laid out with the
shared flow; it needed no RTL change, no Vt setting and no guide of its own,
and its SLVT share after leakage recovery is 1.6%. The 1.0 GHz grade keeps
release 1.3's sources, constraints and synthesis settings, and its
synthesized netlist is byte for byte release 1.3's. Both grades were laid
out with a change of the shared clock tree stage that feeds each SRAM from
the net whose driver lies nearest, which takes the late sequencer lanes from
55 to 58 ps after the mean to 12 to 16 ps and the hold buffers from 2,929
to 1,700
([runs/clock_hold.rst](runs/clock_hold.rst)). The hold arc of `reg_req` in
the hand-off models, open in release 1.3, was traced to a gate with two
inputs on one net and closed ([runs/handoff_arc.rst](runs/handoff_arc.rst)).

Releases 1.3 (commit 4ad5761), 1.2 (83d0f5f), 1.1 (80b7d51) and 1.0
(d7b1da9) stay buildable, each from its own commit beside its own locked
files (see "Build and test"). Figures that rest on the SRAM macros use
abstract, typical-only views and are estimates. The weaknesses that remain
are listed under "Open points".

## Closed in release 1.4

- The 1.2 GHz grade: its locked limits, its own sign-off configuration
  (`signoff/katabatic_qrd_1g2.toml`), design description, functional SDC,
  build folder (`build/1g2`) and settings file
  (`grades/katabatic_qrd_1g2.mk`), signed off with SIGNOFF PASS under the
  release bars. `make GRADE=katabatic_qrd_1g2 TARGET` builds and checks it
  like the 1.0 GHz grade.
- Where the time goes at 833 ps: a report by class of path of release 1.3's
  netlist laid out at the grade's clock, and of the grade's own layout
  (`make path_classes`, runs/path_classes_r13_833.rpt and
  runs/path_classes_1g2_833.rpt).
- Each grade's period, utilization band and power budgets stand in its
  settings file, and its own pending keys start with its name. Every own
  simulation runs the bench at the
  grade's period, and the power check fails when the bench's clock is more
  than 1% off the grade's constraints.
- Drop-in: the 1.2 GHz grade places its pins from a table of the 1.0 GHz
  grade's floorplan, and `make handoff` compares both grades' LEF views.
- The late sequencer lanes and the hold buffers of release 1.3, traced to
  the SRAM clock feed and fixed in the shared flow.
- The hand-off models' `reg_req` hold arc, and the hand-off SDC's reference
  registers, which now are sign-off's.
- `make own_check_tests` feeds the own checks bad inputs (a moved pin, a
  bench at 1.0 ns for the 1.2 GHz grade, SLVT over 28%, stale and other-grade
  pending rows) and requires each failure with its message.

## Targets and results

The table below gives the figures of release 1.4 from its release run (run
68, commit 9a6c7f1) beside those of release 1.3 from its release
run (run 52). The power figures are at SS with the random-start activity and
CG_DISABLE at 0 unless a note says otherwise. Earlier releases' figures are
in [runs/release.rst](runs/release.rst).

| Target | Limit | Release 1.3, run 52 | 1.4, 1.0 GHz, run 68 | 1.4, 1.2 GHz, run 68 | Source |
|---|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0; 1.0 GHz >= +10 ps, 1.2 GHz >= +8 ps at SS | +20.2 ps | +20.4 ps | +18.0 ps (833 ps clock) | sign-off |
| Hold, every mode and corner | slack >= 0 | +10.1 ps (FF) | +11.6 ps (FF) | +12.5 ps (FF) | sign-off |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +21.9 ps | worst +21.8 ps | worst +20.5 ps | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt), [runs/loop_paths_1g2.rpt](runs/loop_paths_1g2.rpt) |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | 102.8 | 102.8 (85.7 ns) | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | 528 | sign-off bench, workload run |
| Utilization of the scan-inserted netlist | 1.0 GHz: 52.82 to 53.00%; 1.2 GHz: reported | 52.89% (8,189.5 um2) | 52.89% (8,189.5 um2) | 56.00% (8,671.1 um2) | floorplan check |
| Routed standard-cell area | reported | 9,062.1 um2 | 8,940.6 um2 | 9,333.5 um2 | sign-off |
| Planned size | about 65,000 placed cells (specification 6.3) | 55,943 synthesized, 65,699 placed | 55,943 synthesized, 64,281 placed | 61,997 synthesized, 69,559 placed | sign-off |
| SLVT share | <= 28% of cells | 1.1% | 1.0% | 1.6% | own check |
| Idle standard-cell power at SS | 1.0 GHz <= 1.00 mW; 1.2 GHz reported | 0.728 mW | 0.778 mW | 1.001 mW | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at SS (binding) | <= 15% of full load; 1.0 GHz <= 7.5%, 1.2 GHz <= 10% | 5.60% | 5.98% | 6.18% | own check |
| Leakage at SS, idle and full load | 1.0 GHz <= 0.42 mW each; 1.2 GHz reported | 0.410 and 0.258 mW | 0.387 and 0.246 mW | 0.524 and 0.324 mW | own check |
| Full-load standard-cell power at SS | 1.0 GHz <= 14.32 mW; 1.2 GHz reported | 12.989 mW | 13.002 mW | 16.206 mW | own check |
| Idle power with CG_DISABLE at 1, SS | reported | 1.824 mW, 14.04% | 1.873 mW, 14.40% | 2.256 mW, 13.92% | own check |
| Static IR drop | <= 3% per rail | 1.07% (7.5 mV) | 1.01% (7.1 mV) | 1.38% (9.6 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 34.8 ps | 34.4 ps | 38.4 ps | sign-off |
| Die area, frozen outline | 31,400 to 31,450 um2 | 31,429 um2 | 31,429 um2 | 31,429 um2 | sign-off goal |
| Pins and outline of the 1.2 GHz grade | equal to the 1.0 GHz grade's | - | - | LEF PASS, 494 pins, 506 shapes | own check (`make handoff`) |
| Spare cells | about 1%, no row point over 20 um from a group, 10 um at each gate | 624 cells, 0.95%; 16.2 um; 0.57 um | 624 cells, 0.97%; 16.2 um; 0.57 um | 624 cells, 0.90%; 16.2 um; 0.57 um | own check |
| Scan chains | 12, within 10% of the mean | 12 of 567 or 568 flops | 12 of 567 or 568 flops | 12 of 567 or 568 flops | own check |
| Hand-off read-back | every view read back as sign-off reads the layout | HANDOFF CHECK OPEN (model arc of `reg_req`) | HANDOFF CHECK PASS | HANDOFF CHECK PASS | own check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 29 checks | SIGNOFF PASS with --release, 29 checks | SIGNOFF PASS with --release, 29 checks | sign-off |

The DRC deck reads about 63,100 (1.0 GHz) and 57,100 (1.2 GHz) markers of
rules that stock blocks also break, which the sign-off command does not
count.

## Four-carrier derivative

The four-carrier derivative (`GRADE=katabatic_qrd_4c`) serves four 20 MHz
carriers: one subcarrier every 80 cycles at 1.0 GHz. It keeps the clock,
function, ports, register map and SRAMs of the 1.0 GHz grade and has seven
Givens units in an outline of its own (specification, section 11). This is
its first part, which takes it to its RTL freeze. It is **not yet signed
off**: its whole sign-off passed against its locked limits as they stand
(run 80), which do not yet hold its die area, no run under the release
bars was made. Its hand-off views are written from the layout of run 80 by
`make handoff_grade GRADE=katabatic_qrd_4c` and read back as the grades'
views are (HANDOFF CHECK PASS), and `make compare_handoff_pins` holds its
hand-off LEF to the 1.0 GHz grade's pins. Its own check tests feed that
comparison a copy with a pin on another edge, and the configuration table a
power report with an unparsed line or none. Closure and release follow.

Its RTL is frozen at commit c6a8d6c: the shared RTL with a top derived by
`scripts/derive_top.py` that differs only in the unit count (7). The
outline is 168.750 x 219.510 um (37,042.3 um2), and the floorplan check
binds its band of 52.86 to 53.00%, a window of 30.4 um2 of scan-inserted
cell area (11,147.6 to 11,178.1 um2); the frozen netlist holds 52.95%.
Both release 1.4 grades' synthesized netlists are byte for byte as
released, which CI checks by hash.

The first full pass (runs 73 to 75, record
[runs/derivative.rst](runs/derivative.rst)) built the layout to its GDS and
metal ECO stage and ran the whole sign-off, which ended **SIGNOFF FAIL**
with 27 checks passed and one failed: `electrical`, the slew of scan enable
nets of units 3 and 4, up to 448 ps at SS against 320 ps (92 pins). Every
own check passed on it. The miss called for no RTL change. The
derivative's design repair in the placed and clock tree stages now keeps
40% of each slew limit in hand, and the recorded whole sign-off of that
layout at commit 0f5a55b (runs 79 and 80) ended in **SIGNOFF PASS** with 28
checks, with every own check passing. Nothing of the derivative is listed
in signoff/pending. The table below gives both passes beside the 1.0 GHz
grade's release run.

| Target | Limit | 1.0 GHz grade, run 68 | Derivative, first pass, runs 74, 75 | Derivative, run 80 | Source |
|---|---|---|---|---|---|
| Throughput, `FIGURE cycles_per_subcarrier` | 1.0 GHz <= 107; derivative <= 80 | 102.8 | 74.4 | 74.4 | sign-off bench |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | 528 | sign-off bench |
| Setup, every mode and corner | slack >= 0 | +20.4 ps | +16.5 ps | +5.0 ps | sign-off |
| Hold, every mode and corner | slack >= 0 | +11.6 ps (FF) | +8.8 ps (FF) | +5.9 ps (FF, shift) | sign-off |
| Slew, capacitance, fanout | within limits | met | 92 scan enable pins over 320 ps | met | sign-off |
| Micro-rotation loop paths at SS | all met | worst +21.8 ps | 1,764 paths, worst +21.7 ps | 1,764 paths, worst +20.4 ps | own check |
| Utilization of the scan-inserted netlist | 1.0 GHz 52.82 to 53.00%; derivative 52.86 to 53.00% | 52.89% | 52.95% | 52.95% (11,167.4 um2 stitched; 11,168.3 um2 counted before scan) | floorplan check |
| Synthesized and placed cells | derivative: ceiling 176,000 | 55,943 and 64,281 | 76,740 and 87,868 | 76,740 and 88,283 | sign-off |
| Routed standard-cell area | reported | 8,940.6 um2 | 12,154.2 um2 | 12,162.4 um2 | sign-off |
| Hold buffers | reported | 1,700 | 973 | 1,035 | layout |
| SLVT share | <= 28% | 1.0% | 0.7% | 1.0% | own check |
| Idle power ratio at SS | <= 15%; target 7.5% | 5.98% | 5.38% (0.950 of 17.647 mW) | 5.60% (0.999 of 17.820 mW) | own check |
| Static IR drop | <= 3% per rail | 1.01% | 1.16% | 1.15% | sign-off |
| Clock-pin slew at TT | <= 60 ps | 34.4 ps | - | 41.3 ps | sign-off |
| Scan chains | 12, within 10% of the mean | 567 or 568 flops | 752 or 753 flops | 752 or 753 flops | own check |
| Pins against the 1.0 GHz grade | names, directions, layers, sides | - | equal, buses in bit order | equal, buses in bit order | own check (`make compare_pin_sides`) |
| Hand-off views and read-back | every view read back as sign-off reads the layout | HANDOFF CHECK PASS | - | HANDOFF CHECK PASS (run 84), hand-off LEF pins equal, buses in bit order | own check (`make handoff_grade`, `make compare_handoff_pins`) |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release | SIGNOFF FAIL (electrical) | SIGNOFF PASS, 28 checks | sign-off |

Its layout of run 79 is drawn in the
[placement](doc/images/placement_4c.png),
[clock tree](doc/images/clock_tree_4c.png),
[layout](doc/images/layout_4c.png) and
[spare cells](doc/images/spare_cells_4c.png) pictures.

Closed for the derivative: its locked limits, configuration and settings
file; the unit count, measured at six and seven units; the derived top and
its check in CI; the outline, floorplan and pin order, with the pin side
comparison; the bus report at placement, by which neither bus needs a
register stage; the result selects in the unit guides, which cleared the
global route crowding; the scan shift window; the first full pass with
every own check; the scan enable slew; the RTL freeze. Open: setup at SS
has only +5.0 ps and hold +5.9 ps in hand, against +20.4 and +11.6 ps in
the 1.0 GHz grade; detailed routing starts from -272 ps on global routes;
closure and the release.

## Open points

- The 1.2 GHz grade's scan-inserted netlist fills 56.00% of the area that the
  SRAMs and halos leave, against the 1.0 GHz grade's band of 52.82 to
  53.00%, which binds that grade only. Its routed area is 4.4% larger.
- Hold repair still inserts about 1,700 buffers in the 1.0 GHz grade: IB1
  and IB2 are clocked 30 to 40 ps after IB0 and take 426, and the channel
  input registers take 481 because they are clocked about 30 ps after the
  mean at FF. Neither was traced further (runs/clock_hold.rst, section 5).
- The hand-off SDC takes its reference registers from sign-off's own record
  of its constraints, so `make handoff` needs the whole sign-off run of the
  layout that it hands off.
- The kit's Liberty times each input of a gate alone, so sign-off, flat
  timing and the models read a gate with two inputs on one net slower than
  it switches when both move; the other 10,185 such gates were not looked
  at (runs/handoff_arc.rst, section 5).
- The band holds for the 1.0 GHz grade's sources at these settings only:
  synthesis draws the cells anew on any change, and two of three seeds of
  the kept sources lie above the band.
- With CG_DISABLE at 1 idle power is over the 1.00 mW budget of the 1.0 GHz
  grade and within the 15% limit; the limits apply at the reset value 0.
  The five unit gates are not covered by the override (specification,
  section 9).
- The CLOCK_CTRL cases run in the four-state simulator only, not in the
  sign-off bench.
- The reset check from an unknown state runs the locked bench at its own
  1.0 ns clock, since that bench takes no period argument; it runs without
  delays, so the period does not change what it checks. CI runs coverage
  and mutants on the 1.0 GHz grade only, since both grades share the RTL
  and the bench; each grade's whole sign-off runs them.
- The clock tree and the clock gates stay LVT. Leakage reads higher in the
  idle window than at full load because of how the power analysis weights
  the kit's leakage states; only activity seed 1 was run.
- Mutant 22 (the sign bit of the Givens y operand) survives; mutants 29, 97
  and 103 are proved equivalent, which the sign-off command does not read
  (runs/mutants.rst).
- Gate-level own checks use the kit's RVT models at TT for every flavour, at
  zero delay. The kit has no fast corner at high temperature.
- The hand-off read-back compares the model arcs at one slew and load, and
  does not check the GDS layers or run LVS on the views (runs/handoff.rst).
- SRAM figures rest on abstract, typical-only views and are estimates.

## Build and test

The project needs the `signoff` command, which is its sign-off, OpenROAD,
OpenSTA and KLayout for pictures and views, Verilator, SymbiYosys with Z3,
Python 3, and the synthesis, layout, simulation and equivalence tools named
in [tools/](tools/README.rst), which also gives their versions and the step
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
(default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It first compares the derivative's committed top with a fresh one (`make
check_derived_top`). Then the three configurations run side by side, each
in its own build folder and at `CI_THREADS` threads (default 5). The
1.0 GHz grade runs `signoff run --only lock,design,bench,coverage,mutants`
on the sources, the clock gate bench (`make bench_gating`), the CLOCK_CTRL
cases (`make bench_clock_ctrl`), the proofs of the gates, of reset and of
the override with their planted breaks (`make formal`), the flow through
placement, the bus report, the proof of the placed netlist against the RTL,
the early sign-off of the placed design, the floorplan and spare check, the
scan shift and reset checks on the placed netlist, each also from
functional idle with the gates closed, and the pin abstract of the placed
layout. The 1.2 GHz grade and the derivative run their lock, design and
bench checks and the same layout checks. Then the derivative's pins are
compared with the 1.0 GHz grade's (`make compare_pin_sides`) and both
grades' synthesized netlists with release 1.4's by hash (`make
check_release_netlists`). It took 12.8 minutes on a clean clone of commit
7fd5924 at the default threads (run 83).

Every target takes `GRADE=katabatic_qrd` (the default, 1.0 GHz, into
`build/`), `GRADE=katabatic_qrd_1g2` (1.2 GHz, into `build/1g2/`) or
`GRADE=katabatic_qrd_4c` (the four-carrier derivative, into `build/4c/`).
Each configuration's settings stand in `grades/GRADE.mk`.
`make release` builds both grades: for each, it synthesizes, builds the
layout to its GDS, runs `make signoff` under the release bars, which runs
the whole sign-off, the own checks and the metal ECO stage's test list,
writes the hand-off views of the signed-off layout into the grade's
`handoff/` folder and draws its pictures. It then compares both grades'
LEF views, holds the derivative's hand-off LEF to the 1.0 GHz grade's pins
(`make compare_handoff_pins`), runs `make own_check_tests` and writes the
configuration table of the integration notes from all three configurations
(`make configuration_table`). The derivative's sign-off, own checks and
hand-off views must therefore stand in `build/4c/` (`make signoff` and
`make handoff_grade` with `GRADE=katabatic_qrd_4c`). A grade whose sign-off has a row
in signoff/pending (`NAME:CHECK`) runs without the release bars, ends
SIGNOFF OPEN with its listed misses and still goes on to its views. The
record check compares with runs/signoff.csv, which `make signoff
SIGNOFF_FLAGS=--record` writes for each grade. The release run of release
1.4 took 84 minutes at 8 threads. Other targets: `make layout`,
`make signoff`, `make handoff` (both grades' views and the LEF comparison),
`make path_classes`, `make area_report`, `make check_floorplan`, `make
check_spares`, `make metal_eco ECO_CHANGE=FILE`, `make metal_eco_tests` and
`make layout_image`.

A metal-only change is written as a change list, one pin and the net that it
moves to a line, and the stage connects spares, routes the touched nets with
every other net held, and fails if an untouched net changes
(runs/metal_eco.rst). Name each existing net as `@CELL/PIN` of a cell of the
scan-inserted netlist, never by the name that the layout gave a buffer.

`build/` is the work folder. It may be a link to a folder elsewhere.

### Rebuilding a release

The lock check compares the clone with every file in the lock folder that
the sign-off command reads beside the clone (`signoff help project` gives
its path), so each release is built beside the locked files of its own
commit: its `signoff/*.limits.toml` and `tb/`. Release 1.4 locks both grades'
limits files and the seven files of its testbench; releases 1.0 to 1.3 lock
only `signoff/katabatic_qrd.limits.toml` and the testbench, and fail the
lock check beside release 1.4's files. Today's lock also holds the
derivative's limits, which no release commit has. Before the build, empty the lock
folder and fill it from the release commit. From the clone's root, with
`<lock folder>` standing for that folder:

    git checkout <commit>
    rm -rf <lock folder> && mkdir -p <lock folder>
    git archive <commit> 'signoff/*.limits.toml' tb | tar -x -C <lock folder>
    signoff lock
    make release

The commits are 9a6c7f1 (release 1.4), 4ad5761 (1.3), 83d0f5f (1.2,
with `make release THREADS=8`), 80b7d51 (1.1) and d7b1da9 (1.0). `signoff
lock` must print LOCK PASS before the build. Each commit carries the record
that its release run compares with. Clones of two releases need separate
parent folders, because each reads the one lock folder beside it. Release
1.3 was rebuilt this way through `make ci` (run 63,
[runs/release.rst](runs/release.rst), section 20).

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/ | SystemVerilog of the block, one module per file; rtl/katabatic_qrd_4c/ holds the derivative's generated top |
| tb/ | top-level testbench, scan, reset and activity benches, SRAM models |
| formal/ | proofs of the clock gates, of reset, of the override and of the mutant record |
| verif/ | clock gate and CLOCK_CTRL benches, the idle and override netlist checks, the derivative's scan shift bench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs, metal ECO test lists |
| constraints/ | SDC of the `func` mode of each grade and of the `shift` mode |
| flow/ | layout, picture and hand-off scripts by stage, their settings, the pin table of the 1.2 GHz grade |
| grades/ | the settings of each configuration (1.0 GHz, 1.2 GHz, four-carrier derivative) and the release 1.4 netlist hashes |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration of each grade, their shared settings and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
