#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
LINES = re.compile(r"^\d+(-\d+)?(,\d+(-\d+)?)*$")
LINE_KINDS = {"block", "if", "else", "elsif", "case"}
ARM_KINDS = {"if", "else"}
BRANCH_KINDS = {"if", "else", "cond_then", "cond_else"}


def fail(message):
    print(f"coverage_report: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(path):
    parts = Path(path).with_suffix("").parts[1:]
    return "/".join(parts[:2])


# READ THE DATA
# A point is named by its file, line, column and kind. Points of the same
# source in other instances, parameter sets or images are merged, so a line
# counts as covered when any of them ran it.
def read_points(files):
    points = {}
    branches = {}
    spans = {}
    for name in files:
        path = Path(name)
        if not path.is_file():
            fail(f"{name}: no such file")
        text = path.read_text(errors="replace").splitlines()
        if not text:
            fail(f"{name}: empty")
        if text[0].strip() != HEADER:
            fail(f"{name}:1: not Verilator coverage data: {text[0][:60]!r}")
        for number, line in enumerate(text[1:], 2):
            match = POINT.match(line)
            if not match:
                fail(f"{name}:{number}: cannot parse {line[:80]!r}")
            fields = {}
            for item in match.group(1).split("\x01"):
                if not item:
                    continue
                if "\x02" not in item:
                    fail(f"{name}:{number}: field without a value {item[:40]!r}")
                key, value = item.split("\x02", 1)
                fields[key] = value
            missing = {"f", "l", "n", "t", "o"} - fields.keys()
            if missing:
                fail(f"{name}:{number}: point without {', '.join(sorted(missing))}")
            if not fields["l"].isdigit() or not fields["n"].isdigit():
                fail(f"{name}:{number}: line or column is not a number")
            lines = fields.get("S", fields["l"])
            if not LINES.match(lines):
                fail(f"{name}:{number}: bad line list {lines[:40]!r}")

            # Verilator 5.046 gives the arms of a plain if and else branch
            # points only, so an arm that holds statements counts as a line
            # point. An empty else and the arms of ?: are left out.
            kind, comment = fields["t"], fields["o"]
            if kind == "line" and comment in LINE_KINDS:
                table = points
            elif kind == "branch" and comment in ARM_KINDS and "S" in fields:
                table = points
            elif kind == "branch" and comment in BRANCH_KINDS:
                table = branches
            else:
                fail(f"{name}:{number}: unexpected point {kind}/{comment}")
            source = fields["f"]
            if Path(source).is_absolute():
                try:
                    source = str(Path(source).relative_to(Path.cwd()))
                except ValueError:
                    continue
            if not source.startswith("rtl/"):
                continue
            key = (source, int(fields["l"]), int(fields["n"]), kind, comment)
            table[key] = table.get(key, 0) + int(match.group(2))
            spans[key] = lines
    if not points:
        fail("no line points of files under rtl/")
    return points, branches, spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", nargs="+", help="coverage.dat files, merged or not")
    parser.add_argument("--out", required=True, help="folder for the unit table and the uncovered lines")
    parser.add_argument("--minimum", type=float, default=90.0, help="least total line coverage in percent")
    arguments = parser.parse_args()

    points, branches, spans = read_points(arguments.data)

    # SOURCE TEXT OF UNCOVERED POINTS
    # A point is keyed by the line of its if or case, but its statements may
    # lie further down (an else arm), so the listing shows the point's own
    # lines, at most three of them.
    sources = {}
    uncovered = defaultdict(list)
    for key, count in sorted(points.items()):
        if count:
            continue
        source, _, _, kind, comment = key
        if kind == "branch":
            comment = f"{comment} arm"
        if source not in sources:
            if not Path(source).is_file():
                fail(f"{source}: source file not found")
            sources[source] = Path(source).read_text(errors="replace").splitlines()
        numbers = []
        for span in spans[key].split(","):
            first, _, last = span.partition("-")
            numbers += range(int(first), int(last or first) + 1)
        if numbers[-1] > len(sources[source]):
            fail(f"{source}:{numbers[-1]}: beyond the end of the file")
        text = " / ".join(sources[source][number - 1].strip() for number in numbers[:3])
        uncovered[unit_of(source)].append((source, numbers[0], spans[key], comment, text))

    # TABLE PER UNIT
    totals = defaultdict(lambda: [0, 0])
    for (source, *_), count in points.items():
        totals[unit_of(source)][0] += 1
        totals[unit_of(source)][1] += count > 0
    total = sum(entry[0] for entry in totals.values())
    covered = sum(entry[1] for entry in totals.values())
    percent = 100.0 * covered / total

    rows = ["| Unit | Line points | Covered | Coverage |", "|---|---:|---:|---:|"]
    for unit in sorted(totals):
        count, hit = totals[unit]
        rows.append(f"| `{unit}` | {count} | {hit} | {100.0 * hit / count:.1f}% |")
    rows.append(f"| total | {total} | {covered} | {percent:.1f}% |")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "coverage_units.md").write_text("\n".join(rows) + "\n")

    listing = []
    for unit in sorted(uncovered):
        listing.append(f"{unit} ({len(uncovered[unit])} uncovered)")
        for source, _, lines, comment, text in sorted(uncovered[unit]):
            listing.append(f"  {source}:{lines} {comment}: {text}")
    (out / "uncovered_lines.txt").write_text("\n".join(listing) + "\n")

    # TOTAL
    branch_hit = sum(1 for count in branches.values() if count)
    print("\n".join(rows))
    print(f"empty else and ?: arms (not counted): {branch_hit} of {len(branches)} taken")
    print(f"line coverage: {covered} of {total} points, {percent:.1f}% (minimum {arguments.minimum:.0f}%)")
    if percent < arguments.minimum:
        fail(f"line coverage {percent:.1f}% is below {arguments.minimum:.0f}%")


main()
