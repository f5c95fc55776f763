#!/usr/bin/env python3
"""Run the checks listed in a check list and print one summary line."""
import subprocess
import sys
import time
from pathlib import Path

list_file = Path(sys.argv[1])
miss_file = Path(sys.argv[2])
log_dir = Path(sys.argv[3])
jobs = int(sys.argv[4]) if len(sys.argv) > 4 else 4
log_dir.mkdir(parents=True, exist_ok=True)

checks = []
for number, line in enumerate(list_file.read_text().splitlines(), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    if "|" not in line:
        sys.exit(f"{list_file}:{number}: no '|' between name and command")
    name, command = (part.strip() for part in line.split("|", 1))
    checks.append((name, command))
if not checks:
    sys.exit(f"{list_file}: no checks")

# KNOWN MISSES
known = {}
for number, line in enumerate(miss_file.read_text().splitlines(), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    if "|" not in line:
        sys.exit(f"{miss_file}:{number}: no '|' between name and reason")
    name, reason = (part.strip() for part in line.split("|", 1))
    if name not in dict(checks):
        sys.exit(f"{miss_file}:{number}: {name} is not a check")
    known[name] = reason

running = []
results = {}
pending = list(checks)
while pending or running:
    while pending and len(running) < jobs:
        name, command = pending.pop(0)
        log = open(log_dir / f"{name}.log", "w")
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        running.append((name, process, log, time.time()))
    for entry in list(running):
        name, process, log, start = entry
        if process.poll() is not None:
            log.close()
            results[name] = (process.returncode, time.time() - start)
            state = "PASS" if process.returncode == 0 else ("KNOWN MISS" if name in known else "FAIL")
            print(f"{state} {name} ({results[name][1]:.0f} s)", flush=True)
            if process.returncode != 0:
                tail = (log_dir / f"{name}.log").read_text().splitlines()[-25:]
                print("\n".join("    " + text for text in tail), flush=True)
            running.remove(entry)
    time.sleep(0.5)

passed = sum(1 for code, _ in results.values() if code == 0)
misses = [name for name, (code, _) in results.items() if code != 0 and name in known]
failed = len(results) - passed - len(misses)
for name in misses:
    print(f"known miss: {name}: {known[name]}")
for name in known:
    if results[name][0] == 0:
        print(f"listed as a known miss but passed: {name}")
print(f"checks: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
