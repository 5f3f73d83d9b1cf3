# Port slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Outline at 56% utilization from the scan-inserted netlist, which is
# 7,550.8 um2 on the frozen RTL; a ceiling, with about 1% for the grid
[[goal]]
figure = "die_area_um2"
max = 7630
