#!/usr/bin/env python3

# The abstract writer clips a pin's own wire at the pin shape and keeps the
# rest as an obstruction. A stub that lies within the pin's width and touches
# its end is read at the top as a line end against an obstruction, so the pin
# is drawn over it and the obstruction dropped: it is the pin's own metal.
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
EPSILON = 1e-6
HEADER = ("# Generated file, do not edit: the abstract of transposer_slice, written from the routed "
          "slice by make slice-views (flow/slice/views.tcl, flow/slice/pin_stubs.py).")


def touches(pin, stub):
    inside_x = stub[0] >= pin[0] - EPSILON and stub[2] <= pin[2] + EPSILON
    inside_y = stub[1] >= pin[1] - EPSILON and stub[3] <= pin[3] + EPSILON
    abut_y = abs(stub[3] - pin[1]) < EPSILON or abs(stub[1] - pin[3]) < EPSILON
    abut_x = abs(stub[2] - pin[0]) < EPSILON or abs(stub[0] - pin[2]) < EPSILON
    return (inside_x and abut_y) or (inside_y and abut_x)


def main(source, target):
    lines = open(source).read().split("\n")

    # pin and obstruction shapes by layer
    pins, stubs = [], []
    section, layer = None, None
    for number, line in enumerate(lines):
        word = line.split()[0] if line.split() else ""
        if word == "PIN":
            section = "pin"
        elif word == "OBS":
            section = "obs"
        elif word == "LAYER":
            layer = line.split()[1]
        match = RECT.match(line)
        if match and section in ("pin", "obs"):
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            (pins if section == "pin" else stubs).append((number, layer, box))
        if word == "END" and section == "pin" and len(line.split()) == 2:
            section = None

    dropped = set()
    for pin_number, pin_layer, pin in pins:
        box = list(pin)
        for stub_number, stub_layer, stub in stubs:
            if stub_layer == pin_layer and stub_number not in dropped and touches(pin, stub):
                box = [min(box[0], stub[0]), min(box[1], stub[1]), max(box[2], stub[2]), max(box[3], stub[3])]
                dropped.add(stub_number)
        if box != list(pin):
            indent = RECT.match(lines[pin_number]).group(1)
            lines[pin_number] = f"{indent}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"

    # the writer's own header gives way to the project's
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    while kept and kept[0].startswith("#"):
        kept.pop(0)
    kept.insert(0, HEADER)
    open(target, "w").write("\n".join(kept))
    print(f"pin stubs merged: {len(dropped)}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
