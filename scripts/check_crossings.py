#!/usr/bin/env python3
"""Bound every clock-domain crossing of a routed run by the crossing table."""
import csv
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: check_crossings.py PNR_LOG CROSSING_TABLE")
log_path, table_path = (Path(name) for name in sys.argv[1:])
for path in (log_path, table_path):
    if not path.is_file():
        sys.exit(f"FAIL missing {path}")


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("<async>", "async").strip()


with table_path.open() as handle:
    table = list(csv.DictReader(handle))
if not table:
    sys.exit(f"FAIL {table_path} has no rows")

# The final timing summary is the last block of max-delay lines in the log.
text = log_path.read_text(errors="replace")
if "Routing complete" not in text and "Program finished normally" not in text:
    sys.exit(f"FAIL {log_path} is not a finished route")
pattern = re.compile(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s*([0-9.]+) ns")
last_block = pattern.findall(text[text.rfind("Info: Critical path report"):] or text)
if not last_block:
    sys.exit(f"FAIL {log_path} lists no crossing")

passed = failed = 0
for source, destination, delay in last_block:
    source, destination, delay = clean(source), clean(destination), float(delay)
    rows = [row for row in table if re.fullmatch(row["from"], source) and re.fullmatch(row["to"], destination)]
    if len(rows) != 1:
        print(f"FAIL {source} -> {destination}: {delay:.2f} ns matches {len(rows)} table rows")
        failed += 1
        continue
    bound = float(rows[0]["bound_ns"])
    state = "met" if delay <= bound else "FAIL"
    print(f"{state:4s} {source} -> {destination}: {delay:.2f} ns, bound {bound:.2f} ns ({rows[0]['kind']})")
    passed += state == "met"
    failed += state != "met"
print(f"crossings: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
