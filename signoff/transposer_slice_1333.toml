include = "signoff/transposer_slice_1333.limits.toml"
# release 1.1's RTL at 750 ps
design = "designs/transposer_slice_1333.json"

[files]
synth = "build/transposer_slice_1333/synth/transposer_slice.v"
def = "build/transposer_slice_1333/final.def"
gds = "build/transposer_slice_1333/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/transposer_slice/func_1333.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transposer_slice/shift_1333.sdc"]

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

# the hand-off files that the grade's top was built against; the pins are
# those of release 1.1, in the same order
[[rebuilt]]
committed = "handoff/transposer_slice_1333/transposer_slice.lef"
built = "build/transposer_slice_1333/views/transposer_slice.lef"

[[rebuilt]]
committed = "handoff/transposer_slice/transposer_slice_pins.csv"
built = "build/transposer_slice_1333/views/transposer_slice_pins.csv"

[[rebuilt]]
committed = "handoff/transposer_slice_1333/transposer_slice_budgets.csv"
built = "build/transposer_slice_1333/views/transposer_slice_budgets.csv"

# slice budgets of the grade: the top's port budget, the top's share of the
# crossing measured on the grade's first top placement and 60 ps for the
# top's clock, driven by the top's port buffer and loaded by the route over a
# slice
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 23.3

[[timing.port]]
name = "ingress_ready"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ingress_*"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "egress_*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.16]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.44]

[[timing.port]]
name = "error"
output_ns = [0.0, 0.16]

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

# the ingress, valid and credit registers and the ingress clock gate are
# clocked one level up the tree, ahead of the mean, so that the pins' zero
# minimum delay needs no hold buffers (doc/plan.rst, Release 1.3)
[[timing.offset]]
name = ["u_ingress.input_word_q*", "u_ingress.input_valid_q*", "u_egress.credit_q*"]
reason = "registers of the ingress and credit pins, clocked one level up the tree so that the pins' zero minimum delay needs no hold buffers at 750 ps"

[[fault]]
patch = "tests/cases/bench/no_sideband_check.patch"
fails = "bench"
