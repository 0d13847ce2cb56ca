# Katabatic-QRD, four-carrier derivative: the specification's limits for the
# flat block with more Givens units, at 1.0 GHz, in an outline of its own
kind = "block"
kit = "asap7"
cells = 176000                 # ceiling: twice the planned 88,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 4.0     # estimate from an abstract SRAM
macro_mw.fakeram7_64x256 = 3.0     # estimate from an abstract SRAM

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Clocks, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Channel input, west edge: the estimator abuts
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Detector output, east edge: across a routing channel
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff = 10.0

# Register port, on the control clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports, when timed in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every port in scan shift: tester strobes at 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 80                       # 4,800 subcarriers in 385 us of each 500 us slot

[[goal]]
figure = "bench_latency_cycles"
max = 640

# Outline fixed at RTL freeze: 168.750 x 219.510 um, from 53% utilization of
# the scan-inserted netlist over the area left by the SRAMs and their halos
[[goal]]
figure = "die_area_um2"
min = 37020
max = 37050
