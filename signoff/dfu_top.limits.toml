# Assembled top: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The L2 side's virtual clock keeps the core clock's period and uncertainty.
# The constraints make it once the tree is built, so the early check has none.
[[timing.clock]]
name = "l2_clock"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "l2_clock"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# Query ready is timed from the clock pin: its 350 ps include insertion
[[timing.port]]
name = "query_ready"
modes = ["func"]
output_ns = [0.0, 0.65]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In scan shift the ready register keeps its early branch
[[timing.port]]
name = "query_ready"
modes = ["scan"]
output_ns = [0.0, 0.65]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_hit_queries_per_cycle"
min = 1.0

# Outline at the starting utilization: partitions of one width, channels of 12 um at most
[[goal]]
figure = "die_area_um2"
max = 85000
