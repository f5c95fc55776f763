#!/usr/bin/env python3
"""Put the one shell netlist into a chip netlist in place of the shell synthesized with it."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: merge_shell.py CHIP_JSON SHELL_JSON OUTPUT_JSON")
chip_path, shell_path, output_path = sys.argv[1:]
with open(chip_path) as handle:
    chip = json.load(handle)
with open(shell_path) as handle:
    shell = json.load(handle)

SHELL_INSTANCE = "shell"
SHELL_TOP = "shell_top"


def is_blackbox(module):
    attributes = module.get("attributes", {})
    return any(int(str(attributes.get(name, "0")), 2) for name in ("blackbox", "whitebox"))


def below(modules, name):
    """Module names reachable from one module, itself included, black boxes left out."""
    found, pending = set(), [name]
    while pending:
        current = pending.pop()
        if current in found:
            continue
        found.add(current)
        for cell in modules[current]["cells"].values():
            child = modules.get(cell["type"])
            if child is not None and not is_blackbox(child):
                pending.append(cell["type"])
    return found


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# CHIP SHELL
tops = [name for name, module in chip["modules"].items() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
if len(tops) != 1:
    sys.exit(f"merge_shell: {chip_path} has {len(tops)} top modules")
top = chip["modules"][tops[0]]
if SHELL_INSTANCE not in top["cells"]:
    sys.exit(f"merge_shell: {tops[0]} has no cell {SHELL_INSTANCE}")
old_type = top["cells"][SHELL_INSTANCE]["type"]
if old_type not in chip["modules"]:
    sys.exit(f"merge_shell: the shell cell's module {old_type} is not in {chip_path}")

# SHELL NETLIST
if SHELL_TOP not in shell["modules"]:
    sys.exit(f"merge_shell: {shell_path} has no module {SHELL_TOP}")
if ports(shell["modules"][SHELL_TOP]) != ports(chip["modules"][old_type]):
    sys.exit(f"merge_shell: the ports of {SHELL_TOP} differ from those of {old_type}")

# REPLACEMENT
removed = below(chip["modules"], old_type)
added = below(shell["modules"], SHELL_TOP)
used = {cell["type"] for name in added for cell in shell["modules"][name]["cells"].values()}
for name in removed:
    del chip["modules"][name]
for name, module in shell["modules"].items():
    if name in added:
        if name in chip["modules"]:
            sys.exit(f"merge_shell: module {name} is in both netlists")
        module.get("attributes", {}).pop("top", None)
        chip["modules"][name] = module
    elif name not in chip["modules"]:
        chip["modules"][name] = module
    elif name in used and json.dumps(module, sort_keys=True) != json.dumps(chip["modules"][name], sort_keys=True):
        sys.exit(f"merge_shell: library module {name} differs between the netlists")
top["cells"][SHELL_INSTANCE]["type"] = SHELL_TOP

with open(output_path, "w") as handle:
    json.dump(chip, handle)
print(f"merge_shell: {len(removed)} shell modules replaced by {len(added)} from {shell_path}")
