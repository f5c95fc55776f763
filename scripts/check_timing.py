#!/usr/bin/env python3
"""Judge setup and hold of one place-and-route run from its nextpnr log and JSON report."""
import json
import re
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: check_timing.py RUN_FOLDER CLOCK_PATTERN...")

run = Path(sys.argv[1])
expected = sys.argv[2:]
problems = []
rows = []


def finish():
    print(f"{run}:")
    if rows:
        print(f"  {'clock':48s} {'MHz':>8s} {'target':>8s}")
        print("\n".join(rows))
    for problem in problems:
        print(f"  FAIL {problem}")
    met = sum(1 for row in rows if row.endswith("met"))
    print(f"timing: {met} passed, {len(problems)} failed")
    sys.exit(1 if problems else 0)


# INPUTS
log_path = run / "pnr.log"
report_path = run / "report.json"
if not log_path.is_file():
    problems.append("missing pnr.log")
    finish()
lines = log_path.read_text(errors="replace").splitlines()
fmax = {}
if not report_path.is_file():
    problems.append("missing report.json")
else:
    try:
        fmax = json.loads(report_path.read_text())["fmax"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        problems.append(f"unreadable report.json ({error})")
    if not fmax:
        problems.append("report.json lists no clock")

# HOLD
# nextpnr prints the count line and one error or warning per path only when
# the post-route analysis finds a hold or min-delay violation, so a clean run
# shows nothing and the whole post-route report must be present instead.
for line in lines:
    count = re.search(r"(\d+) Hold/min time violations", line)
    if count:
        problems.append(f"hold: nextpnr reports {count.group(1)} violations")
    elif "Hold/min time violation for" in line:
        problems.append(f"hold: {line.split(': ', 1)[-1]}")

for line in lines:
    for text in ("ERROR:", "does not exist in design", "Overriding derived constraint"):
        if text in line and "Hold/min time violation" not in line:
            problems.append(f"log line '{line.strip()}'")

# POST-ROUTE REPORT
# After the last "Routing complete." nextpnr 0.11 prints, in this order, the
# critical path of every clock and clock pair (each closed by its logic and
# routing total), any hold violations, the Fmax of every clock, the max-delay
# lines of the clock pairs, a slack histogram of 20 bins and, once the outputs
# are written, "Program finished normally."
HISTOGRAM_BINS = 20
routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
if not routed:
    problems.append("no post-route report (the log has no 'Routing complete.')")
    finish()
report = lines[routed[-1] + 1:]


def first(pattern, start=0):
    for index in range(start, len(report)):
        if re.search(pattern, report[index]):
            return index
    return None


path_clocks, open_path = set(), None
fmax_start = first(r"Max frequency for clock ")
path_end = fmax_start if fmax_start is not None else len(report)
for index in range(path_end):
    header = re.search(r"Critical path report for (clock '(.+?)'|cross-domain path)", report[index])
    if header:
        if open_path is not None:
            problems.append(f"post-route path report without its total: {report[open_path].strip()}")
        open_path = index
        if header.group(2):
            path_clocks.add(header.group(2))
    elif re.search(r"Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing$", report[index]):
        open_path = None
if open_path is not None:
    problems.append(f"post-route report cut inside a path: {report[open_path].strip()}")
if not path_clocks:
    problems.append("post-route report has no critical path of any clock")

log_fmax = {}
if fmax_start is None:
    problems.append("post-route report has no Fmax lines")
else:
    index = fmax_start
    while index < len(report):
        line = re.search(r"Max frequency for clock\s+'(.+?)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                         report[index])
        if not line:
            break
        log_fmax[line.group(1)] = float(line.group(2))
        index += 1
    missing = sorted(path_clocks - set(log_fmax))
    if missing:
        problems.append(f"post-route report cut in the Fmax lines (no line for {', '.join(missing)})")

histogram = first(r"Info: Slack histogram:", fmax_start or 0)
if histogram is None:
    problems.append("post-route report has no slack histogram")
else:
    bins = 0
    for line in report[histogram + 1:]:
        if re.match(r"Info:\s+(legend|\+ represents)", line):
            continue
        if not re.match(r"Info: \[\s*-?\d+,\s*-?\d+\) \|", line):
            break
        bins += 1
    if bins != HISTOGRAM_BINS:
        problems.append(f"post-route slack histogram has {bins} of {HISTOGRAM_BINS} bins")
    if first(r"Info: Program finished normally\.", histogram) is None:
        problems.append("log does not end with 'Program finished normally.'")

# SETUP
for net, figures in sorted(fmax.items()):
    achieved = figures.get("achieved")
    constraint = figures.get("constraint")
    if achieved is None or constraint is None:
        problems.append(f"{net}: no achieved or constraint figure")
        continue
    state = "met" if achieved >= constraint else "MISSED"
    if state != "met":
        problems.append(f"{net}: {achieved:.1f} MHz against {constraint:.1f} MHz")
    if log_fmax and abs(log_fmax.get(net, -1.0) - achieved) > 0.006:
        problems.append(f"{net}: report.json gives {achieved:.2f} MHz and the post-route log "
                        f"{log_fmax.get(net, 'no figure')}")
    rows.append(f"  {net:48s} {achieved:8.1f} {constraint:8.1f}  {state}")
for net in sorted(set(log_fmax) - set(fmax)):
    problems.append(f"{net}: in the post-route log but not in report.json")

for pattern in expected:
    if not any(re.search(pattern, net) for net in fmax):
        problems.append(f"no constrained clock matches '{pattern}'")

if not any(re.match(r"(hold|post-route|no post-route|log does not end)", problem) for problem in problems):
    rows.append(f"  {'hold (same and related clocks)':48s} {'':8s} {'':8s}  met")
finish()
