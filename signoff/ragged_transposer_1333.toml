include = "signoff/ragged_transposer_1333.limits.toml"
# the copy of the RTL and the bench with the causal mask patch and the
# grade's own, which make writes
design = "designs/ragged_transposer_1333.json"
# the top reads eight routed slices flat, which takes the decks far longer
# than a block of its own size
patience = 4

[files]
synth = "build/ragged_transposer_1333/synth/ragged_transposer.v"
def = "build/ragged_transposer_1333/final.def"
gds = "build/ragged_transposer_1333/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ragged_transposer/func_1333.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ragged_transposer/shift_1333.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "transposer_slice"
lef = "handoff/transposer_slice_1333/transposer_slice.lef"
gds = "build/transposer_slice_1333/final.gds"
lib = { slow = "build/transposer_slice_1333/views/transposer_slice_ss.lib", typical = "build/transposer_slice_1333/views/transposer_slice_tt.lib", fast = "build/transposer_slice_1333/views/transposer_slice_ff.lib" }
report = "build/signoff/full-transposer_slice_1333/report.json"

[power]
# the bumps' feed points on the M9 straps (layer, x and y in um): three on
# every strap of its own rail under each 16 um pad, as the top's
# power_sources step finds them
sources.VDD = [
    ["M9", 12.500, 7.500],
    ["M9", 12.500, 12.500],
    ["M9", 12.500, 17.500],
    ["M9", 17.500, 7.500],
    ["M9", 17.500, 12.500],
    ["M9", 17.500, 17.500],
    ["M9", 7.500, 7.500],
    ["M9", 7.500, 12.500],
    ["M9", 7.500, 17.500],
    ["M9", 12.500, 57.500],
    ["M9", 12.500, 62.500],
    ["M9", 12.500, 67.500],
    ["M9", 17.500, 57.500],
    ["M9", 17.500, 62.500],
    ["M9", 17.500, 67.500],
    ["M9", 7.500, 57.500],
    ["M9", 7.500, 62.500],
    ["M9", 7.500, 67.500],
    ["M9", 12.500, 107.500],
    ["M9", 12.500, 112.500],
    ["M9", 12.500, 117.500],
    ["M9", 17.500, 107.500],
    ["M9", 17.500, 112.500],
    ["M9", 17.500, 117.500],
    ["M9", 7.500, 107.500],
    ["M9", 7.500, 112.500],
    ["M9", 7.500, 117.500],
    ["M9", 12.500, 157.500],
    ["M9", 12.500, 162.500],
    ["M9", 12.500, 167.500],
    ["M9", 17.500, 157.500],
    ["M9", 17.500, 162.500],
    ["M9", 17.500, 167.500],
    ["M9", 7.500, 157.500],
    ["M9", 7.500, 162.500],
    ["M9", 7.500, 167.500],
    ["M9", 12.500, 207.500],
    ["M9", 12.500, 212.500],
    ["M9", 12.500, 217.500],
    ["M9", 17.500, 207.500],
    ["M9", 17.500, 212.500],
    ["M9", 17.500, 217.500],
    ["M9", 7.500, 207.500],
    ["M9", 7.500, 212.500],
    ["M9", 7.500, 217.500],
    ["M9", 12.500, 257.500],
    ["M9", 12.500, 262.500],
    ["M9", 12.500, 267.500],
    ["M9", 17.500, 257.500],
    ["M9", 17.500, 262.500],
    ["M9", 17.500, 267.500],
    ["M9", 7.500, 257.500],
    ["M9", 7.500, 262.500],
    ["M9", 7.500, 267.500],
    ["M9", 57.500, 7.500],
    ["M9", 57.500, 12.500],
    ["M9", 57.500, 17.500],
    ["M9", 62.500, 7.500],
    ["M9", 62.500, 12.500],
    ["M9", 62.500, 17.500],
    ["M9", 67.500, 7.500],
    ["M9", 67.500, 12.500],
    ["M9", 67.500, 17.500],
    ["M9", 57.500, 57.500],
    ["M9", 57.500, 62.500],
    ["M9", 57.500, 67.500],
    ["M9", 62.500, 57.500],
    ["M9", 62.500, 62.500],
    ["M9", 62.500, 67.500],
    ["M9", 67.500, 57.500],
    ["M9", 67.500, 62.500],
    ["M9", 67.500, 67.500],
    ["M9", 57.500, 107.500],
    ["M9", 57.500, 112.500],
    ["M9", 57.500, 117.500],
    ["M9", 62.500, 107.500],
    ["M9", 62.500, 112.500],
    ["M9", 62.500, 117.500],
    ["M9", 67.500, 107.500],
    ["M9", 67.500, 112.500],
    ["M9", 67.500, 117.500],
    ["M9", 57.500, 157.500],
    ["M9", 57.500, 162.500],
    ["M9", 57.500, 167.500],
    ["M9", 62.500, 157.500],
    ["M9", 62.500, 162.500],
    ["M9", 62.500, 167.500],
    ["M9", 67.500, 157.500],
    ["M9", 67.500, 162.500],
    ["M9", 67.500, 167.500],
    ["M9", 57.500, 207.500],
    ["M9", 57.500, 212.500],
    ["M9", 57.500, 217.500],
    ["M9", 62.500, 207.500],
    ["M9", 62.500, 212.500],
    ["M9", 62.500, 217.500],
    ["M9", 67.500, 207.500],
    ["M9", 67.500, 212.500],
    ["M9", 67.500, 217.500],
    ["M9", 57.500, 257.500],
    ["M9", 57.500, 262.500],
    ["M9", 57.500, 267.500],
    ["M9", 62.500, 257.500],
    ["M9", 62.500, 262.500],
    ["M9", 62.500, 267.500],
    ["M9", 67.500, 257.500],
    ["M9", 67.500, 262.500],
    ["M9", 67.500, 267.500],
    ["M9", 107.500, 7.500],
    ["M9", 107.500, 12.500],
    ["M9", 107.500, 17.500],
    ["M9", 112.500, 7.500],
    ["M9", 112.500, 12.500],
    ["M9", 112.500, 17.500],
    ["M9", 117.500, 7.500],
    ["M9", 117.500, 12.500],
    ["M9", 117.500, 17.500],
    ["M9", 107.500, 57.500],
    ["M9", 107.500, 62.500],
    ["M9", 107.500, 67.500],
    ["M9", 112.500, 57.500],
    ["M9", 112.500, 62.500],
    ["M9", 112.500, 67.500],
    ["M9", 117.500, 57.500],
    ["M9", 117.500, 62.500],
    ["M9", 117.500, 67.500],
    ["M9", 107.500, 107.500],
    ["M9", 107.500, 112.500],
    ["M9", 107.500, 117.500],
    ["M9", 112.500, 107.500],
    ["M9", 112.500, 112.500],
    ["M9", 112.500, 117.500],
    ["M9", 117.500, 107.500],
    ["M9", 117.500, 112.500],
    ["M9", 117.500, 117.500],
    ["M9", 107.500, 157.500],
    ["M9", 107.500, 162.500],
    ["M9", 107.500, 167.500],
    ["M9", 112.500, 157.500],
    ["M9", 112.500, 162.500],
    ["M9", 112.500, 167.500],
    ["M9", 117.500, 157.500],
    ["M9", 117.500, 162.500],
    ["M9", 117.500, 167.500],
    ["M9", 107.500, 207.500],
    ["M9", 107.500, 212.500],
    ["M9", 107.500, 217.500],
    ["M9", 112.500, 207.500],
    ["M9", 112.500, 212.500],
    ["M9", 112.500, 217.500],
    ["M9", 117.500, 207.500],
    ["M9", 117.500, 212.500],
    ["M9", 117.500, 217.500],
    ["M9", 107.500, 257.500],
    ["M9", 107.500, 262.500],
    ["M9", 107.500, 267.500],
    ["M9", 112.500, 257.500],
    ["M9", 112.500, 262.500],
    ["M9", 112.500, 267.500],
    ["M9", 117.500, 257.500],
    ["M9", 117.500, 262.500],
    ["M9", 117.500, 267.500],
    ["M9", 157.500, 7.500],
    ["M9", 157.500, 12.500],
    ["M9", 157.500, 17.500],
    ["M9", 162.500, 7.500],
    ["M9", 162.500, 12.500],
    ["M9", 162.500, 17.500],
    ["M9", 167.500, 7.500],
    ["M9", 167.500, 12.500],
    ["M9", 167.500, 17.500],
    ["M9", 157.500, 57.500],
    ["M9", 157.500, 62.500],
    ["M9", 157.500, 67.500],
    ["M9", 162.500, 57.500],
    ["M9", 162.500, 62.500],
    ["M9", 162.500, 67.500],
    ["M9", 167.500, 57.500],
    ["M9", 167.500, 62.500],
    ["M9", 167.500, 67.500],
    ["M9", 157.500, 107.500],
    ["M9", 157.500, 112.500],
    ["M9", 157.500, 117.500],
    ["M9", 162.500, 107.500],
    ["M9", 162.500, 112.500],
    ["M9", 162.500, 117.500],
    ["M9", 167.500, 107.500],
    ["M9", 167.500, 112.500],
    ["M9", 167.500, 117.500],
    ["M9", 157.500, 157.500],
    ["M9", 157.500, 162.500],
    ["M9", 157.500, 167.500],
    ["M9", 162.500, 157.500],
    ["M9", 162.500, 162.500],
    ["M9", 162.500, 167.500],
    ["M9", 167.500, 157.500],
    ["M9", 167.500, 162.500],
    ["M9", 167.500, 167.500],
    ["M9", 157.500, 207.500],
    ["M9", 157.500, 212.500],
    ["M9", 157.500, 217.500],
    ["M9", 162.500, 207.500],
    ["M9", 162.500, 212.500],
    ["M9", 162.500, 217.500],
    ["M9", 167.500, 207.500],
    ["M9", 167.500, 212.500],
    ["M9", 167.500, 217.500],
    ["M9", 157.500, 257.500],
    ["M9", 157.500, 262.500],
    ["M9", 157.500, 267.500],
    ["M9", 162.500, 257.500],
    ["M9", 162.500, 262.500],
    ["M9", 162.500, 267.500],
    ["M9", 167.500, 257.500],
    ["M9", 167.500, 262.500],
    ["M9", 167.500, 267.500],
    ["M9", 207.500, 7.500],
    ["M9", 207.500, 12.500],
    ["M9", 207.500, 17.500],
    ["M9", 212.500, 7.500],
    ["M9", 212.500, 12.500],
    ["M9", 212.500, 17.500],
    ["M9", 217.500, 7.500],
    ["M9", 217.500, 12.500],
    ["M9", 217.500, 17.500],
    ["M9", 207.500, 57.500],
    ["M9", 207.500, 62.500],
    ["M9", 207.500, 67.500],
    ["M9", 212.500, 57.500],
    ["M9", 212.500, 62.500],
    ["M9", 212.500, 67.500],
    ["M9", 217.500, 57.500],
    ["M9", 217.500, 62.500],
    ["M9", 217.500, 67.500],
    ["M9", 207.500, 107.500],
    ["M9", 207.500, 112.500],
    ["M9", 207.500, 117.500],
    ["M9", 212.500, 107.500],
    ["M9", 212.500, 112.500],
    ["M9", 212.500, 117.500],
    ["M9", 217.500, 107.500],
    ["M9", 217.500, 112.500],
    ["M9", 217.500, 117.500],
    ["M9", 207.500, 157.500],
    ["M9", 207.500, 162.500],
    ["M9", 207.500, 167.500],
    ["M9", 212.500, 157.500],
    ["M9", 212.500, 162.500],
    ["M9", 212.500, 167.500],
    ["M9", 217.500, 157.500],
    ["M9", 217.500, 162.500],
    ["M9", 217.500, 167.500],
    ["M9", 207.500, 207.500],
    ["M9", 207.500, 212.500],
    ["M9", 207.500, 217.500],
    ["M9", 212.500, 207.500],
    ["M9", 212.500, 212.500],
    ["M9", 212.500, 217.500],
    ["M9", 217.500, 207.500],
    ["M9", 217.500, 212.500],
    ["M9", 217.500, 217.500],
    ["M9", 207.500, 257.500],
    ["M9", 207.500, 262.500],
    ["M9", 207.500, 267.500],
    ["M9", 212.500, 257.500],
    ["M9", 212.500, 262.500],
    ["M9", 212.500, 267.500],
    ["M9", 217.500, 257.500],
    ["M9", 217.500, 262.500],
    ["M9", 217.500, 267.500],
    ["M9", 257.500, 7.500],
    ["M9", 257.500, 12.500],
    ["M9", 257.500, 17.500],
    ["M9", 262.500, 7.500],
    ["M9", 262.500, 12.500],
    ["M9", 262.500, 17.500],
    ["M9", 267.500, 7.500],
    ["M9", 267.500, 12.500],
    ["M9", 267.500, 17.500],
    ["M9", 257.500, 57.500],
    ["M9", 257.500, 62.500],
    ["M9", 257.500, 67.500],
    ["M9", 262.500, 57.500],
    ["M9", 262.500, 62.500],
    ["M9", 262.500, 67.500],
    ["M9", 267.500, 57.500],
    ["M9", 267.500, 62.500],
    ["M9", 267.500, 67.500],
    ["M9", 257.500, 107.500],
    ["M9", 257.500, 112.500],
    ["M9", 257.500, 117.500],
    ["M9", 262.500, 107.500],
    ["M9", 262.500, 112.500],
    ["M9", 262.500, 117.500],
    ["M9", 267.500, 107.500],
    ["M9", 267.500, 112.500],
    ["M9", 267.500, 117.500],
    ["M9", 257.500, 157.500],
    ["M9", 257.500, 162.500],
    ["M9", 257.500, 167.500],
    ["M9", 262.500, 157.500],
    ["M9", 262.500, 162.500],
    ["M9", 262.500, 167.500],
    ["M9", 267.500, 157.500],
    ["M9", 267.500, 162.500],
    ["M9", 267.500, 167.500],
    ["M9", 257.500, 207.500],
    ["M9", 257.500, 212.500],
    ["M9", 257.500, 217.500],
    ["M9", 262.500, 207.500],
    ["M9", 262.500, 212.500],
    ["M9", 262.500, 217.500],
    ["M9", 267.500, 207.500],
    ["M9", 267.500, 212.500],
    ["M9", 267.500, 217.500],
    ["M9", 257.500, 257.500],
    ["M9", 257.500, 262.500],
    ["M9", 257.500, 267.500],
    ["M9", 262.500, 257.500],
    ["M9", 262.500, 262.500],
    ["M9", 262.500, 267.500],
    ["M9", 267.500, 257.500],
    ["M9", 267.500, 262.500],
    ["M9", 267.500, 267.500],
    ["M9", 307.500, 7.500],
    ["M9", 307.500, 12.500],
    ["M9", 307.500, 17.500],
    ["M9", 312.500, 7.500],
    ["M9", 312.500, 12.500],
    ["M9", 312.500, 17.500],
    ["M9", 317.500, 7.500],
    ["M9", 317.500, 12.500],
    ["M9", 317.500, 17.500],
    ["M9", 307.500, 57.500],
    ["M9", 307.500, 62.500],
    ["M9", 307.500, 67.500],
    ["M9", 312.500, 57.500],
    ["M9", 312.500, 62.500],
    ["M9", 312.500, 67.500],
    ["M9", 317.500, 57.500],
    ["M9", 317.500, 62.500],
    ["M9", 317.500, 67.500],
    ["M9", 307.500, 107.500],
    ["M9", 307.500, 112.500],
    ["M9", 307.500, 117.500],
    ["M9", 312.500, 107.500],
    ["M9", 312.500, 112.500],
    ["M9", 312.500, 117.500],
    ["M9", 317.500, 107.500],
    ["M9", 317.500, 112.500],
    ["M9", 317.500, 117.500],
    ["M9", 307.500, 157.500],
    ["M9", 307.500, 162.500],
    ["M9", 307.500, 167.500],
    ["M9", 312.500, 157.500],
    ["M9", 312.500, 162.500],
    ["M9", 312.500, 167.500],
    ["M9", 317.500, 157.500],
    ["M9", 317.500, 162.500],
    ["M9", 317.500, 167.500],
    ["M9", 307.500, 207.500],
    ["M9", 307.500, 212.500],
    ["M9", 307.500, 217.500],
    ["M9", 312.500, 207.500],
    ["M9", 312.500, 212.500],
    ["M9", 312.500, 217.500],
    ["M9", 317.500, 207.500],
    ["M9", 317.500, 212.500],
    ["M9", 317.500, 217.500],
    ["M9", 307.500, 257.500],
    ["M9", 307.500, 262.500],
    ["M9", 307.500, 267.500],
    ["M9", 312.500, 257.500],
    ["M9", 312.500, 262.500],
    ["M9", 312.500, 267.500],
    ["M9", 317.500, 257.500],
    ["M9", 317.500, 262.500],
    ["M9", 317.500, 267.500],
    ["M9", 357.500, 7.500],
    ["M9", 357.500, 12.500],
    ["M9", 357.500, 17.500],
    ["M9", 362.500, 7.500],
    ["M9", 362.500, 12.500],
    ["M9", 362.500, 17.500],
    ["M9", 367.500, 7.500],
    ["M9", 367.500, 12.500],
    ["M9", 367.500, 17.500],
    ["M9", 357.500, 57.500],
    ["M9", 357.500, 62.500],
    ["M9", 357.500, 67.500],
    ["M9", 362.500, 57.500],
    ["M9", 362.500, 62.500],
    ["M9", 362.500, 67.500],
    ["M9", 367.500, 57.500],
    ["M9", 367.500, 62.500],
    ["M9", 367.500, 67.500],
    ["M9", 357.500, 107.500],
    ["M9", 357.500, 112.500],
    ["M9", 357.500, 117.500],
    ["M9", 362.500, 107.500],
    ["M9", 362.500, 112.500],
    ["M9", 362.500, 117.500],
    ["M9", 367.500, 107.500],
    ["M9", 367.500, 112.500],
    ["M9", 367.500, 117.500],
    ["M9", 357.500, 157.500],
    ["M9", 357.500, 162.500],
    ["M9", 357.500, 167.500],
    ["M9", 362.500, 157.500],
    ["M9", 362.500, 162.500],
    ["M9", 362.500, 167.500],
    ["M9", 367.500, 157.500],
    ["M9", 367.500, 162.500],
    ["M9", 367.500, 167.500],
    ["M9", 357.500, 207.500],
    ["M9", 357.500, 212.500],
    ["M9", 357.500, 217.500],
    ["M9", 362.500, 207.500],
    ["M9", 362.500, 212.500],
    ["M9", 362.500, 217.500],
    ["M9", 367.500, 207.500],
    ["M9", 367.500, 212.500],
    ["M9", 367.500, 217.500],
    ["M9", 357.500, 257.500],
    ["M9", 357.500, 262.500],
    ["M9", 357.500, 267.500],
    ["M9", 362.500, 257.500],
    ["M9", 362.500, 262.500],
    ["M9", 362.500, 267.500],
    ["M9", 367.500, 257.500],
    ["M9", 367.500, 262.500],
    ["M9", 367.500, 267.500],
    ["M9", 407.500, 7.500],
    ["M9", 407.500, 12.500],
    ["M9", 407.500, 17.500],
    ["M9", 412.500, 7.500],
    ["M9", 412.500, 12.500],
    ["M9", 412.500, 17.500],
    ["M9", 417.500, 7.500],
    ["M9", 417.500, 12.500],
    ["M9", 417.500, 17.500],
    ["M9", 407.500, 57.500],
    ["M9", 407.500, 62.500],
    ["M9", 407.500, 67.500],
    ["M9", 412.500, 57.500],
    ["M9", 412.500, 62.500],
    ["M9", 412.500, 67.500],
    ["M9", 417.500, 57.500],
    ["M9", 417.500, 62.500],
    ["M9", 417.500, 67.500],
    ["M9", 407.500, 107.500],
    ["M9", 407.500, 112.500],
    ["M9", 407.500, 117.500],
    ["M9", 412.500, 107.500],
    ["M9", 412.500, 112.500],
    ["M9", 412.500, 117.500],
    ["M9", 417.500, 107.500],
    ["M9", 417.500, 112.500],
    ["M9", 417.500, 117.500],
    ["M9", 407.500, 157.500],
    ["M9", 407.500, 162.500],
    ["M9", 407.500, 167.500],
    ["M9", 412.500, 157.500],
    ["M9", 412.500, 162.500],
    ["M9", 412.500, 167.500],
    ["M9", 417.500, 157.500],
    ["M9", 417.500, 162.500],
    ["M9", 417.500, 167.500],
    ["M9", 407.500, 207.500],
    ["M9", 407.500, 212.500],
    ["M9", 407.500, 217.500],
    ["M9", 412.500, 207.500],
    ["M9", 412.500, 212.500],
    ["M9", 412.500, 217.500],
    ["M9", 417.500, 207.500],
    ["M9", 417.500, 212.500],
    ["M9", 417.500, 217.500],
    ["M9", 407.500, 257.500],
    ["M9", 407.500, 262.500],
    ["M9", 407.500, 267.500],
    ["M9", 412.500, 257.500],
    ["M9", 412.500, 262.500],
    ["M9", 412.500, 267.500],
    ["M9", 417.500, 257.500],
    ["M9", 417.500, 262.500],
    ["M9", 417.500, 267.500],
    ["M9", 457.500, 7.500],
    ["M9", 457.500, 12.500],
    ["M9", 457.500, 17.500],
    ["M9", 462.500, 7.500],
    ["M9", 462.500, 12.500],
    ["M9", 462.500, 17.500],
    ["M9", 467.500, 7.500],
    ["M9", 467.500, 12.500],
    ["M9", 467.500, 17.500],
    ["M9", 457.500, 57.500],
    ["M9", 457.500, 62.500],
    ["M9", 457.500, 67.500],
    ["M9", 462.500, 57.500],
    ["M9", 462.500, 62.500],
    ["M9", 462.500, 67.500],
    ["M9", 467.500, 57.500],
    ["M9", 467.500, 62.500],
    ["M9", 467.500, 67.500],
    ["M9", 457.500, 107.500],
    ["M9", 457.500, 112.500],
    ["M9", 457.500, 117.500],
    ["M9", 462.500, 107.500],
    ["M9", 462.500, 112.500],
    ["M9", 462.500, 117.500],
    ["M9", 467.500, 107.500],
    ["M9", 467.500, 112.500],
    ["M9", 467.500, 117.500],
    ["M9", 457.500, 157.500],
    ["M9", 457.500, 162.500],
    ["M9", 457.500, 167.500],
    ["M9", 462.500, 157.500],
    ["M9", 462.500, 162.500],
    ["M9", 462.500, 167.500],
    ["M9", 467.500, 157.500],
    ["M9", 467.500, 162.500],
    ["M9", 467.500, 167.500],
    ["M9", 457.500, 207.500],
    ["M9", 457.500, 212.500],
    ["M9", 457.500, 217.500],
    ["M9", 462.500, 207.500],
    ["M9", 462.500, 212.500],
    ["M9", 462.500, 217.500],
    ["M9", 467.500, 207.500],
    ["M9", 467.500, 212.500],
    ["M9", 467.500, 217.500],
    ["M9", 457.500, 257.500],
    ["M9", 457.500, 262.500],
    ["M9", 457.500, 267.500],
    ["M9", 462.500, 257.500],
    ["M9", 462.500, 262.500],
    ["M9", 462.500, 267.500],
    ["M9", 467.500, 257.500],
    ["M9", 467.500, 262.500],
    ["M9", 467.500, 267.500],
    ["M9", 507.500, 7.500],
    ["M9", 507.500, 12.500],
    ["M9", 507.500, 17.500],
    ["M9", 512.500, 7.500],
    ["M9", 512.500, 12.500],
    ["M9", 512.500, 17.500],
    ["M9", 517.500, 7.500],
    ["M9", 517.500, 12.500],
    ["M9", 517.500, 17.500],
    ["M9", 507.500, 57.500],
    ["M9", 507.500, 62.500],
    ["M9", 507.500, 67.500],
    ["M9", 512.500, 57.500],
    ["M9", 512.500, 62.500],
    ["M9", 512.500, 67.500],
    ["M9", 517.500, 57.500],
    ["M9", 517.500, 62.500],
    ["M9", 517.500, 67.500],
    ["M9", 507.500, 107.500],
    ["M9", 507.500, 112.500],
    ["M9", 507.500, 117.500],
    ["M9", 512.500, 107.500],
    ["M9", 512.500, 112.500],
    ["M9", 512.500, 117.500],
    ["M9", 517.500, 107.500],
    ["M9", 517.500, 112.500],
    ["M9", 517.500, 117.500],
    ["M9", 507.500, 157.500],
    ["M9", 507.500, 162.500],
    ["M9", 507.500, 167.500],
    ["M9", 512.500, 157.500],
    ["M9", 512.500, 162.500],
    ["M9", 512.500, 167.500],
    ["M9", 517.500, 157.500],
    ["M9", 517.500, 162.500],
    ["M9", 517.500, 167.500],
    ["M9", 507.500, 207.500],
    ["M9", 507.500, 212.500],
    ["M9", 507.500, 217.500],
    ["M9", 512.500, 207.500],
    ["M9", 512.500, 212.500],
    ["M9", 512.500, 217.500],
    ["M9", 517.500, 207.500],
    ["M9", 517.500, 212.500],
    ["M9", 517.500, 217.500],
    ["M9", 507.500, 257.500],
    ["M9", 507.500, 262.500],
    ["M9", 507.500, 267.500],
    ["M9", 512.500, 257.500],
    ["M9", 512.500, 262.500],
    ["M9", 512.500, 267.500],
    ["M9", 517.500, 257.500],
    ["M9", 517.500, 262.500],
    ["M9", 517.500, 267.500],
]
sources.VSS = [
    ["M9", 30.125, 32.500],
    ["M9", 30.125, 37.500],
    ["M9", 30.125, 42.500],
    ["M9", 35.000, 32.500],
    ["M9", 35.000, 37.500],
    ["M9", 35.000, 42.500],
    ["M9", 40.000, 32.500],
    ["M9", 40.000, 37.500],
    ["M9", 40.000, 42.500],
    ["M9", 44.875, 32.500],
    ["M9", 44.875, 37.500],
    ["M9", 44.875, 42.500],
    ["M9", 30.125, 82.500],
    ["M9", 30.125, 87.500],
    ["M9", 30.125, 92.500],
    ["M9", 35.000, 82.500],
    ["M9", 35.000, 87.500],
    ["M9", 35.000, 92.500],
    ["M9", 40.000, 82.500],
    ["M9", 40.000, 87.500],
    ["M9", 40.000, 92.500],
    ["M9", 44.875, 82.500],
    ["M9", 44.875, 87.500],
    ["M9", 44.875, 92.500],
    ["M9", 30.125, 132.500],
    ["M9", 30.125, 137.500],
    ["M9", 30.125, 142.500],
    ["M9", 35.000, 132.500],
    ["M9", 35.000, 137.500],
    ["M9", 35.000, 142.500],
    ["M9", 40.000, 132.500],
    ["M9", 40.000, 137.500],
    ["M9", 40.000, 142.500],
    ["M9", 44.875, 132.500],
    ["M9", 44.875, 137.500],
    ["M9", 44.875, 142.500],
    ["M9", 30.125, 182.500],
    ["M9", 30.125, 187.500],
    ["M9", 30.125, 192.500],
    ["M9", 35.000, 182.500],
    ["M9", 35.000, 187.500],
    ["M9", 35.000, 192.500],
    ["M9", 40.000, 182.500],
    ["M9", 40.000, 187.500],
    ["M9", 40.000, 192.500],
    ["M9", 44.875, 182.500],
    ["M9", 44.875, 187.500],
    ["M9", 44.875, 192.500],
    ["M9", 30.125, 232.500],
    ["M9", 30.125, 237.500],
    ["M9", 30.125, 242.500],
    ["M9", 35.000, 232.500],
    ["M9", 35.000, 237.500],
    ["M9", 35.000, 242.500],
    ["M9", 40.000, 232.500],
    ["M9", 40.000, 237.500],
    ["M9", 40.000, 242.500],
    ["M9", 44.875, 232.500],
    ["M9", 44.875, 237.500],
    ["M9", 44.875, 242.500],
    ["M9", 80.125, 32.500],
    ["M9", 80.125, 37.500],
    ["M9", 80.125, 42.500],
    ["M9", 85.000, 32.500],
    ["M9", 85.000, 37.500],
    ["M9", 85.000, 42.500],
    ["M9", 90.000, 32.500],
    ["M9", 90.000, 37.500],
    ["M9", 90.000, 42.500],
    ["M9", 94.875, 32.500],
    ["M9", 94.875, 37.500],
    ["M9", 94.875, 42.500],
    ["M9", 80.125, 82.500],
    ["M9", 80.125, 87.500],
    ["M9", 80.125, 92.500],
    ["M9", 85.000, 82.500],
    ["M9", 85.000, 87.500],
    ["M9", 85.000, 92.500],
    ["M9", 90.000, 82.500],
    ["M9", 90.000, 87.500],
    ["M9", 90.000, 92.500],
    ["M9", 94.875, 82.500],
    ["M9", 94.875, 87.500],
    ["M9", 94.875, 92.500],
    ["M9", 80.125, 132.500],
    ["M9", 80.125, 137.500],
    ["M9", 80.125, 142.500],
    ["M9", 85.000, 132.500],
    ["M9", 85.000, 137.500],
    ["M9", 85.000, 142.500],
    ["M9", 90.000, 132.500],
    ["M9", 90.000, 137.500],
    ["M9", 90.000, 142.500],
    ["M9", 94.875, 132.500],
    ["M9", 94.875, 137.500],
    ["M9", 94.875, 142.500],
    ["M9", 80.125, 182.500],
    ["M9", 80.125, 187.500],
    ["M9", 80.125, 192.500],
    ["M9", 85.000, 182.500],
    ["M9", 85.000, 187.500],
    ["M9", 85.000, 192.500],
    ["M9", 90.000, 182.500],
    ["M9", 90.000, 187.500],
    ["M9", 90.000, 192.500],
    ["M9", 94.875, 182.500],
    ["M9", 94.875, 187.500],
    ["M9", 94.875, 192.500],
    ["M9", 80.125, 232.500],
    ["M9", 80.125, 237.500],
    ["M9", 80.125, 242.500],
    ["M9", 85.000, 232.500],
    ["M9", 85.000, 237.500],
    ["M9", 85.000, 242.500],
    ["M9", 90.000, 232.500],
    ["M9", 90.000, 237.500],
    ["M9", 90.000, 242.500],
    ["M9", 94.875, 232.500],
    ["M9", 94.875, 237.500],
    ["M9", 94.875, 242.500],
    ["M9", 130.125, 32.500],
    ["M9", 130.125, 37.500],
    ["M9", 130.125, 42.500],
    ["M9", 135.000, 32.500],
    ["M9", 135.000, 37.500],
    ["M9", 135.000, 42.500],
    ["M9", 140.000, 32.500],
    ["M9", 140.000, 37.500],
    ["M9", 140.000, 42.500],
    ["M9", 144.875, 32.500],
    ["M9", 144.875, 37.500],
    ["M9", 144.875, 42.500],
    ["M9", 130.125, 82.500],
    ["M9", 130.125, 87.500],
    ["M9", 130.125, 92.500],
    ["M9", 135.000, 82.500],
    ["M9", 135.000, 87.500],
    ["M9", 135.000, 92.500],
    ["M9", 140.000, 82.500],
    ["M9", 140.000, 87.500],
    ["M9", 140.000, 92.500],
    ["M9", 144.875, 82.500],
    ["M9", 144.875, 87.500],
    ["M9", 144.875, 92.500],
    ["M9", 130.125, 132.500],
    ["M9", 130.125, 137.500],
    ["M9", 130.125, 142.500],
    ["M9", 135.000, 132.500],
    ["M9", 135.000, 137.500],
    ["M9", 135.000, 142.500],
    ["M9", 140.000, 132.500],
    ["M9", 140.000, 137.500],
    ["M9", 140.000, 142.500],
    ["M9", 144.875, 132.500],
    ["M9", 144.875, 137.500],
    ["M9", 144.875, 142.500],
    ["M9", 130.125, 182.500],
    ["M9", 130.125, 187.500],
    ["M9", 130.125, 192.500],
    ["M9", 135.000, 182.500],
    ["M9", 135.000, 187.500],
    ["M9", 135.000, 192.500],
    ["M9", 140.000, 182.500],
    ["M9", 140.000, 187.500],
    ["M9", 140.000, 192.500],
    ["M9", 144.875, 182.500],
    ["M9", 144.875, 187.500],
    ["M9", 144.875, 192.500],
    ["M9", 130.125, 232.500],
    ["M9", 130.125, 237.500],
    ["M9", 130.125, 242.500],
    ["M9", 135.000, 232.500],
    ["M9", 135.000, 237.500],
    ["M9", 135.000, 242.500],
    ["M9", 140.000, 232.500],
    ["M9", 140.000, 237.500],
    ["M9", 140.000, 242.500],
    ["M9", 144.875, 232.500],
    ["M9", 144.875, 237.500],
    ["M9", 144.875, 242.500],
    ["M9", 180.125, 32.500],
    ["M9", 180.125, 37.500],
    ["M9", 180.125, 42.500],
    ["M9", 185.000, 32.500],
    ["M9", 185.000, 37.500],
    ["M9", 185.000, 42.500],
    ["M9", 190.000, 32.500],
    ["M9", 190.000, 37.500],
    ["M9", 190.000, 42.500],
    ["M9", 194.875, 32.500],
    ["M9", 194.875, 37.500],
    ["M9", 194.875, 42.500],
    ["M9", 180.125, 82.500],
    ["M9", 180.125, 87.500],
    ["M9", 180.125, 92.500],
    ["M9", 185.000, 82.500],
    ["M9", 185.000, 87.500],
    ["M9", 185.000, 92.500],
    ["M9", 190.000, 82.500],
    ["M9", 190.000, 87.500],
    ["M9", 190.000, 92.500],
    ["M9", 194.875, 82.500],
    ["M9", 194.875, 87.500],
    ["M9", 194.875, 92.500],
    ["M9", 180.125, 132.500],
    ["M9", 180.125, 137.500],
    ["M9", 180.125, 142.500],
    ["M9", 185.000, 132.500],
    ["M9", 185.000, 137.500],
    ["M9", 185.000, 142.500],
    ["M9", 190.000, 132.500],
    ["M9", 190.000, 137.500],
    ["M9", 190.000, 142.500],
    ["M9", 194.875, 132.500],
    ["M9", 194.875, 137.500],
    ["M9", 194.875, 142.500],
    ["M9", 180.125, 182.500],
    ["M9", 180.125, 187.500],
    ["M9", 180.125, 192.500],
    ["M9", 185.000, 182.500],
    ["M9", 185.000, 187.500],
    ["M9", 185.000, 192.500],
    ["M9", 190.000, 182.500],
    ["M9", 190.000, 187.500],
    ["M9", 190.000, 192.500],
    ["M9", 194.875, 182.500],
    ["M9", 194.875, 187.500],
    ["M9", 194.875, 192.500],
    ["M9", 180.125, 232.500],
    ["M9", 180.125, 237.500],
    ["M9", 180.125, 242.500],
    ["M9", 185.000, 232.500],
    ["M9", 185.000, 237.500],
    ["M9", 185.000, 242.500],
    ["M9", 190.000, 232.500],
    ["M9", 190.000, 237.500],
    ["M9", 190.000, 242.500],
    ["M9", 194.875, 232.500],
    ["M9", 194.875, 237.500],
    ["M9", 194.875, 242.500],
    ["M9", 230.125, 32.500],
    ["M9", 230.125, 37.500],
    ["M9", 230.125, 42.500],
    ["M9", 235.000, 32.500],
    ["M9", 235.000, 37.500],
    ["M9", 235.000, 42.500],
    ["M9", 240.000, 32.500],
    ["M9", 240.000, 37.500],
    ["M9", 240.000, 42.500],
    ["M9", 244.875, 32.500],
    ["M9", 244.875, 37.500],
    ["M9", 244.875, 42.500],
    ["M9", 230.125, 82.500],
    ["M9", 230.125, 87.500],
    ["M9", 230.125, 92.500],
    ["M9", 235.000, 82.500],
    ["M9", 235.000, 87.500],
    ["M9", 235.000, 92.500],
    ["M9", 240.000, 82.500],
    ["M9", 240.000, 87.500],
    ["M9", 240.000, 92.500],
    ["M9", 244.875, 82.500],
    ["M9", 244.875, 87.500],
    ["M9", 244.875, 92.500],
    ["M9", 230.125, 132.500],
    ["M9", 230.125, 137.500],
    ["M9", 230.125, 142.500],
    ["M9", 235.000, 132.500],
    ["M9", 235.000, 137.500],
    ["M9", 235.000, 142.500],
    ["M9", 240.000, 132.500],
    ["M9", 240.000, 137.500],
    ["M9", 240.000, 142.500],
    ["M9", 244.875, 132.500],
    ["M9", 244.875, 137.500],
    ["M9", 244.875, 142.500],
    ["M9", 230.125, 182.500],
    ["M9", 230.125, 187.500],
    ["M9", 230.125, 192.500],
    ["M9", 235.000, 182.500],
    ["M9", 235.000, 187.500],
    ["M9", 235.000, 192.500],
    ["M9", 240.000, 182.500],
    ["M9", 240.000, 187.500],
    ["M9", 240.000, 192.500],
    ["M9", 244.875, 182.500],
    ["M9", 244.875, 187.500],
    ["M9", 244.875, 192.500],
    ["M9", 230.125, 232.500],
    ["M9", 230.125, 237.500],
    ["M9", 230.125, 242.500],
    ["M9", 235.000, 232.500],
    ["M9", 235.000, 237.500],
    ["M9", 235.000, 242.500],
    ["M9", 240.000, 232.500],
    ["M9", 240.000, 237.500],
    ["M9", 240.000, 242.500],
    ["M9", 244.875, 232.500],
    ["M9", 244.875, 237.500],
    ["M9", 244.875, 242.500],
    ["M9", 280.125, 32.500],
    ["M9", 280.125, 37.500],
    ["M9", 280.125, 42.500],
    ["M9", 285.000, 32.500],
    ["M9", 285.000, 37.500],
    ["M9", 285.000, 42.500],
    ["M9", 290.000, 32.500],
    ["M9", 290.000, 37.500],
    ["M9", 290.000, 42.500],
    ["M9", 294.875, 32.500],
    ["M9", 294.875, 37.500],
    ["M9", 294.875, 42.500],
    ["M9", 280.125, 82.500],
    ["M9", 280.125, 87.500],
    ["M9", 280.125, 92.500],
    ["M9", 285.000, 82.500],
    ["M9", 285.000, 87.500],
    ["M9", 285.000, 92.500],
    ["M9", 290.000, 82.500],
    ["M9", 290.000, 87.500],
    ["M9", 290.000, 92.500],
    ["M9", 294.875, 82.500],
    ["M9", 294.875, 87.500],
    ["M9", 294.875, 92.500],
    ["M9", 280.125, 132.500],
    ["M9", 280.125, 137.500],
    ["M9", 280.125, 142.500],
    ["M9", 285.000, 132.500],
    ["M9", 285.000, 137.500],
    ["M9", 285.000, 142.500],
    ["M9", 290.000, 132.500],
    ["M9", 290.000, 137.500],
    ["M9", 290.000, 142.500],
    ["M9", 294.875, 132.500],
    ["M9", 294.875, 137.500],
    ["M9", 294.875, 142.500],
    ["M9", 280.125, 182.500],
    ["M9", 280.125, 187.500],
    ["M9", 280.125, 192.500],
    ["M9", 285.000, 182.500],
    ["M9", 285.000, 187.500],
    ["M9", 285.000, 192.500],
    ["M9", 290.000, 182.500],
    ["M9", 290.000, 187.500],
    ["M9", 290.000, 192.500],
    ["M9", 294.875, 182.500],
    ["M9", 294.875, 187.500],
    ["M9", 294.875, 192.500],
    ["M9", 280.125, 232.500],
    ["M9", 280.125, 237.500],
    ["M9", 280.125, 242.500],
    ["M9", 285.000, 232.500],
    ["M9", 285.000, 237.500],
    ["M9", 285.000, 242.500],
    ["M9", 290.000, 232.500],
    ["M9", 290.000, 237.500],
    ["M9", 290.000, 242.500],
    ["M9", 294.875, 232.500],
    ["M9", 294.875, 237.500],
    ["M9", 294.875, 242.500],
    ["M9", 330.125, 32.500],
    ["M9", 330.125, 37.500],
    ["M9", 330.125, 42.500],
    ["M9", 335.000, 32.500],
    ["M9", 335.000, 37.500],
    ["M9", 335.000, 42.500],
    ["M9", 340.000, 32.500],
    ["M9", 340.000, 37.500],
    ["M9", 340.000, 42.500],
    ["M9", 344.875, 32.500],
    ["M9", 344.875, 37.500],
    ["M9", 344.875, 42.500],
    ["M9", 330.125, 82.500],
    ["M9", 330.125, 87.500],
    ["M9", 330.125, 92.500],
    ["M9", 335.000, 82.500],
    ["M9", 335.000, 87.500],
    ["M9", 335.000, 92.500],
    ["M9", 340.000, 82.500],
    ["M9", 340.000, 87.500],
    ["M9", 340.000, 92.500],
    ["M9", 344.875, 82.500],
    ["M9", 344.875, 87.500],
    ["M9", 344.875, 92.500],
    ["M9", 330.125, 132.500],
    ["M9", 330.125, 137.500],
    ["M9", 330.125, 142.500],
    ["M9", 335.000, 132.500],
    ["M9", 335.000, 137.500],
    ["M9", 335.000, 142.500],
    ["M9", 340.000, 132.500],
    ["M9", 340.000, 137.500],
    ["M9", 340.000, 142.500],
    ["M9", 344.875, 132.500],
    ["M9", 344.875, 137.500],
    ["M9", 344.875, 142.500],
    ["M9", 330.125, 182.500],
    ["M9", 330.125, 187.500],
    ["M9", 330.125, 192.500],
    ["M9", 335.000, 182.500],
    ["M9", 335.000, 187.500],
    ["M9", 335.000, 192.500],
    ["M9", 340.000, 182.500],
    ["M9", 340.000, 187.500],
    ["M9", 340.000, 192.500],
    ["M9", 344.875, 182.500],
    ["M9", 344.875, 187.500],
    ["M9", 344.875, 192.500],
    ["M9", 330.125, 232.500],
    ["M9", 330.125, 237.500],
    ["M9", 330.125, 242.500],
    ["M9", 335.000, 232.500],
    ["M9", 335.000, 237.500],
    ["M9", 335.000, 242.500],
    ["M9", 340.000, 232.500],
    ["M9", 340.000, 237.500],
    ["M9", 340.000, 242.500],
    ["M9", 344.875, 232.500],
    ["M9", 344.875, 237.500],
    ["M9", 344.875, 242.500],
    ["M9", 380.125, 32.500],
    ["M9", 380.125, 37.500],
    ["M9", 380.125, 42.500],
    ["M9", 385.000, 32.500],
    ["M9", 385.000, 37.500],
    ["M9", 385.000, 42.500],
    ["M9", 390.000, 32.500],
    ["M9", 390.000, 37.500],
    ["M9", 390.000, 42.500],
    ["M9", 394.875, 32.500],
    ["M9", 394.875, 37.500],
    ["M9", 394.875, 42.500],
    ["M9", 380.125, 82.500],
    ["M9", 380.125, 87.500],
    ["M9", 380.125, 92.500],
    ["M9", 385.000, 82.500],
    ["M9", 385.000, 87.500],
    ["M9", 385.000, 92.500],
    ["M9", 390.000, 82.500],
    ["M9", 390.000, 87.500],
    ["M9", 390.000, 92.500],
    ["M9", 394.875, 82.500],
    ["M9", 394.875, 87.500],
    ["M9", 394.875, 92.500],
    ["M9", 380.125, 132.500],
    ["M9", 380.125, 137.500],
    ["M9", 380.125, 142.500],
    ["M9", 385.000, 132.500],
    ["M9", 385.000, 137.500],
    ["M9", 385.000, 142.500],
    ["M9", 390.000, 132.500],
    ["M9", 390.000, 137.500],
    ["M9", 390.000, 142.500],
    ["M9", 394.875, 132.500],
    ["M9", 394.875, 137.500],
    ["M9", 394.875, 142.500],
    ["M9", 380.125, 182.500],
    ["M9", 380.125, 187.500],
    ["M9", 380.125, 192.500],
    ["M9", 385.000, 182.500],
    ["M9", 385.000, 187.500],
    ["M9", 385.000, 192.500],
    ["M9", 390.000, 182.500],
    ["M9", 390.000, 187.500],
    ["M9", 390.000, 192.500],
    ["M9", 394.875, 182.500],
    ["M9", 394.875, 187.500],
    ["M9", 394.875, 192.500],
    ["M9", 380.125, 232.500],
    ["M9", 380.125, 237.500],
    ["M9", 380.125, 242.500],
    ["M9", 385.000, 232.500],
    ["M9", 385.000, 237.500],
    ["M9", 385.000, 242.500],
    ["M9", 390.000, 232.500],
    ["M9", 390.000, 237.500],
    ["M9", 390.000, 242.500],
    ["M9", 394.875, 232.500],
    ["M9", 394.875, 237.500],
    ["M9", 394.875, 242.500],
    ["M9", 430.125, 32.500],
    ["M9", 430.125, 37.500],
    ["M9", 430.125, 42.500],
    ["M9", 435.000, 32.500],
    ["M9", 435.000, 37.500],
    ["M9", 435.000, 42.500],
    ["M9", 440.000, 32.500],
    ["M9", 440.000, 37.500],
    ["M9", 440.000, 42.500],
    ["M9", 444.875, 32.500],
    ["M9", 444.875, 37.500],
    ["M9", 444.875, 42.500],
    ["M9", 430.125, 82.500],
    ["M9", 430.125, 87.500],
    ["M9", 430.125, 92.500],
    ["M9", 435.000, 82.500],
    ["M9", 435.000, 87.500],
    ["M9", 435.000, 92.500],
    ["M9", 440.000, 82.500],
    ["M9", 440.000, 87.500],
    ["M9", 440.000, 92.500],
    ["M9", 444.875, 82.500],
    ["M9", 444.875, 87.500],
    ["M9", 444.875, 92.500],
    ["M9", 430.125, 132.500],
    ["M9", 430.125, 137.500],
    ["M9", 430.125, 142.500],
    ["M9", 435.000, 132.500],
    ["M9", 435.000, 137.500],
    ["M9", 435.000, 142.500],
    ["M9", 440.000, 132.500],
    ["M9", 440.000, 137.500],
    ["M9", 440.000, 142.500],
    ["M9", 444.875, 132.500],
    ["M9", 444.875, 137.500],
    ["M9", 444.875, 142.500],
    ["M9", 430.125, 182.500],
    ["M9", 430.125, 187.500],
    ["M9", 430.125, 192.500],
    ["M9", 435.000, 182.500],
    ["M9", 435.000, 187.500],
    ["M9", 435.000, 192.500],
    ["M9", 440.000, 182.500],
    ["M9", 440.000, 187.500],
    ["M9", 440.000, 192.500],
    ["M9", 444.875, 182.500],
    ["M9", 444.875, 187.500],
    ["M9", 444.875, 192.500],
    ["M9", 430.125, 232.500],
    ["M9", 430.125, 237.500],
    ["M9", 430.125, 242.500],
    ["M9", 435.000, 232.500],
    ["M9", 435.000, 237.500],
    ["M9", 435.000, 242.500],
    ["M9", 440.000, 232.500],
    ["M9", 440.000, 237.500],
    ["M9", 440.000, 242.500],
    ["M9", 444.875, 232.500],
    ["M9", 444.875, 237.500],
    ["M9", 444.875, 242.500],
    ["M9", 480.125, 32.500],
    ["M9", 480.125, 37.500],
    ["M9", 480.125, 42.500],
    ["M9", 485.000, 32.500],
    ["M9", 485.000, 37.500],
    ["M9", 485.000, 42.500],
    ["M9", 490.000, 32.500],
    ["M9", 490.000, 37.500],
    ["M9", 490.000, 42.500],
    ["M9", 494.875, 32.500],
    ["M9", 494.875, 37.500],
    ["M9", 494.875, 42.500],
    ["M9", 480.125, 82.500],
    ["M9", 480.125, 87.500],
    ["M9", 480.125, 92.500],
    ["M9", 485.000, 82.500],
    ["M9", 485.000, 87.500],
    ["M9", 485.000, 92.500],
    ["M9", 490.000, 82.500],
    ["M9", 490.000, 87.500],
    ["M9", 490.000, 92.500],
    ["M9", 494.875, 82.500],
    ["M9", 494.875, 87.500],
    ["M9", 494.875, 92.500],
    ["M9", 480.125, 132.500],
    ["M9", 480.125, 137.500],
    ["M9", 480.125, 142.500],
    ["M9", 485.000, 132.500],
    ["M9", 485.000, 137.500],
    ["M9", 485.000, 142.500],
    ["M9", 490.000, 132.500],
    ["M9", 490.000, 137.500],
    ["M9", 490.000, 142.500],
    ["M9", 494.875, 132.500],
    ["M9", 494.875, 137.500],
    ["M9", 494.875, 142.500],
    ["M9", 480.125, 182.500],
    ["M9", 480.125, 187.500],
    ["M9", 480.125, 192.500],
    ["M9", 485.000, 182.500],
    ["M9", 485.000, 187.500],
    ["M9", 485.000, 192.500],
    ["M9", 490.000, 182.500],
    ["M9", 490.000, 187.500],
    ["M9", 490.000, 192.500],
    ["M9", 494.875, 182.500],
    ["M9", 494.875, 187.500],
    ["M9", 494.875, 192.500],
    ["M9", 480.125, 232.500],
    ["M9", 480.125, 237.500],
    ["M9", 480.125, 242.500],
    ["M9", 485.000, 232.500],
    ["M9", 485.000, 237.500],
    ["M9", 485.000, 242.500],
    ["M9", 490.000, 232.500],
    ["M9", 490.000, 237.500],
    ["M9", 490.000, 242.500],
    ["M9", 494.875, 232.500],
    ["M9", 494.875, 237.500],
    ["M9", 494.875, 242.500],
    ["M9", 530.125, 32.500],
    ["M9", 530.125, 37.500],
    ["M9", 530.125, 42.500],
    ["M9", 535.000, 32.500],
    ["M9", 535.000, 37.500],
    ["M9", 535.000, 42.500],
    ["M9", 540.000, 32.500],
    ["M9", 540.000, 37.500],
    ["M9", 540.000, 42.500],
    ["M9", 544.875, 32.500],
    ["M9", 544.875, 37.500],
    ["M9", 544.875, 42.500],
    ["M9", 530.125, 82.500],
    ["M9", 530.125, 87.500],
    ["M9", 530.125, 92.500],
    ["M9", 535.000, 82.500],
    ["M9", 535.000, 87.500],
    ["M9", 535.000, 92.500],
    ["M9", 540.000, 82.500],
    ["M9", 540.000, 87.500],
    ["M9", 540.000, 92.500],
    ["M9", 544.875, 82.500],
    ["M9", 544.875, 87.500],
    ["M9", 544.875, 92.500],
    ["M9", 530.125, 132.500],
    ["M9", 530.125, 137.500],
    ["M9", 530.125, 142.500],
    ["M9", 535.000, 132.500],
    ["M9", 535.000, 137.500],
    ["M9", 535.000, 142.500],
    ["M9", 540.000, 132.500],
    ["M9", 540.000, 137.500],
    ["M9", 540.000, 142.500],
    ["M9", 544.875, 132.500],
    ["M9", 544.875, 137.500],
    ["M9", 544.875, 142.500],
    ["M9", 530.125, 182.500],
    ["M9", 530.125, 187.500],
    ["M9", 530.125, 192.500],
    ["M9", 535.000, 182.500],
    ["M9", 535.000, 187.500],
    ["M9", 535.000, 192.500],
    ["M9", 540.000, 182.500],
    ["M9", 540.000, 187.500],
    ["M9", 540.000, 192.500],
    ["M9", 544.875, 182.500],
    ["M9", 544.875, 187.500],
    ["M9", 544.875, 192.500],
    ["M9", 530.125, 232.500],
    ["M9", 530.125, 237.500],
    ["M9", 530.125, 242.500],
    ["M9", 535.000, 232.500],
    ["M9", 535.000, 237.500],
    ["M9", 535.000, 242.500],
    ["M9", 540.000, 232.500],
    ["M9", 540.000, 237.500],
    ["M9", 540.000, 242.500],
    ["M9", 544.875, 232.500],
    ["M9", 544.875, 237.500],
    ["M9", 544.875, 242.500],
]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits are ignored, and no register holds a bit above 28 (START of SEGMENT ends there), so those write bits are ignored (interface specification, Register port)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register holds a bit above 28, and bits not listed read as zero (interface specification, Register port)"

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

# The chains carry no data in the functional mode, and in it the chip's test
# controller beside the west edge holds scan_in from its own registers and
# leaves scan_out unread: the outside gets that controller's share, a
# register's clock-to-output and the wire to the edge, 100 ps each way (S-2)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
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

# the register port's input registers are clocked one level up the tree,
# ahead of the mean, so that the port's zero minimum delay needs no hold
# buffers (doc/plan.rst, Release 1.3)
[[timing.offset]]
name = ["u_register_port.request*", "u_register_port.write$*", "u_register_port.address*", "u_register_port.write_data*"]
reason = "input registers of the register port, clocked one level up the tree so that the port's zero minimum delay needs no hold buffers at 750 ps (S-1)"

# the hand-off table of the grade top's ports
[[rebuilt]]
committed = "handoff/ragged_transposer_1333/ragged_transposer_ports.csv"
built = "build/ragged_transposer_1333/views/ragged_transposer_ports.csv"

# the causal rule of the patch with the diagonal bits of the diagonal pair
# left out must fail the bench
[[fault]]
patch = "tests/cases/causal/diagonal_dropped.patch"
build = "make grade-src"
fails = "bench"
