#!/usr/bin/env python3
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "slice"))
from pin_table import TableError, edge, write_table  # noqa: E402

HEADER = ("# Generated from the final layout of {design} by flow/top/port_table.py (make top-port-table). "
          "Do not edit. One row for each pin shape in the order of the layout, offsets in um from the die origin.")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# orientation as (xx, xy, yx, yy): x' = xx x + xy y, y' = yx x + yy y
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def turn(box, orientation):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    x0, y0, x1, y1 = box
    xs = (xx * x0 + xy * y0, xx * x1 + xy * y1)
    ys = (yx * x0 + yy * y0, yx * x1 + yy * y1)
    return (min(xs), min(ys), max(xs), max(ys))


# statements of the wanted sections, and the DESIGN, UNITS and DIEAREA lines,
# as (section or keyword, tokens, line number)
def read_def(path, wanted):
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and words[-1] == ";":
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    yield words[0], words, number
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    return
                continue
            if words[0] == "END" and words[1:] == [section]:
                if statement:
                    raise TableError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section not in wanted:
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] != "-":
                    raise TableError(f"{path}:{number}: cannot parse '{' '.join(statement[:6])}'")
                yield section, statement, number
                statement = []
    raise TableError(f"{path}: ends without END DESIGN" + (f", inside {section}" if section else ""))


def whole(value, factor, where):
    result = int(value) * factor
    if result.denominator != 1:
        raise TableError(f"{where}: {value} is finer than 0.001 um")
    return int(result)


def read_ports(path):
    design, factor, die, ports = None, None, None, []
    for kind, tokens, number in read_def(path, {"PINS"}):
        where = f"{path}:{number}"
        if kind == "DESIGN":
            design = tokens[1]
        elif kind == "UNITS":
            factor = Fraction(1000, int(tokens[3]))
        elif kind == "DIEAREA":
            if factor is None:
                raise TableError(f"{where}: DIEAREA before UNITS")
            values = [token for token in tokens[1:-1] if token not in ("(", ")")]
            if len(values) != 4:
                raise TableError(f"{where}: the die is not a rectangle")
            x0, y0, x1, y1 = (whole(value, factor, where) for value in values)
            die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        else:
            try:
                ports.extend(pin_shapes(tokens, factor, where))
            except (IndexError, ValueError):
                raise TableError(f"{where}: cannot parse pin {tokens[1]}")
    if design is None:
        raise TableError(f"{path}: no DESIGN")
    if die is None:
        raise TableError(f"{path}: no DIEAREA")
    if not ports:
        raise TableError(f"{path}: no pins")
    return design, die, ports


def pin_shapes(tokens, factor, where):
    name = tokens[1]
    direction = None
    groups = [[]]
    placements = [None]
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise TableError(f"{where}: pin {name}: cannot parse '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if groups[-1] or placements[-1]:
                groups.append([])
                placements.append(None)
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if tokens[index] != "(" or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7] != ")":
                raise TableError(f"{where}: pin {name}: cannot parse the shape on {layer}")
            values = tokens[index + 1:index + 3] + tokens[index + 5:index + 7]
            groups[-1].append((layer, tuple(whole(value, factor, where) for value in values)))
            index += 8
        elif keyword in PLACEMENTS:
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTATIONS:
                raise TableError(f"{where}: pin {name}: cannot parse its placement")
            point = tuple(whole(value, factor, where) for value in tokens[index + 1:index + 3])
            placements[-1] = (point, tokens[index + 4])
            index += 5
        elif keyword == "DIRECTION":
            direction = tokens[index].lower()
            index += 1
        elif keyword in ("NET", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        else:
            raise TableError(f"{where}: pin {name}: cannot read '+ {keyword}'")

    if direction is None:
        raise TableError(f"{where}: pin {name} has no direction")
    shapes = []
    for group, placement in zip(groups, placements):
        if not group or placement is None:
            raise TableError(f"{where}: pin {name} has no placed shape")
        (x, y), orientation = placement
        for layer, box in group:
            x0, y0, x1, y1 = turn(box, orientation)
            shapes.append((name.replace("\\", ""), direction, layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_table.py LAYOUT.def TABLE.csv")
    source, target = sys.argv[1:]
    try:
        design, die, ports = read_ports(source)
    except (OSError, TableError) as problem:
        sys.exit(f"port table: {problem}")

    left, bottom = die[:2]
    rows = [(name, direction, edge(box, die), layer, box[0] - left, box[1] - bottom,
             box[2] - box[0], box[3] - box[1]) for name, direction, layer, box in ports]
    write_table(target, HEADER.format(design=design), rows)
    print(f"port table: {len({row[0] for row in rows})} ports, {len(rows)} shapes of {design} written to {target}")


if __name__ == "__main__":
    main()
