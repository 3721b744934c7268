#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_MASTER = re.compile(r"^SDF")


def read_record(path):
    """Chain lengths and polarities from the stitching report, by scan port."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            port = re.search(r"scan_out\[(\d+)\]", line)
            length = re.search(r"(\d+) flops", line)
            if not (port and length):
                continue
            polarity = re.search(r"\b(non-inverting|inverting)\b", line)
            length = int(length.group(1))
            # every scan flop drives the chain from QN, so a chain without a
            # stated polarity inverts when its length is odd
            if polarity:
                polarity = polarity.group(1)
            else:
                polarity = "inverting" if length % 2 else "non-inverting"
            chains[int(port.group(1))] = {"length": length, "polarity": polarity}
    if not chains:
        raise ValueError(f"{path}: no chain lines")
    return chains


def prepare(arguments):
    modules = netlist.read(arguments.netlist)
    top = modules.get(arguments.top)
    if top is None:
        raise ValueError(f"no module {arguments.top} in the netlist")

    ports = {name: (direction, width) for direction, name, width in top.ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise ValueError(f"{arguments.top} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise ValueError("scan_in and scan_out differ in width")

    masters = netlist.leaf_masters(modules, arguments.top)
    scan_flops = sum(count for master, count in masters.items() if SCAN_MASTER.match(master))
    if scan_flops == 0:
        raise ValueError("no scan flops in the netlist")

    expected = read_record(arguments.record)
    if arguments.slice_record:
        slices = sum(1 for master, _ in top.instances if master == arguments.slice_module)
        if slices == 0:
            raise ValueError(f"no instance of {arguments.slice_module} in {arguments.top}")
        slice_chains = read_record(arguments.slice_record)
        for lane in range(slices):
            for chain, entry in slice_chains.items():
                expected[len(slice_chains) * lane + chain] = entry
    missing = [chain for chain in range(chains) if chain not in expected]
    if missing:
        raise ValueError(f"no recorded length for chains {missing}")

    # every input but the clock, scan enable and scan data is held low
    connections = []
    for direction, name, width in top.ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
        else:
            connections.append(f"    .{name}()")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {arguments.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{arguments.out}\n")
        handle.write(f"+define+SCAN_CHAINS={chains}\n")
        handle.write(f"+define+SCAN_CYCLE_LIMIT={scan_flops + 512}\n")
        for path in arguments.models + arguments.netlist + [arguments.bench]:
            handle.write(path + "\n")

    with open(os.path.join(arguments.out, "expected.json"), "w") as handle:
        json.dump({"top": arguments.top, "scan_flops": scan_flops,
                   "chains": {str(chain): expected[chain] for chain in range(chains)}}, handle, indent=1)


def judge(arguments):
    with open(arguments.expected) as handle:
        expected = json.load(handle)
    measured = {}
    shifted = None
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (length (\d+) (non-inverting|inverting)|no shift.*)$", line.strip())
            if match:
                if match.group(3):
                    measured[match.group(1)] = {"length": int(match.group(3)), "polarity": match.group(4)}
                else:
                    measured[match.group(1)] = None
            match = re.match(r"shifted (\d+) cycles", line.strip())
            if match:
                shifted = int(match.group(1))
    if shifted is None:
        print(f"scan shift {expected['top']}: FAIL, the simulation did not finish ({arguments.log})")
        return 1

    problems = []
    total = 0
    for chain, want in expected["chains"].items():
        got = measured.get(chain, "missing")
        if got == "missing":
            problems.append(f"chain {chain} not reported")
        elif got is None:
            problems.append(f"chain {chain} does not shift")
        else:
            total += got["length"]
            if got != want:
                problems.append(f"chain {chain} is {got['length']} flops {got['polarity']}, "
                                f"recorded {want['length']} {want['polarity']}")
    # chains that shift are disjoint paths, since every SI pin has one driver,
    # so their lengths add up to the flop count only if each flop is on one
    if total != expected["scan_flops"]:
        problems.append(f"chains hold {total} flops of {expected['scan_flops']}")
    for problem in problems:
        print(problem)

    lengths = sorted(got["length"] for got in measured.values() if got)
    figure = (f"{len(expected['chains'])} chains, {total} of {expected['scan_flops']} scan flops, "
              f"lengths {lengths[0] if lengths else 0} to {lengths[-1] if lengths else 0}")
    print(f"scan shift {expected['top']}: {figure}, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", nargs="+", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--record", required=True)
    setup.add_argument("--slice-record")
    setup.add_argument("--slice-module", default="transposer_slice")
    setup.add_argument("--out", required=True)
    result = commands.add_parser("judge")
    result.add_argument("--expected", required=True)
    result.add_argument("--log", required=True)
    arguments = parser.parse_args()

    if arguments.command == "judge":
        return judge(arguments)
    try:
        prepare(arguments)
    except (OSError, ValueError) as problem:
        print(f"scan shift {arguments.top}: FAIL, {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
