#!/usr/bin/env python3
import argparse
import hashlib
import re
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    """Cells by name with master and place, and a digest of each net's pins and wires."""
    cells = {}
    nets = {}
    section = None
    name = None
    digest = None
    pins = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", stripped)
                cells[fields[1]] = (fields[2], place.groups() if place else None)
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    digest = hashlib.blake2b(digest_size=16)
                    pins = []
                for pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    if not re.match(r"^-?\d+$", pin[0]) and pin[0] != "*":
                        pins.append(pin)
                wires = re.sub(r"^- \S+", "", stripped) if stripped.startswith("- ") else stripped
                if "ROUTED" in wires or wires.startswith("NEW") or wires.startswith("("):
                    digest.update(wires.encode())
                if stripped.endswith(";"):
                    nets[name] = (tuple(sorted(pins)), digest.hexdigest())
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that differ between two DEF files of one design")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    logic_added = [name for name in added if not FILL.match(final_cells[name][0])]
    logic_removed = [name for name in removed if not FILL.match(start_cells[name][0])]

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    common = set(start_nets) & set(final_nets)
    repinned = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    rewired = sorted(name for name in common
                     if start_nets[name][0] == final_nets[name][0] and start_nets[name][1] != final_nets[name][1])

    print(f"cells added {len(logic_added)}, removed {len(logic_removed)}, resized {len(resized)}, "
          f"moved {len(moved)} (fill cells: {len(added) - len(logic_added)} added, "
          f"{len(removed) - len(logic_removed)} removed)")
    for name in logic_added:
        print(f"  added {name} {final_cells[name][0]}")
    for name in logic_removed:
        print(f"  removed {name} {start_cells[name][0]}")
    for name in resized + moved:
        print(f"  changed {name} {start_cells[name]} -> {final_cells[name]}")
    print(f"nets rerouted {len(new_nets) + len(repinned) + len(rewired)}: {len(new_nets)} new, "
          f"{len(repinned)} with other pins, {len(rewired)} with the same pins and other wires; {len(gone_nets)} removed")
    for name in rewired:
        print(f"  rewired {name}")


if __name__ == "__main__":
    main()
