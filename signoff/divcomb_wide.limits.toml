# Diversity combiner, derivative with three 1024x64 SRAMs: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 9.6

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port budgets by interface
[[timing.port]]
name = ["sat0_*", "sat1_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ofdm_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput and decoder latency, from the testbench
[[goal]]
figure = "bench_cycles_per_symbol"
max = 16.0

[[goal]]
figure = "bench_max_ready_to_beat_cycles"
max = 8

# Outline: 3:2 at 53% starting utilization with three 1024x64 SRAMs, about
# 2.71 mm2 against the 2.80 mm2 of revisions A0, B1 and B2
[[goal]]
figure = "die_area_um2"
max = 2760000

# Power budget of release 1.1: typical corner, functional mode, the workload run
[[goal]]
figure = "power_mw"
max = 10.7
