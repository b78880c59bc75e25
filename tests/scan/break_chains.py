#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def netlist_name(flop):
    return flop.replace("\\[", "[").replace("\\]", "]")


def instance(text, flop):
    name = netlist_name(flop)
    match = re.search(r"^ \w+_ASAP7_75t_\w+ \\" + re.escape(name) + r" +\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"no instance {name} in the netlist")
    return match


def scan_input(text, flop):
    match = instance(text, flop)
    net = re.search(r"\.SI\(([^()]*)\)", match.group(0))
    if net is None:
        sys.exit(f"{flop} has no scan input")
    return match.start() + net.start(1), match.start() + net.end(1)


def replace(text, spans):
    for (start, end), new in sorted(spans, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("fault", choices=["order", "cut", "cross"])
    arguments = parser.parse_args()

    with arguments.chains.open() as record:
        flop = {(int(row["chain"]), int(row["position"])): row["flop"]
                for row in csv.DictReader(record, delimiter="\t")}
    text = arguments.netlist.read_text()

    # FAULTS
    # Two flops of chain 3 trade names in the order fault, so the record no
    # longer matches the netlist although every chain still shifts.
    if arguments.fault == "order":
        first_name = netlist_name(flop[(3, 10)])
        second_name = netlist_name(flop[(3, 20)])
        first = instance(text, flop[(3, 10)])
        second = instance(text, flop[(3, 20)])
        text = replace(text, [
            ((first.start(), first.end()), first.group(0).replace(first_name, second_name, 1)),
            ((second.start(), second.end()), second.group(0).replace(second_name, first_name, 1)),
        ])
    elif arguments.fault == "cut":
        start, end = scan_input(text, flop[(5, 900)])
        text = replace(text, [((start, end), "")])
    else:
        first = scan_input(text, flop[(1, 600)])
        second = scan_input(text, flop[(2, 600)])
        text = replace(text, [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])])

    arguments.output.write_text(text)
    print(f"netlist with fault {arguments.fault} written to {arguments.output}")


if __name__ == "__main__":
    main()
