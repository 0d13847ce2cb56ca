# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/placement.png" width="240" alt="Placement by unit">

The picture shows the placement of release 1.0, with the cells of each
Givens unit in their own colour, the SRAMs hatched and the pins in red.
The [clock tree](doc/images/clock_tree.png) and the
[routed layout](doc/images/layout.png) of the same run are drawn beside it.

## Status

Release 1.0 is commit d7b1da9. `make release` from a fresh clone of that
commit rebuilt the layout, ran the whole sign-off under the release bars
(`signoff run signoff/katabatic_qrd.toml --release`) and ended in
**SIGNOFF PASS**, with 29 checks passed and nothing pending. The
project's own checks (scan shift through all 12 chains, reset from X, the
idle power ratio at three corners, the loop paths and the SLVT share) passed
on that run's final netlist and parasitics, and `make handoff` wrote and read
back every hand-off view. The run is run 18 of [runs/](runs/README.rst), and
its record is [runs/release.rst](runs/release.rst). The RTL is frozen at
commit 619767c, with the outline of section 10 of the specification.

The figures of runs/signoff.csv, against which the release run's record
check compared, come from run 16, a clean `make signoff SIGNOFF_FLAGS=--record`
of commit 4dae8a3 on the same layout, which also ended in SIGNOFF PASS with
every own check passing. The sign-off command takes no `--record` under the
release bars, so the two runs are separate.

Figures that rest on the SRAM macros use abstract, typical-only views and
are estimates. The weaknesses that remain are listed under "Open points".

## Closed in release 1.0

- The outline frozen at RTL freeze is a setting of the floorplan stage, and
  its die area meets the goal of the limits (runs/closure.rst).
- The clock tree, route and ECO stages report both modes at SS and FF, and
  the ECO stage repairs both (runs/closure.rst).
- A strip of 8 um beside the inner banks and a band of 4 um above them keep
  the result bus free of unit guides, after a review of the strip
  (doc/design_review.rst, section 4), and the floorplan check holds them.
- The region guides were compared with a placement without them on the
  five-unit netlist and kept (runs/first_placement.rst, section 4).
- The idle ratio is judged at SS and reported at TT and FF; the loop paths
  of every unit are committed in runs/loop_paths.rpt.
- A standalone timing session agrees with sign-off on the clock latency at
  SS and FF, and every hand-off view is written and read back by `make
  handoff` (runs/handoff.rst).
- One of the four surviving mutants is caught by a new test and two are
  proved equivalent (runs/mutants.rst).

## Targets and results

Every figure in the table below comes from the release run of commit
d7b1da9 unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 1.0 GHz | +37.1 ps (func, SS) | sign-off |
| Hold, every mode and corner | slack >= 0 | +10.6 ps (FF) | sign-off |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +53.8 ps | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt) |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | sign-off bench, workload run |
| Planned size | about 65,000 placed cells (specification 6.3) | 55,769 synthesized, 63,786 placed | sign-off |
| NUM_UNITS | 5 to 8 | 5 | first synthesis record |
| SLVT share | <= 28% of cells | 9.0% | own check |
| Idle power ratio at SS (binding) | <= 15% of full load | 14.18% (2.03 of 14.32 mW) | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at TT and FF | reported | 11.51% and 11.15% | own check |
| Static IR drop | <= 3% per rail | 1.04% (7.2 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 40.9 ps | sign-off |
| Die area, frozen outline | 31,400 to 31,450 um2 | 31,429 um2 (155.412 x 202.230 um) | sign-off goal |
| Utilization | 53% of the scan-inserted netlist | 52.83% | floorplan check |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | own check |
| Router and DRC violations | none | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release | sign-off |

The power at the workload is 72.2 mW, of which 55.4 mW is the
SRAMs' stated estimate. The DRC deck reads 55,277 markers of rules that stock
blocks also break, which the sign-off command does not count.

## Open points

- Mutant 22 (the sign bit of the Givens y operand) survives. Its proof of
  equivalence did not finish, so it stays a survivor (runs/mutants.rst).
  Mutants 27 and 96 are proved equivalent by induction, but the sign-off
  command counts them as survivors, since it does not read the proofs.
- The shift mode is repaired only by the ECO stage, and the clock tree
  stage keeps its functional repair, because shift repair there doubled the
  global-route overflow (runs/closure.rst).
- Gate-level own checks use the kit's RVT models at TT for every flavour, at
  zero delay.
- The kit has no fast corner at high temperature, so leakage at fast
  process and 100 C is not analysed.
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

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
sources, the mutant proofs (`make formal`), the flow through placement, the proof of the placed netlist against
the RTL, the early sign-off of the placed design, the floorplan check, and
the scan shift and reset checks on the placed netlist.

Release 1.0 is rebuilt from a fresh clone with:

    git clone <repository> katabatic_qrd && cd katabatic_qrd
    git checkout d7b1da9
    make release THREADS=8

`make release` synthesizes, builds the layout to its GDS, runs `make
signoff` under the release bars with the own checks, `make handoff`, whose
views land in `build/handoff/`, and `make layout_image`. Its record check
compares with runs/signoff.csv, which `make signoff SIGNOFF_FLAGS=--record`
writes. At 8 threads the release run took 30 minutes. Other targets:
`make layout` (layout and GDS), `make signoff` (whole sign-off and own
checks), `make handoff` (views of the last sign-off run), `make
layout_image` (pictures), `make formal` (the proofs of the mutant record).

`build/` is the work folder. It may be a link to a folder elsewhere.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, scan, reset and activity benches, SRAM models |
| formal/ | induction proofs of the mutant record |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout, picture and hand-off scripts by stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
