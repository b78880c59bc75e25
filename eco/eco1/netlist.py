import gzip
import hashlib
import re
from pathlib import Path


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.buses = set()

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)[^)]*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            for line in file:
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name = opened.groups()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                        cell.sequential = True
                    elif kind == "bus" and cell:
                        cell.buses.add(name)
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and cell:
                        key, value = attribute.groups()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                            if key == "direction":
                                cell.directions[name] = value.strip()
                            elif key == "function":
                                cell.functions[name] = value.strip()
                        elif key == "clock_gating_integrated_cell":
                            cell.sequential = True
                depth = line.count("{") - line.count("}")
                if opened:
                    depth -= 1
                while depth < 0 and stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    depth += 1
    return cells


def asap7_liberty(platform):
    library = Path(platform) / "lib" / "NLDM"
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            paths += sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    for memory in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"):
        paths.append(library / f"{memory}.lib")
    return read_liberty(paths)


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in pins:
        if not re.match(r"^[A-Za-z_]\w*$", pin):
            raise ValueError(f"pin name {pin}")
    return eval(f"lambda mask, {', '.join(pins)}: ({expression}) & mask" if pins
                else f"lambda mask: ({expression}) & mask")


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    """One flat module. Nets are names of single bits; assign joins two names."""

    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit name -> input / output
        self.port_order = []
        self.buses = {}        # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.alias = {}
        self._parse(Path(path).read_text())

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise ValueError(f"{self.path}: expected {expected!r}, found {token!r} at token {position}")
            position += 1
            return token

        def bits(identifier):
            if identifier in self.buses:
                msb, lsb = self.buses[identifier]
                step = -1 if msb >= lsb else 1
                return [f"{identifier}[{index}]" for index in range(msb, lsb + step, step)]
            return [identifier]

        def expression():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression()
                    if take() == "}":
                        return result
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
            identifier = name_of(token)
            if tokens[position] == "[":
                take("[")
                high = int(take())
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{identifier}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{identifier}[{high}]"]
            return bits(identifier)

        take("module")
        take()
        while take() != ";":
            pass
        while position < len(tokens):
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    identifier = name_of(take())
                    if span:
                        self.buses[identifier] = span
                    if token != "wire":
                        for bit in bits(identifier):
                            self.ports[bit] = token
                            self.port_order.append(bit)
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                cell = token
                instance = name_of(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    connected = expression() if tokens[position] != ")" else []
                    take(")")
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for index, net in enumerate(reversed(connected)):
                            pins[f"{pin}[{index}]"] = net
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[instance] = (cell, pins)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# REGISTER RECORD
def read_registers(path):
    """Instance name -> (source register, pin, polarity) of the synthesis record."""
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[2]] = (fields[0], fields[3], fields[4])
    return registers


# SIMULATION
class Simulation:
    """Values of every net over WIDTH random patterns, as one integer a net.

    Registers, memories and input ports are the free leaves. A register gets
    the same value in every netlist that has it under the same source name, so
    two netlists can be compared net by net and endpoint by endpoint."""

    def __init__(self, netlist, cells, registers, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.registers = registers
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.driver = {}
        self.leaf_key = {}
        self._functions = {}
        self._run()

    def random(self, key):
        digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def _function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self._functions:
            text = cell.functions[pin]
            used = [name for name in cell.inputs if re.search(rf"\b{re.escape(name)}\b", text)]
            self._functions[key] = (compile_function(text, used), used)
        return self._functions[key]

    def _run(self):
        netlist = self.netlist
        values = self.values
        mask = self.mask
        values["1'b0"] = 0
        values["1'b1"] = mask
        for bit, direction in netlist.ports.items():
            if direction == "input":
                net = netlist.net(bit)
                values[net] = self.random(f"port:{bit}")
                self.leaf_key[net] = f"port:{bit}"
                self.driver[net] = ("port", bit)

        gates = []
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                raise KeyError(f"{netlist.path}: no Liberty cell {cell_name} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell.directions.get(base) != "output":
                    continue
                net = netlist.net(net)
                self.driver[net] = (name, pin)
                if cell.sequential or cell.name.startswith("fake") or base not in cell.functions:
                    if name in self.registers:
                        source, record_pin, polarity = self.registers[name]
                        key = f"reg:{source}"
                        value = self.random(key)
                        if (pin == record_pin) == (polarity == "inverted"):
                            value ^= mask
                    else:
                        key = f"cell:{name}/{pin}"
                        value = self.random(key)
                    values[net] = value
                    self.leaf_key[net] = key
            if not (cell.sequential or cell.name.startswith("fake")):
                outputs = [pin for pin in pins if cell.directions.get(pin) == "output" and pin in cell.functions]
                if outputs:
                    gates.append((name, cell, pins, outputs))

        # Gates in order of their inputs
        waiting = {}
        ready = []
        count = {}
        for index, (name, cell, pins, outputs) in enumerate(gates):
            missing = 0
            for pin in cell.inputs:
                if pin not in pins:
                    continue
                net = netlist.net(pins[pin])
                if net not in values:
                    waiting.setdefault(net, []).append(index)
                    missing += 1
            count[index] = missing
            if missing == 0:
                ready.append(index)
        def evaluate():
            while ready:
                name, cell, pins, outputs = gates[ready.pop()]
                for pin in outputs:
                    function, used = self._function(cell, pin)
                    arguments = [values.get(netlist.net(pins[used_pin]), 0) if used_pin in pins else 0
                                 for used_pin in used]
                    net = netlist.net(pins[pin])
                    values[net] = function(mask, *arguments)
                    for follower in waiting.pop(net, ()):
                        count[follower] -= 1
                        if count[follower] == 0:
                            ready.append(follower)

        evaluate()

        # Nets that nobody drives read 0, and the gates behind them follow.
        while waiting:
            net = next(iter(waiting))
            values[net] = 0
            self.leaf_key.setdefault(net, "undriven")
            for follower in waiting.pop(net):
                count[follower] -= 1
                if count[follower] == 0:
                    ready.append(follower)
            evaluate()
        self.gate_count = len(gates)

    def endpoints(self):
        """Endpoint key -> value: next state of each register, inputs of
        clock gates and memories, and output ports."""
        netlist = self.netlist
        result = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells[cell_name]
            if name in self.registers:
                source, record_pin, polarity = self.registers[name]
                value = self.values.get(netlist.net(pins.get("D", "1'b0")), 0)
                if (record_pin == "QN") != (polarity == "inverted"):
                    value ^= self.mask
                result[f"reg:{source}"] = (value, name)
            elif cell.sequential or cell.name.startswith("fake"):
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if cell.directions.get(base) == "input" and base not in ("CLK", "clk", "SE", "SI"):
                        result[f"in:{name}/{pin}"] = (self.values.get(netlist.net(net), 0), name)
        for bit, direction in netlist.ports.items():
            if direction == "output":
                result[f"out:{bit}"] = (self.values.get(netlist.net(bit), 0), bit)
        return result
