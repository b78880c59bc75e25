#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("kit", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    # KIT MODELS
    # The kit has RVT models only, and repeats its primitives in several files.
    modules = {}
    primitives = {}
    files = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"no cell models under {arguments.kit}")
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))

    # CELLS OF THE NETLIST
    cells = sorted(set(CELL.findall(arguments.netlist.read_text())))
    missing = [f"{base}_ASAP7_75t_{flavour}" for base, flavour in cells
               if f"{base}_ASAP7_75t_R" not in modules]
    if missing:
        sys.exit("no kit model for " + " ".join(missing))

    # OUTPUT
    # Every flavour takes the RVT function under its own name.
    with arguments.output.open("w") as output:
        output.write("`timescale 1ns/10ps\n`celldefine\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for base, flavour in cells:
            text = modules[f"{base}_ASAP7_75t_R"]
            output.write(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1) + "\n\n")
        output.write("`endcelldefine\n")
    print(f"{len(cells)} cell models from {len(files)} kit files")


if __name__ == "__main__":
    main()
