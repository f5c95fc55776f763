#!/usr/bin/env python3
"""Give the flops whose data crosses the shell boundary their data on M, in the netlist that nextpnr places."""
import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: boundary_flops.py CHIP_JSON OUTPUT_JSON SHELL_PLACEMENT PAIRED_FLOPS")
source, output = sys.argv[1:3]
placement = {}
with open(sys.argv[3]) as handle:
    for line in handle:
        if not line.startswith("#") and line.strip() != "cell,bel":
            name, bel = line.rstrip("\n").rsplit(",", 1)
            placement[name] = bel
with open(sys.argv[4]) as handle:
    unsettled = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
with open(source) as handle:
    design = json.load(handle)
modules = design["modules"]

# nextpnr packs a flop into one slice half with the LUT that alone drives its
# DI pin, and otherwise moves its data to M with SD 0. Across the shell
# boundary that choice depends on the engine, so the frozen shell could need a
# LUT site that its own neighbour holds in the other image. These flops get M
# and SD 0 here, which is the packer's own form of an unpaired flop. Flops
# with a constant input are left to the packer, which fails on a constant M.


def top_module():
    tops = [name for name, module in modules.items() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"boundary_flops: {source} has {len(tops)} top modules")
    return tops[0]


def port_bits(module):
    bits = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bits[bit] = (name, index)
    return bits


def move_to_m(cell):
    cell["connections"]["M"] = cell["connections"].pop("DI")
    cell["port_directions"]["M"] = cell["port_directions"].pop("DI")
    cell["parameters"]["SD"] = "0 "


top_name = top_module()
top = modules[top_name]
shell_cell = top["cells"].get("shell")
if shell_cell is None or shell_cell["type"] not in modules:
    sys.exit("boundary_flops: the top has no shell module")

# SHELL SIDE
# A shell net crosses when it is a port of shell_top, also where it reaches a
# flop through the ports of the kept modules inside the shell.
moved = {"shell": 0, "engine": 0}


def walk(module_name, crossing):
    module = modules[module_name]
    ports = port_bits(module)
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF" and "DI" in cell["connections"]:
            bit = cell["connections"]["DI"][0]
            if not isinstance(bit, str) and bit in crossing:
                move_to_m(cell)
                moved["shell"] += 1
        child = modules.get(cell["type"])
        if child is not None and child.get("cells") and not int(str(child.get("attributes", {}).get("blackbox", "0")), 2):
            child_ports = port_bits(child)
            inner = set()
            for bit, (port, index) in child_ports.items():
                outer = cell["connections"].get(port, [])
                if index < len(outer) and not isinstance(outer[index], str) and outer[index] in crossing:
                    inner.add(bit)
            walk(cell["type"], inner)
    return ports


walk(shell_cell["type"], set(port_bits(modules[shell_cell["type"]])))

# SHARED DATA
# The packer pairs a LUT that feeds the DI pins of several shell flops with
# one of them, in an order that differs between the images. For each flop
# of constraints/paired_flops.txt, whose pairing differed between the images,
# the flop on its net that sits beside the LUT in the shell placement keeps
# DI and the others take M. A net is followed through the ports of the kept
# modules to find every flop on it.
OUTPUTS = {"LUT4": {"Z": ""}, "CCU2C": {"S0": "$CCU2_COMB0", "S1": "$CCU2_COMB1"}}


def flops_on_nets(module_name, prefix, net_of, found, drivers):
    module = modules[module_name]
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF" and "DI" in cell["connections"]:
            bit = cell["connections"]["DI"][0]
            if not isinstance(bit, str):
                found.setdefault(net_of(bit), []).append((prefix + cell_name, cell))
        for port, suffix in OUTPUTS.get(cell["type"], {}).items():
            bits = cell["connections"].get(port, [])
            if bits and not isinstance(bits[0], str):
                drivers[net_of(bits[0])] = prefix + cell_name + suffix
        child = modules.get(cell["type"])
        if child is not None and child.get("cells") and not int(str(child.get("attributes", {}).get("blackbox", "0")), 2):
            outer_of = {}
            for port, port_data in child["ports"].items():
                outer = cell["connections"].get(port, [])
                for index, bit in enumerate(port_data["bits"]):
                    if index < len(outer) and not isinstance(outer[index], str):
                        outer_of[bit] = net_of(outer[index])
            flops_on_nets(cell["type"], prefix + cell_name + ".",
                          lambda bit, outer_of=outer_of, name=cell_name, parent=net_of:
                          outer_of.get(bit, (name, parent(bit))), found, drivers)


def beside(flop, lut):
    flop_site, lut_site = placement.get(flop, ""), placement.get(lut, "")
    return bool(flop_site) and flop_site.replace(".FF", ".K") == lut_site


shared = {}
drivers = {}
flops_on_nets(shell_cell["type"], "shell.", lambda bit: bit, shared, drivers)
moved["shared"] = 0
settled = set()
for net, flops in shared.items():
    if not unsettled & {name for name, _ in flops}:
        continue
    settled |= unsettled & {name for name, _ in flops}
    kept = [name for name, _ in flops if beside(name, drivers.get(net, ""))][:1]
    for name, cell in flops:
        if name not in kept and "DI" in cell["connections"]:
            move_to_m(cell)
            moved["shared"] += 1

if settled != unsettled:
    sys.exit(f"boundary_flops: no shell net holds {' '.join(sorted(unsettled - settled)[:3])}")

# CONSTANT DATA
# The packer pairs each of its two constant cells with the first flop in
# netlist order that takes that constant on DI, and the engine changes that
# order between the images. A shell flop so paired in one image needs the LUT
# site beside it, which the frozen placement may give to another shell cell.
# Every shell flop with a constant on DI therefore gets a constant LUT of its
# own, a shell cell that the packer pairs with it in both images.
next_bit = 2 + max((bit for module in modules.values() for net in module.get("netnames", {}).values()
                    for bit in net["bits"] if not isinstance(bit, str)), default=0)
moved["constant"] = 0


def constant_luts(module_name):
    global next_bit
    module = modules[module_name]
    added = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF" and isinstance(cell["connections"].get("DI", [0])[0], str):
            value = cell["connections"]["DI"][0]
            if value not in ("0", "1"):
                sys.exit(f"boundary_flops: {module_name} {cell_name} takes {value!r} on DI")
            added[cell_name + "$constant"] = {
                "hide_name": 0, "type": "LUT4", "parameters": {"INIT": value * 16}, "attributes": {},
                "port_directions": {"Z": "output"}, "connections": {"Z": [next_bit]}}
            cell["connections"]["DI"] = [next_bit]
            next_bit += 1
            moved["constant"] += 1
        child = modules.get(cell["type"])
        if child is not None and child.get("cells") and not int(str(child.get("attributes", {}).get("blackbox", "0")), 2):
            constant_luts(cell["type"])
    module["cells"].update(added)


constant_luts(shell_cell["type"])

# ENGINE SIDE
# Engine flops fed straight from a shell output.
shell_outputs = set()
for port, direction in shell_cell["port_directions"].items():
    if direction == "output":
        shell_outputs.update(bit for bit in shell_cell["connections"][port] if not isinstance(bit, str))
for cell in top["cells"].values():
    if cell["type"] == "TRELLIS_FF" and "DI" in cell["connections"]:
        bit = cell["connections"]["DI"][0]
        if not isinstance(bit, str) and bit in shell_outputs:
            move_to_m(cell)
            moved["engine"] += 1

with open(output, "w") as handle:
    json.dump(design, handle)
print(f"boundary_flops: {moved['shell']} shell and {moved['engine']} engine flops fed across the boundary and "
      f"{moved['shared']} flops on shared data take their data on M, {moved['constant']} shell flops take a constant LUT")
