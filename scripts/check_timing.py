#!/usr/bin/env python3
"""Judge one place-and-route run from its nextpnr log and JSON report."""
import json
import re
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: check_timing.py RUN_FOLDER CLOCK_PATTERN...")

run = Path(sys.argv[1])
expected = sys.argv[2:]
log_path = run / "pnr.log"
report_path = run / "report.json"
problems = []

# INPUTS
for path in (log_path, report_path):
    if not path.is_file():
        sys.exit(f"FAIL {run}: missing {path.name}")
log = log_path.read_text(errors="replace")
try:
    report = json.loads(report_path.read_text())
    fmax = report["fmax"]
except (json.JSONDecodeError, KeyError) as error:
    sys.exit(f"FAIL {run}: unreadable report ({error})")
if not fmax:
    sys.exit(f"FAIL {run}: the report lists no clock")

# SETUP
rows = []
for net, figures in sorted(fmax.items()):
    achieved = figures.get("achieved")
    constraint = figures.get("constraint")
    if achieved is None or constraint is None:
        problems.append(f"{net}: no achieved or constraint figure")
        continue
    state = "met" if achieved >= constraint else "MISSED"
    if state != "met":
        problems.append(f"{net}: {achieved:.1f} MHz against {constraint:.1f} MHz")
    rows.append(f"  {net:48s} {achieved:8.1f} {constraint:8.1f}  {state}")

for pattern in expected:
    if not any(re.search(pattern, net) for net in fmax):
        problems.append(f"no constrained clock matches '{pattern}'")

# HOLD AND LOG
# nextpnr 0.11 prints no hold analysis for the ECP5, so hold cannot be
# judged from its report and is failed unless the log carries one.
hold = re.findall(r"(\d+) Hold/min time violations", log)
if not hold:
    problems.append("hold not analysed (the log has no hold report)")
elif int(hold[-1]):
    problems.append(f"{hold[-1]} hold violations")
for text in ("ERROR:", "does not exist in design", "Overriding derived constraint"):
    if text in log:
        problems.append(f"log contains '{text}'")
if "Max frequency for clock" not in log:
    problems.append("log has no clock summary")
if not re.search(r"Info: Program finished normally|Info: Routing complete", log):
    problems.append("log does not show a finished route")

print(f"{run}:")
print(f"  {'clock':48s} {'MHz':>8s} {'target':>8s}")
print("\n".join(rows))
for problem in problems:
    print(f"  FAIL {problem}")
print(f"timing: {len(rows) - sum(1 for r in rows if 'MISSED' in r)} passed, {len(problems)} failed")
sys.exit(1 if problems else 0)
