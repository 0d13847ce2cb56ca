# Katabatic-QRD

Katabatic-QRD is the QR preprocessor of a 4x4 LTE-Advanced modem's layered
soft detector. For every subcarrier it takes the 4x4 complex channel matrix
and delivers four upper-triangular factors, one with each spatial stream
placed last, with the micro-rotation direction words that the detector
replays. Five Givens units of sign-driven CORDIC datapaths do the work. The
block is one flat ASAP7 level, `katabatic_qrd`, with nine SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C).

<img src="doc/images/layout.png" width="240" alt="Routed layout">

The picture is the routed and repaired layout of run 8 in
[runs/](runs/README.rst).

## Status

The whole sign-off run (`signoff run signoff/katabatic_qrd.toml`) on the ECO
layout of commit e17342c ends in **SIGNOFF PASS**, with 28 checks passed and
none open. A clean `make signoff` from a fresh clone of commit 0e29cd8 rebuilt the
layout and gave SIGNOFF PASS again (29 passed, the record check within its
2% of runs/signoff.csv) in 29 minutes at 8 threads. The project's own checks (scan shift through all 12 chains, reset
from X, idle power ratio, loop paths and SLVT share) pass on its final
netlist and parasitics. The RTL is frozen at commit 619767c. The block is
flat, so flat timing across a hierarchy does not apply, and its constraints
set no clock-path slew limit, so no own clock-slew check is needed beyond
the sign-off command's clock-pin slew. Figures that
rest on the SRAM macros use abstract, typical-only views and are estimates.

## Targets and results

Sign-off figures come from the whole sign-off run recorded in
[runs/signoff.csv](runs/signoff.csv), on the layout of e17342c; the own
checks ran on that run's final netlist and parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 1.0 GHz | +17.8 ps (func, SS) | sign-off, e17342c |
| Hold, every mode and corner | slack >= 0 | +10.0 ps (FF) | sign-off, e17342c |
| Micro-rotation loop paths at SS | all met | 1,260 paths, worst +56.4 ps | own check, e17342c |
| Throughput, `FIGURE cycles_per_subcarrier` | <= 107 | 102.8 | bench workload run, 40f39c8 |
| Latency, `FIGURE latency_cycles` | <= 640 | 528 | bench workload run, 40f39c8 |
| Planned size | about 50,000 cells | 55,769 synthesized, 64,571 placed | sign-off, e17342c |
| NUM_UNITS | 5 to 8 | 5 | first synthesis record |
| SLVT share | <= 28% of cells | 9.0% | own check, e17342c |
| Idle power ratio (TT) | <= 15% of full load | 11.7% (2.03 of 17.33 mW) | own check, e17342c |
| Static IR drop | <= 3% per rail | 1.06% | sign-off, e17342c |
| Clock-pin slew at TT | <= 60 ps | 38.5 ps | sign-off, e17342c |
| Utilization | 53% of the scan-inserted netlist | 52.83% | placement run 4, b9be69d |
| Outline | about 1.3 times as tall as wide | 155.412 x 202.230 um (1.301) | placement run 4, b9be69d |
| Scan chains | 12, within 10% of the mean | 12 of 568 or 569 flops | own check, e17342c |
| Router and DRC violations | none | 0 and 0 | sign-off, e17342c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off, e17342c |

The power at the workload is 72.5 mW, of which 55.4 mW is the SRAMs' stated
estimate. The DRC deck reads 57,165 markers of rules that stock blocks also
break, which the sign-off command does not count.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
sources, the flow through placement, the proof of the placed netlist against
the RTL, the early sign-off of the placed design, the floorplan check, and
the scan shift and reset checks on the placed netlist. `make layout` builds
the routed and repaired layout and its GDS, `make signoff` runs the whole
sign-off and then the own checks, and `make handoff` writes the views for the
chip's top level (see doc/integration.rst). A clean build to GDS takes about
8 minutes and the whole sign-off about 19 minutes at 8 threads, in about
10 GB.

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
