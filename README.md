# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/placement.png" width="240" alt="Placement by unit">

The picture shows the placement of release 1.3 (run 52), with the cells of
each Givens unit in their own colour, the SRAMs hatched and the pins in red.
The [clock tree](doc/images/clock_tree.png), the
[routed layout](doc/images/layout.png) and the
[spare cells](doc/images/spare_cells.png) of the same run are drawn beside
it.

## Status

Release 1.3 is commit 4ad5761, a full-mask revision of the block. It carries
CLOCK_CTRL (0x1C) with CG_DISABLE in the sources, where release 1.2 carried
it as a metal-only ECO, and its scan-inserted netlist fills 52.89% of the
area that the SRAMs and their halos leave in the frozen outline, inside the
band of 52.82 to 53.00% (specification, section 10). `make release` from a
fresh clone of 4ad5761 at its default of 8 threads rebuilt the block, ran
the whole sign-off under the release bars with the locked limits and ended
in **SIGNOFF PASS**, and every own check passed (run 52 of
[runs/](runs/README.rst), record [runs/release.rst](runs/release.rst)). The
hand-off views were written and read back with one item open: the hold arc
of `reg_req` in the models asks 14.46 ps more than flat timing at SS, which
costs the top margin and hides no miss (signoff/pending,
`handoff.model_arcs`).

The area was recovered by three changes, each a commit of its own: no
pre-rotation register in the direction words that only Givens operations
write, one clock gate for each 18-bit working register, and no read
multiplexer input for direction bits that are always 0
([runs/area_recovery.rst](runs/area_recovery.rst)). They take the
scan-inserted netlist from 8,243.1 to 8,189.5 um2. The routed area did not
fall with it: on the same flow the layout reads 8,939.5 um2 against
8,931.4 um2, because the tree builder and hold repair add back most of what
the fewer gates save. The spare groups beside the 12 register group gates
now go in with the grid, each gate fixed at the centre of its loads before
the first repair, and setup at SS reads +20.2 ps against +15.8 ps with the
groups after the tree and +18.5 ps without them; that flow more than doubles
the hold buffers, so release 1.3 routes at 9,062.1 um2.

Release 1.2 (commit 83d0f5f), release 1.1 (commit 80b7d51) and release 1.0
(commit d7b1da9) stay buildable, each from its own commit. Figures that rest
on the SRAM macros use abstract, typical-only views and are estimates. The
weaknesses that remain are listed under "Open points".

## Closed in release 1.3

- CLOCK_CTRL is in rtl/ and the locked testbench in tb/; the patched copy,
  the change list and the ECO's own sign-off configuration are gone. The
  CLOCK_CTRL cases (`make bench_clock_ctrl`), the override proof with its
  two planted breaks (`make formal`), the scan shift with CG_DISABLE at 0
  and 1 (`make check_scan_override`) and the idle power with the bit at 1
  (`make check_override_power`) run on the sources and on the layout's
  netlist, from `make ci` and `make signoff`.
- Utilization 52.89%, inside the band, measured by the floorplan check on
  the scan stitching stage's netlist, with the cell area by block, by part
  of each unit and by cell class beside the routed area (`make
  area_report`).
- The spare groups beside the gates no longer cost setup (specification,
  section 10.1; [runs/spare_cells.rst](runs/spare_cells.rst), section 6).
- The metal ECO stage stays for the next change: a change list reaches the
  nets of cells that the layout inserted only through pins of netlist cells,
  and `make metal_eco_tests` runs four lists on the signed-off layout, one
  that must pass and three that must stop
  ([runs/metal_eco.rst](runs/metal_eco.rst), section 8).
- The hand-off SDC item of release 1.2 did not recur on the new layout.
- The default thread count is 8, the count that the releases are built
  with.

Release 1.2 added the spare cells and the override, release 1.1 the clock
gates outside the units, the power budget and synthesis without SLVT, and
release 1.0 the frozen outline, both modes in the flow and the hand-off
views; their records are in runs/.

## Targets and results

The table below gives the figures of release 1.3 from its release run (run
52, commit 4ad5761) beside those of release 1.2's base from its release run
(run 41). The power figures are at SS with the random-start activity and
CG_DISABLE at 0 unless a note says otherwise. Earlier releases' figures are
in [runs/release.rst](runs/release.rst).

| Target | Limit | Release 1.2 base, run 41 | Release 1.3, run 52 | Source |
|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 1.0 GHz; >= +10 ps at SS | +11.9 ps (func, SS) | +20.2 ps (func, SS) | sign-off |
| Hold, every mode and corner | slack >= 0 | +13.3 ps (FF) | +10.1 ps (FF, both modes) | sign-off |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +21.4 ps | 1,260 paths, worst +21.9 ps | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt) |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | 102.8 | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | sign-off bench, workload run |
| Utilization of the scan-inserted netlist | 52.82 to 53.00% | 53.58% (8,295.9 um2) | 52.89% (8,189.5 um2) | floorplan check |
| Routed standard-cell area | reported | 8,965.4 um2 | 9,062.1 um2 | sign-off, area report |
| Planned size | about 65,000 placed cells (specification 6.3) | 56,847 synthesized, 64,762 placed | 55,943 synthesized, 65,699 placed | sign-off |
| SLVT share | <= 28% of cells | 0.7% | 1.1% | own check |
| Idle standard-cell power at SS | <= 1.00 mW | 0.747 mW | 0.728 mW | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at SS (binding) | <= 15% of full load; <= 7.5% | 5.84% | 5.60% | own check |
| Leakage at SS, idle and full load | <= 0.42 mW each | 0.360 and 0.231 mW | 0.410 and 0.258 mW | own check |
| Full-load standard-cell power at SS | <= 14.32 mW | 12.783 mW | 12.989 mW | own check |
| Idle power with CG_DISABLE at 1, SS | reported | 1.789 mW, 14.00% (ECO) | 1.824 mW, 14.04% | own check |
| Static IR drop | <= 3% per rail | 1.07% (7.5 mV) | 1.07% (7.5 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 40.1 ps | 34.8 ps | sign-off |
| Die area, frozen outline | 31,400 to 31,450 um2 | 31,429 um2 | 31,429 um2 | sign-off goal |
| Spare cells | about 1%, no row point over 20 um from a group, 10 um at each gate | 624 cells, 0.96%; 16.2 um; 0.41 um | 624 cells, 0.95%; 16.2 um; 0.57 um | own check |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | 12 of 567 or 568 flops | own check |
| Hand-off read-back | every view read back as sign-off reads the layout | HANDOFF CHECK OPEN (SDC slack, pending) | HANDOFF CHECK OPEN: model hold arc of `reg_req` (pending) | own check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release | SIGNOFF PASS with --release, 29 checks | sign-off |

The DRC deck reads about 60,700 markers of rules that stock blocks also
break, which the sign-off command does not count.

## Open points

- The routed area does not fall with the counted one. The limit of one
  gate a working register saves 36.6 um2 of gates, but the tree builder adds
  about 16 um2 of buffers below the larger gates and hold repair about
  17 um2 (runs/area_recovery.rst, section 4). No set of the changes tried
  lands in the band without that limit.
- The band holds for these sources at these settings only: synthesis draws
  the cells anew on any change, the same sources spread over 45 um2 across
  seeds, and two of three seeds of the kept sources lie above the band.
  Every later change is judged against it again by the floorplan check.
- With the gates fixed at placement, hold repair inserts 2,929 buffers
  (241 um2) against 1,453 with the groups after the tree, most of them at
  the SRAM inputs of the input buffer and the output banks, and one
  sequencer lane's clock arrives about 40 ps after the mean. The cause was
  not traced. Leakage in the idle window reads 0.410 mW, within the
  budget of 0.42 mW by little, because the layout's stage figures sit under
  the leakage stage's margin and fewer cells were swapped.
- The hold arc of `reg_req` in the hand-off models asks 14.46 ps more than
  flat timing at SS and 7.27 ps at FF (signoff/pending,
  `handoff.model_arcs`). It is conservative; its cause inside the model
  writer was not traced.
- With CG_DISABLE at 1 idle power is over the 1.00 mW budget and within the
  15% limit; the limits apply at the reset value 0. The five unit gates are
  not covered by the override, since no proof holds them open
  (specification, section 9).
- The CLOCK_CTRL cases count gated clock edges by hierarchical name, which
  the sign-off command's mutant and netlist builds cannot compile, so they
  run in the four-state simulator only, not in the sign-off bench.
- The clock tree and the clock gates stay LVT (runs/leakage_recovery.rst).
  Leakage reads higher in the idle window than at full load because of how
  the power analysis weights the kit's leakage states; only activity seed 1
  was run.
- Mutant 22 (the sign bit of the Givens y operand) survives; mutants 29, 97
  and 103 are proved equivalent, which the sign-off command does not read
  (runs/mutants.rst).
- The shift mode is repaired only by the ECO stage (runs/closure.rst).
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

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
sources, the clock gate bench (`make bench_gating`), the CLOCK_CTRL cases
(`make bench_clock_ctrl`), the proofs of the gates, of reset and of the
override with their planted breaks (`make formal`), the flow through
placement, the proof of the placed netlist against the RTL, the early
sign-off of the placed design, the floorplan and spare check, and the scan
shift and reset checks on the placed netlist, each also from functional
idle with the gates closed.

Release 1.3 is rebuilt from a fresh clone with:

    git clone <repository> katabatic_qrd && cd katabatic_qrd
    git checkout 4ad5761
    make release

Release 1.2 is rebuilt the same way with `git checkout 83d0f5f` and `make
release THREADS=8`, release 1.1 with `git checkout 80b7d51` and release 1.0
with `git checkout d7b1da9`. Each commit carries the record that its
release run compares with.

`make release` synthesizes, builds the layout to its GDS, runs `make
signoff` under the release bars, which runs the whole sign-off, the own
checks and the metal ECO stage's test list, then writes the hand-off views
of the signed-off layout with `make handoff`, into `build/handoff/`, and
the pictures with `make layout_image`. Its record check compares with
runs/signoff.csv, which `make signoff SIGNOFF_FLAGS=--record` writes. The
release run of release 1.3 took 42 minutes at 8 threads. Other
targets: `make layout` (layout and GDS), `make signoff`, `make area_report`
(cell area by block and class), `make check_floorplan`, `make
check_spares`, `make metal_eco ECO_CHANGE=FILE` (a metal-only change on
the signed-off layout, into `build/pnr_eco`), `make metal_eco_tests`, `make
handoff` and `make layout_image`.

A metal-only change is written as a change list, one pin and the net that it
moves to a line, and the stage connects spares, routes the touched nets with
every other net held, and fails if an untouched net changes
(runs/metal_eco.rst). Name each existing net as `@CELL/PIN` of a cell of the
scan-inserted netlist, never by the name that the layout gave a buffer.

`build/` is the work folder. It may be a link to a folder elsewhere.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, scan, reset and activity benches, SRAM models |
| formal/ | proofs of the clock gates, of reset, of the override and of the mutant record |
| verif/ | clock gate and CLOCK_CTRL benches, the idle and override netlist checks |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs, metal ECO test lists |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout, picture and hand-off scripts by stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
