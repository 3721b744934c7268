include = "signoff/ragged_transposer.limits.toml"
design = "designs/ragged_transposer.json"

[files]
synth = "build/ragged_transposer/synth/ragged_transposer.v"
def = "build/ragged_transposer/final.def"
gds = "build/ragged_transposer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ragged_transposer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ragged_transposer/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "transposer_slice"
lef = "build/transposer_slice/views/transposer_slice.lef"
gds = "build/transposer_slice/final.gds"
lib = { slow = "build/transposer_slice/views/transposer_slice_ss.lib", typical = "build/transposer_slice/views/transposer_slice_tt.lib", fast = "build/transposer_slice/views/transposer_slice_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input, sampled by the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are inserted after the floorplan; the RTL ties those scan outputs low"

# ports that the locked limits leave out: the clock and reset pins, the scan
# ports, and the functional ports in shift mode, which keep their budgets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ingress_ready"
modes = ["shift"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egress_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mask_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[fault]]
patch = "tests/cases/bench/late_column_reset.patch"
fails = "bench"
