#!/usr/bin/env python3
import csv
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["name", "direction", "edge", "layer", "x", "y", "width", "height"]
HEADER = ("# Generated from the abstract of {macro} by flow/slice/pin_table.py (make slice-pin-table). "
          "Do not edit. One row for each pin shape in the order of the abstract, offsets in um from the slice origin.")
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
IGNORED = {"USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
           "PROPERTY", "CLASS"}


class TableError(Exception):
    pass


def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise TableError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise TableError(f"{where}: {text} um is finer than 0.001 um")
    return int(value)


def micrometres(value):
    return f"{Decimal(value).scaleb(-3):.3f}"


def edge(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    touched = [side for side, hit in (("north", y1 >= top), ("south", y0 <= bottom),
                                      ("east", x1 >= right), ("west", x0 <= left)) if hit]
    if not touched:
        return "none"

    # a shape in a corner is given the edge that its long side crosses
    if len(touched) > 1:
        crossing = ("east", "west") if x1 - x0 > y1 - y0 else ("north", "south")
        touched = [side for side in touched if side in crossing] or touched
    return touched[0]


def read_abstract(path):
    macros = []
    macro = pin = layer = None
    in_obs = in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            if pin is not None:
                if keyword == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    if not pin["shapes"]:
                        raise TableError(f"{where}: pin {pin['name']} has no shape")
                    if pin["direction"] is None:
                        raise TableError(f"{where}: pin {pin['name']} has no direction")
                    layers = sorted({shape[0] for shape in pin["shapes"]})
                    if len(layers) > 1:
                        raise TableError(f"{where}: pin {pin['name']} has shapes on {', '.join(layers)}")
                    macro["pins"].append(pin)
                    pin = None
                elif words[-1] != ";" and keyword != "PORT":
                    raise TableError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
                elif keyword == "DIRECTION" and len(words) >= 3 and words[1] in DIRECTIONS:
                    pin["direction"] = " ".join(words[1:-1]).lower()
                elif keyword == "PORT" and len(words) == 1:
                    in_port = True
                    layer = None
                elif keyword == "LAYER" and in_port and len(words) >= 3:
                    layer = words[1]
                elif keyword == "RECT" and in_port and layer is not None:
                    values = words[3:-1] if words[1] == "MASK" else words[1:-1]
                    if len(values) != 4:
                        raise TableError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
                    x0, y0, x1, y1 = (nanometres(value, where) for value in values)
                    pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif keyword in IGNORED or keyword.startswith("ANTENNA"):
                    pass
                else:
                    raise TableError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
            elif in_obs:
                in_obs = not (keyword == "END" and len(words) == 1)
            elif macro is not None:
                if keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "shapes": []}
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (nanometres(words[1], where), nanometres(words[3], where))
                elif keyword == "ORIGIN" and len(words) == 4:
                    macro["origin"] = (nanometres(words[1], where), nanometres(words[2], where))
                elif keyword == "END" and words[1:] == [macro["name"]]:
                    macros.append(macro)
                    macro = None
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": []}

    if pin is not None or macro is not None:
        raise TableError(f"{path}: ends inside {'pin ' + pin['name'] if pin else 'macro ' + macro['name']}")
    if len(macros) != 1:
        raise TableError(f"{path}: holds {len(macros)} macros, expected one")
    if macros[0]["size"] is None:
        raise TableError(f"{path}: macro {macros[0]['name']} has no SIZE")
    if not macros[0]["pins"]:
        raise TableError(f"{path}: macro {macros[0]['name']} has no pins")
    return macros[0]


# rows of the table, with offsets in nm from the lower-left corner of the outline
def abstract_rows(macro):
    origin_x, origin_y = macro["origin"]
    outline = (0, 0) + macro["size"]
    rows = []
    for pin in macro["pins"]:
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            box = (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
            rows.append((pin["name"], pin["direction"], edge(box, outline), layer,
                         box[0], box[1], box[2] - box[0], box[3] - box[1]))
    return rows


def write_table(path, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(list(row[:4]) + [micrometres(value) for value in row[4:]])


def read_table(path):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated"):
        raise TableError(f"{path}: no generated-file line at the top")
    records = list(csv.reader(lines[1:]))
    if not records or records[0] != COLUMNS:
        raise TableError(f"{path}:2: columns are not {','.join(COLUMNS)}")
    rows = []
    for number, record in enumerate(records[1:], 3):
        where = f"{path}:{number}"
        if len(record) != len(COLUMNS) or not all(record[:4]):
            raise TableError(f"{where}: cannot parse '{','.join(record)}'")
        rows.append(tuple(record[:4]) + tuple(nanometres(value, where) for value in record[4:]))
    if not rows:
        raise TableError(f"{path}: no pins")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py ABSTRACT.lef TABLE.csv")
    source, target = sys.argv[1:]
    try:
        macro = read_abstract(source)
    except (OSError, TableError) as problem:
        sys.exit(f"pin table: {problem}")
    rows = abstract_rows(macro)
    write_table(target, HEADER.format(macro=macro["name"]), rows)
    print(f"pin table: {len(macro['pins'])} pins, {len(rows)} shapes of {macro['name']} written to {target}")


if __name__ == "__main__":
    main()
