# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/layout.png" width="240" alt="Placed layout, density map">

The picture is the placed design of run 4 in [runs/](runs/README.rst).

## Status

The RTL, testbench and reference model are complete, and the design is placed
on its floorplan and meets timing after placement. It is **not signed off**:
clock tree, routing, GDS and the whole sign-off run are still open, and so are
the idle power ratio, clock-pin slew, hold and IR drop.

## Targets and results

Each figure names the run and the commit that gave it. Layout figures are
after placement with ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, setup | 1.0 ns, slack >= 0 | +18.8 ps, TNS 0 (placed) | placement run 4, b9be69d |
| Micro-rotation loop paths | all met | 1,260 paths, worst +45.0 ps (placed) | placement run 4, b9be69d |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | bench, workload run, 40f39c8 |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | bench, workload run, 40f39c8 |
| Planned size | about 50,000 cells | 55,769 synthesized, 61,554 placed | first synthesis; placement run 4 |
| NUM_UNITS | 5 to 8 | 5 | first synthesis record |
| SLVT share | <= 28% of cells | 9.9% (placed) | placement run 4, b9be69d |
| Utilization | 53% of the scan-inserted netlist | 52.83% | placement run 4, b9be69d |
| Outline | about 1.3 times as tall as wide | 155.412 x 202.230 um (1.301) | placement run 4, b9be69d |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | placement run 4, b9be69d |
| Hold at SS and FF | slack >= 0 | not yet run | |
| Idle power ratio | <= 15% of full load | not yet measured | |
| Static IR drop | <= 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not yet run in full | |

Results that rest on the SRAM macros use abstract, typical-only views and are
estimates.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the sources, the
flow through placement, the proof of the placed netlist against the RTL, the
early sign-off of the placed design and the floorplan and scan check. Other
targets are `make synth`, `make place`, `make lec`, `make early` and
`make signoff`.

The project needs the `signoff` command, which is its sign-off, OpenROAD and
KLayout for pictures and views, Verilator, Python 3, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

`build/` is the work folder. It may be a link to a folder elsewhere.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and the SRAM models |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
| tools/ | tool commands, synthesis script, versions |
