#!/usr/bin/env python3
import argparse
import sys

OPEN_LAYERS = ("M1", "M2", "M3", "M4", "M5")
DRAWN_LAYERS = ("M6", "M7")


def obstruction_lines(path):
    """Yields (layer, rectangle) of the OBS section, and the lines around it."""
    with open(path) as handle:
        inside = False
        layer = None
        for line in handle:
            words = line.replace(";", " ").split()
            if not inside:
                if words[:1] == ["OBS"]:
                    inside = True
                continue
            if words[:1] == ["END"]:
                return
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                yield layer, tuple(float(value) for value in words[-4:])


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def clip(rectangle, box):
    return (max(rectangle[0], box[0]), max(rectangle[1], box[1]),
            min(rectangle[2], box[2]), min(rectangle[3], box[3]))


def subtract(rectangle, box):
    """The parts of the rectangle outside the box."""
    if not overlap(rectangle, box):
        return [rectangle]
    x1, y1, x2, y2 = rectangle
    pieces = []
    if y1 < box[1]:
        pieces.append((x1, y1, x2, box[1]))
    if y2 > box[3]:
        pieces.append((x1, box[3], x2, y2))
    low, high = max(y1, box[1]), min(y2, box[3])
    if x1 < box[0]:
        pieces.append((x1, low, box[0], high))
    if x2 > box[2]:
        pieces.append((box[2], low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("drawn", help="abstract with every shape as drawn")
    parser.add_argument("keepout", help="file with the keep-out box in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.keepout) as handle:
        box = tuple(float(value) for value in handle.read().split())

    drawn = {layer: [] for layer in DRAWN_LAYERS}
    for layer, rectangle in obstruction_lines(arguments.drawn):
        if not overlap(rectangle, box):
            continue
        if layer in OPEN_LAYERS:
            print(f"FAIL keep-out: {layer} shape {rectangle} is drawn inside the keep-out")
            return 1
        if layer in DRAWN_LAYERS:
            drawn[layer].append(clip(rectangle, box))

    obstructions = {}
    for layer, rectangle in obstruction_lines(arguments.abstract):
        pieces = subtract(rectangle, box) if layer in OPEN_LAYERS + DRAWN_LAYERS else [rectangle]
        obstructions.setdefault(layer, []).extend(pieces)
    for layer, rectangles in drawn.items():
        obstructions.setdefault(layer, []).extend(rectangles)

    with open(arguments.abstract) as source, open(arguments.out, "w") as out:
        section = "before"
        for line in source:
            words = line.split()
            if section == "before" and words[:1] == ["OBS"]:
                out.write(line)
                for layer, rectangles in obstructions.items():
                    out.write(f"    LAYER {layer} ;\n")
                    for rectangle in rectangles:
                        out.write("     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*rectangle))
                section = "inside"
            elif section == "inside":
                if words[:1] == ["END"]:
                    out.write(line)
                    section = "after"
            else:
                out.write(line)
    if section != "after":
        print("FAIL keep-out: the abstract has no OBS section")
        return 1
    shapes = sum(len(rectangles) for rectangles in drawn.values())
    print(f"keep-out {box} open on M1 to M5, {shapes} drawn shapes on M6 and M7 over it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
