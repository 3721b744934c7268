#!/usr/bin/env python3
"""Writes a small level whose hold readings are complete, with two sign-off
runs: run_final, made on the final DEF, and run_earlier, made on the layout
before its last hold repair (one hold buffer fewer, the same nets). The
readings of readings/ took their SPEF from run_final, those of
readings_earlier/ from run_earlier. rebuilt/ holds the final layout after one
more repair.

    python3 earlier_layout.py FOLDER
"""
import hashlib
import shutil
import sys
from pathlib import Path

NETS = ["clk", "ingress_data[0]", "_00013_", "net19922"]


def layout(buffers):
    lines = ["VERSION 5.8 ;", "DESIGN ragged_transposer ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {2 + buffers} ;",
             "- u_slice transposer_slice + FIXED ( 13200 8640 ) N ;",
             "- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;"]
    for index in range(buffers):
        lines.append(f"- hold{21399 + index} HB1xp67_ASAP7_75t_R + PLACED ( {1620 + 540 * index} 2160 ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(NETS)} ;"]
    lines += [f"- {net} ;" for net in NETS]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def spef():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "ragged_transposer"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "", "*NAME_MAP"]
    lines += [f"*{index + 3} {net}" for index, net in enumerate(NETS)]
    lines.append("")
    for index, _ in enumerate(NETS):
        lines += [f"*D_NET *{index + 3} 0.0012", "*END", ""]
    return "\n".join(lines)


def sha(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: earlier_layout.py FOLDER")
    root = Path(sys.argv[1])
    if root.exists():
        shutil.rmtree(root)

    # stages of the layout and their stamps
    stages = root / "layout"
    routed = write(stages / "11_global_route.def", layout(3).replace("PLACED", "ROUTED", 1))
    write(stages / "11_global_route.odb", "global routes, three hold buffers\n")
    detailed = write(stages / "12_detail_route.def", layout(3))
    filled = write(stages / "13_fill.def", layout(3))
    write(stages / "13_fill.odb", "filled layout, three hold buffers\n")
    shutil.copy(filled, stages / "final.def")
    shutil.copy(stages / "13_fill.odb", stages / "final.odb")
    write(stages / "stamps" / "12_detail_route.sha256", f"{sha(routed)}  {routed}\n")
    write(stages / "stamps" / "13_fill.sha256", f"{sha(detailed)}  {detailed}\n")
    write(root / "rebuilt" / "final.def", layout(4))
    write(root / "rebuilt" / "final.odb", "filled layout, four hold buffers\n")

    # sign-off runs of the final layout and of the one before its last repair
    for name, text in (("run_final", layout(3)), ("run_earlier", layout(2))):
        write(root / name / "layout" / "final.def", text)
        for corner in ("SS", "FF"):
            write(root / name / "parasitics" / f"{corner}.spef", spef())

    # the readings' lists of inputs, one folder for each run
    shared = root / "inputs"
    write(stages / "10_clock_tree.odb", "clock tree\n")
    views = {corner: write(shared / f"slice_{corner}.lib", f"library (slice_{corner}) {{ }}\n")
             for corner in ("ss", "ff")}
    sdc = write(shared / "func.sdc", "create_clock -name clk -period 0.833 [get_ports clk]\n")
    timed = [f"liberty,{corner},{path}" for corner, path in views.items()] + [f"constraints,,{sdc}"]
    for folder, run in (("readings", "run_final"), ("readings_earlier", "run_earlier")):
        readings = root / folder
        guides = write(readings / "global_route_guides.txt", "clk\n(\n0 0 540 540 M4\n)\n")
        nets = write(readings / "nets_signoff.txt", "\n".join(NETS) + "\n")
        spefs = [f"spef,{corner.lower()},{root / run / 'parasitics' / (corner + '.spef')}" for corner in ("SS", "FF")]
        lists = {
            "final": [f"database,,{stages / 'final.odb'}"],
            "before_repair": [f"database,,{stages / '10_clock_tree.odb'}"] + timed,
            "global_route": [f"database,,{stages / '11_global_route.odb'}", f"guides,,{guides}"] + timed,
            "signoff": [f"database,,{stages / 'final.odb'}", f"nets,,{nets}"] + timed + spefs,
        }
        for reading, rows in lists.items():
            text = "role,corner,value\nthreads,,4\n" + "".join(row + "\n" for row in rows)
            write(readings / f"inputs_{reading}.csv", text)

    for name in ("run_final", "run_earlier"):
        print(f"{name}: layout {sha(root / name / 'layout' / 'final.def')[:16]}")
    print(f"final layout {sha(stages / 'final.def')[:16]}, rebuilt {sha(root / 'rebuilt' / 'final.def')[:16]}")


if __name__ == "__main__":
    main()
