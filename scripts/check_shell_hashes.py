#!/usr/bin/env python3
"""Compare the frozen shell files with the SHA-256 sums that the specification gives."""
import hashlib
import re
import sys

if len(sys.argv) < 3 or len(sys.argv) % 2 != 0:
    sys.exit("usage: check_shell_hashes.py SPECIFICATION LABEL FILE [LABEL FILE...]")
text = open(sys.argv[1]).read()
problems = 0
for label, path in zip(sys.argv[2::2], sys.argv[3::2]):
    # A table row gives the label in its first cell and the sum in the next.
    found = re.findall(r"\* - ``" + re.escape(label) + r"``\s*\n\s*- ``([0-9a-f]{64})``", text)
    if len(found) != 1:
        print(f"FAIL {label}: the specification gives {len(found)} sums for it")
        problems += 1
        continue
    try:
        with open(path, "rb") as handle:
            actual = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL {label}: {error}")
        problems += 1
        continue
    if actual != found[0]:
        print(f"FAIL {label}: {path} has {actual}, the specification {found[0]}")
        problems += 1
    else:
        print(f"ok {label}: {actual}")
print(f"shell hashes: {(len(sys.argv) - 2) // 2 - problems} passed, {problems} failed")
sys.exit(1 if problems else 0)
