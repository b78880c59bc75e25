#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl


def signatures(path, registers, cells, width, seeds):
    design = nl.Netlist(path)
    values = {}
    names = {}
    for seed in seeds:
        simulation = nl.Simulation(design, cells, registers, width, seed)
        for key, (value, name) in simulation.endpoints().items():
            values.setdefault(key, []).append(value)
            names[key] = name
    return design, values, names


def main():
    parser = argparse.ArgumentParser(description="Endpoints whose function differs between two synthesized netlists")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--new-registers", required=True, nargs="+")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoint patterns left out, such as out:scan_out*")
    parser.add_argument("--fail-on-change", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = nl.asap7_liberty(arguments.platform)
    seeds = range(1, arguments.rounds + 1)
    old_registers = nl.read_registers(arguments.old_registers)
    new_registers = {}
    for path in arguments.new_registers:
        new_registers.update(nl.read_registers(path))
    _, old_values, old_names = signatures(arguments.old, old_registers, cells, arguments.width, seeds)
    _, new_values, new_names = signatures(arguments.new, new_registers, cells, arguments.width, seeds)

    # RENAMED REGISTERS
    # Synthesis may map a register to another kind and so give it another
    # instance name. The record's source name pairs them, and only a change of
    # function makes an endpoint changed.
    old_sources = {source: name for name, (source, _, _) in old_registers.items()}
    renamed = sorted((source, old_sources[source], name) for name, (source, _, _) in new_registers.items()
                     if source in old_sources and old_sources[source] != name)

    changes = []
    for key in [key for key in old_values if any(fnmatch.fnmatch(key, pattern) for pattern in arguments.ignore)]:
        old_values.pop(key)
        new_values.pop(key, None)
    for key in sorted(new_values):
        if key not in old_values:
            changes.append(("new", key, new_names[key]))
        elif new_values[key] != old_values[key]:
            changes.append(("changed", key, new_names[key]))
    for key in sorted(set(old_values) - set(new_values)):
        changes.append(("removed", key, old_names[key]))

    patterns = arguments.width * arguments.rounds
    with open(arguments.out, "w") as file:
        file.write("change\tendpoint\tnew instance or port\n")
        for change in changes:
            file.write("\t".join(change) + "\n")

    print(f"compared {len(new_values)} endpoints of {arguments.new} with {len(old_values)} of {arguments.old} "
          f"over {patterns} random patterns")
    print(f"renamed registers, same function unless listed below: {len(renamed)}")
    for source, old_name, new_name in renamed:
        print(f"  {source}: {old_name} -> {new_name}")
    print(f"changed endpoints: {len(changes)}")
    for change, key, name in changes:
        print(f"  {change:8s} {key}  ({name})")
    if arguments.fail_on_change and changes:
        sys.exit(1)


if __name__ == "__main__":
    main()
