# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/placement.png" width="240" alt="Placement by unit">

The picture shows the placement of the release 1.2 base (run 41), with the
cells of each Givens unit in their own colour, the SRAMs hatched and the
pins in red. The [clock tree](doc/images/clock_tree.png), the
[routed layout](doc/images/layout.png) and the
[spare cells](doc/images/spare_cells.png) of the same run are drawn beside
it.

## Status

Release 1.2 is commit 83d0f5f. It is a pair: a base layout with 48 groups
of spare cells, and a metal-only ECO on that base that adds CLOCK_CTRL
(0x1C) with CG_DISABLE, which holds the 11 compute-domain clock gates of
release 1.1 open. `make release` from a fresh clone of commit 2b6ac65,
whose flow, RTL, patches and configurations 83d0f5f keeps, rebuilt both,
ran both whole sign-offs under the release bars with the locked limits,
`signoff/katabatic_qrd.toml` for the base and `signoff/katabatic_qrd_eco.toml`
for the ECO, and each ended in **SIGNOFF PASS** (29 and 30 checks passed,
record checks included). Every own check passed on both netlists, the power
budget of release 1.1 included (run 41 of [runs/](runs/README.rst), record
[runs/release.rst](runs/release.rst)). The run then stopped at the
read-back of the hand-off views, on the slack of the hand-off SDC; `make
handoff` with the hand-off scripts of 83d0f5f then wrote and read back the
views of the ECO's layout, with one item open (run 42). No single `make
release` of 83d0f5f was run end to end. Two items stay open in
signoff/pending: the netlist fills 53.58% of the frozen outline, above the
band of 52.82 to 53.00%, and the hand-off SDC reads functional setup 0.69 ps
better than sign-off at FF (274.20 against 273.51 ps), over the read-back's
0.5 ps, after three ways of writing it.

The ECO uses 51 of the 624 spare cells and moves 13 pins of existing cells,
and changes no cell, place or fill: the ECO's sign-off freezes the base's
layers, pins, pin order and outline and finds no cell added, removed,
resized or moved. Only the 99 touched nets are routed, with every other net
held, and no other net's wiring changes ([runs/metal_eco.rst](runs/metal_eco.rst)).
With CG_DISABLE at 1 the idle standard-cell power at SS is 1.789 mW, 14.00%
of full load, against 0.747 mW and 5.84% at 0, its reset value.

Release 1.1 (commit 80b7d51) and release 1.0 (commit d7b1da9) stay
buildable. Release 1.0 does not meet the idle limit once its activity is
free of unknown states: its layout gives 16.33% at SS under the random-start
activity (run 21, [runs/clock_gating.rst](runs/clock_gating.rst), section 5).

Figures that rest on the SRAM macros use abstract, typical-only views and
are estimates. The weaknesses that remain are listed under "Open points".

## Closed in release 1.2

- Spare cell groups of 13 RVT cells (scan flip-flop, NAND2, NOR2, AOI21,
  OAI21, XOR2, AO22 as mux, inverters, buffer and a tie cell) on a 26 um
  grid, at the register port and beside each register group gate, 624
  cells or 0.96% of the placed cells, no row point farther than 16.2 um from
  a group (specification, section 10.1, and
  [runs/spare_cells.rst](runs/spare_cells.rst)). `make check_spares` judges
  count, mix, tie-off, coverage and the gate groups; the chain and floorplan
  checks leave out unused spare flops and report them.
- CLOCK_CTRL.CG_DISABLE, specified in the interface (section 4.2) and the
  specification (section 9), built as patches in eco/ on a copy of the
  sources and as a metal-only ECO (`flow/metal_eco*.tcl`, change list
  `eco/clock_ctrl.eco`) that checks each spare is present and unused, routes
  the touched nets with the others held, and fails if an untouched clock net
  changes.
- Cases on the patched copy (`make eco-bench`), a proof that holding the
  covered gates open changes no output or register, with two planted breaks
  (`make eco-formal`), the gate-level scan shift with CG_DISABLE at 0 and 1
  and the reset check on the ECO's netlist, and the idle power with the bit
  at 1 (`make eco_checks`).
- CI runs the ECO configuration's function checks and mutants on the
  patched copy beside the base's, and the ECO's bench and proof.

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

The table below gives the figures of release 1.1 from its release run (run
30, commit 80b7d51) and those of release 1.2 from its release run (run 41),
for the base and for the metal ECO. The power figures are at SS with the
random-start activity unless a note says otherwise; those of the ECO are
with CG_DISABLE at 0, its reset value. Release 1.0's figures are in
[runs/release.rst](runs/release.rst).

| Target | Limit | Release 1.1, run 30 | Release 1.2 base, run 41 | Release 1.2 ECO, run 41 | Source |
|---|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 1.0 GHz; >= +10 ps at SS after Vt swaps | +19.8 ps (func, SS) | +11.9 ps (func, SS) | +11.7 ps (func, SS) | sign-off |
| Hold, every mode and corner | slack >= 0 | +7.7 ps (FF) | +13.3 ps (FF) | +6.5 ps (shift, FF) | sign-off |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +22.6 ps | 1,260 paths, worst +21.4 ps | not rerun: no loop net touched | own check, [runs/loop_paths.rpt](runs/loop_paths.rpt) |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | 102.8 | 102.8 | sign-off bench, workload run |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | 528 | 528 | sign-off bench, workload run |
| Planned size | about 65,000 placed cells (specification 6.3) | 56,847 synthesized, 64,885 placed | 56,847 synthesized, 64,762 placed | 56,124 synthesized (patched RTL), 64,762 placed | sign-off |
| SLVT share | <= 28% of cells | 1.0% | 0.7% | 0.7% (no cell changed) | own check |
| Idle standard-cell power at SS | <= 1.00 mW (release 1.1) | 0.753 mW | 0.747 mW | 0.747 mW; 1.789 mW with CG_DISABLE at 1 | own check, [runs/idle_power.rst](runs/idle_power.rst) |
| Idle power ratio at SS (binding) | <= 15% of full load; <= 7.5% (release 1.1) | 5.86% | 5.84% | 5.84%; 14.00% with CG_DISABLE at 1 | own check |
| Leakage at SS, idle and full load | <= 0.42 mW each (release 1.1) | 0.391 and 0.247 mW | 0.360 and 0.231 mW | 0.361 and 0.231 mW | own check |
| Full-load standard-cell power at SS | <= 14.32 mW (release 1.1) | 12.853 mW | 12.783 mW | 12.784 mW | own check |
| Idle power ratio at TT and FF | reported | 3.10% and 2.96% | 3.28% and 3.14% | 3.28% and 3.14% | own check |
| Static IR drop | <= 3% per rail | 1.07% (7.5 mV) | 1.07% (7.5 mV) | 1.07% (7.5 mV) | sign-off |
| Clock-pin slew at TT | <= 60 ps | 38.7 ps | 40.1 ps | 40.1 ps | sign-off |
| Die area, frozen outline | 31,400 to 31,450 um2 | 31,429 um2 | 31,429 um2 | 31,429 um2, outline frozen | sign-off goal |
| Utilization | 53% of the scan-inserted netlist | 53.58%, pending | 53.58%, pending; spares add 0.45 points | as the base | floorplan check |
| Spare cells | about 1%, no row point over 20 um from a group | - | 624 cells, 0.96%; 16.2 um | 51 used | own check |
| Metal-only change | no cell added, removed, resized or moved | - | - | 0, 0, 0, 0; 99 nets rerouted | sign-off frozen and goals |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | 12 of 568 or 569 flops | 12 of 568 or 569 flops | own check |
| Hand-off read-back | every view read back as sign-off reads the layout | HANDOFF CHECK PASS | - | HANDOFF CHECK OPEN: FF setup of the SDC 0.69 ps over sign-off's (pending) | own check, run 42 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with --release | SIGNOFF PASS with --release | SIGNOFF PASS with --release | sign-off |

The power at the workload of run 41 is 70.9 mW at TT, of which 55.4 mW is
the SRAMs' stated estimate. The DRC deck reads about 57,100 markers of rules
that stock blocks also break, which the sign-off command does not count.

## Open points

- The netlist fills 53.58% of the frozen outline, above the band of 52.82
  to 53.00%: release 1.1's clock gates added 0.9% of cell area and synthesis
  without SLVT 0.6%. The 48 spare groups of release 1.2 (70.0 um2) are
  placed after the floorplan and would add 0.45 points. The outline stays
  frozen, and the miss stands in signoff/pending.
- The spare groups beside the gates go in after the tree, where the cells
  under them are only legalized aside: setup at SS fell from +19.8 ps
  (release 1.1) to +11.9 ps, on paths in sequencer lane 4, against the
  floor of +10 ps (doc/design_review.rst, finding 26).
- With CG_DISABLE at 1 idle power is 1.789 mW at SS (14.00%), over the
  release 1.1 budget of 1.00 mW and within the 15% limit; the limits apply
  at the reset value 0. The five unit gates are not covered by the
  override, since no proof holds them open (specification, section 9).
- The CLOCK_CTRL cases count gated clock edges by hierarchical name, which
  the sign-off command's mutant and netlist builds cannot compile, so they
  run in `make eco-bench` on the patched RTL only, not in the sign-off
  bench. The override proof runs on the RTL with stand-ins for the units
  and SRAMs; a minimum reset clearing CLOCK_CTRL from any state is
  simulated, not proved.
- The hand-off SDC of each corner counts its port budgets from another
  register of the near tie at the mean clock arrival than sign-off does, and
  reads functional setup 0.69 ps better than sign-off at FF and 0.12 ps at
  SS, over the read-back's 0.5 ps at FF (signoff/pending,
  `handoff.sdc_slack`; runs/release.rst, section 14). One SDC for both
  corners read 3.46 ps better at SS. The top should take the sign-off
  figures of the table above for the port paths.
- Release 1.2's `make release` ran on 2b6ac65 and stopped at the hand-off
  read-back; the views and pictures come from `make handoff` and `make
  layout_image` in the same clone with the scripts of 83d0f5f (runs 41 and
  42). A `make release` of a05d933 (run 43) was stopped after the base's
  sign-off passed.
- The ECO's routes depend on the layout tool's thread count: the recorded
  ECO sign-off (run 39) ran the ECO at 4 threads and the release at 8, with
  the same figures but other routes of the touched nets. The base and the
  change list do not depend on it.
- The clock tree and the clock gates stay LVT: with the clock cells swapped
  the port budgets moved and setup fell to +1.2 ps, and a tree of RVT
  buffers raised idle tree power by 0.05 mW (runs/leakage_recovery.rst).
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
sources and on the ECO's patched copy, the clock gate bench (`make
bench_gating`), the proofs (`make formal`), the CLOCK_CTRL cases and the
override proof (`make eco-bench eco-formal`), the flow through placement,
the proof of the placed netlist against the RTL, the early sign-off of the
placed design, the floorplan and spare check, and the scan shift and reset
checks on the placed netlist, each also from functional idle with the gates
closed.

Release 1.2 is rebuilt from a fresh clone with:

    git clone <repository> katabatic_qrd && cd katabatic_qrd
    git checkout 83d0f5f
    make release THREADS=8

and release 1.1 and 1.0 the same way with `git checkout 80b7d51` and
`git checkout d7b1da9`. Each commit carries the record that its release run
compares with. Build release 1.2 at 8 threads: the change list names cells
of the base as the layout writes them at that count.

`make release` synthesizes, builds the base layout to its GDS, runs `make
signoff` under the release bars, which runs the base's whole sign-off and
own checks, then applies the patches of eco/ to a copy of the sources in
`build/eco/src`, synthesizes it, builds the metal ECO on the base's
signed-off database (`make metal_eco`, into `build/pnr_eco`), and runs the
ECO's whole sign-off and own checks (`make eco_checks`). It then writes the
hand-off views of the ECO's layout with `make handoff`, into
`build/handoff/`, and the pictures with `make layout_image`. Its record
checks compare with runs/signoff.csv, which `make signoff
SIGNOFF_FLAGS=--record` writes for both configurations. At 8 threads the
release run of release 1.2 (run 41, on 2b6ac65) took 77 minutes to the hand-off views. Other targets: `make layout`
(base layout and GDS), `make metal_eco` (the ECO's layout), `make signoff`
(both whole sign-offs and own checks), `make check_spares`, `make handoff`
(views of the ECO's sign-off run), `make layout_image` (pictures), `make
formal` (the proofs of the gates, of reset and of the mutant record).

`build/` is the work folder. It may be a link to a folder elsewhere.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, scan, reset and activity benches, SRAM models |
| formal/ | proofs of the clock gates, of reset and of the mutant record |
| eco/ | patches, change list, cases, proof and power runs of the CLOCK_CTRL metal ECO |
| verif/ | clock gate bench and the idle netlist checks |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout, picture and hand-off scripts by stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and generated reports |
| tools/ | tool commands, synthesis script, layout hooks, versions |
