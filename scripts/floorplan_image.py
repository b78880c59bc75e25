#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
STATION = re.compile(r"^u_pfb\.g_station|^u_pfb\.g_bank\\\[\d+\\\]\.read_register|^u_rob\.g_station")

WHITE = (255, 255, 255)
OUTLINE = (40, 40, 40)
RAM = (70, 110, 170)
REGFILE = (120, 160, 90)
MACRO_EDGE = (20, 40, 70)
KEEPOUT = (200, 30, 30)
STATION_COLOUR = (240, 140, 0)


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    blockages = []
    section = None
    pending = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    rect = re.compile(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = component.search(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x), int(y), orient))
                    pending = ""
            elif section == "BLOCKAGES":
                match = rect.search(line)
                if match:
                    blockages.append(tuple(int(value) for value in match.groups()))
    if die is None:
        sys.exit(f"floorplan_image: no DIEAREA in {path}")
    return units, die, components, blockages


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--tile", type=float, default=4.0, help="density tile in microns")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components, blockages = read_def(args.def_file)
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    pixels = [WHITE] * (width * height)

    def pixel_box(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) / units * args.scale))
        right = min(width - 1, int((x1 - die[0]) / units * args.scale))
        top = max(0, height - 1 - int((y1 - die[1]) / units * args.scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) / units * args.scale))
        return left, top, right, bottom

    def fill(box, colour):
        left, top, right, bottom = box
        for row in range(top, bottom + 1):
            pixels[row * width + left:row * width + right + 1] = [colour] * (right - left + 1)

    def frame(box, colour, thickness=1):
        left, top, right, bottom = box
        for step in range(thickness):
            fill((left + step, top + step, right - step, top + step), colour)
            fill((left + step, bottom - step, right - step, bottom - step), colour)
            fill((left + step, top + step, left + step, bottom - step), colour)
            fill((right - step, top + step, right - step, bottom - step), colour)

    # DENSITY
    tile = args.tile * units
    columns = int((die[2] - die[0]) / tile) + 1
    tile_rows = int((die[3] - die[1]) / tile) + 1
    area = [0.0] * (columns * tile_rows)
    missing = set()
    stations = []
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fake"):
            macros.append((master, x, y, x + cell_width * units, y + cell_height * units))
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        if STATION.match(name):
            stations.append((x, y, x + cell_width * units, y + cell_height * units))
        column = min(columns - 1, int((x - die[0]) / tile))
        row = min(tile_rows - 1, int((y - die[1]) / tile))
        area[row * columns + column] += cell_width * cell_height
    if missing:
        sys.exit(f"floorplan_image: no LEF size for {sorted(missing)[:5]}")

    tile_area = args.tile * args.tile
    for row in range(tile_rows):
        for column in range(columns):
            share = min(1.0, area[row * columns + column] / tile_area)
            if share == 0.0:
                continue
            shade = int(235 - 175 * share)
            fill(pixel_box(die[0] + column * tile, die[1] + row * tile,
                           die[0] + (column + 1) * tile - 1, die[1] + (row + 1) * tile - 1), (shade, shade, shade))

    # MEMORIES, STATIONS AND KEEP-OUT
    for master, x0, y0, x1, y1 in macros:
        box = pixel_box(x0, y0, x1, y1)
        fill(box, RAM if "ram" in master else REGFILE)
        frame(box, MACRO_EDGE)
    for x0, y0, x1, y1 in stations:
        fill(pixel_box(x0, y0, x1, y1), STATION_COLOUR)
    for x0, y0, x1, y1 in blockages:
        box = pixel_box(x0, y0, x1, y1)
        frame(box, KEEPOUT, 3)
        left, top, right, bottom = box
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if (row + column) % 8 == 0:
                    pixels[row * width + column] = KEEPOUT
    frame((0, 0, width - 1, height - 1), OUTLINE, 2)

    write_png(args.png_file, width, height, pixels)
    print(f"floorplan_image: {len(macros)} memories, {len(stations)} station cells, "
          f"{len(blockages)} keep-out, {width} x {height} pixels")


if __name__ == "__main__":
    main()
