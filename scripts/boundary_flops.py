#!/usr/bin/env python3
"""Give the flops whose data crosses the shell boundary their data on M, in the netlist that nextpnr places."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: boundary_flops.py CHIP_JSON OUTPUT_JSON")
source, output = sys.argv[1:]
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
# A LUT that feeds the DI pins of several shell flops is paired with one of
# them in an order that differs between the images, so all of them take M. A
# net is followed through the ports of the kept modules to find every flop on
# it.
def flops_on_nets(module_name, net_of, found):
    module = modules[module_name]
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF" and "DI" in cell["connections"]:
            bit = cell["connections"]["DI"][0]
            if not isinstance(bit, str):
                found.setdefault(net_of(bit), []).append(cell)
        child = modules.get(cell["type"])
        if child is not None and child.get("cells") and not int(str(child.get("attributes", {}).get("blackbox", "0")), 2):
            outer_of = {}
            for port, bits in port_bits_list(child).items():
                outer = cell["connections"].get(port, [])
                for index, bit in enumerate(bits):
                    if index < len(outer) and not isinstance(outer[index], str):
                        outer_of[bit] = net_of(outer[index])
            flops_on_nets(cell["type"], lambda bit, outer_of=outer_of, name=cell_name, parent=net_of:
                          outer_of.get(bit, (name, parent(bit))), found)


def port_bits_list(module):
    return {name: port["bits"] for name, port in module["ports"].items()}


shared = {}
flops_on_nets(shell_cell["type"], lambda bit: bit, shared)
moved["shared"] = 0
for flops in shared.values():
    if len(flops) > 1:
        for cell in flops:
            if "DI" in cell["connections"]:
                move_to_m(cell)
                moved["shared"] += 1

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
      f"{moved['shared']} flops on shared data take their data on M")
