#!/usr/bin/env python3
import csv
import re
import sys
from collections import defaultdict

DEF = sys.argv[1]
CHAINS = sys.argv[2]
BOX = (92270, 210102, 136270, 244102)
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (M\d) (.*)$")
SPECIAL = re.compile(r"(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\S+) (.*)$")


def overlap(low, high, box_low, box_high):
    return max(0, min(high, box_high) - max(low, box_low))


def inside(x, y):
    return BOX[0] < x < BOX[2] and BOX[1] < y < BOX[3]


flops = {}
with open(CHAINS) as record:
    for row in csv.DictReader(record, delimiter="\t"):
        flops[row["flop"]] = (int(row["chain"]), int(row["position"]))
chain_places = defaultdict(dict)

signal = defaultdict(lambda: {"nets": set(), "segments": 0, "through": 0, "tracks": set(), "area": 0,
                              "clock_nets": set(), "ends_inside": 0, "edges": defaultdict(int), "length": 0})
signal_vias = defaultdict(int)
special = defaultdict(lambda: {"count": 0, "tracks": set(), "area": 0, "nets": set()})
special_vias = defaultdict(int)
components_inside = defaultdict(int)

section = None
net = None
use = None
with open(DEF) as definition:
    for line in definition:
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("SPECIALNETS "):
            section = "special"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        stripped = line.strip()

        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if match:
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if name in flops:
                    chain, position = flops[name]
                    chain_places[chain][position] = (x, y)
                if inside(x, y):
                    components_inside[master.split("_")[0]] += 1
            continue

        if stripped.startswith("- "):
            net = stripped.split()[1]
            use_match = re.search(r"\+ USE (\S+)", stripped)
            use = use_match.group(1) if use_match else use
            continue

        if section == "special":
            match = SPECIAL.search(stripped)
            if not match:
                continue
            layer, width, shape, rest = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            points = POINT.findall(rest)
            tail = POINT.sub("", rest).split()
            if len(points) == 1 and tail:
                x, y = int(points[0][0]), int(points[0][1])
                if inside(x, y):
                    special_vias[tail[0]] += 1
                continue
            if len(points) < 2:
                continue
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if points[1][0] == "*" else int(points[1][0])
            y2 = y1 if points[1][1] == "*" else int(points[1][1])
            half = width // 2
            if y1 == y2:
                box_x = overlap(min(x1, x2), max(x1, x2), BOX[0], BOX[2])
                box_y = overlap(y1 - half, y1 + half, BOX[1], BOX[3])
                track = ("y", y1)
            else:
                box_x = overlap(x1 - half, x1 + half, BOX[0], BOX[2])
                box_y = overlap(min(y1, y2), max(y1, y2), BOX[1], BOX[3])
                track = ("x", x1)
            if box_x > 0 and box_y > 0:
                entry = special[(layer, shape, width)]
                entry["count"] += 1
                entry["tracks"].add(track)
                entry["area"] += box_x * box_y
                entry["nets"].add(net)
            continue

        # regular nets
        if "+ USE " in stripped:
            use = re.search(r"\+ USE (\S+)", stripped).group(1)
        match = ELEMENT.search(stripped)
        if not match:
            continue
        layer, rest = match.group(1), match.group(2)
        if "RECT" in rest or "VIRTUAL" in rest:
            continue
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        if len(points) == 1 and tail:
            x, y = int(points[0][0]), int(points[0][1])
            if inside(x, y):
                signal_vias[tail[0]] += 1
            continue
        previous = None
        for px, py in points:
            x = previous[0] if px == "*" else int(px)
            y = previous[1] if py == "*" else int(py)
            if previous is not None:
                x1, y1 = previous
                half = WIDTH[layer] // 2
                if y1 == y:
                    low, high = min(x1, x), max(x1, x)
                    length = overlap(low, high, BOX[0], BOX[2]) if BOX[1] < y < BOX[3] else 0
                    through = low <= BOX[0] and high >= BOX[2]
                    track = ("y", y)
                else:
                    low, high = min(y1, y), max(y1, y)
                    length = overlap(low, high, BOX[1], BOX[3]) if BOX[0] < x < BOX[2] else 0
                    through = low <= BOX[1] and high >= BOX[3]
                    track = ("x", x)
                if length > 0:
                    entry = signal[layer]
                    entry["nets"].add(net)
                    if use == "CLOCK":
                        entry["clock_nets"].add(net)
                    entry["segments"] += 1
                    entry["through"] += through
                    entry["ends_inside"] += inside(x1, y1) + inside(x, y)
                    entry["tracks"].add(track)
                    entry["area"] += length * 2 * half
                    entry["length"] += length
                    if y1 == y:
                        entry["edges"]["west"] += low < BOX[0] < high
                        entry["edges"]["east"] += low < BOX[2] < high
                    else:
                        entry["edges"]["south"] += low < BOX[1] < high
                        entry["edges"]["north"] += low < BOX[3] < high
            previous = (x, y)

box_area = (BOX[2] - BOX[0]) * (BOX[3] - BOX[1])
print(f"box {BOX}, area {box_area / 1e6:.1f} um2")
print("SIGNAL WIRES")
for layer in sorted(signal):
    entry = signal[layer]
    print(f"{layer}: nets {len(entry['nets'])} (clock {len(entry['clock_nets'])}) segments {entry['segments']} "
          f"through {entry['through']} ends inside {entry['ends_inside']} tracks {len(entry['tracks'])} "
          f"coverage {100 * entry['area'] / box_area:.1f}%")
# tracks of the box and the share of their length that signals take
track_sets = {"M6": ("y", [16 + 64 * k for k in range(6000) if BOX[1] < 16 + 64 * k < BOX[3]], BOX[2] - BOX[0]),
              "M7": ("x", [16 + 64 * k for k in range(6000) if BOX[0] < 16 + 64 * k < BOX[2]], BOX[3] - BOX[1])}
for layer, (axis, tracks, span) in track_sets.items():
    entry = signal[layer]
    strap_blocked = set()
    for (strap_layer, shape, width), strap in special.items():
        if strap_layer != layer or shape != "STRIPE":
            continue
        for _, centre in strap["tracks"]:
            for track in tracks:
                if abs(track - centre) < width / 2 + WIDTH[layer] / 2 + 32:
                    strap_blocked.add(track)
    used = {value for _, value in entry["tracks"]}
    free = [track for track in tracks if track not in used and track not in strap_blocked]
    print(f"{layer}: tracks in box {len(tracks)}, with signal {len(used & set(tracks))}, next to a strap {len(strap_blocked)}, "
          f"empty {len(free)}; signal length {entry['length'] / 1000:.0f} um = {100 * entry['length'] / (len(tracks) * span):.1f}% "
          f"of the track length; crossings of the box edge {dict(entry['edges'])}")
print("SIGNAL VIAS INSIDE", dict(signal_vias))
print("SPECIAL SHAPES")
for key in sorted(special):
    entry = special[key]
    tracks = sorted(value for _, value in entry["tracks"])
    shown = ", ".join(f"{value / 1000:.3f}" for value in tracks[:20])
    print(f"{key}: shapes {entry['count']} nets {sorted(entry['nets'])} coverage "
          f"{100 * entry['area'] / box_area:.1f}% centres {shown}{' ...' if len(tracks) > 20 else ''}")
print("SPECIAL VIAS INSIDE", dict(special_vias))
print("COMPONENTS PLACED INSIDE", dict(components_inside))

print("CHAINS")
for chain in sorted(chain_places):
    places = chain_places[chain]
    ys = [y for _, y in places.values()]
    first = places[0]
    last = places[max(places)]
    print(f"chain {chain}: flops {len(places)} y {min(ys) / 1000:.2f} to {max(ys) / 1000:.2f} "
          f"first ({first[0] / 1000:.2f}, {first[1] / 1000:.2f}) last ({last[0] / 1000:.2f}, {last[1] / 1000:.2f})")
print(f"chain flops found {sum(len(places) for places in chain_places.values())} of {len(flops)}")
