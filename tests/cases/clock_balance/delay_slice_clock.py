#!/usr/bin/env python3
# Puts a chain of buffers in front of one slice's clock pin, in the top's
# netlist and its SPEF, so that the slice is clocked late.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--lane", type=int, required=True)
parser.add_argument("--buffers", type=int, required=True)
parser.add_argument("--out-netlist", required=True)
parser.add_argument("--out-spef", required=True)
arguments = parser.parse_args()

buffer = "BUFx2_ASAP7_75t_L"
lane = arguments.lane
names = [f"delay_clock_{lane}_{index}" for index in range(arguments.buffers)]
nets = [f"delayed_clock_{lane}_{index}" for index in range(arguments.buffers)]

with open(arguments.netlist) as handle:
    text = handle.read()
slice_clock = re.compile(r"(\\gen_slice\[%d\]\.u_slice\s+\(\.clk\()([^)]+)(\))" % lane)
match = slice_clock.search(text)
if not match:
    sys.exit(f"no clock connection of gen_slice[{lane}].u_slice in {arguments.netlist}")
source = match.group(2).strip()
text = text[:match.start(2)] + nets[-1] + text[match.end(2):]

cells = [f" wire {net};\n" for net in nets]
for index, name in enumerate(names):
    driver = source if index == 0 else nets[index - 1]
    cells.append(f" {buffer} {name} (.A({driver}),\n    .Y({nets[index]}));\n")
end = text.index("endmodule", match.end())
text = text[:end] + "".join(cells) + text[end:]
with open(arguments.out_netlist, "w") as handle:
    handle.write(text)

# one short wire for each new net, in the SPEF's own units
with open(arguments.spef) as handle:
    spef = handle.read()
farads = {"FF": 1e-15, "PF": 1e-12}[re.search(r"^\*C_UNIT\s+1\s+(\w+)", spef, re.M).group(1).upper()]
ohms = {"OHM": 1.0, "KOHM": 1e3}[re.search(r"^\*R_UNIT\s+1\s+(\w+)", spef, re.M).group(1).upper()]
capacitance = 1e-15 / farads
resistance = 20.0 / ohms
slice_pin = f"gen_slice\\[{lane}\\].u_slice:clk"
nets_text = []
for index, net in enumerate(nets):
    load = f"{names[index + 1]}:A" if index + 1 < len(nets) else slice_pin
    load_cell = buffer if index + 1 < len(nets) else "transposer_slice"
    nets_text.append(
        f"\n*D_NET {net} {capacitance:g}\n*CONN\n*I {names[index]}:Y O *D {buffer}\n*I {load} I *D {load_cell}\n"
        f"*CAP\n1 {names[index]}:Y {capacitance / 2:g}\n2 {load} {capacitance / 2:g}\n"
        f"*RES\n1 {names[index]}:Y {load} {resistance:g}\n*END\n")
with open(arguments.out_spef, "w") as handle:
    handle.write(spef + "".join(nets_text))
print(f"gen_slice[{lane}].u_slice/clk now behind {len(names)} x {buffer} from {source}")
