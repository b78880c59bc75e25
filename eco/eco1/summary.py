#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def figures(log):
    text = Path(log).read_text()
    found = {}
    for key, pattern in (("setup", r"^worst slack max (\S+)"), ("hold", r"^worst slack min (\S+)"),
                         ("setup tns", r"^tns max (\S+)"), ("hold tns", r"^tns min (\S+)")):
        match = re.search(pattern, text, re.M)
        found[key] = float(match.group(1)) if match else None
    pins = [line for line in text.splitlines() if line.startswith("pin ")]
    worst = {"setup": None, "hold": None}
    for line in pins:
        for key, pattern in (("setup", r"setup\s+(\S+)"), ("hold", r"hold\s+(\S+)")):
            match = re.search(pattern, line)
            if match and match.group(1) != "-":
                value = float(match.group(1))
                worst[key] = value if worst[key] is None else min(worst[key], value)
    return found, worst


def overflow(path):
    match = re.search(r"^overflow total (\d+)", Path(path).read_text(), re.M)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Figures of the ECO, from the logs of its stages")
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--release-overflow", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    arguments = parser.parse_args()
    reports = arguments.reports

    print("ECO SUMMARY")
    changes = (reports / "layout_changes.txt").read_text().splitlines()
    for line in changes:
        if line.startswith(("cells ", "nets ")):
            print(line)

    route = (arguments.logs / "5_route.log").read_text()
    markers = re.search(r"^Detailed route: (\d+) markers, (\d+) nets left", route, re.M)
    routed = re.search(r"^Detailed route: (\d+) nets without wires", route, re.M)
    print(f"detailed route: {routed.group(1)} nets routed, {markers.group(1)} markers, "
          f"{markers.group(2)} nets left without wires")

    grt = (arguments.logs / "4_grt.log").read_text()
    routed_nets = re.search(r"Routed nets: (\d+)", grt)
    print(f"global route: {routed_nets.group(1) if routed_nets else '?'} nets routed; overflow total "
          f"{overflow(reports / '4_grt_overflow.txt')} after the ECO, {overflow(reports / 'start' / '4_grt_overflow.txt')} "
          f"on the start database by the same measure, {overflow(arguments.release_overflow)} at the release's global route")

    function = (reports / "function.txt").read_text().splitlines()
    print("final netlist against the patched synthesis: " + function[0].split(" of ")[0] + ", "
          + function[-1].replace("changed endpoints", "changed").strip() + " (scan outputs left out)")

    print()
    print(f"{'':14s}{'setup WNS (ps)':>22s}{'hold WNS (ps)':>22s}{'pins of the change':>28s}")
    print(f"{'corner':7s}{'mode':7s}{'start':>11s}{'ECO':>11s}{'start':>11s}{'ECO':>11s}{'setup':>20s}{'hold':>8s}")
    for case in arguments.cases:
        corner, mode = case.split(":")
        start, _ = figures(reports / "start" / f"timing_{corner}_{mode}.log")
        final, pins = figures(reports / f"timing_{corner}_{mode}.log")
        setup = f"{start['setup']:11.2f}{final['setup']:11.2f}" if mode == "func" else f"{'-':>11s}{'-':>11s}"
        pin_setup = f"{pins['setup']:20.1f}" if mode == "func" else f"{'-':>20s}"
        print(f"{corner:7s}{mode:7s}{setup}{start['hold']:11.2f}{final['hold']:11.2f}{pin_setup}{pins['hold']:8.1f}")


if __name__ == "__main__":
    main()
