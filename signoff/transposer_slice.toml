include = "signoff/transposer_slice.limits.toml"
design = "designs/transposer_slice.json"

[files]
synth = "build/transposer_slice/synth/transposer_slice.v"
def = "build/transposer_slice/final.def"
gds = "build/transposer_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/transposer_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transposer_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["desc_data[23]", "desc_data[29]", "desc_data[32]"]
reason = "a slice uses neither FIRST (bit 29) nor BATCH_END (bit 32) of the tile descriptor, and keeps ROWS as the last row index, for which the four low bits suffice (bit 23 is unread)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# the hand-off files that the top was built against
[[rebuilt]]
committed = "handoff/transposer_slice/transposer_slice.lef"
built = "build/transposer_slice/views/transposer_slice.lef"

[[rebuilt]]
committed = "handoff/transposer_slice/transposer_slice_pins.csv"
built = "build/transposer_slice/views/transposer_slice_pins.csv"

[[rebuilt]]
committed = "handoff/transposer_slice/transposer_slice_budgets.csv"
built = "build/transposer_slice/views/transposer_slice_budgets.csv"

# slice budgets: the top keeps 130 ps of every port that crosses a slice,
# driven by the top's port buffer and loaded by the route over a slice
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 23.3

[[timing.port]]
name = "ingress_ready"
output_ns = [0.0, 0.505]

[[timing.port]]
name = "ingress_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "egress_*"
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "error"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[fault]]
patch = "tests/cases/bench/no_sideband_check.patch"
fails = "bench"
