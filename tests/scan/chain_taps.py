#!/usr/bin/env python3
import argparse
import csv
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path, help="scan_chains.tsv of the database")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--scope", default="scan_flush_tb.dut")
    arguments = parser.parse_args()

    with arguments.chains.open() as record:
        flops = [row["flop"] for row in csv.DictReader(record, delimiter="\t")]

    # The database escapes the brackets of a flattened name, and the netlist
    # writes the same name as an escaped identifier.
    with arguments.output.open("w") as output:
        output.write("module scan_chain_taps;\n\n")
        output.write(f"  localparam int FLOPS = {len(flops)};\n\n")
        output.write("  wire [FLOPS-1:0] value;\n\n")
        for index, flop in enumerate(flops):
            name = flop.replace("\\[", "[").replace("\\]", "]")
            output.write(f"  assign value[{index}] = {arguments.scope}.\\{name} .QN;\n")
        output.write("\nendmodule\n")
    print(f"{len(flops)} flop taps")


if __name__ == "__main__":
    main()
