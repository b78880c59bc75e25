#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths under the copy."""
import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
