#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict

PIXELS_PER_UM = 3
TILE_UM = 4.0


# Blue below half use, through green and yellow to red at full use, and magenta over it
def colour(ratio):
    if ratio > 1.0:
        return (230, 0, 230)
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="gcell table written after global route")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    # Gcells are summed into tiles, so that a gcell of one or two tracks does not
    # show as full on its own.
    capacity = defaultdict(int)
    usage = defaultdict(int)
    outlines = []
    overflow = defaultdict(int)
    right = 0.0
    top = 0.0
    with open(args.table) as table:
        reader = csv.reader(table)
        header = next(reader)
        layers = [name.split()[1] for name in header[5::2]]
        for row in reader:
            box = tuple(float(value) for value in row[1:5])
            if row[0] != "gcell":
                outlines.append((row[0], box))
                continue
            right = max(right, box[2])
            top = max(top, box[3])
            tile = (int(box[0] / TILE_UM), int(box[1] / TILE_UM))
            for index, layer in enumerate(layers):
                cap = int(row[5 + 2 * index])
                use = int(row[6 + 2 * index])
                overflow[layer] += max(0, use - cap)
                capacity[tile, layer] += cap
                usage[tile, layer] += use
    if not capacity:
        sys.exit("no gcells in the table")

    ratios = defaultdict(float)
    for (tile, layer), cap in capacity.items():
        use = usage[tile, layer]
        ratio = use / cap if cap else (2.0 if use else 0.0)
        ratios[tile] = max(ratios[tile], ratio)

    width = int(right * PIXELS_PER_UM) + 1
    height = int(top * PIXELS_PER_UM) + 1
    rows = [[0] * (3 * width) for _ in range(height)]

    def fill(box, rgb, outline_only=False):
        x0, y0, x1, y1 = (int(value * PIXELS_PER_UM) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = rows[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline_only and x0 < x < x1 and y0 < y < y1:
                    continue
                row[3 * x:3 * x + 3] = rgb

    # Blockages count as use, so tiles over a memory or the keep-out are grey
    # unless they overflow.
    def covered(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in outlines)

    for (column, row), ratio in ratios.items():
        box = (column * TILE_UM, row * TILE_UM, min(right, (column + 1) * TILE_UM), min(top, (row + 1) * TILE_UM))
        if ratio <= 1.0 and covered((box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
            fill(box, (110, 110, 110))
        else:
            fill(box, colour(ratio))
    for kind, box in outlines:
        fill(box, (255, 255, 255) if kind == "memory" else (0, 0, 0), outline_only=True)

    write_png(args.image, width, height, rows)
    for layer in layers:
        print(f"overflow {layer} {overflow[layer]}")
    print(f"overflow total {sum(overflow.values())}")


if __name__ == "__main__":
    main()
