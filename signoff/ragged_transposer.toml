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
