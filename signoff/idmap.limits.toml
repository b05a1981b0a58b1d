# Transaction-ID mapper and read reorder buffer: the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 48,000 cells; this ceiling is twice that
cells = 96000

[limits]
# 3% per rail at 1.25 times the peak workload, stated at the workload itself
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["tap_tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# West edge, facing the L2
[[timing.port]]
name = ["l2_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# East edge, AXI4 master across the die
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite control port, half the fabric period
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Test access port, half the TCK period in every mode
[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift, half its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the sustained run, one 128-bit beat per cycle each way
[[goal]]
figure = "bench_read_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 0.99

# Fixed latencies without contention, in core cycles
[[goal]]
figure = "bench_request_latency_cycles"
max = 4

[[goal]]
figure = "bench_return_latency_cycles"
max = 6

# Outline frozen at RTL freeze: 1.3 wide by 1 tall at 54% utilization of the core by cells, taps
# and macros, die 154.602 x 119.070 um
[[goal]]
figure = "die_area_um2"
max = 18409

# Power recovery of revision B0: the sustained run at the typical corner, 15% below the
# 23.72 mW of revision A1
[[goal]]
figure = "power_mw"
max = 20.1
