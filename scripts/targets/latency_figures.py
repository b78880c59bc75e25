#!/usr/bin/env python3
import argparse
import re
import sys

BOUNDS = {
    "r_beat_to_bank_write": 6,
    "bank_read_to_cmd_valid": 9,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"FAIL latency cannot read {arguments.log}: {error.strerror}")
        return 1

    figures = {}
    for line in lines:
        match = re.match(r"LATENCY (\w+) (\d+) bound (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))

    # The bench prints its own bound, which a plusarg can change, so the
    # specification's bound is applied here instead.
    failed = 0
    for name, bound in BOUNDS.items():
        if name not in figures:
            print(f"FAIL {name} no figure in {arguments.log}")
            failed += 1
        elif figures[name] > bound:
            print(f"FAIL {name} {figures[name]} {bound}")
            failed += 1
        else:
            print(f"PASS {name} {figures[name]} {bound}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
