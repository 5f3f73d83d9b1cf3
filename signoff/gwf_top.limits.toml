# Forwarder top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Port budgets
[[timing.port]]
name = "link*"
modes = ["func", "bist"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained throughput, latency and BIST length from the testbench
[[goal]]
figure = "bench_port_throughput_permille"
min = 995

[[goal]]
figure = "bench_idle_latency_cycles"
max = 15

[[goal]]
figure = "bench_bist_cycles"
max = 3999

# Outline: the 2:1 die around six slices at 56% and the crossbar spine,
# 100,926 um2 on the frozen RTL; a ceiling, with about 1% for the grid
[[goal]]
figure = "die_area_um2"
max = 101950

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
