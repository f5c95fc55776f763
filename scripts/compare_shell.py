#!/usr/bin/env python3
"""Show that every shell cell sits on the same site in two routed images."""
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from shell_cells import json_entries, shell_keys  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: compare_shell.py ROUTED_JSON_A ROUTED_JSON_B")


def shell_sites(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top modules")
    sites = {}
    cells = tops[0]["cells"]
    for name, key in shell_keys(json_entries(cells), drivers=False).items():
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        if not re.fullmatch(r"X\d+/Y\d+/\S+", bel):
            sys.exit(f"FAIL {path}: shell cell {name} has no placed site")
        sites[key] = bel
    if not sites:
        sys.exit(f"FAIL {path} has no shell cell")
    return sites


first, second = (shell_sites(path) for path in sys.argv[1:])
only_first = sorted(set(first) - set(second))
only_second = sorted(set(second) - set(first))
moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])
for name in only_first[:10]:
    print(f"FAIL {name} only in {sys.argv[1]}")
for name in only_second[:10]:
    print(f"FAIL {name} only in {sys.argv[2]}")
for name in moved[:10]:
    print(f"FAIL {name} moved from {first[name]} to {second[name]}")
same = len(set(first) & set(second)) - len(moved)
print(f"shell cells: {same} at the same site, {len(moved)} moved, {len(only_first)} and {len(only_second)} in one image only")
sys.exit(1 if moved or only_first or only_second else 0)
