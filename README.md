# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/placement.png" width="240" alt="Placement by unit">

The picture shows the placement of release 1.1 (run 30), with the cells of
each Givens unit in their own colour, the SRAMs hatched and the pins in red.
The [clock tree](doc/images/clock_tree.png) and the
[routed layout](doc/images/layout.png) of the same run are drawn beside it.

## Status

Release 1.1 is commit 80b7d51. `make release` from a fresh clone of that
commit rebuilt the layout, ran the whole sign-off under the release bars
(`signoff run signoff/katabatic_qrd.toml --release`) with the locked limits
and ended in **SIGNOFF PASS**, with 29 checks passed, and every own check
passed, the power budget of release 1.1 included (run 30 of
[runs/](runs/README.rst), record [runs/release.rst](runs/release.rst)).
One item stays open in signoff/pending: the netlist fills 53.58% of the
frozen outline, above the band of 52.82 to 53.00%.

Release 1.1 recovers idle power. Every register group outside the units has
a clock gate at its root, proved to lose no update, and a leakage stage on
the routed database moves every cell with slack to a higher threshold, after
synthesis that maps to RVT and LVT only. At SS the idle standard-cell power
is 0.753 mW against release 1.0's 2.339 mW, and leakage 0.391 mW.

Release 1.0 (commit d7b1da9) stays buildable. It does not meet the idle
limit once its activity is free of unknown states: its record of 14.18% at
SS came from four-state runs in which the registers without a reset stayed
unknown through the idle window, and with the activity runs started from a
random two-state state its layout gives 16.33% at SS, over the 15% limit
(run 21, [runs/clock_gating.rst](runs/clock_gating.rst), section 5).

Figures that rest on the SRAM macros use abstract, typical-only views and
are estimates. The weaknesses that remain are listed under "Open points".

## Closed in release 1.1

- Every register group outside the units has a clock gate at its root,
  opened in the same cycle by its pending work, its requests and its reset;
  a wake costs no cycle (specification, section 9, and
  [runs/clock_gating.rst](runs/clock_gating.rst)).
- An induction proves that no gated register loses an update, and a bounded
  proof that each reset at its minimum length clears every gated group with
  its gate closed (`make formal`). Benches and netlist checks cover the wake
  after 10,000 idle cycles, register access in idle, a held result, each
  reset and scan shift with the gates closed.
- Idle power is reported by block, clock tree level, gate and Vt flavour
  ([runs/idle_power_hierarchy.rst](runs/idle_power_hierarchy.rst)), and the
  tree above and below the gates is recorded (runs/clock_gating.rst,
  section 6).
- The activity runs start from a random two-state state, so the idle
  leakage is no longer understated.
- Synthesis maps to RVT and LVT only; the layout's timing repair adds SLVT
  where routed paths need it, and the leakage stage (flow/leakage.tcl)
  swaps cells to the next higher threshold at a 15 ps setup margin at SS,
  flip-flops included. The clock tree stays LVT, for the two trials in
  [runs/leakage_recovery.rst](runs/leakage_recovery.rst).
- `make check_power` judges the power budget of release 1.1 at SS beside
  the 15% ratio.
- The specification states the flavours as built: RVT flip-flops, an LVT
  clock tree.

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

The table below gives the figures of release 1.0 from its release run
(run 18) and those of release 1.1 from its release run (run 30, commit
80b7d51). The power figures of both are at SS with the random-start
activity (runs 21 and 30), unless a note says otherwise.

| Target | Limit | Release 1.0, run 18 | Release 1.1, run 30 | Source |
|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 1.0 GHz; >= +10 ps at SS after Vt swaps | +37.1 ps (func, SS) | +19.8 ps (func, SS) | sign-off |
| Hold, every mode and corner | slack >= 0 | +10.6 ps (FF) | +7.7 ps (FF) | sign-off |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +53.8 ps | 1,260 paths, worst +22.6 ps | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt) |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | 102.8 | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | sign-off bench, workload run |
| Planned size | about 65,000 placed cells (specification 6.3) | 55,769 synthesized, 63,786 placed | 56,847 synthesized, 64,885 placed | sign-off |
| NUM_UNITS | 5 to 8 | 5 | 5 | first synthesis record |
| SLVT share | <= 28% of cells | 9.0% | 1.0% | own check |
| Idle standard-cell power at SS | <= 1.00 mW (release 1.1) | 2.339 mW (run 21) | 0.753 mW | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at SS (binding) | <= 15% of full load; <= 7.5% (release 1.1) | 14.18% (four-state activity), 16.33% with random start (run 21) | 5.86% | own check |
| Leakage at SS, idle and full load | <= 0.42 mW each (release 1.1) | 0.834 and 0.510 mW (run 21) | 0.391 and 0.247 mW | own check |
| Full-load standard-cell power at SS | <= 14.32 mW (release 1.1) | 14.326 mW (run 21) | 12.853 mW | own check |
| Idle power ratio at TT and FF | reported | 11.51% and 11.15% (four-state) | 3.10% and 2.96% | own check |
| Static IR drop | <= 3% per rail | 1.04% (7.2 mV) | 1.07% (7.5 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 40.9 ps | 38.7 ps | sign-off |
| Die area, frozen outline | 31,400 to 31,450 um2 | 31,429 um2 (155.412 x 202.230 um) | 31,429 um2 | sign-off goal |
| Utilization | 53% of the scan-inserted netlist | 52.83% | 53.58%, pending | floorplan check |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | 12 of 568 or 569 flops | own check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release | SIGNOFF PASS with --release | sign-off |

The power at the workload of run 30 is 71.0 mW at TT, of which 55.4 mW is
the SRAMs' stated estimate. The DRC deck reads 56,790 markers of rules that
stock blocks also break, which the sign-off command does not count.

## Open points

- The netlist of release 1.1 fills 53.58% of the frozen outline, above the
  band of 52.82 to 53.00%: the clock gates added 0.9% of cell area and
  synthesis without SLVT 0.6%. The outline stays frozen, and the miss stands
  in signoff/pending.
- Release 1.0 misses the idle limit under the random-start activity
  (16.33% at SS). Release 1.1 meets it with 5.86%.
- The clock tree and the clock gates stay LVT: with the clock cells swapped
  the port budgets moved and setup fell to +1.2 ps, and a tree of RVT
  buffers raised idle tree power by 0.05 mW (runs/leakage_recovery.rst).
  The 634 SLVT cells that the leakage stage keeps and the LVT loop
  registers lie on paths within its margin.
- Setup at SS after the leakage stage is +19.8 ps against the floor of
  +10 ps, and hold at FF +7.7 ps; the stage spends the slack that release
  1.0 carried (+37.1 ps).
- Leakage reads higher in the idle window than at full load, because the
  power analysis weights the kit's leakage states, which name the output
  pins, as if the pins were independent; the budget holds both windows
  (runs/leakage_recovery.rst, section 6). Only activity seed 1 was run.
- The nine SRAM clock buffers stay on the free clock tree, about 0.14 mW in
  idle.
- Mutant 22 (the sign bit of the Givens y operand) survives. Its proof of
  equivalence did not finish, so it stays a survivor. Mutants 29 and 97 are
  proved equivalent by induction, and mutant 103 (the register file gate
  held open) by the gating proof, but the sign-off command counts them as
  survivors, since it does not read the proofs (runs/mutants.rst).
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
sources, the clock gate bench (`make bench_gating`), the proofs (`make
formal`), the flow through placement, the proof of the placed netlist
against the RTL, the early sign-off of the placed design, the floorplan
check, and the scan shift and reset checks on the placed netlist, each
also from functional idle with the gates closed.

Release 1.1 is rebuilt from a fresh clone with:

    git clone <repository> katabatic_qrd && cd katabatic_qrd
    git checkout 80b7d51
    make release THREADS=8

and release 1.0 the same way with `git checkout d7b1da9`. Each commit
carries the record that its release run compares with.

`make release` synthesizes, builds the layout to its GDS, runs `make
signoff` under the release bars with the own checks, `make handoff`, whose
views land in `build/handoff/`, and `make layout_image`. Its record check
compares with runs/signoff.csv, which `make signoff SIGNOFF_FLAGS=--record`
writes. At 8 threads the release run of release 1.1 took 41 minutes. Other targets:
`make layout` (layout and GDS), `make signoff` (whole sign-off and own
checks), `make handoff` (views of the last sign-off run), `make
layout_image` (pictures), `make formal` (the proofs of the gates, of reset and of the mutant record).

`build/` is the work folder. It may be a link to a folder elsewhere.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, scan, reset and activity benches, SRAM models |
| formal/ | proofs of the clock gates, of reset and of the mutant record |
| verif/ | clock gate bench and the idle netlist checks |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout, picture and hand-off scripts by stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
