#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

SOURCES = re.compile(r"^sources\.(\w+) = \[\n(.*?)^\]\n", re.S | re.M)


def feed_points(text, origin):
    points = {net: body for net, body in SOURCES.findall(text)}
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"{origin}: expected sources.VDD and sources.VSS, found {sorted(points)}")
    return points


def parsed(text):
    table = tomllib.loads(text)
    sources = table["power"]["sources"] if "power" in table else table["sources"]
    return {net: [tuple(point) for point in value] for net, value in sources.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--assumed", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    config = open(arguments.config).read()
    assumed = open(arguments.assumed).read()
    moved = open(arguments.moved).read()

    # the committed points are the assumed registration's
    if parsed(config) != parsed(assumed):
        sys.exit(f"{arguments.config}: its [power] sources differ from {arguments.assumed}")
    if parsed(moved) == parsed(assumed):
        sys.exit(f"{arguments.moved}: the moved bump map gives the same feed points")

    bodies = feed_points(moved, arguments.moved)
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        return f"sources.{match.group(1)} = [\n{bodies[match.group(1)]}]\n"

    # a copy of the committed configuration with the moved points alone changed
    written = SOURCES.sub(replace, config)
    written = written.replace('include = "', 'name = "ragged_transposer"\ninclude = "', 1)
    if count != 2 or parsed(written) != parsed(moved):
        sys.exit("the moved feed points did not replace the committed ones")
    open(arguments.out, "w").write(written)
    for net, points in parsed(moved).items():
        print(f"{net}: {len(points)} feed points, first at {points[0][1]:.3f}, {points[0][2]:.3f} um")


if __name__ == "__main__":
    main()
