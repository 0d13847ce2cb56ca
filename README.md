# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, and
comes in three configurations with the same function, register map, pin
names and SRAMs: two speed grades of five Givens units, 1.0 GHz and 1.2 GHz
at SS (0.63 V, 100 C), in one outline, and a four-carrier derivative of
seven Givens units at 1.0 GHz in an outline of its own.

<img src="doc/images/placement.png" width="240" alt="Placement by unit">
<img src="doc/images/placement_4c.png" width="260" alt="Placement of the derivative by unit">

The pictures show the placement of the 1.0 GHz grade and of the derivative
in release 1.6 (run 105), with the cells of each Givens unit in their own
colour, the SRAMs hatched and the pins in red. The clock tree, routed
layout and spare cells of each configuration are drawn beside them:
1.0 GHz ([clock tree](doc/images/clock_tree.png),
[layout](doc/images/layout.png),
[spare cells](doc/images/spare_cells.png)), 1.2 GHz
([placement](doc/images/placement_1g2.png),
[clock tree](doc/images/clock_tree_1g2.png),
[layout](doc/images/layout_1g2.png),
[spare cells](doc/images/spare_cells_1g2.png)) and the derivative
([clock tree](doc/images/clock_tree_4c.png),
[layout](doc/images/layout_4c.png),
[spare cells](doc/images/spare_cells_4c.png)).

## Status

Release 1.6 is commit 64983a1. It ties the block's grid to the chip's
M8 and M9 straps and times `scan_en` in the scan shift mode, so every
configuration was laid out and signed off again. One `make release` from a
fresh clone of 64983a1 built the three configurations side by side,
the grades at 8 layout threads and the derivative at 4, in 98.8 minutes
(run 105 of [runs/](runs/README.rst)). Each ran its whole sign-off under
the release bars with its locked limits and ended in **SIGNOFF PASS**;
every own check of every configuration passed; the hand-off views of all
three were written and read back with HANDOFF CHECK PASS and SUPPLY TIE
PASS; the grades' LEF views are equal, and the derivative's hand-off LEF
has the 1.0 GHz grade's pin names, directions, layers and sides with every
bus in bit order. The run then stopped at the last step, the own check
tests, on `supply_tie_lifted`: its check failed as it must, but the test's
expected message held quotes that its runner's shell quoting broke. With
that message corrected (commit 884aa7f), `make own_check_tests` in the same
clone passed all 27 tests as they must (run 106). Nothing is listed in
signoff/pending. The record of the change is
[runs/supply_tie.rst](runs/supply_tie.rst).

The requirement of about 50,000 placed cells is not met: the grades place
64,632 and 69,527 cells (table below). The design was neither padded nor
cut for that figure. No check stands for it besides the locked cell
ceiling of 100,000, which passes, so it has no row in signoff/pending and
is listed as a miss in the table of targets.

The synthesized netlists of all three configurations are those of release
1.5 (checked by hash in CI). The layouts are new from the power grid on.
Releases 1.5 (commit f370906), 1.4 (9a6c7f1), 1.3 (4ad5761), 1.2 (83d0f5f),
1.1 (80b7d51) and 1.0 (d7b1da9) stay buildable, each from its own commit
beside its own locked files (see "Build and test"). Figures that rest on
the SRAM macros use abstract, typical-only views and are estimates. The
weaknesses that remain are listed under "Open points".

## Closed in release 1.6

- The grid ends on M7. Its M7 straps run over every row and are the supply
  pins, and the block draws nothing on V7, M8, V8 or M9, so the chip's M8
  straps cross the block at any pitch and offset and drop onto the pins,
  and its M9 straps join through them (specification, section 10;
  integration notes, section 4). `scripts/supply_tie.py check` holds the
  hand-off LEF and, in CI, the placed abstract to that tie; it fails on
  release 1.5's abstract (pins on M9, M8 and M9 obstructed).
- The static drop is fed where the chip's M8 straps cross the pins, for
  straps of each net every 21.6 um, from feed points that CI compares with
  the power grid stage.
- `scan_en` is timed in the shift mode with its 30% tester budget at its
  7,130 endpoints (325 of them clock gate test enables), for setup at SS
  and hold at SS and FF, in sign-off and in the hand-off shift SDC
  ([runs/scan_enable_paths.rpt](runs/scan_enable_paths.rpt)).
- The derivative repairs its result bus nets once more on the clock tree
  stage's global routes, which the new grid's slightly different
  placement had left at -135.6 ps, so that detailed routing starts within
  the bound of -100 ps (-70.1 ps).
- The placed cell row of the targets is a listed miss against the
  requirement's figure, and the specification says so.
- The interface and the integration notes give the points that they had
  left open (reset samples, acknowledge after a compute reset, a request
  held through `ctl_rst_n`, when a subcarrier joins INPUT_FILL, clocks
  outside reset, the edge of the counter increments) and correct the wait
  behind dispatch reads, the port hold times, the chain lengths, the
  sequencer's clock gates and the release run.

## Targets and results

The table below gives the figures of release 1.6 from its release run (run
105, commit 64983a1), which rebuilt the layouts of the recorded
sign-off runs 99 (grades) and 103 (derivative). The power figures are at SS
with the random-start activity and CG_DISABLE at 0 unless a note says
otherwise. Earlier releases' figures are in
[runs/release.rst](runs/release.rst),
[runs/speed_grade.rst](runs/speed_grade.rst) and
[runs/derivative_closure.rst](runs/derivative_closure.rst).

| Target | Limit | 1.0 GHz grade | 1.2 GHz grade | Four-carrier derivative | Source |
|---|---|---|---|---|---|
| Throughput, `FIGURE cycles_per_subcarrier` | grades <= 107; derivative <= 80 | 102.8 | 102.8 (85.7 ns) | 74.4 | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | 528 | sign-off bench, workload run |
| Setup, every mode and corner | slack >= 0; at SS 1.0 GHz and derivative >= +10 ps, 1.2 GHz >= +8 ps | +19.7 ps | +14.9 ps (833 ps clock) | +17.5 ps | sign-off; the derivative's floor is a goal of its configuration |
| Hold, every mode and corner | slack >= 0 | +10.4 ps (FF) | +12.7 ps (FF) | +10.2 ps (FF) | sign-off |
| `scan_en` in shift, worst path | setup at SS, hold at SS and FF, slack >= 0 | +5,730.5; +83.2 and +35.0 ps | +5,459.0; +69.4 and +34.0 ps | +5,577.1; +33.5 and +19.1 ps | sign-off; `make scan_enable_paths` names the paths |
| Slew, capacitance, fanout | within limits | met | met | met | sign-off |
| Micro-rotation loop paths at SS | all met | worst +21.9 ps | worst +19.3 ps | 1,764 paths, worst +20.3 ps | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt), [runs/loop_paths_1g2.rpt](runs/loop_paths_1g2.rpt), [runs/loop_paths_4c.rpt](runs/loop_paths_4c.rpt) |
| Utilization of the scan-inserted netlist | 1.0 GHz 52.82 to 53.00%; 1.2 GHz reported; derivative 52.86 to 53.00% | 52.89% (8,189.5 um2) | 56.00% (8,671.1 um2) | 52.95% (11,167.4 um2) | floorplan check |
| Die area, frozen outline | 1.0 GHz 31,400 to 31,450 um2; derivative 37,020 to 37,050 um2 | 31,429 um2 | 31,429 um2 | 37,042 um2 | sign-off goal |
| Placed cells | about 50,000 (requirement); derivative about 88,000 (its plan, specification 11.1) | **missed**: 64,632 placed (+29%), 55,943 synthesized | **missed**: 69,527 placed (+39%), 61,997 synthesized | 89,654 placed, 76,740 synthesized | sign-off; a Givens unit synthesizes to about 10,400 cells against the plan's 7,200, and five units are the fewest that the allowed range gives (specification 6.3) |
| Routed standard-cell area | reported | 8,955.5 um2 | 9,337.5 um2 | 12,263.3 um2 | sign-off |
| SLVT share | <= 28% of cells | 0.8% | 1.3% | 0.9% | own check |
| Idle standard-cell power at SS | 1.0 GHz <= 1.00 mW; others reported | 0.769 mW | 0.986 mW | 0.977 mW | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at SS (binding) | <= 15% of full load; 1.0 GHz and derivative <= 7.5%, 1.2 GHz <= 10% | 5.93% | 6.08% | 5.46% | own check |
| Leakage at SS, idle and full load | 1.0 GHz <= 0.42 mW each; others reported | 0.380 and 0.242 mW | 0.511 and 0.317 mW | 0.530 and 0.335 mW | own check |
| Full-load standard-cell power at SS | 1.0 GHz <= 14.32 mW; others reported | 12.972 mW | 16.226 mW | 17.909 mW | own check |
| Idle power with CG_DISABLE at 1, SS | reported | 1.861 mW, 14.35% | 2.240 mW, 13.81% | 2.218 mW, 12.38% | own check |
| Supply tie | supply pins that the chip's M8 straps cross; V7 to M9 free | SUPPLY TIE PASS, 15 and 15 M7 straps | SUPPLY TIE PASS, 15 and 15 M7 straps | SUPPLY TIE PASS, 16 and 16 M7 straps | own check on the hand-off LEF |
| Static IR drop, fed where the chip's M8 straps cross the pins | <= 3% per rail | 1.03% (7.2 mV) | 0.90% (6.3 mV) | 0.84% (5.8 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 34.9 ps | 38.7 ps | 39.0 ps | sign-off |
| Pins and outline | 1.2 GHz equal to the 1.0 GHz grade's; derivative the same names, directions, layers and sides | - | LEF PASS | LEF PASS, buses in bit order | own check (`make compare_lef`, `make compare_handoff_pins`) |
| Spare cells | about 1%, no row point over 20 um from a group, 10 um at each gate | 624 cells, 0.97%; 16.2 um; 0.57 um | 624 cells, 0.90%; 16.2 um; 0.57 um | 819 cells, 0.91%; 15.2 um; 0.57 um | own check |
| Scan chains | 12, within 10% of the mean | 12 of 567 or 568 flops | 12 of 567 or 568 flops | 12 of 752 or 753 flops | own check |
| Hand-off read-back | every view read back as sign-off reads the layout | HANDOFF CHECK PASS | HANDOFF CHECK PASS | HANDOFF CHECK PASS | own check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 29 checks | SIGNOFF PASS with --release, 29 checks | SIGNOFF PASS with --release, 29 checks | sign-off |

On the windows that it samples (68 of 336 in the 1.0 GHz grade), the DRC
deck reads 54,005 (1.0 GHz), 49,458 (1.2 GHz) and 57,714 (derivative)
markers of rules that stock blocks also break, which the sign-off command
does not count.

## Four-carrier derivative

The four-carrier derivative (`GRADE=katabatic_qrd_4c`) serves four 20 MHz
carriers: one subcarrier every 74.4 cycles at 1.0 GHz, 357 us of the 385 us
window for 4,800 subcarriers. It keeps the clock, function, ports, register
map and SRAMs of the 1.0 GHz grade and has seven Givens units in an outline
of 168.750 x 219.510 um (specification, section 11). Its RTL is the shared
RTL with a top derived by `scripts/derive_top.py` that differs only in the
unit count, frozen at commit c6a8d6c. Its pins have the 1.0 GHz grade's
names, directions, layers and sides at other places, so it needs a
floorplan of its own at the chip top (integration notes, section 1).

Its RTL freeze and first signed-off layout (runs 70 to 84) are in
[runs/derivative.rst](runs/derivative.rst), its closure and release 1.5
(runs 85 to 97) in
[runs/derivative_closure.rst](runs/derivative_closure.rst), and its
layout on the new grid (runs 100 to 105) in
[runs/supply_tie.rst](runs/supply_tie.rst). Its layout settings differ
from the grades' in the guides, which take each unit's own fan-out;
placement with room for routes and a repair on trial global routes; one
scan enable buffer for each unit; a repair on the clock tree stage's global
routes; the port budgets of the leakage and ECO stages read on extracted
wires; and its pin order and spare gate count. Each is off for the grades.

## Open points

- The placed cell count misses the requirement of about 50,000 by 29% in
  the 1.0 GHz grade and 39% in the 1.2 GHz grade, because a Givens unit
  synthesizes to about 10,400 cells against the plan's 7,200 and five units
  are the fewest that the allowed range gives.
- The static drop is judged for the chip's M8 straps of each net every
  21.6 um, fed as ideal points where they cross the pins. The chip's straps,
  its V7 vias and its own grid add to the drop, and straps further apart
  raise the block's part. The abstract's M7 obstruction covers the supply
  pins too, which the chip reaches from M8 through V7.
- The derivative's layout moves with small changes of its inputs: the new
  grid moved its global placement slightly, and its route stage then
  needed a repair on global routes to start within the bound. Its worst
  paths on global routes are result bus paths of weak gates on long wires
  in the strip beside DB0.
- The derivative's placement with room for routes spreads the demand over
  more gcell edges than the grades' placement, none short of free tracks.
- Hold repair leaves 1,703 buffers in the 1.0 GHz grade, 1,142 in the
  1.2 GHz grade and 993 in the derivative. The counts follow where each
  SRAM's clock feed, chosen by distance, lands against the registers that
  write it. A feed chosen by arrival was not tried.
- The speed grades' leakage and ECO stages read the port budgets before the
  routed wires are annotated, so they time the port paths from another
  reference register than sign-off does; the derivative's read them after.
  The grades' release runs pass, and the change was left off for them.
- The 1.2 GHz grade's scan-inserted netlist fills 56.00% of the area that the
  SRAMs and halos leave, against the 1.0 GHz grade's band of 52.82 to
  53.00%, which binds that grade only. Its routed area is 4.3% larger.
- The GDS merge is dated against its script, so a fresh clone merges every
  layout again before sign-off; the hand-off stage takes the layout that
  sign-off read and checks its hashes rather than rebuilding it.
- The hand-off SDC takes its reference registers from sign-off's own record
  of its constraints, so the hand-off needs the whole sign-off run of the
  layout that it hands off.
- The kit's Liberty times each input of a gate alone, so sign-off, flat
  timing and the models read a gate with two inputs on one net slower than
  it switches when both move; the other such gates of the 1.0 GHz grade
  were not looked at (runs/handoff_arc.rst, section 5).
- The band holds for the 1.0 GHz grade's sources at these settings only:
  synthesis draws the cells anew on any change, and two of three seeds of
  the kept sources lie above the band. The derivative's band is 30.4 um2
  wide, and its netlist is held by hash.
- With CG_DISABLE at 1 idle power is over the 1.00 mW budget of the 1.0 GHz
  grade and within the 15% limit; the limits apply at the reset value 0.
  The unit gates are not covered by the override (specification, section
  9).
- The CLOCK_CTRL cases run in the four-state simulator only, not in the
  sign-off bench.
- The reset check from an unknown state runs the locked bench at its own
  1.0 ns clock, since that bench takes no period argument; it runs without
  delays, so the period does not change what it checks. CI runs coverage
  and mutants on the 1.0 GHz grade only, since all three configurations
  share the RTL and the bench; each configuration's whole sign-off runs
  them.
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
- The interface points added in release 1.6 (reset samples, acknowledge
  after a compute reset, the fields of a request held through
  `ctl_rst_n`, INPUT_FILL timing, stopped clocks, counter edges) state
  what the RTL does; no test was added for them. The benches' reset
  trackers count consecutive samples of the pin, so they take a single
  high sample between two low times as reset throughout; no bench checks
  the one cycle out of reset that the design gives it.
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
functional idle with the gates closed, the pin abstract of the placed
layout with its supply tie check (`make check_supply_tie`), and the static
drop's feed points against the power grid stage (`make
check_supply_sources`). The 1.2 GHz grade and the derivative run their lock, design and
bench checks and the same layout checks. Then the derivative's placed pins
are compared with the 1.0 GHz grade's (`make compare_pin_sides`), and each
configuration's synthesized netlist with its fixed one by hash (`make
check_release_netlists`): the grades' of release 1.4 and the derivative's
of its RTL freeze. It took 16.7 minutes with an empty HOME on a clean
clone of commit 19992d6 at the default threads, beside the end of the
release run (run 107).

Every target takes `GRADE=katabatic_qrd` (the default, 1.0 GHz, into
`build/`), `GRADE=katabatic_qrd_1g2` (1.2 GHz, into `build/1g2/`) or
`GRADE=katabatic_qrd_4c` (the four-carrier derivative, into `build/4c/`).
Each configuration's settings stand in `grades/GRADE.mk`.
`make release` builds all three configurations side by side, each in its
own build folder at its own pinned layout thread count
(`RELEASE_THREADS` of its settings file: 8 for the grades and 4 for the
derivative, since the router's result follows the count) with four
sign-off jobs. For each it synthesizes, builds the layout to its GDS, runs
`make signoff` under the release bars, which runs the whole sign-off, the
own checks and the metal ECO stage's test list, writes the report of the
scan enable paths (`make scan_enable_paths`), writes the hand-off views of
the signed-off layout into the configuration's `handoff/` folder with
their read-back and supply tie check, and draws its pictures. Once all three are done it writes each configuration's
tables of the integration notes, compares both grades' LEF views, holds
the derivative's hand-off LEF to the 1.0 GHz grade's pins (`make
compare_handoff_pins`), writes the configuration tables (`make
configuration_table`) and runs `make own_check_tests`. A configuration
whose sign-off has a row in signoff/pending (`NAME:CHECK`) runs without the
release bars, ends SIGNOFF OPEN with its listed misses and still goes on to
its views. The record check compares with runs/signoff.csv, which `make
signoff SIGNOFF_FLAGS=--record` writes for each configuration. The release
run of release 1.6 took 98.8 minutes (run 105). Other targets: `make layout`,
`make signoff`, `make handoff` (both grades' views and the LEF comparison),
`make handoff_grade` (one configuration's views),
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
commit: its `signoff/*.limits.toml` and `tb/`. Releases 1.6 and 1.5 lock
the same three limits files (both grades' and the derivative's, with its die
area goal) and the seven files of the testbench; the current limits files
differ from theirs in the comment of `top_layer` alone, and those releases
fail the lock check beside the current files. Release 1.4 locks both grades'
limits files and the testbench, and fails the lock check beside release
1.5's files; releases 1.0 to 1.3 lock only
`signoff/katabatic_qrd.limits.toml` and the testbench. Before the build,
empty the lock folder and fill it from the release commit. From the clone's root, with
`<lock folder>` standing for that folder:

    git checkout <commit>
    rm -rf <lock folder> && mkdir -p <lock folder>
    git archive <commit> 'signoff/*.limits.toml' tb | tar -x -C <lock folder>
    signoff lock
    make release

The commits are 64983a1 (release 1.6), f370906 (1.5), 9a6c7f1 (1.4), 4ad5761 (1.3), 83d0f5f (1.2,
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
| grades/ | the settings of each configuration (1.0 GHz, 1.2 GHz, four-carrier derivative) and the hashes of their fixed netlists |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration of each configuration, their shared settings and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
