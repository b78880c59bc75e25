#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SLOT_TABLE = ["u_fault.slot_valid", "u_fault.slot_queue", "u_fault.slot_index"]
PICK = ["u_fault.pick_copy"]
PICK_VALID = ["u_fault.pick_valid", "u_fault.pick_queue", "u_regs.queue_start_valid", "u_regs.queue_start_id"]
CORE_RESET = ["u_regs.u_reset.joint_hold", "u_regs.u_reset.u_rst_n_core.data_out"]

# Registers of the restart select's result, the registers that may feed each
# of them through logic alone, and those that must. The index has to reach
# back to the slot table and the pick register within the cycle.
RESULTS = [
    ("u_fault.u_select.select_index", SLOT_TABLE + PICK, SLOT_TABLE + PICK),
    ("u_fault.u_select.select_queue", PICK, PICK),
    ("u_fault.u_select.restart_queue", PICK, PICK),
    ("u_fault.u_select.select_valid", PICK_VALID + CORE_RESET, ["u_fault.pick_valid"]),
    ("u_fault.u_select.restart_valid", PICK_VALID + CORE_RESET, ["u_fault.pick_valid"]),
]

REGISTER_CELLS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
}


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flattened RTL written by write_json")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL restart_select_one_stage cannot read {arguments.design}: {error}")
        return 1
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top", "0").lstrip("0") == "1"]
    if len(tops) != 1:
        print(f"FAIL restart_select_one_stage no single top module in {arguments.design}")
        return 1
    top = tops[0]
    cells = top["cells"]

    def outputs(cell):
        return [bits for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output"]

    def inputs(cell):
        return [(port, bits) for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input"]

    # DRIVERS
    driver = {}
    for port, entry in top["ports"].items():
        if entry["direction"] == "input":
            for bit in entry["bits"]:
                driver[bit] = ("port", port)
    for cell_name, cell in cells.items():
        for bits in outputs(cell):
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = ("cell", cell_name)

    # Proc names each register after the signal it drives.
    def register_bit(cell_name, bit):
        name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name
        width = len(outputs(cells[cell_name])[0])
        return name if width == 1 else f"{name}[{outputs(cells[cell_name])[0].index(bit)}]"

    # RESULT BITS
    # Every input but the clock sets the next value: data, enable and reset.
    result_bits = defaultdict(list)
    for cell_name, cell in cells.items():
        if cell["type"] not in REGISTER_CELLS or not cell_name.startswith("$driver$"):
            continue
        for base, allowed, required in RESULTS:
            if base_name(cell_name[len("$driver$"):]) != base:
                continue
            data = outputs(cell)[0]
            for position, bit in enumerate(data):
                starts = []
                for port, bits in inputs(cell):
                    if port == "CLK":
                        continue
                    starts.extend([bits[position]] if len(bits) == len(data) else bits)
                result_bits[base].append((register_bit(cell_name, bit), starts))

    # CONES
    failed = 0
    total = 0
    good = 0
    for base, allowed, required in RESULTS:
        bits = result_bits.get(base, [])
        if not bits:
            print(f"{base}: no register found")
            failed += 1
            continue
        total += len(bits)
        sources = defaultdict(set)
        problems = set()
        for name, starts in bits:
            pending = [bit for bit in starts if isinstance(bit, int)]
            seen = set()
            while pending:
                bit = pending.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit not in driver:
                    problems.add(f"{name} reaches an undriven net")
                    continue
                where, driver_name = driver[bit]
                if where == "port":
                    problems.add(f"{name} reaches input port {driver_name}")
                    continue
                cell = cells[driver_name]
                if cell["type"] in REGISTER_CELLS:
                    sources[base_name(register_bit(driver_name, bit))].add(name)
                elif not cell["type"].startswith("$"):
                    problems.add(f"{name} reaches {cell['type']} {driver_name}")
                else:
                    for port, port_bits in inputs(cell):
                        pending.extend(b for b in port_bits if isinstance(b, int))
        for source in sorted(sources):
            if source not in allowed:
                problems.add(f"{len(sources[source])} bits reach register {source}")
        for source in required:
            if source not in sources:
                problems.add(f"no bit reaches {source}")
        verdict = "; ".join(sorted(problems)[:6]) if problems else "one stage"
        print(f"{base}: {len(bits)} bits from {', '.join(sorted(sources)) or 'nothing'}: {verdict}")
        if problems:
            failed += 1
        else:
            good += len(bits)

    if failed:
        print(f"FAIL restart_select_one_stage {good}/{total} bits {total}/{total} bits")
        return 1
    print(f"PASS restart_select_one_stage {total}/{total} bits {total}/{total} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
