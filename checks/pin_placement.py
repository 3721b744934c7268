#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal
from fractions import Fraction

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "flow", "slice"))
sys.path.insert(0, os.path.join(root, "flow", "top"))
from pin_table import TableError, abstract_rows, micrometres, read_abstract, read_table  # noqa: E402
from port_table import ORIENTATIONS, PLACEMENTS, read_def, turn  # noqa: E402

INSTANCE = re.compile(r"^gen_slice\[(\d+)\]\.u_slice$")
WIRING = ("ROUTED", "FIXED", "COVER")
NET_VALUES = {"USE", "SOURCE", "PATTERN", "WEIGHT", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK", "SHIELDNET"}
SHOWN = 5


def show(box):
    return "( {} {} ) ( {} {} )".format(*(micrometres(round(value)) for value in box))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# routing layers with their default widths, and the metal shapes of each via, in nm
def read_technology(path):
    routing, widths, vias = set(), {}, {}
    block = kind = layer = None
    quoted = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kept = []
            for part_number, part in enumerate(line.split('"')):
                if part_number:
                    quoted = not quoted
                if quoted:
                    continue
                kept.append(part.split("#", 1)[0])
                if "#" in part:
                    break
            words = " ".join(kept).split()
            if not words:
                continue

            if block is None:
                if words[0] == "END" and words[1:] == ["LIBRARY"]:
                    break
                if words[-1] != ";":
                    kind, block = words[0], words[1] if len(words) > 1 else words[0]
                    layer = None
                    if kind == "VIA":
                        vias[block] = []
                continue
            if words[0] == "END" and words[1:] == [block]:
                block = None
                continue

            if kind == "LAYER" and words == ["TYPE", "ROUTING", ";"]:
                routing.add(block)
            elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                widths.setdefault(block, float(Decimal(words[1]) * 1000))
            elif kind == "VIA" and words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif kind == "VIA" and words[0] == "RECT" and layer is not None and isinstance(vias[block], list):
                values = words[3:-1] if words[1] == "MASK" else words[1:-1]
                if len(values) != 4:
                    raise TableError(f"{path}:{number}: cannot parse '{line.strip()}'")
                vias[block].append((layer, tuple(float(Decimal(value) * 1000) for value in values)))
            elif kind == "VIA" and words[0] == "POLYGON":
                vias[block] = f"via {block} has a polygon ({path}:{number})"

    missing = sorted(name for name in routing if name not in widths)
    if not routing or missing:
        raise TableError(f"{path}: no routing layers, or no width for {', '.join(missing)}")
    for name, shapes in vias.items():
        if isinstance(shapes, list):
            vias[name] = [(layer, box) for layer, box in shapes if layer in routing]
    return {name: widths[name] for name in routing}, vias


# a via of the DEF, from its rule or its rectangles
def def_via(tokens, factor, routing):
    name, fields, index = tokens[1], {}, 2
    shapes = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise TableError(f"via {name}: cannot parse '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = [float(value) * factor for value in tokens[index:index + 8] if value not in ("(", ")")]
            if len(values) != 4:
                raise TableError(f"via {name}: cannot parse its rectangle on {layer}")
            if layer in routing:
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
            index += 6
        elif keyword == "POLYGON":
            return f"via {name} has a polygon"
        else:
            end = index
            while tokens[end] not in ("+", ";"):
                end += 1
            fields[keyword] = tokens[index:end]
            index = end
    if "VIARULE" not in fields:
        return shapes

    cut_x, cut_y = (float(value) * factor for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) * factor for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) * factor for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(value) * factor for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [float(value) * factor for value in fields.get("OFFSET", ["0"] * 4)]
    bottom, _, top = fields["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                                         (top, (top_x, top_y), offsets[2:4])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                               centre_x + half_x + grow_x, centre_y + half_y + grow_y)))
    return shapes


def segment(start, end, width):
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    half = width / 2
    extension0 = half if extension0 is None else extension0
    extension1 = half if extension1 is None else extension1
    if y0 == y1:
        if x0 > x1:
            x0, x1, extension0, extension1 = x1, x0, extension1, extension0
        return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, extension0, extension1 = y1, y0, extension1, extension0
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    raise TableError(f"diagonal wire from ( {x0} {y0} ) to ( {x1} {y1} )")


# shapes of one wiring statement that starts at tokens[index]; returns them and
# the index of the '+' or ';' that ends it
def read_wiring(tokens, index, net_widths, default_widths, rules, vias, factor):
    shapes = []
    while True:
        layer = tokens[index]
        index += 1
        if layer not in default_widths:
            raise TableError(f"'{layer}' is no routing layer")
        widths = net_widths
        if tokens[index] == "TAPER":
            widths = {}
            index += 1
        elif tokens[index] == "TAPERRULE":
            if tokens[index + 1] not in rules:
                raise TableError(f"unknown rule {tokens[index + 1]}")
            widths = rules[tokens[index + 1]]
            index += 2
        width = widths.get(layer, default_widths[layer])
        if tokens[index] == "STYLE":
            raise TableError("wires with a STYLE are not read")

        previous = None
        while True:
            token = tokens[index]
            if token in ("+", ";"):
                return shapes, index
            if token == "NEW":
                index += 1
                break
            if token == "MASK":
                index += 2
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[index] != "(" or tokens[close] != ")":
                    raise TableError("cannot parse a point of a wire")
                values = tokens[index + 1:close]
                if "*" in values[:2] and previous is None:
                    raise TableError("a wire starts at a point with '*'")
                x = previous[0] if values[0] == "*" else float(values[0]) * factor
                y = previous[1] if values[1] == "*" else float(values[1]) * factor
                point = (x, y, float(values[2]) * factor if len(values) == 3 else None)
                if previous is not None and not virtual:
                    shapes.append((layer, segment(previous, point, width)))
                previous = point
                index = close + 1
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise TableError("cannot parse a patch of a wire")
                dx0, dy0, dx1, dy1 = (float(value) * factor for value in tokens[index + 2:index + 6])
                shapes.append((layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)))
                index += 7
            else:
                via = vias.get(token)
                if via is None:
                    raise TableError(f"unknown via or keyword '{token}'")
                if isinstance(via, str):
                    raise TableError(via)
                if previous is None:
                    raise TableError(f"via {token} without a point")
                index += 1
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                metals = sorted({shape_layer for shape_layer, _ in via})
                if len(metals) != 2 or layer not in metals:
                    raise TableError(f"via {token} does not join {layer} to one other layer")
                for via_layer, box in via:
                    x0, y0, x1, y1 = turn(box, orientation)
                    shapes.append((via_layer, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)))
                layer = metals[1] if metals[0] == layer else metals[0]
                width = widths.get(layer, default_widths[layer])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="committed pin table of the slice")
    parser.add_argument("--def", dest="layout", required=True, help="top-level DEF")
    parser.add_argument("--slice-lef", required=True, help="slice abstract that the top read")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for via shapes and wire widths")
    parser.add_argument("--count", type=int, required=True, help="slice instances expected")
    arguments = parser.parse_args()
    try:
        failed = check(arguments)
    except TableError as problem:
        print(f"pin placement: FAIL, {problem}")
        return 1
    except (OSError, IndexError, ValueError, KeyError) as problem:
        print(f"pin placement: FAIL, {type(problem).__name__}: {problem}")
        return 1
    print(f"pin placement: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def check(arguments):
    failed = False

    # the committed table against the abstract
    macro = read_abstract(arguments.slice_lef)
    expected = abstract_rows(macro)
    table = read_table(arguments.table)
    differing = [number for number in range(max(len(table), len(expected)))
                 if number >= len(table) or number >= len(expected) or table[number] != expected[number]]
    if differing:
        failed = True
        first = differing[0]
        seen = table[first][0] if first < len(table) else "nothing"
        wanted = expected[first][0] if first < len(expected) else "nothing"
        print(f"table {arguments.table}: {len(differing)} of {max(len(table), len(expected))} rows differ from "
              f"the abstract {arguments.slice_lef}, the first at row {first + 1} ({seen} in the table, "
              f"{wanted} in the abstract), FAIL")
    else:
        print(f"table {arguments.table}: {len(table)} rows of {len(macro['pins'])} pins equal the abstract "
              f"{arguments.slice_lef}, PASS")

    offsets = {}
    for name, _, _, layer, x, y, width, height in table:
        offsets.setdefault(name, []).append((layer, (x, y, x + width, y + height)))
    shapes = {}
    origin_x, origin_y = macro["origin"]
    for pin in macro["pins"]:
        shapes[pin["name"]] = [(layer, (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y))
                               for layer, (x0, y0, x1, y1) in pin["shapes"]]
    outline = (0, 0) + macro["size"]
    default_widths, vias = read_technology(arguments.tech_lef)

    # one pass over the DEF
    factor = None
    instances, rules = {}, {}
    connected, reached = {}, set()
    routed = False
    for section, tokens, number in read_def(arguments.layout, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"}):
        where = f"{arguments.layout}:{number}"
        if section == "UNITS":
            factor = Fraction(1000, int(tokens[3]))
        elif section == "VIAS":
            vias[tokens[1]] = def_via(tokens, float(factor), default_widths)
        elif section == "NONDEFAULTRULES":
            widths = rules.setdefault(tokens[1], {})
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = float(tokens[index + 3]) * factor
        elif section == "COMPONENTS":
            name = tokens[1].replace("\\", "")
            if tokens[2] != macro["name"] and not INSTANCE.match(name):
                continue
            instance = {"name": name, "master": tokens[2], "status": "UNPLACED", "where": where}
            for index, token in enumerate(tokens):
                if token in PLACEMENTS and tokens[index - 1] == "+":
                    point = [Fraction(value) * factor for value in tokens[index + 2:index + 4]]
                    if any(value.denominator != 1 for value in point):
                        raise TableError(f"{where}: {name} is placed off the 0.001 um grid")
                    instance.update(status=token, point=tuple(int(value) for value in point),
                                    orientation=tokens[index + 5])
            instances[tokens[1]] = instance
            if instance["status"] != "UNPLACED":
                place(instance, shapes, outline)
        elif section == "NETS":
            routed = routed or any(keyword in tokens for keyword in WIRING)
            targets = net_targets(tokens, instances, macro["name"])
            if not targets:
                continue
            for target in targets:
                connected[target[:2]] = tokens[1]
            try:
                reach(tokens, targets, instances, reached, default_widths, rules, vias, float(factor))
            except (TableError, IndexError, ValueError) as problem:
                raise TableError(f"{where}: net {tokens[1]}: {problem}")
    if factor is None:
        raise TableError(f"{arguments.layout}: no UNITS")

    # instances of the slice
    lanes = {}
    for instance in instances.values():
        match = INSTANCE.match(instance["name"])
        if match and instance["master"] == macro["name"]:
            lanes.setdefault(int(match.group(1)), []).append(instance)
    strays = sorted(instance["name"] for instance in instances.values()
                    if instance["master"] != macro["name"] or not INSTANCE.match(instance["name"]))
    wanted = set(range(arguments.count))
    problems = []
    if strays:
        problems.append(f"not a {macro['name']} named gen_slice[l].u_slice: {', '.join(strays)}")
    if set(lanes) != wanted:
        problems.append(f"lanes {sorted(lanes)} instead of 0 to {arguments.count - 1}")
    if any(len(found) > 1 for found in lanes.values()):
        problems.append("a lane with more than one instance")
    if problems:
        failed = True
        print(f"instances: {'; '.join(problems)}, FAIL")
    else:
        print(f"instances: {arguments.count} of {macro['name']} named gen_slice[0..{arguments.count - 1}].u_slice, PASS")

    # each instance: pins at the table offsets, and reached by their wires
    checked = missed = 0
    for lane in sorted(lanes):
        for instance in lanes[lane]:
            name = instance["name"]
            if instance["status"] == "UNPLACED":
                failed = True
                print(f"{name} UNPLACED: not placed, FAIL")
                continue
            x, y = instance["point"]
            off = []
            for pin, placed in instance["pins"].items():
                wanted_shapes = [(layer, (x0 + x, y0 + y, x1 + x, y1 + y))
                                 for layer, (x0, y0, x1, y1) in offsets.get(pin, [])]
                if placed != wanted_shapes:
                    off.append((pin, placed, wanted_shapes))
            off += [(pin, [], []) for pin in offsets if pin not in instance["pins"]]
            total = len(set(instance["pins"]) | set(offsets))
            pins = [pin for (owner, pin) in connected if owner == name]
            misses = [pin for pin in pins if (name, pin) not in reached]
            verdict = "FAIL" if off or (routed and misses) else "PASS"
            failed = failed or verdict == "FAIL"
            place_text = f"{total - len(off)} of {total} pins at their table offsets"
            if routed:
                checked += len(pins)
                missed += len(misses)
                wire_text = f"wires reach {len(pins) - len(misses)} of {len(pins)} connected pins"
            else:
                wire_text = f"{len(pins)} pins connected, no routing"
            print(f"{name} {instance['status']} ( {micrometres(x)} {micrometres(y)} ) {instance['orientation']}: "
                  f"{place_text}, {wire_text}, {verdict}")
            for pin, placed, wanted_shapes in off[:SHOWN]:
                at = show(placed[0][1]) if placed else "nowhere"
                table_at = show(wanted_shapes[0][1]) if wanted_shapes else "no row"
                print(f"  off {name} {pin}: {at} in the layout, {table_at} from the table")
            if routed:
                for pin in misses[:SHOWN]:
                    layer, box = instance["pins"][pin][0]
                    print(f"  miss {name} {pin}: no shape of net {connected[(name, pin)]} overlaps it on {layer} "
                          f"at {show(box)}")

    if routed:
        print(f"routing: {checked} pins checked, {missed} missed")
    else:
        print("routing: none in the DEF, wires not checked")
    return failed


# absolute pin shapes of a placed instance
def place(instance, shapes, outline):
    orientation = instance["orientation"]
    if orientation not in ORIENTATIONS:
        raise TableError(f"{instance['where']}: {instance['name']} has orientation '{orientation}'")
    corner_x, corner_y = turn(outline, orientation)[:2]
    x, y = instance["point"]
    instance["pins"] = {}
    for pin, pin_shapes in shapes.items():
        placed = []
        for layer, box in pin_shapes:
            x0, y0, x1, y1 = turn(box, orientation)
            placed.append((layer, (x0 - corner_x + x, y0 - corner_y + y, x1 - corner_x + x, y1 - corner_y + y)))
        instance["pins"][pin] = placed


# (instance, pin, layer, box) of each slice pin on a net
def net_targets(tokens, instances, master):
    targets = []
    index = 2
    while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
        index += tokens[index] == "MUSTJOIN"
        close = tokens.index(")", index)
        component, pin = tokens[index + 1], tokens[index + 2].replace("\\", "")
        owners = ([instance for instance in instances.values() if instance["master"] == master]
                  if component == "*" else [instances.get(component)])
        for instance in owners:
            if instance is None or instance["master"] != master or instance["status"] == "UNPLACED":
                continue
            for layer, box in instance["pins"].get(pin, []):
                targets.append((instance["name"], pin, layer, box))
        index = close + 1
    return targets


def reach(tokens, targets, instances, reached, default_widths, rules, vias, factor):
    index = 2
    while tokens[index] in ("(", "MUSTJOIN"):
        index = tokens.index(")", index) + 1
    rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
    if rule is not None and rule not in rules:
        raise TableError(f"unknown rule {rule}")
    net_widths = rules.get(rule, {})

    while tokens[index] != ";":
        if tokens[index] != "+":
            raise TableError(f"cannot parse '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING or keyword == "NOSHIELD":
            shapes, index = read_wiring(tokens, index, net_widths, default_widths, rules, vias, factor)
            for layer, box in shapes:
                for name, pin, pin_layer, pin_box in targets:
                    if layer == pin_layer and overlaps(box, pin_box):
                        reached.add((name, pin))
        elif keyword == "SHIELD":
            _, index = read_wiring(tokens, index + 1, net_widths, default_widths, rules, vias, factor)
        elif keyword in NET_VALUES or keyword == "NONDEFAULTRULE":
            index += 1
        elif keyword in ("PROPERTY", "FIXEDBUMP"):
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise TableError(f"cannot read '+ {keyword}'")


if __name__ == "__main__":
    sys.exit(main())
