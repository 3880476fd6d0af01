kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB budgets count on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT
# Lookups per 1,000 cycles of conflict-free traffic in the workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 4000

# Cycles from the first to the last data flit of one page on drain_out
[[goal]]
figure = "bench_drain_cycles_per_page"
max = 128

# OUTLINE
# The 3:2 die that 53% starting utilization gave at RTL freeze, 258.12 x 172.80 um
[[goal]]
figure = "die_area_um2"
min = 44100
max = 44610
