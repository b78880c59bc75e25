#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys


def read_points(path, prefix, skip):
    """Sum the counts of each point over the instances of its module."""
    counts = collections.Counter()
    spans = {}
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for text in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(text)
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        source = fields.get("f", "")
        if not source.startswith(prefix) or any(source.startswith(part) for part in skip):
            continue
        kind = fields.get("page", "").split("/")[0]
        key = (source, int(fields["l"]), fields.get("n", ""), kind, fields.get("o", ""))
        counts[key] += int(match.group(2))
        spans[key] = fields.get("S", "")
    return counts, spans


def span_lines(key, span):
    lines = set()
    for part in span.split(","):
        if not part:
            continue
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines or {key[1]}


def read_exclusions(path):
    """Each line: file, what and reason, separated by tabs. What is 'function NAME' for a
    whole function, 'text TEXT' for every point on the lines that hold TEXT, or
    'branch TEXT' for the branch points alone on those lines."""
    entries = []
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        parts = text.split("\t")
        if len(parts) != 3 or not parts[2].strip():
            raise SystemExit(f"COVERAGE FAIL {path}:{number}: needs file, what and reason, separated by tabs")
        what, _, name = parts[1].partition(" ")
        if what not in ("function", "text", "branch") or not name:
            raise SystemExit(f"COVERAGE FAIL {path}:{number}: what must be function, text or branch and a name")
        entries.append({"file": parts[0], "what": what, "name": name, "reason": parts[2], "line": number,
                        "matched": 0})
    return entries


def excluded_lines(entry, source_lines):
    if entry["what"] in ("text", "branch"):
        return {number for number, text in enumerate(source_lines, 1) if entry["name"] in text}
    start = re.compile(r"\bfunction\b.*\b" + re.escape(entry["name"]) + r"\s*\(")
    for number, text in enumerate(source_lines, 1):
        if start.search(text):
            for last in range(number, len(source_lines) + 1):
                if re.search(r"\bendfunction\b", source_lines[last - 1]):
                    return set(range(number, last + 1))
    return set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--skip", action="append", default=["rtl/macros/"])
    parser.add_argument("--report")
    parser.add_argument("--uncovered")
    arguments = parser.parse_args()

    counts, spans = read_points(arguments.data, arguments.prefix, arguments.skip)
    if not counts:
        print(f"COVERAGE FAIL no points of {arguments.prefix} in {arguments.data}")
        return 1

    # EXCLUSIONS
    entries = read_exclusions(arguments.exclusions)
    sources = {}
    for key in counts:
        sources.setdefault(key[0], pathlib.Path(key[0]).read_text().splitlines())
    dropped = set()
    for entry in entries:
        if entry["file"] not in sources:
            continue
        lines = excluded_lines(entry, sources[entry["file"]])
        for key in counts:
            if entry["what"] == "branch" and key[3] != "v_branch":
                continue
            if key[0] == entry["file"] and key[1] in lines:
                dropped.add(key)
                entry["matched"] += 1
    unmatched = [entry for entry in entries if entry["matched"] == 0]

    # FIGURES BY MODULE
    # A line is a source line with a statement of some block, and counts as reached
    # when every block that holds it ran. A branch is each arm of an if or ?: and each
    # case item.
    line_counts = collections.defaultdict(list)
    branch_counts = {}
    for key, count in counts.items():
        if key in dropped:
            continue
        source, line, _, kind, comment = key
        if kind == "v_line":
            for number in span_lines(key, spans[key]):
                line_counts[(source, number)].append(count)
        if kind == "v_branch" or (kind == "v_line" and comment == "case"):
            branch_counts[key] = count

    figures = collections.defaultdict(lambda: [0, 0, 0, 0])
    missed = []
    for (source, number), values in sorted(line_counts.items()):
        module = pathlib.Path(source).stem
        figures[module][0] += 1
        figures[module][1] += all(values)
        if not all(values):
            missed.append(f"{source}:{number}  line      {sources[source][number - 1].strip()}")
    for key, count in sorted(branch_counts.items()):
        source, line, _, _, comment = key
        module = pathlib.Path(source).stem
        figures[module][2] += 1
        figures[module][3] += count > 0
        if count == 0:
            missed.append(f"{source}:{line}  {comment:9s} {sources[source][line - 1].strip()}")

    def percent(hit, total):
        return 100.0 * hit / total if total else 100.0

    rows = [f"{'module':24s} {'lines':>13s} {'':>7s} {'branches':>13s}"]
    total = [0, 0, 0, 0]
    for module, (lines, lines_hit, branches, branches_hit) in sorted(figures.items()):
        rows.append(f"{module:24s} {lines_hit:6d} / {lines:<4d} {percent(lines_hit, lines):6.1f}% "
                    f"{branches_hit:6d} / {branches:<4d} {percent(branches_hit, branches):6.1f}%")
        total = [a + b for a, b in zip(total, (lines, lines_hit, branches, branches_hit))]
    line_figure = percent(total[1], total[0])
    branch_figure = percent(total[3], total[2])
    rows.append(f"{'all':24s} {total[1]:6d} / {total[0]:<4d} {line_figure:6.1f}% "
                f"{total[3]:6d} / {total[2]:<4d} {branch_figure:6.1f}%")
    rows.append(f"{len(dropped)} points excluded by {len(entries)} entries of {arguments.exclusions}")
    report = "\n".join(rows)
    print(report)
    if arguments.report:
        pathlib.Path(arguments.report).write_text(report + "\n")
    if arguments.uncovered:
        pathlib.Path(arguments.uncovered).write_text("".join(item + "\n" for item in missed))

    # VERDICT
    failures = []
    if line_figure < arguments.bar:
        failures.append(f"lines {line_figure:.1f}% below {arguments.bar:g}%")
    if branch_figure < arguments.bar:
        failures.append(f"branches {branch_figure:.1f}% below {arguments.bar:g}%")
    for entry in unmatched:
        failures.append(f"exclusion on line {entry['line']} matches nothing")
    if failures:
        print("COVERAGE FAIL " + ", ".join(failures))
        return 1
    print(f"COVERAGE PASS lines {line_figure:.1f}%, branches {branch_figure:.1f}%, bar {arguments.bar:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
