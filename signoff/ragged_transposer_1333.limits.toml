# ragged-attention tile scheduler and transposer, 1.333 GHz speed grade, top
# level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 15,000 cells
cells = 30000

[limits]
# 3% per rail, shared between the top (2.5%) and each slice (0.5%)
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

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

# port budgets as at 1.2 GHz: the outside delays are wire and the
# neighbours' own timing, which do not shrink with the clock

# ingress from the memory controllers across the die
[[timing.port]]
name = "ingress_ready"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# egress and mask streams to the adjacent operand buffers
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained ingress rate of every slice on ragged traffic of 1 to 512 tokens
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.94

# outline of the 1.2 GHz top: eight slices in two rows with channels of at
# most 12 um
[[goal]]
figure = "die_area_um2"
max = 160500
