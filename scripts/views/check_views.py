#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$/]+|[(){}:;,]')


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, at):
    """Reads the body of a group from the token after its '{' to its '}'."""
    group = {"attributes": {}, "groups": []}
    while tokens[at] != "}":
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            value = tokens[at + 1]
            group["attributes"][name] = value.strip('"')
            at += 2
            if tokens[at] == ";":
                at += 1
            continue
        if tokens[at] != "(":
            raise ValueError(f"Liberty: unexpected {tokens[at]!r} after {name}")
        arguments = []
        at += 1
        while tokens[at] != ")":
            if tokens[at] != ",":
                arguments.append(tokens[at].strip('"'))
            at += 1
        at += 1
        if tokens[at] == "{":
            child, at = parse_group(tokens, at + 1)
            child["type"] = name
            child["name"] = arguments[0] if arguments else ""
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, []).append(arguments)
            if tokens[at] == ";":
                at += 1
    return group, at + 1


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if len(tokens) < 4 or tokens[0] != "library":
        raise ValueError(f"{path}: no library group")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    return library


def numbers(argument_lists):
    values = []
    for arguments in argument_lists:
        for argument in arguments:
            values.extend(float(value) for value in argument.split(",") if value.strip())
    return values


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["name"], {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indexes = []
        for position in (1, 2):
            key = f"index_{position}"
            source = group["attributes"] if key in group["attributes"] else template
            if key in source:
                self.indexes.append(numbers(source[key]))
        rows = group["attributes"]["values"][0]
        self.values = [[float(value) for value in row.split(",")] for row in rows]
        if len(self.indexes) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]

    def lookup(self, operating_point):
        points = [operating_point[variable] for variable in self.variables[:len(self.indexes)]]
        if len(points) == 1:
            return interpolate(self.indexes[0], [row[0] for row in self.values], points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.values]
        return interpolate(self.indexes[0], column, points[0])


def interpolate(index, values, point):
    """Linear between the two nearest breakpoints, and beyond the ends."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def model_arcs(library, operating_point):
    """{(port, kind): {edge: value}} for setup, hold, late and early arcs."""
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["name"]] = group["attributes"]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"Liberty: {len(cells)} cells, expected one")
    arcs = {}
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(child for child in group["groups"] if child["type"] == "pin")
    for pin in pins:
        # Timing tables count the pin's own capacitance into the load, and a
        # model gives an output the capacitance of its net inside the block.
        point = dict(operating_point)
        point["total_output_net_capacitance"] += float(pin["attributes"].get("capacitance", 0.0))
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            timing_type = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "")
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type == "rising_edge":
                # The model writer keeps the early delays in the arcs with an sdf_cond.
                kind = "early" if "sdf_cond" in timing["attributes"] else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            entry = arcs.setdefault((pin["name"], kind, clock), {})
            for edge, table_type in tables.items():
                for table in (group for group in timing["groups"] if group["type"] == table_type):
                    value = Table(table, templates).lookup(point)
                    worse = max if kind in ("setup", "hold", "late") else min
                    entry[edge] = worse(entry.get(edge, value), value)
    return arcs


def read_port_timing(path):
    header = {}
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                words = line[1:].split()
                header.update(zip(words[0::2], words[1::2]))
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                continue
            port, _, clock, kind, rise, fall = fields
            figures[(port, kind)] = {
                "clock": clock,
                "rise": None if rise == "-" else float(rise),
                "fall": None if fall == "-" else float(fall),
            }
    return header, figures


def check_timing(arguments):
    header, layout = read_port_timing(arguments.port_timing)
    if header.get("corner", "").upper() != arguments.corner.upper():
        print(f"FAIL timing {arguments.name}: port timing is of corner {header.get('corner')}, "
              f"not {arguments.corner}")
        return 1
    library = read_liberty(arguments.liberty)
    operating_point = {
        "related_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "constrained_pin_transition": float(header["input_slew"]),
        "total_output_net_capacitance": float(header["output_load"]),
    }
    model = model_arcs(library, operating_point)
    skipped = set(arguments.asynchronous or [])
    worst = {}
    faults = []
    compared = 0
    other_clock = 0
    keys = {(port, kind, figures["clock"]) for (port, kind), figures in layout.items()}
    for key in sorted(keys | set(model)):
        port, kind, clock = key
        if port in skipped:
            continue
        if (port, kind) in layout and layout[(port, kind)]["clock"] != clock:
            other_clock += 1
            continue
        measured = layout.get((port, kind), {})
        modelled = model.get(key, {})
        for edge in ("rise", "fall"):
            have_layout = measured.get(edge) is not None
            have_model = edge in modelled
            if not have_layout and not have_model:
                continue
            if have_layout != have_model:
                where = "the model" if have_model else "the layout"
                faults.append(f"{port} {kind} {edge} ({clock}): only {where} has it")
                continue
            compared += 1
            difference = modelled[edge] - measured[edge]
            if abs(difference) >= abs(worst.get(kind, (0.0, ""))[0]):
                worst[kind] = (difference, f"{port} {edge}")
            if abs(difference) > arguments.tolerance:
                faults.append(f"{port} {kind} {edge}: model {modelled[edge]:.2f} ps, "
                              f"layout {measured[edge]:.2f} ps, off by {difference:+.2f}")
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            difference, where = worst[kind]
            print(f"  {kind:5} largest difference {difference:+.2f} ps at {where}")
    if skipped:
        print(f"  note: asynchronous inputs left out: {' '.join(sorted(skipped))}")
    if other_clock:
        print(f"  note: {other_clock} model arcs to a clock other than the port's left out")
    if compared == 0:
        print(f"FAIL timing {arguments.name}: no arc compared")
        return 1
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        if len(faults) > 10:
            print(f"  ... {len(faults) - 10} more")
        print(f"FAIL timing {arguments.name}: {len(faults)} of {compared} arcs beyond "
              f"{arguments.tolerance} ps")
        return 1
    print(f"PASS timing {arguments.name}: {compared} arcs within {arguments.tolerance} ps")
    return 0


# LEF AND DEF PINS
def def_pins(path):
    """{pin: [(layer, rectangle in um)]} of the placed signal and supply pins."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    keepouts = []
    # A blockage that belongs to a component is a memory's pin corridor, not the keep-out.
    for match in re.finditer(r"- PLACEMENT (?:\+ (?:SOFT|PUSHDOWN|PARTIAL \S+) )*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             blockages.group(1) if blockages else ""):
        keepouts.append(tuple(int(value) / units for value in match.groups()))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", record)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        shapes = []
        for chunk in re.split(r"\+ PORT", record):
            boxes = []
            for match in re.finditer(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                    r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", chunk):
                if match.group(1):
                    boxes.append((match.group(1), [int(value) for value in match.group(2, 3, 4, 5)]))
                else:
                    x, y = int(match.group(6)), int(match.group(7))
                    shapes.extend((layer, oriented(box, match.group(8), x, y, units)) for layer, box in boxes)
                    boxes = []
        pins.setdefault(name, []).extend(shapes)
    return die, pins, keepouts


def oriented(box, orientation, x, y, units):
    x1, y1, x2, y2 = box
    turns = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    a, b, c, d = turns[orientation]
    return ((x + a) / units, (y + b) / units, (x + c) / units, (y + d) / units)


def lef_macro(path):
    """Size, {pin: [(layer, rectangle)]} and {layer: [rectangle]} of obstructions."""
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1].replace("\\", "")
                pins.setdefault(current, [])
            elif words[0] == "OBS":
                current = "OBS"
            elif words[0] == "END":
                if (current == "OBS" and len(words) == 1) or words[1:2] == [current]:
                    current = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and current is not None:
                rectangle = tuple(float(value) for value in words[-4:])
                if current == "OBS":
                    obstructions.setdefault(layer, []).append(rectangle)
                else:
                    pins[current].append((layer, rectangle))
    return size, pins, obstructions


def side(rectangle, die):
    x1, y1, x2, y2 = rectangle
    gaps = {"west": x1 - die[0], "south": y1 - die[1], "east": die[2] - x2, "north": die[3] - y2}
    return min(gaps, key=gaps.get)


def inside(inner, outer, slack=0.0005):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def check_pins(arguments):
    die, placed, keepouts = def_pins(arguments.def_file)
    size, abstract, obstructions = lef_macro(arguments.lef)
    faults = []
    if size is None or abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        faults.append(f"macro size {size} differs from the die {die}")
    shifted = {name: [(layer, (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1]))
                      for layer, r in shapes] for name, shapes in placed.items()}
    origin_die = (0.0, 0.0, die[2] - die[0], die[3] - die[1])
    for name in sorted(set(shifted) | set(abstract)):
        if name not in abstract:
            faults.append(f"{name}: in the DEF, not in the LEF")
            continue
        if name not in shifted:
            faults.append(f"{name}: in the LEF, not in the DEF")
            continue
        for layer, rectangle in abstract[name]:
            matches = [r for l, r in shifted[name] if l == layer and inside(rectangle, r)]
            if not matches:
                faults.append(f"{name}: LEF shape {layer} {rectangle} lies on no DEF pin of that layer")
            elif name not in ("VDD", "VSS") and side(rectangle, origin_die) != side(matches[0], origin_die):
                faults.append(f"{name}: LEF shape on the {side(rectangle, origin_die)} side, DEF pin on the "
                              f"{side(matches[0], origin_die)} side")
        if not abstract[name]:
            faults.append(f"{name}: no shape in the LEF")
    # The monitor's hard placement blockage marks the keep-out. M1 to M5 must
    # be open over it, and M6 and M7 drawn as they run, neither empty nor whole.
    if not keepouts:
        faults.append("keep-out: the DEF has no placement blockage")
    for keepout in keepouts:
        box = (keepout[0] - die[0], keepout[1] - die[1], keepout[2] - die[0], keepout[3] - die[1])
        area = (box[2] - box[0]) * (box[3] - box[1])
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
            crossing = [r for r in obstructions.get(layer, []) if overlap(r, box)]
            covered = sum((min(r[2], box[2]) - max(r[0], box[0])) * (min(r[3], box[3]) - max(r[1], box[1]))
                          for r in crossing)
            if layer in ("M6", "M7"):
                print(f"  keep-out {layer}: {len(crossing)} obstructions cover {100 * covered / area:.0f}%")
                if not crossing or covered >= 0.99 * area:
                    faults.append(f"keep-out: {layer} is {'empty' if not crossing else 'blocked whole'} over it")
            elif crossing:
                faults.append(f"keep-out: {len(crossing)} obstructions on {layer} cross it")
    count = sum(len(shapes) for shapes in abstract.values())
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL abstract: {len(faults)} faults, {count} pin shapes of {len(abstract)} pins read")
        return 1
    print(f"PASS abstract: {count} pin shapes of {len(abstract)} pins on their DEF pins, keep-out open")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("lef")
    pins.add_argument("def_file")
    timing = commands.add_parser("timing")
    timing.add_argument("liberty")
    timing.add_argument("port_timing")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--name", required=True)
    timing.add_argument("--tolerance", type=float, required=True, help="ps")
    timing.add_argument("--asynchronous", nargs="*", metavar="PORT",
                        help="inputs bounded by their own delay constraint, left out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "pins":
            return check_pins(arguments)
        return check_timing(arguments)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL {'abstract' if arguments.command == 'pins' else 'timing'}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
