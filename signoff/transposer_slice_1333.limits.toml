# transposer slice, 1.333 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 cells
cells = 44000

[limits]
# 3% per rail, shared between the slice (0.5%) and the top (2.5%)
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[power]
# 4 mW for each active SRAM at 1.2 GHz, scaled with the clock
macro_mw = { fakeram_256x64 = 4.45 }

# sustained ingress rate on ragged traffic of 1 to 512 tokens
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.94

# outline of the 1.2 GHz slice: square, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 16800
