#!/usr/bin/env python3
"""Write a copy of the RTL and the bench with one mutant of the reissue mark or
the interface revision.

Each mutant replaces one line of the RTL. The copy is refused when the line is
not found exactly once, so that a mutant can't silently stand for the unchanged
design.
"""
import argparse
import shutil
import sys
from pathlib import Path

MARK = "  assign reissued = decode_allocated | alloc_reissue;"

# name: (file, line, replacement)
MUTANTS = {
    "mark_stuck_0": ("rtl/cse_lane.sv", MARK, "  assign reissued = 1'b0;"),
    "mark_stuck_1": ("rtl/cse_lane.sv", MARK, "  assign reissued = 1'b1;"),
    "mark_lookup_only": ("rtl/cse_lane.sv", MARK, "  assign reissued = alloc_reissue;"),
    "revision_0": ("rtl/cse_pkg.sv",
                   "  localparam logic [7:0] INTERFACE_REVISION = 8'd1;",
                   "  localparam logic [7:0] INTERFACE_REVISION = 8'd0;"),
    # A change of a comment only: the bench must pass it, so the check that
    # expects every mutant to fail must fail on it.
    "comment_only": ("rtl/cse_lane.sv",
                     "  // The reissue mark follows the slot lookup. decode_reissue is not used, because it",
                     "  // The reissue mark follows the slot lookup; decode_reissue is not used, because it"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="the project's root")
    parser.add_argument("out", type=Path, help="the copy to write")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    arguments = parser.parse_args()

    relative, old, new = MUTANTS[arguments.mutant]
    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(arguments.source / folder, arguments.out / folder)
    path = arguments.out / relative
    lines = path.read_text().split("\n")
    hits = [index for index, line in enumerate(lines) if line == old]
    if len(hits) != 1:
        print(f"FAIL mutant {arguments.mutant}: its line is found {len(hits)} times in {relative}")
        return 1
    lines[hits[0]] = new
    path.write_text("\n".join(lines))
    print(f"mutant {arguments.mutant}: {relative} line {hits[0] + 1}: {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
