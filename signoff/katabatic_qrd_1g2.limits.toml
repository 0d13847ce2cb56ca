# Katabatic-QRD, 1.2 GHz speed grade: the specification's limits for the flat
# block at the faster clock, with the pins and outline of the 1.0 GHz grade
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 4.8     # estimate from an abstract SRAM, 4.0 mW at 1.0 GHz scaled to 1.2 GHz
macro_mw.fakeram7_64x256 = 3.6     # estimate from an abstract SRAM, 3.0 mW at 1.0 GHz scaled to 1.2 GHz

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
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

# Channel input, west edge: the estimator abuts; its delay does not scale with the clock
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Detector output, east edge: across a routing channel; its delay does not scale with the clock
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
max = 107

[[goal]]
figure = "bench_latency_cycles"
max = 640

# The outline of the 1.0 GHz grade, 155.412 x 202.230 um: the faster grade is
# a drop-in for it, with the same pins
[[goal]]
figure = "die_area_um2"
min = 31400
max = 31450
