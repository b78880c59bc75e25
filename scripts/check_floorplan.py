#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

MICRON_TOLERANCE = 0.1
KEEPOUT_WIDTH = 40.0
KEEPOUT_HEIGHT = 30.0
KEEPOUT_MARGIN = 2.0
ASPECT = 1.5
DIE_AREA_SETTING = "0 0 228.541 340.652"
SLVT_LIMIT_PCT = 35.0
CHAINS = 16
PCLK_CHAIN = 15
MACRO_COUNT = {"fakeram_256x128": 16, "fakeregfile_128x64": 12, "fakeregfile_64x64": 4}
MACRO_ORIENTS = {"N", "FN"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
OPEN_LAYERS = ["M6", "M7"]
PIN_SIDES = [
    ("axi_", "north"),
    ("page_", "east"),
    ("cmd_", "south"),
    ("prog_", "south"),
    ("apb_", "west"),
    ("scan_", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("pclk", "west"),
    ("presetn", "west"),
    ("test_mode", "west"),
]


class Failures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {what}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {what}" + (f": {detail}" if detail else ""))


# LEF READING
def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


# DEF READING
def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split()[0] if stripped else ""
            if section is None:
                if head == "UNITS":
                    design["units"] = float(stripped.split()[3])
                elif head == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif head == "ROW":
                    words = stripped.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = head
                continue
            if head == "END" and stripped.split()[1:2] == [section]:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name] = (master, float(x), float(y), orient)
                elif text.startswith("- "):
                    words = text.split()
                    design["components"][words[1]] = (words[2], None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                design["pins"][name] = (float(placed.group(1)), float(placed.group(2))) if placed else None
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                design.setdefault("pin_directions", {})[name] = direction.group(1) if direction else "INPUT"
            elif section == "BLOCKAGES":
                rect = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
                layer = re.search(r"LAYER (\S+)", text)
                kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in text else "OTHER")
                design["blockages"].append((kind, rect))
            elif section == "SPECIALNETS":
                for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["special"].append((layer, float(width), float(x1), float(y1), float(x2), float(y2)))
            elif section == "NETS":
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
    return design


def overlaps(box, other):
    # Boxes that only touch do not overlap; the margin absorbs rounding of micron sums.
    margin = 0.001
    return (box[0] < other[2] - margin and other[0] < box[2] - margin
            and box[1] < other[3] - margin and other[1] < box[3] - margin)


def covers(box, inner):
    tolerance = MICRON_TOLERANCE
    return (box[0] <= inner[0] + tolerance and box[1] <= inner[1] + tolerance
            and box[2] >= inner[2] - tolerance and box[3] >= inner[3] - tolerance)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    failures = Failures()
    if not os.path.exists(args.def_file):
        print(f"FAIL placed design: {args.def_file} is missing")
        print("0 passed, 1 failed")
        return 1

    lefs = args.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
    cells = read_lef_cells(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    unit = design["units"]
    die = [value / unit for value in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # OUTLINE AND UTILISATION
    row_boxes = []
    for x, y, count, step in design["rows"]:
        row_boxes.append((x / unit, y / unit, (x + count * step) / unit, y / unit + 0.27))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    failures.check(abs(core_height / core_width - ASPECT) <= 0.02 * ASPECT, "core outline is 2:3",
                   f"{core_width:.1f} x {core_height:.1f} um")
    failures.check(abs(die_height / die_width - ASPECT) <= 0.02 * ASPECT, "die outline is 2:3",
                   f"{die_width:.1f} x {die_height:.1f} um")
    failures.check(" ".join(settings.get("DIE_AREA", "").split()) == DIE_AREA_SETTING,
                   "die area setting", settings.get("DIE_AREA", "unset"))

    unknown = sorted({master for master, *_ in design["components"].values() if master not in cells})
    failures.check(not unknown, "every master has a LEF", ", ".join(unknown[:5]))
    cell_area = 0.0
    macro_area = 0.0
    counted = 0
    slvt = 0
    for master, *_ in design["components"].values():
        if master not in cells:
            continue
        width, height = cells[master]["size"]
        if cells[master]["class"].startswith("BLOCK"):
            macro_area += width * height
        elif "FILLER" not in master.upper() and "DECAP" not in master.upper():
            cell_area += width * height
            if "TAPCELL" not in master.upper():
                counted += 1
                slvt += master.endswith("_SL")
    utilisation = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    failures.check(58.0 <= utilisation <= 80.0, "placed utilisation", f"{utilisation:.1f}%")
    slvt_pct = 100.0 * slvt / max(counted, 1)
    failures.check(slvt_pct <= SLVT_LIMIT_PCT, "SLVT share of cells", f"{slvt_pct:.1f}% of {counted}")

    # MACROS
    placed_macros = defaultdict(list)
    for name, (master, x, y, orient) in design["components"].items():
        if master in cells and cells[master]["class"].startswith("BLOCK"):
            placed_macros[master].append((name, orient))
    for master, count in MACRO_COUNT.items():
        failures.check(len(placed_macros[master]) == count, f"{master} count", str(len(placed_macros[master])))
    wrong = [f"{name} {orient}" for entries in placed_macros.values() for name, orient in entries
             if orient not in MACRO_ORIENTS]
    failures.check(not wrong, "macro orientations R0 or MY", ", ".join(wrong[:4]))

    # KEEP-OUT
    centre_x = die[0] + die_width / 2
    centre_y = die[3] - die_height / 3
    keepout = (centre_x - KEEPOUT_WIDTH / 2, centre_y - KEEPOUT_HEIGHT / 2,
               centre_x + KEEPOUT_WIDTH / 2, centre_y + KEEPOUT_HEIGHT / 2)
    clear = (keepout[0] - KEEPOUT_MARGIN, keepout[1] - KEEPOUT_MARGIN,
             keepout[2] + KEEPOUT_MARGIN, keepout[3] + KEEPOUT_MARGIN)
    blocked = defaultdict(list)
    for kind, rect in design["blockages"]:
        blocked[kind].append(tuple(value / unit for value in rect[:4]))
    failures.check(any(covers(box, clear) for box in blocked["PLACEMENT"]), "placement blockage over keep-out",
                   f"clear region {clear[0]:.1f} {clear[1]:.1f} {clear[2]:.1f} {clear[3]:.1f}")
    for layer in BLOCKED_LAYERS:
        failures.check(any(covers(box, clear) for box in blocked[layer]), f"{layer} blockage over keep-out")
    for layer in OPEN_LAYERS:
        failures.check(not any(overlaps(box, keepout) for box in blocked[layer]), f"{layer} open over keep-out")
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in cells:
            continue
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / unit, y / unit, x / unit + width, y / unit + height)
        if overlaps(box, clear):
            intruders.append(name)
    failures.check(not intruders, "no cell within 2 um of the keep-out", ", ".join(intruders[:4]))
    supply_hits = []
    for layer, width, x1, y1, x2, y2 in design["special"]:
        if layer not in BLOCKED_LAYERS or (x1 == x2 and y1 == y2):
            continue
        half = width / unit / 2
        box = (min(x1, x2) / unit - half, min(y1, y2) / unit - half, max(x1, x2) / unit + half, max(y1, y2) / unit + half)
        if overlaps(box, clear):
            supply_hits.append(layer)
    failures.check(not supply_hits, "supply wires on M1 to M5 stay 2 um clear", ", ".join(sorted(set(supply_hits))))

    # GRID LAYERS
    strap_layers = {layer for layer, _, x1, y1, x2, y2 in design["special"] if (x1, y1) != (x2, y2)}
    failures.check({"M8", "M9"} <= strap_layers, "M8 and M9 straps", " ".join(sorted(strap_layers)))
    failures.check("M7" not in strap_layers, "no M7 straps")
    failures.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing up to M7",
                   settings.get("MAX_ROUTING_LAYER", "unset"))

    # PIN SIDES
    misplaced = []
    for name, where in design["pins"].items():
        if where is None or name in ("VDD", "VSS"):
            continue
        x, y = where[0] / unit, where[1] / unit
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next((want for prefix, want in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if expected is None or side != expected:
            misplaced.append(f"{name} {side}")
    unplaced = [name for name, where in design["pins"].items() if where is None and name not in ("VDD", "VSS")]
    failures.check(not unplaced, "every pin placed", ", ".join(unplaced[:4]))
    failures.check(not misplaced, "pins on their edges", ", ".join(misplaced[:6]))

    # SCAN CHAINS
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pin_directions"].get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"].get(instance, ("?",))[0]
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_root(instance):
        seen = 0
        net = net_of.get((instance, "CLK"))
        while net is not None and seen < 64:
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design["components"][source[0]][0]
            inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
            follow = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if follow is None:
                return None
            net = net_of.get((source[0], follow))
            seen += 1
        return None

    def next_in_chain(net):
        # Timing repair may put buffers or inverters anywhere on the scan net, so search
        # every repeater behind it for the next scan input.
        frontier = [net]
        seen = set()
        for _ in range(16):
            following = []
            for current in frontier:
                if current is None or current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out"):
                        return ("PIN", pin)
                    if pin == "SI":
                        return (instance, pin)
                for instance, pin in loads.get(current, []):
                    if instance != "PIN" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", design["components"][instance][0]):
                        following.append(net_of.get((instance, "Y")))
            if not following:
                return None
            frontier = following
        return None

    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDF")}
    chained = {}
    chain_clocks = {}
    broken = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while True:
            step = next_in_chain(net) if net else None
            if step is None:
                broken.append(f"chain {chain} after {len(members)} flops")
                break
            if step[0] == "PIN":
                if step[1] != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends on {step[1]}")
                break
            if step[0] in chained or len(members) > len(scan_flops):
                broken.append(f"chain {chain} loops at {step[0]}")
                break
            members.append(step[0])
            chained[step[0]] = chain
            output = "QN" if (step[0], "QN") in net_of else "Q"
            net = net_of.get((step[0], output))
        chain_clocks[chain] = {clock_root(member) for member in members}
        failures.check(len(members) > 0, f"chain {chain} length", str(len(members)))
    failures.check(not broken, "every chain runs from scan_in to its scan_out", "; ".join(broken[:4]))
    missing = sorted(scan_flops - set(chained))
    failures.check(not missing, "every scan flop on a chain", f"{len(missing)} off chain: " + ", ".join(missing[:3]))
    mixed = [f"chain {chain}: {sorted(str(c) for c in clocks)}" for chain, clocks in chain_clocks.items() if len(clocks) > 1]
    failures.check(not mixed, "no chain mixes clocks", "; ".join(mixed[:3]))
    failures.check(chain_clocks.get(PCLK_CHAIN) == {"pclk"}, "chain 15 holds the pclk flops alone",
                   str(sorted(str(c) for c in chain_clocks.get(PCLK_CHAIN, set()))))
    others = [chain for chain, clocks in chain_clocks.items() if chain != PCLK_CHAIN and "pclk" in clocks]
    failures.check(not others, "no pclk flop outside chain 15", str(others))
    first_stages = [name for name in scan_flops if "first_stage" in name]
    failures.check(not first_stages, "synchroniser first stages are not scan flops", ", ".join(first_stages[:3]))

    print(f"{failures.passed} passed, {failures.failed} failed")
    return 1 if failures.failed else 0


if __name__ == "__main__":
    sys.exit(main())
