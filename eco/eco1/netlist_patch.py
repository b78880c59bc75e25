#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def identifier(name):
    return name if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name) else f"\\{name} "


def reference(text):
    kind, _, value = text.partition(":")
    if kind == "any":
        return value.split("|")[0]
    return value


def main():
    parser = argparse.ArgumentParser(description="A synthesized netlist with the patch of the routed database applied")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("patch", type=Path, help="patch.tsv written against this netlist")
    parser.add_argument("output", type=Path)
    parser.add_argument("--drop-ports", nargs="*", default=[], help="output buses left out, such as scan_out")
    parser.add_argument("--parameters", nargs="*", default=[], help="NAME=VALUE parameters that the module takes and ignores")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    patch = [line.split("\t") for line in arguments.patch.read_text().splitlines() if line]

    # Instance blocks by name
    blocks = {}
    for match in re.finditer(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);", text, re.S | re.M):
        name = match.group(2).strip()
        blocks[name[1:] if name.startswith("\\") else name] = match

    def pin_net(instance, pin):
        found = re.search(rf"\.{pin}\(([^)]*)\)", blocks[instance].group(3))
        return found.group(1).strip()

    edits = []
    new_nets = set()
    cells = []
    assigns = []
    for fields in patch:
        kind = fields[0]
        if kind in ("cell", "flop"):
            name, master = fields[1], fields[2]
            pins = []
            for connection in fields[3:]:
                pin, _, target = connection.partition("=")
                if target.startswith("new:"):
                    new_nets.add(target[4:])
                if target.startswith(("gate:", "port:")):
                    gate = target[5:]
                    net = pin_net(gate, "GCLK") if target.startswith("gate:") else gate
                else:
                    net = reference(target)
                pins.append(f"    .{pin}({identifier(net)})")
            if kind == "flop":
                master = re.sub(r"^SDFHx(\d)_", r"DFFHQNx\1_", master)
            cells.append(f"  {master} {identifier(name)} (\n" + ",\n".join(pins) + "\n  );\n")
        elif kind == "connect":
            name, pin, target = fields[1:4]
            new_nets.add(target[4:])
            block = blocks[name]
            edits.append((block.start(3), block.end(3),
                          re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({identifier(target[4:])})", block.group(3))))
        elif kind == "port":
            port, target = fields[1:3]
            assigns.append(f"  assign {port} = {target[4:]};\n")
            for name, block in blocks.items():
                body = block.group(3)
                if f"({port})" in body and re.search(rf"\.Y\({re.escape(port)}\)", body):
                    edits.append((block.start(3), block.end(3), body.replace(f".Y({port})", ".Y()")))

    for bus in arguments.drop_ports:
        for name, block in blocks.items():
            body = block.group(3)
            if f"{bus}[" in body:
                edits.append((block.start(3), block.end(3), re.sub(rf"\.(\w+)\({bus}\[\d+\]\)", r".\1()", body)))

    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    for bus in arguments.drop_ports:
        text = re.sub(rf"^  output \[\d+:\d+\] {bus};\n", "", text, count=1, flags=re.M)
        text = re.sub(rf"(module \w+\([^;]*?)\b{bus},\s*", r"\1", text, count=1, flags=re.S)

    # The RTL's parameters, so that the netlist can stand where the RTL is
    # elaborated with them.
    if arguments.parameters:
        declared = ", ".join(f"parameter {name} = {value}" for name, value in
                             (parameter.split("=", 1) for parameter in arguments.parameters))
        text = re.sub(r"^module (\w+)\(", rf"module \1 #({declared}) (", text, count=1, flags=re.M)

    declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets))
    first_wire = re.search(r"^  wire ", text, re.M).start()
    text = text[:first_wire] + declarations + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + "".join(assigns) + text[end:]
    arguments.output.write_text(text)
    print(f"{arguments.output}: {len(cells)} cells added, {len(edits)} instances changed, {len(assigns)} ports driven anew")


if __name__ == "__main__":
    main()
