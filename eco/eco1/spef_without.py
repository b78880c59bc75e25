#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy of a SPEF file without the named nets")
    parser.add_argument("spef", type=Path)
    parser.add_argument("nets", type=Path, help="one net name a line")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    dropped = {plain(line.strip()) for line in arguments.nets.read_text().splitlines() if line.strip()}
    indices = set()
    kept = removed = 0
    skipping = False
    section = ""
    with arguments.spef.open() as source, arguments.output.open("w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                reference = line.split()[1]
                skipping = reference in indices or plain(reference) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match and plain(match.group(2)) in dropped:
                    indices.add(match.group(1))
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"{arguments.output}: {kept} nets kept, {removed} of {len(dropped)} named nets left out")


if __name__ == "__main__":
    main()
