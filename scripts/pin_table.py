#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Interfaces in the order of the table, each with the ports it holds
INTERFACES = [
    ("Clocks and resets", re.compile(r"^(clk|pclk|rst_n|presetn)$")),
    ("APB", re.compile(r"^apb_")),
    ("AXI read", re.compile(r"^axi_")),
    ("Page request and response", re.compile(r"^page_(req|rsp)_")),
    ("Command lanes", re.compile(r"^cmd_")),
    ("Progress reports", re.compile(r"^prog_")),
    ("Scan", re.compile(r"^scan_")),
    ("Test", re.compile(r"^test_mode$")),
]

SIDES = ["north", "east", "south", "west"]

# Rotation and mirror of a shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    found_pins = False
    statement = []
    with open(path) as definition:
        for line in definition:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    in_pins = True
                    found_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.append(parse_pin(" ".join(statement)))
                statement = []
    if units is None or die is None or not found_pins:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def parse_pin(text):
    name = re.match(r"-\s+(\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    ports = []
    # A pin may hold several ports, each with its shapes and one placement
    for port in text.split("+ PORT")[1:]:
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not shapes or not place:
            raise PinError(f"pin {name} has a port without shape or placement")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise PinError(f"pin {name}: unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in shapes:
            x1, y1 = turn(int(corners[0]), int(corners[1]))
            x2, y2 = turn(int(corners[2]), int(corners[3]))
            ports.append((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                          origin_x + max(x1, x2), origin_y + max(y1, y2)))
    if not ports:
        raise PinError(f"pin {name} has no port")
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": ports,
    }


def side_of(shape, die):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    touching = []
    if y2 == top:
        touching.append("north")
    if x2 == right:
        touching.append("east")
    if y1 == bottom:
        touching.append("south")
    if x1 == left:
        touching.append("west")
    if len(touching) != 1:
        return None
    return touching[0]


def interface_of(name):
    for label, pattern in INTERFACES:
        if pattern.search(name):
            return label
    return None


def split_bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def microns(value, units):
    return f"{value / units:.2f}"


def signal_rows(pins, die, units):
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        side = side_of(shape, die)
        if side is None:
            raise PinError(f"pin {pin['name']} does not lie on exactly one die edge")
        base, index = split_bus(pin["name"])
        if interface_of(base) is None:
            raise PinError(f"port {base} belongs to no interface")
        layer, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
        buses[base].append((index, pin["direction"], side, layer, along))

    rows = []
    for base, bits in buses.items():
        indices = sorted(index for index, *_ in bits if index is not None)
        if indices and indices != list(range(len(bits))):
            raise PinError(f"bus {base} has bits {indices[0]} to {indices[-1]} with gaps or a scalar bit")
        directions = {bit[1] for bit in bits}
        sides = {bit[2] for bit in bits}
        layers = {bit[3] for bit in bits}
        if len(directions) != 1 or len(sides) != 1 or len(layers) != 1:
            raise PinError(f"bus {base} mixes directions, sides or layers")
        side = sides.pop()
        positions = [bit[4] for bit in bits]
        axis = "x" if side in ("north", "south") else "y"
        low, high = min(positions), max(positions)
        span = f"{axis} = {microns(low, units)}" if low == high else \
            f"{axis} = {microns(low, units)} to {microns(high, units)}"
        label = f"``{base}[{len(bits) - 1}:0]``" if indices else f"``{base}``"
        rows.append((interface_of(base), label, len(bits), directions.pop(), side, layers.pop(), span, low, high))

    order = {label: position for position, (label, _) in enumerate(INTERFACES)}
    rows.sort(key=lambda row: (order[row[0]], SIDES.index(row[4]), row[7]))
    return rows


def edge_rows(signals, units):
    rows = []
    for side in SIDES:
        ports = [row for row in signals if row[4] == side]
        if not ports:
            continue
        axis = "x" if side in ("north", "south") else "y"
        low = min(row[7] for row in ports)
        high = max(row[8] for row in ports)
        layers = ", ".join(sorted({row[5] for row in ports}))
        rows.append((side, layers, sum(row[2] for row in ports),
                     f"{axis} = {microns(low, units)} to {microns(high, units)}"))
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        # Straps that run north are measured across x, the others across y
        vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in pin["shapes"])
        low, high = (1, 3) if vertical else (2, 4)
        widths = {shape[high] - shape[low] for shape in pin["shapes"]}
        centres = sorted((shape[low] + shape[high]) / 2 for shape in pin["shapes"])
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1:
            raise PinError(f"supply pin {pin['name']} has uneven shapes")
        pitch = microns(steps.pop(), units) if steps else "none"
        rows.append((pin["name"], len(centres), layers.pop(), microns(widths.pop(), units), pitch,
                     f"{'x' if vertical else 'y'} = {microns(centres[0], units)} to {microns(centres[-1], units)}"))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin table of a placed block from its DEF")
    parser.add_argument("definition", help="final DEF of the block")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.definition)
        signals = signal_rows(pins, die, units)
        supplies = supply_rows(pins, units)
    except PinError as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1

    print(table(["Edge", "Layer", "Pins", "Range (um)"], edge_rows(signals, units)))
    print()
    print(table(["Interface", "Port", "Width", "Direction", "Side", "Layer", "Range (um)"],
                [row[:7] for row in signals]))
    print()
    print(table(["Supply", "Straps", "Layer", "Width (um)", "Pitch (um)", "Centres (um)"], supplies))
    print()
    print(f"{sum(row[2] for row in signals)} signal pins, die "
          f"{microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
