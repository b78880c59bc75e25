#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

# Plain flops become the scan flop of the same drive and flavour, as in the
# flow's scan swap.
SCAN_FLOPS = {f"DFFHQNx{drive}_ASAP7_75t_{flavour}": f"SDFHx{drive}_ASAP7_75t_{flavour}"
              for drive in (1, 2, 3) for flavour in ("R", "L", "SL")}
OUTPUT_BUFFER = "BUFx2_ASAP7_75t_R"


class Signatures:
    """A digest of each net's values over several rounds, and how often the
    rarer value showed."""

    def __init__(self, design, cells, registers, width, seeds):
        self.digest = {}
        self.rare = {}
        self.driver = {}
        self.leaf_key = {}
        hashes = {}
        for seed in seeds:
            simulation = nl.Simulation(design, cells, registers, width, seed)
            for net, value in simulation.values.items():
                hashes.setdefault(net, hashlib.blake2b(digest_size=16)).update(value.to_bytes(width // 8, "little"))
                ones = value.bit_count()
                self.rare[net] = self.rare.get(net, 0) + min(ones, width - ones)
            self.driver = simulation.driver
            self.leaf_key = simulation.leaf_key
        self.digest = {net: value.digest() for net, value in hashes.items()}


class Patch:
    def __init__(self, new, new_registers, layout, layout_registers, cells, width, seeds, least_rare):
        self.new = new
        self.layout = layout
        self.cells = cells
        self.least_rare = least_rare
        self.new_signatures = Signatures(new, cells, new_registers, width, seeds)
        self.layout_signatures = Signatures(layout, cells, layout_registers, width, seeds)
        self.layout_registers = {source: name for name, (source, _, _) in layout_registers.items()}
        self.new_registers = new_registers

        # Layout nets by signature. Nets on output ports and clock nets are
        # left out, so that new loads hang only on logic.
        outputs = {layout.net(bit) for bit, direction in layout.ports.items() if direction == "output"}
        self.index = {}
        for net, digest in self.layout_signatures.digest.items():
            if net in outputs or net.startswith("1'b"):
                continue
            driver = self.layout_signatures.driver.get(net)
            if driver is None:
                continue
            if driver[0] != "port":
                cell = cells[layout.instances[driver[0]][0]]
                if cell.sequential and driver[0] not in layout_registers:
                    continue
            self.index.setdefault(digest, []).append(net)

        self.memo = {}
        self.lines = []
        self.created = {}
        self.flops = {}
        self.new_nets = 0
        self.copied = []
        self.matched = []

    def new_net(self):
        self.new_nets += 1
        return f"new:eco1_net{self.new_nets}"

    def layout_pin_net(self, instance, pin):
        cell, pins = self.layout.instances[instance]
        return self.layout.net(pins[pin])

    def realize(self, net):
        """A reference to a layout net with the function of this net of the
        new netlist, made by copying gates where the layout has none."""
        net = self.new.net(net)
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            raise ValueError(f"constant {net} in a changed cone")
        key = self.new_signatures.leaf_key.get(net)
        driver = self.new_signatures.driver.get(net)
        if key and key.startswith("reg:"):
            source = key[4:]
            if source in self.layout_registers:
                reference = f"net:{self.layout_pin_net(self.layout_registers[source], 'QN')}"
            else:
                reference = self.flop(source)
        elif key and key.startswith("port:"):
            reference = f"net:{self.layout.net(key[5:])}"
        elif key and key.startswith("cell:"):
            instance, pin = key[5:].rsplit("/", 1)
            reference = f"net:{self.layout_pin_net(instance, pin)}"
        elif driver is None:
            raise ValueError(f"net {net} has no driver")
        else:
            digest = self.new_signatures.digest[net]
            candidates = self.index.get(digest, [])
            if candidates and self.new_signatures.rare[net] >= self.least_rare:
                reference = "any:" + "|".join(sorted(candidates))
                self.matched.append((net, candidates))
            else:
                reference = self.copy(driver)
        self.memo[net] = reference
        return reference

    def copy(self, driver):
        instance, out_pin = driver
        cell_name, pins = self.new.instances[instance]
        cell = self.cells[cell_name]
        name = f"eco1_cell{len(self.created) + 1}"
        self.created[instance] = name
        outputs = {}
        for pin in cell.outputs:
            if pin in pins:
                outputs[pin] = self.new_net()
                self.memo[self.new.net(pins[pin])] = outputs[pin]
        connections = [f"{pin}={self.realize(pins[pin])}" for pin in cell.inputs if pin in pins]
        connections += [f"{pin}={reference}" for pin, reference in outputs.items()]
        self.lines.append(["cell", name, cell_name, *connections])
        self.copied.append((name, cell_name, instance))
        return outputs[out_pin]

    def flop(self, source):
        if source in self.flops:
            return self.flops[source]
        instance = next(name for name, (record, _, _) in self.new_registers.items() if record == source)
        cell_name, pins = self.new.instances[instance]
        output = self.new_net()
        self.flops[source] = output
        self.memo[self.new.net(pins["QN"])] = output
        clock_key = self.new_signatures.leaf_key.get(self.new.net(pins["CLK"]), "")
        if clock_key.startswith("cell:"):
            clock = "gate:" + clock_key[5:].rsplit("/", 1)[0]
        elif clock_key.startswith("port:"):
            clock = clock_key
        else:
            raise ValueError(f"clock of {instance} is neither a clock gate nor a port")
        line = ["flop", instance, SCAN_FLOPS[cell_name], f"CLK={clock}", None, f"QN={output}"]
        self.lines.append(line)
        line[4] = f"D={self.realize(pins['D'])}"
        return output

    def endpoint(self, change, key, name):
        if key.startswith("reg:"):
            source = key[4:]
            if change == "new":
                self.flop(source)
                return
            instance = next(i for i, (record, _, _) in self.new_registers.items() if record == source)
            _, pins = self.new.instances[instance]
            reference = self.realize(pins["D"])
            self.lines.append(["connect", self.layout_registers[source], "D", reference])
        elif key.startswith("out:"):
            bit = key[4:]
            reference = self.realize(bit)
            buffer = f"eco1_output{len([line for line in self.lines if line[0] == 'port']) + 1}"
            output = self.new_net()
            self.lines.append(["cell", buffer, OUTPUT_BUFFER, f"A={reference}", f"Y={output}"])
            self.lines.append(["port", bit, output])
        else:
            raise ValueError(f"no patch for a change of {key}")


def main():
    parser = argparse.ArgumentParser(description="Cells and connections that give the layout the new netlist's function")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layout-registers", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--least-rare", type=int, default=16)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = nl.asap7_liberty(arguments.platform)
    new = nl.Netlist(arguments.new)
    layout = nl.Netlist(arguments.layout)
    layout_registers = nl.read_registers(arguments.layout_registers)
    missing = [name for name in layout_registers if name not in layout.instances]
    if missing:
        raise SystemExit(f"{len(missing)} registers of the record are not in {arguments.layout}, first {missing[0]}")

    patch = Patch(new, nl.read_registers(arguments.new_registers), layout, layout_registers, cells,
                  arguments.width, range(1, arguments.rounds + 1), arguments.least_rare)
    changes = [line.split("\t") for line in Path(arguments.changes).read_text().splitlines()[1:]]
    for change, key, name in changes:
        if change == "removed":
            raise SystemExit(f"{key} is gone from the new netlist, which this patch does not handle")
        patch.endpoint(change, key, name)

    with open(arguments.out, "w") as file:
        for line in patch.lines:
            file.write("\t".join(line) + "\n")

    print(f"patch for {len(changes)} endpoints: {len(patch.flops)} flops, {len(patch.copied)} gates copied, "
          f"{len(patch.matched)} signals found in the layout")
    for name, cell_name, instance in patch.copied:
        print(f"  copied {name} {cell_name} from {instance}")
    for net, candidates in patch.matched:
        shown = ", ".join(sorted(candidates)[:4]) + (" ..." if len(candidates) > 4 else "")
        print(f"  found {net}: {len(candidates)} layout nets ({shown})")


if __name__ == "__main__":
    main()
