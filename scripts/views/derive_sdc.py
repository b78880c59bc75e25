#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIGNOFF_MODE_TEST = re.compile(r"^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\s*$")
AT_MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival (\w+)\]")
UNRESOLVED = re.compile(r"at_mean_arrival|mean_clock_arrival|::env\(|\$env\(|^\s*source\b")


def read_references(path):
    references = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            references[fields["clock"]] = fields
    return references


def flatten(path, root, references, seen=()):
    """The file's lines with each source inlined or resolved."""
    lines = []
    depth = 0
    with open(path) as handle:
        text = handle.read().splitlines()
    for line in text:
        stripped = line.strip()
        source = re.match(r"^source\s+(\S+)\s*$", stripped)
        if source:
            target = os.path.normpath(os.path.join(os.path.dirname(path), source.group(1)))
            if target.startswith(root + os.sep):
                if target in seen:
                    raise ValueError(f"{path}: {target} sources itself")
                lines.append(f"# from {os.path.relpath(target, root)}")
                lines.extend(flatten(target, root, references, seen + (target,)))
            elif os.path.basename(target) == "sdc.tcl" and "signoff" in target:
                # The reference pins below stand for the procs of this file.
                continue
            else:
                raise ValueError(f"{path}: sources {target}, outside the repository")
            continue
        # Sign-off's reading of the mode, which is also the integration's.
        if SIGNOFF_MODE_TEST.match(stripped):
            if depth:
                raise ValueError(f"{path}: nested mode test")
            depth = 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                continue
            if line.startswith("    "):
                line = line[4:]
        line = AT_MEAN_ARRIVAL.sub(lambda match: reference_words(match.group(1), references), line)
        if UNRESOLVED.search(line):
            raise ValueError(f"{path}: can't resolve: {stripped}")
        lines.append(line)
    if depth:
        raise ValueError(f"{path}: mode test left open")
    return lines


def reference_words(clock, references):
    if clock not in references:
        raise ValueError(f"no reference register for clock {clock}")
    pin = references[clock]["reference_pin"]
    return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"


def with_propagated_clocks(lines):
    last_clock = max((index for index, line in enumerate(lines) if line.startswith("create_clock")), default=-1)
    if last_clock < 0:
        raise ValueError("no create_clock")
    return lines[:last_clock + 1] + ["set_propagated_clock [all_clocks]"] + lines[last_clock + 1:]


def without_clock_drivers(lines):
    """Keeps the drivers off the clock ports, where a model would count them into every arc."""
    changed = 0
    result = []
    for line in lines:
        if line.startswith("set_driving_cell"):
            if not line.rstrip().endswith("[all_inputs]"):
                raise ValueError(f"driver on named ports, can't tell the clocks apart: {line}")
            line = line.rstrip()[:-len("[all_inputs]")] + "[all_inputs -no_clocks]"
            changed += 1
        result.append(line)
    if changed == 0:
        raise ValueError("no set_driving_cell found")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--references", required=True, help="clock reference table of the layout")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--layout", required=True, help="database the references come from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model-out", required=True, help="copy without drivers on the clock ports")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    try:
        references = read_references(arguments.references)
        lines = with_propagated_clocks(flatten(os.path.abspath(arguments.sdc), root, references))
        model_lines = without_clock_drivers(lines)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL sdc: {error}")
        return 1
    means = ", ".join(f"{clock} {fields['mean_slow']} ps slow and {fields['mean_fast']} ps fast"
                      for clock, fields in references.items())
    head = [
        f"# {os.path.relpath(os.path.abspath(arguments.sdc), root)} for {arguments.layout}",
        f"# Port budgets count from the register nearest the mean clock arrival ({means}).",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")
    with open(arguments.model_out, "w") as handle:
        handle.write("\n".join(head + ["# Clock ports without a driver, for the timing models."] + model_lines) + "\n")
    print(f"wrote {arguments.out} and {arguments.model_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
