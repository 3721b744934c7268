#!/usr/bin/env python3
"""Name patterns of the registers that a level's sign-off configuration lists
under [[timing.offset]], clocked apart from the mean on purpose, as they read
in the top's flat netlist: the top's as given, the slice's under any
instance."""
import argparse
import sys
import tomllib


def offsets(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = []
    for entry in config.get("timing", {}).get("offset", []):
        if not entry.get("reason"):
            raise ValueError(f"{path}: an offset entry without a reason")
        listed = entry.get("name", [])
        names += [listed] if isinstance(listed, str) else listed
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    args = parser.parse_args()
    try:
        patterns = offsets(args.top) + [f"*/{name}" for name in offsets(args.slice)]
    except (OSError, ValueError, tomllib.TOMLDecodeError) as problem:
        print(f"offset registers: {problem}", file=sys.stderr)
        return 1
    print(" ".join(patterns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
