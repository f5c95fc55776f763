#!/usr/bin/env python3
import csv
import json
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

KINDS = ("board", "waiver")

# A group reference in a waiver's destination: \N or \g<name>. Any other
# escape is left to the regular expression.
REFERENCE = re.compile(r"\\(?:([1-9][0-9]?)|g<([^>]*)>|(.))", re.DOTALL)

# FLOP CELLS
# Next-state inputs are sampled on the clock edge, asynchronous inputs act at
# once. Each asynchronous input has the parameter that gives its active level.
FLOP_CELLS = {
    "$dff": {"sync": [], "async": []},
    "$dffe": {"sync": ["EN"], "async": []},
    "$sdff": {"sync": ["SRST"], "async": []},
    "$sdffe": {"sync": ["SRST", "EN"], "async": []},
    "$sdffce": {"sync": ["SRST", "EN"], "async": []},
    "$adff": {"sync": [], "async": [("ARST", "ARST_POLARITY")]},
    "$adffe": {"sync": ["EN"], "async": [("ARST", "ARST_POLARITY")]},
    "$aldff": {"sync": [], "async": [("ALOAD", "ALOAD_POLARITY")]},
    "$aldffe": {"sync": ["EN"], "async": [("ALOAD", "ALOAD_POLARITY")]},
    "$dffsr": {"sync": [], "async": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")]},
    "$dffsre": {"sync": ["EN"], "async": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")]},
}
PER_BIT_ASYNC = {"SET", "CLR"}

# The value an active asynchronous input gives the flop bit, where it is a
# constant.
HELD_VALUES = {
    "ARST": lambda cell, index: int(str(cell["parameters"]["ARST_VALUE"])[::-1][index])
    if isinstance(cell["parameters"].get("ARST_VALUE"), str) else None,
    "ALOAD": lambda cell, index: {"0": 0, "1": 1}.get(cell["connections"]["AD"][index]),
    "SET": lambda cell, index: 1,
    "CLR": lambda cell, index: 0,
}

# BLACK-BOX CELLS
# I/O flops take part as flops. Pass ports are combinational, clock ports
# name the clocks that start at the cell, and every other output is a leaf
# that counts as an asynchronous reset cause.
IO_FLOPS = {
    "OFS1P3BX": {"clock": "SCLK", "data": "D", "enable": "SP", "preset": "PD"},
    "IFS1P3BX": {"clock": "SCLK", "data": "D", "enable": "SP", "preset": "PD"},
}
BLACK_BOXES = {
    "EHXPLLL": {"clocks": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB"]},
    "ECLKSYNCB": {"clocks": ["ECLKO"]},
    "CLKDIVF": {"clocks": ["CDIVX"]},
    "DCCA": {"pass": {"CLKO": ["CLKI"]}},
    "DELAYF": {"pass": {"Z": ["A"]}},
    "BB": {}, "IDDRX1F": {}, "ODDRX1F": {}, "IDDRX2F": {}, "ODDRX2F": {}, "PDPW16KD": {}, "DP16KD": {},
    **{name: {} for name in IO_FLOPS},
}

# COMBINATIONAL CELLS
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
REDUCE = {"$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$logic_not"}
LOGIC = {"$logic_and", "$logic_or"}
EQUALITY = {"$eq", "$ne", "$eqx", "$nex"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
CARRY = {"$add", "$sub", "$mul", "$neg"}
COMPARE = {"$lt", "$le", "$gt", "$ge"}
OPAQUE = {"$div", "$mod", "$divfloor", "$modfloor", "$pow"}
SELECT = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux"}
COMBINATIONAL = BITWISE | REDUCE | LOGIC | EQUALITY | SHIFTS | CARRY | COMPARE | OPAQUE | SELECT

# Leaf markers in a structural cone: a constant other than 0, and a memory.
CONSTANT_MARK = -1


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    return int(value, 2) if isinstance(value, str) else int(value)


def extend(bits, width, signed):
    bits = list(bits[:width])
    pad = bits[-1] if signed and bits else "0"
    return bits + [pad] * (width - len(bits))


def template(text, pattern):
    """A destination as literal parts and references to groups of the source pattern."""
    parts = []
    position = 0
    for reference in REFERENCE.finditer(text):
        number, name, other = reference.groups()
        if other is not None:
            continue
        parts.append(text[position:reference.start()])
        group = int(number or name) if (number or name).isdigit() else name
        if isinstance(group, int) and group > pattern.groups:
            raise ValueError(f"destination refers to group {group}, and the pattern has {pattern.groups}")
        if isinstance(group, str) and group not in pattern.groupindex:
            raise ValueError(f"destination refers to group '{group}', which the pattern lacks")
        parts.append(group)
        position = reference.end()
    parts.append(text[position:])

    # Compile once with every reference as a plain word, so that a bad
    # destination fails with the table and not at its first match.
    re.compile("".join(part if isinstance(part, str) else "x" for part in parts))
    return {"text": text, "parts": parts, "compiled": {}}


def destination_matches(row, source_match, register):
    """Fill the references with the escaped text of the source's groups and match the register."""
    destination = row["destination"]
    text = "".join(part if isinstance(part, str) else re.escape(source_match.group(part) or "")
                   for part in destination["parts"])
    if text not in destination["compiled"]:
        destination["compiled"][text] = re.compile(text)
    return destination["compiled"][text].fullmatch(register) is not None


def check(argv):
    if len(argv) != 3:
        sys.exit("usage: check_reset_crossings.py NETLIST_JSON RESET_TABLE")
    netlist_path, table_path = (Path(name) for name in argv[1:])
    for path in (netlist_path, table_path):
        if not path.is_file():
            fail(f"missing {path}")

    # TABLE
    rows = []
    with table_path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["kind", "pattern", "destination", "reason"]:
            fail(f"{table_path}: header must be kind,pattern,destination,reason")
        for line, row in enumerate(reader, 2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{table_path}:{line}: wrong number of fields")
            kind = row["kind"]
            if kind not in KINDS:
                fail(f"{table_path}:{line}: unknown kind '{kind}', a row is board or waiver")
            if not row["pattern"] or not row["reason"].strip():
                fail(f"{table_path}:{line}: pattern and reason are required")
            if (kind == "waiver") != bool(row["destination"]):
                fail(f"{table_path}:{line}: a destination is required for a waiver and only there")
            try:
                pattern = re.compile(row["pattern"])
                destination = template(row["destination"], pattern) if kind == "waiver" else None
            except (re.error, ValueError) as error:
                fail(f"{table_path}:{line}: bad pattern: {error}")
            rows.append({"line": line, "kind": kind, "pattern": pattern, "destination": destination,
                         "hits": 0})
    if sum(row["kind"] == "board" for row in rows) != 1:
        fail(f"{table_path}: exactly one board row is required")

    # NETLIST
    try:
        design = json.loads(netlist_path.read_text())
        modules = design["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{netlist_path}: {error}")
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        fail(f"{netlist_path}: expected one top module, found {tops}")
    top = modules[tops[0]]
    cells = top["cells"]

    def indexed(net, index):
        info = top["netnames"][net]
        width = len(info["bits"])
        if width == 1:
            return net
        return f"{net}[{info.get('offset', 0) + (width - 1 - index if info.get('upto') else index)}]"

    net_names = {}
    for net, info in top["netnames"].items():
        if info.get("hide_name"):
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                name = indexed(net, index)
                if bit not in net_names or (name.count("."), len(name)) < (net_names[bit].count("."), len(net_names[bit])):
                    net_names[bit] = name

    def label(bit):
        return net_names.get(bit, f"net {bit}")

    def register_name(name):
        if "$driver$" in name:
            instance_text, local = name.split("$driver$", 1)
            instance = instance_text.removeprefix("$flatten\\").rstrip(".").replace(".\\", ".").lstrip("\\")
            return f"{instance}.{local}" if instance else local
        return name.removeprefix("$flatten\\").replace(".\\", ".").lstrip("\\")

    # NETLIST GRAPH
    drivers = {}           # bit -> (kind, payload)
    flops = []             # one entry per flop bit
    memories = []

    def add_flop(register, clock, q_bit, position, width, next_inputs, async_inputs, held):
        drivers[q_bit] = ("flop", len(flops))
        flops.append({"register": register, "clock": clock, "q": q_bit, "position": position, "width": width,
                      "next": next_inputs, "async": async_inputs, "held": held})

    for port, info in top["ports"].items():
        if info["direction"] in ("input", "inout"):
            for bit in info["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = ("port", port)

    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            continue
        if "latch" in kind or kind in ("$sr", "$_SR_NN_", "$_SR_PP_"):
            fail(f"latch {register_name(name)} ({kind})")

        if kind in FLOP_CELLS:
            spec = FLOP_CELLS[kind]
            register = register_name(name)
            clock = connections["CLK"][0]
            shared = [bit for port in spec["sync"] for bit in connections[port]]
            for index, q_bit in enumerate(connections["Q"]):
                if not isinstance(q_bit, int):
                    continue
                async_inputs = []
                held = []
                for port, polarity in spec["async"]:
                    bits = connections[port]
                    bit = bits[index] if port in PER_BIT_ASYNC else bits[0]
                    async_inputs.append((bit, parameter(cell, polarity, 1)))
                    held.append(HELD_VALUES[port](cell, index))
                if kind.startswith("$aldff") and isinstance(connections["AD"][index], int):
                    async_inputs.append((connections["AD"][index], None))
                    held.append(None)
                add_flop(register, clock, q_bit, index, len(connections["Q"]),
                         [connections["D"][index]] + shared, async_inputs, held)
            continue

        if kind == "$mem_v2":
            register = register_name(name)
            memory = len(memories)
            memories.append(register)
            width = parameter(cell, "WIDTH")
            abits = parameter(cell, "ABITS")
            write_ports = parameter(cell, "WR_PORTS")
            for port in range(parameter(cell, "RD_PORTS")):
                address = connections["RD_ADDR"][port * abits:(port + 1) * abits] + [connections["RD_EN"][port]]
                data = connections["RD_DATA"][port * width:(port + 1) * width]
                if (parameter(cell, "RD_CLK_ENABLE") >> port) & 1:
                    # A transparent port passes the write of the same edge straight on.
                    passed = []
                    for write_port in range(write_ports):
                        if (parameter(cell, "RD_TRANSPARENCY_MASK") >> (port * write_ports + write_port)) & 1:
                            passed += (connections["WR_EN"][write_port * width:(write_port + 1) * width]
                                       + connections["WR_ADDR"][write_port * abits:(write_port + 1) * abits]
                                       + connections["WR_DATA"][write_port * width:(write_port + 1) * width])
                    reset = connections["RD_ARST"][port]
                    for index, bit in enumerate(data):
                        if isinstance(bit, int):
                            add_flop(register, connections["RD_CLK"][port], bit, index, width,
                                     address + passed + [connections["RD_SRST"][port], ("memory", memory)],
                                     [(reset, 1)], [None])
                else:
                    for bit in data:
                        if isinstance(bit, int):
                            drivers[bit] = ("memory read", (memory, address))
            continue

        if not kind.startswith("$"):
            if kind not in BLACK_BOXES:
                fail(f"black box {register_name(name)} of type {kind} is not known")
            spec = BLACK_BOXES[kind]
            register = register_name(name)
            if kind in IO_FLOPS:
                pins = IO_FLOPS[kind]
                q_bit = connections["Q"][0]
                add_flop(register, connections[pins["clock"]][0], q_bit, 0, 1,
                         connections[pins["data"]] + connections[pins["enable"]], [(connections[pins["preset"]][0], 1)],
                         [1])
                continue
            for port, bits in connections.items():
                if directions.get(port) != "output":
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if port in spec.get("pass", {}):
                        drivers[bit] = ("pass", [input_bit for source in spec["pass"][port]
                                                 for input_bit in connections[source]])
                    elif port in spec.get("clocks", []):
                        drivers[bit] = ("clock source", f"{register}.{port}")
                    else:
                        drivers[bit] = ("primitive", f"{register}.{port}")
            continue

        if kind not in COMBINATIONAL:
            fail(f"cell {register_name(name)} of type {kind} is not known")
        if not directions:
            fail(f"cell {register_name(name)} of type {kind} has no port directions")
        for port, bits in connections.items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", (name, index))

    # CLOCK DOMAINS
    clock_roots = {}

    def clock_root(bit):
        start = bit
        seen = set()
        while True:
            if not isinstance(bit, int):
                fail(f"clock net {label(start)} is the constant {bit}")
            if bit in seen or bit not in drivers:
                fail(f"clock net {label(start)} has no driver or runs in a loop")
            seen.add(bit)
            kind, payload = drivers[bit]
            if kind in ("port", "clock source"):
                return bit
            if kind == "pass" and len(payload) == 1:
                bit = payload[0]
                continue
            if kind == "cell":
                cell = cells[payload[0]]
                if cell["type"] in ("$not", "$pos", "$buf") and len(cell["connections"]["A"]) == 1:
                    bit = cell["connections"]["A"][0]
                    continue
            fail(f"clock net {label(start)} comes from {kind} logic, not from a pin or a clock primitive")

    for flop in flops:
        clock = flop["clock"]
        if clock not in clock_roots:
            clock_roots[clock] = clock_root(clock)
        flop["domain"] = clock_roots[clock]

    # CELL EVALUATION
    # A cell's output bit is a known constant, or unknown with the list of
    # inputs it still depends on. Cells that are not evaluated depend on every
    # unknown input bit that can reach the output bit.
    class Cone:
        def __init__(self, forced=None, structural=False):
            self.forced = forced or {}
            self.structural = structural
            self.values = {}
            self.dependencies = {}
            self.cells = {}

        def value(self, bit):
            if not isinstance(bit, int):
                return None if self.structural else {"0": 0, "1": 1}.get(bit)
            if bit in self.forced:
                return self.forced[bit]
            if bit in self.values:
                result = self.values[bit]
                if result == "busy":
                    fail(f"combinational loop through net {label(bit)}")
                return result
            kind, payload = drivers.get(bit, ("undriven", None))
            if kind == "cell":
                self.values[bit] = "busy"
                result = self.evaluate(*payload)[0]
            elif kind == "pass" and len(payload) == 1:
                self.values[bit] = "busy"
                result = self.value(payload[0])
            else:
                result = None
            self.values[bit] = result
            return result

        def depends(self, bit):
            """Leaves that the bit depends on: flop, port and primitive output bits and markers."""
            if not isinstance(bit, int):
                return frozenset() if not self.structural or bit == "0" else frozenset([CONSTANT_MARK])
            if bit in self.forced:
                return frozenset()
            found = self.dependencies.get(bit)
            if found is not None:
                if found == "busy":
                    fail(f"combinational loop through net {label(bit)}")
                return found
            if bit not in drivers:
                fail(f"net {label(bit)} has no driver")
            kind, payload = drivers[bit]
            if kind in ("flop", "port", "primitive", "clock source"):
                result = frozenset([bit])
            else:
                if kind == "cell":
                    known, inputs = self.evaluate(*payload)
                    inputs = [] if known is not None else inputs
                elif kind == "pass":
                    inputs = payload
                else:
                    memory, address = payload
                    inputs = address + [("memory", memory)]
                self.dependencies[bit] = "busy"
                result = self.union(inputs)
            self.dependencies[bit] = result
            return result

        def union(self, inputs):
            parts = []
            for item in inputs:
                if isinstance(item, tuple):
                    parts.append(frozenset([-2 - item[1]]))
                else:
                    parts.append(self.depends(item))
            parts = [part for part in parts if part]
            if not parts:
                return frozenset()
            largest = max(parts, key=len)
            if all(part <= largest for part in parts):
                return largest
            return frozenset().union(*parts)

        def unknown(self, bits):
            return [bit for bit in bits if self.value(bit) is None]

        def evaluate(self, name, index):
            """Value and remaining inputs of one output bit, so that one cell never makes a false loop."""
            key = (name, index)
            if key not in self.cells:
                self.cells[key] = self.output(cells[name], index)
            return self.cells[key]

        def output(self, cell, index):
            kind = cell["type"]
            connections = cell["connections"]
            width = len(connections["Y"])
            value = self.value

            if kind in BITWISE:
                signed = parameter(cell, "A_SIGNED") and ("B" not in connections or parameter(cell, "B_SIGNED"))
                a = extend(connections["A"], width, signed)[index]
                va = value(a)
                if "B" not in connections:
                    return (1 - va if kind == "$not" and va is not None else va, [a])
                b = extend(connections["B"], width, signed)[index]
                vb = value(b)
                if kind == "$and" and 0 in (va, vb):
                    return (0, [])
                if kind == "$or" and 1 in (va, vb):
                    return (1, [])
                if va is not None and vb is not None:
                    return ({"$and": va & vb, "$or": va | vb, "$xor": va ^ vb, "$xnor": 1 - (va ^ vb)}[kind], [])
                return (None, self.unknown([a, b]))

            if kind in REDUCE or kind in LOGIC or kind in EQUALITY or kind in COMPARE:
                if index > 0:
                    return (0, [])
                if kind in EQUALITY:
                    size = max(len(connections["A"]), len(connections["B"]))
                    signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
                    differs = False
                    waiting = []
                    for a, b in zip(extend(connections["A"], size, signed), extend(connections["B"], size, signed)):
                        va, vb = value(a), value(b)
                        if va is not None and vb is not None:
                            differs |= va != vb
                        else:
                            waiting += self.unknown([a, b])
                    equal = 0 if differs else (1 if not waiting else None)
                    if equal is not None and kind in ("$ne", "$nex"):
                        equal = 1 - equal
                    return (equal, [] if equal is not None else waiting)
                if kind in COMPARE:
                    return (None, self.unknown(connections["A"] + connections["B"]))
                reduced = [self.reduce(kind, connections[port]) for port in ("A", "B") if port in connections]
                if kind == "$logic_not":
                    known, waiting = reduced[0]
                    return (None if known is None else 1 - known, waiting)
                if kind in LOGIC:
                    (ra, wa), (rb, wb) = reduced
                    decisive = 0 if kind == "$logic_and" else 1
                    if decisive in (ra, rb):
                        return (decisive, [])
                    if ra is not None and rb is not None:
                        return (1 - decisive, [])
                    return (None, wa + wb)
                return reduced[0]

            if kind in SHIFTS:
                signed = parameter(cell, "A_SIGNED")
                a_bits = extend(connections["A"], max(width, len(connections["A"])), signed)
                amounts = [value(bit) for bit in connections["B"]]
                if None in amounts:
                    return (None, self.unknown(a_bits + connections["B"]))
                amount = sum(bit << place for place, bit in enumerate(amounts))
                if kind in ("$shift", "$shiftx") and parameter(cell, "B_SIGNED") and amounts[-1]:
                    amount -= 1 << len(amounts)
                if kind in ("$shl", "$sshl"):
                    amount = -amount
                source = index + amount
                # A signed operand fills with its sign bit on the left, which
                # can only add a dependency.
                if 0 <= source < len(a_bits):
                    bit = a_bits[source]
                elif kind == "$shiftx":
                    bit = "x"
                elif source >= len(a_bits) and signed and a_bits:
                    bit = a_bits[-1]
                else:
                    bit = "0"
                return (value(bit), [bit])

            if kind in CARRY:
                # Not evaluated. A sum or product bit depends on the operand
                # bits at and below its own position only.
                signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED", 1)
                operands = [extend(connections[port], width, signed) for port in ("A", "B") if port in connections]
                return (None, self.unknown([bits[place] for bits in operands for place in range(index + 1)]))

            if kind in OPAQUE:
                return (None, self.unknown(connections["A"] + connections["B"]))

            if kind in ("$mux", "$bwmux"):
                select = connections["S"][0 if kind == "$mux" else index]
                data = [connections["A"][index], connections["B"][index]]
                if value(select) is not None:
                    chosen = data[value(select)]
                    return (value(chosen), [chosen])
                return self.pick(data, [select])

            selects = connections["S"]
            select_values = [value(bit) for bit in selects]
            open_selects = [bit for bit, known in zip(selects, select_values) if known is None]
            size = parameter(cell, "WIDTH")

            if kind == "$pmux":
                choices = [connections["B"][slot * size + index] for slot in range(len(selects))]
                if 1 in select_values:
                    candidates = [choice for choice, known in zip(choices, select_values) if known != 0]
                else:
                    candidates = [connections["A"][index]] + [choice for choice, known in zip(choices, select_values)
                                                              if known is None]
                return self.pick(candidates, open_selects)

            if kind == "$bmux":
                slots = [slot for slot in range(1 << len(selects))
                         if all(known is None or (slot >> place) & 1 == known
                                for place, known in enumerate(select_values))]
                return self.pick([connections["A"][slot * size + index] for slot in slots], open_selects)

            # $demux
            slot, place = divmod(index, size)
            a = connections["A"][place]
            if any(known is not None and (slot >> position) & 1 != known
                   for position, known in enumerate(select_values)):
                return (0, [])
            if not open_selects:
                return (value(a), [a])
            return self.pick([a, "0"], open_selects)

        def reduce(self, kind, bits):
            values = [self.value(bit) for bit in bits]
            waiting = self.unknown(bits)
            if kind == "$reduce_and":
                return (0, []) if 0 in values else ((1, []) if not waiting else (None, waiting))
            if kind in ("$reduce_xor", "$reduce_xnor"):
                if waiting:
                    return (None, waiting)
                parity = sum(values) % 2
                return (1 - parity if kind == "$reduce_xnor" else parity, [])
            return (1, []) if 1 in values else ((0, []) if not waiting else (None, waiting))

        def pick(self, candidates, selects):
            """A multiplexer output: one of the candidates, chosen by the selects that are still open."""
            if not selects:
                if len(candidates) == 1:
                    return (self.value(candidates[0]), [candidates[0]])
            values = {self.value(bit) for bit in candidates}
            if len(values) == 1 and None not in values:
                return (values.pop(), [])
            return (None, selects + self.unknown(candidates))

    base = Cone()
    structure = Cone(structural=True)

    # RESET NETS
    def active(cone, flop):
        """True when the cone forces an asynchronous input of the flop to its active level."""
        return any(level is not None and cone.value(bit) == level for bit, level in flop["async"])

    for flop in flops:
        inputs = [bit for bit, level in flop["async"] if isinstance(bit, int) and base.value(bit) is None]
        if any(level is not None and base.value(bit) == level for bit, level in flop["async"]):
            fail(f"{flop['register']} is held in reset by a constant")
        flop["reset"] = inputs

    # RESET CAUSES
    # Causes are leaf bits: ports and primitive outputs are asynchronous, a
    # flop bit is in step with its own clock. A flop that can only rise
    # asynchronously passes on the causes of its own reset and is not one.
    def causes_of(index, only_asynchronous, cache, trail=()):
        if index in cache:
            return cache[index]
        if index in trail:
            fail(f"reset net of {flops[index]['register']} depends on itself")
        found = set()
        for leaf in base.union(flops[index]["reset"]):
            if leaf < 0:
                fail(f"reset net of {flops[index]['register']} reaches memory {memories[-2 - leaf]}")
            kind, payload = drivers[leaf]
            if kind != "flop":
                found.add(leaf)
                continue
            found |= causes_of(payload, only_asynchronous, cache, trail + (index,))
            if payload not in only_asynchronous:
                found.add(leaf)
        cache[index] = frozenset(found)
        return cache[index]

    # Flops reached by a reset net, and the flops in their next-state cones, are
    # the ones whose rising matters. The rest are never causes through a flop.
    relevant = set()
    pending = [drivers[leaf][1] for flop in flops for leaf in base.union(flop["reset"])
               if leaf >= 0 and drivers[leaf][0] == "flop"]
    while pending:
        index = pending.pop()
        if index in relevant:
            continue
        relevant.add(index)
        for leaf in structure.union(flops[index]["next"]):
            if leaf >= 0 and drivers[leaf][0] == "flop":
                pending.append(drivers[leaf][1])

    only_asynchronous = {index for index in relevant if flops[index]["reset"]}
    for _ in range(100):
        cache = {}
        kept = set()
        for index in relevant:
            if not flops[index]["reset"]:
                continue
            own = causes_of(index, only_asynchronous, cache)
            leaves = structure.union(flops[index]["next"])
            if all(leaf >= 0 and drivers[leaf][0] == "flop" and drivers[leaf][1] in only_asynchronous
                   and causes_of(drivers[leaf][1], only_asynchronous, cache) <= own for leaf in leaves):
                kept.add(index)
        if kept == only_asynchronous:
            break
        only_asynchronous = kept
    else:
        fail("the flops that can only rise asynchronously did not settle in 100 rounds")

    cache = {}
    causes = [causes_of(index, only_asynchronous, cache) if flop["reset"] else frozenset()
              for index, flop in enumerate(flops)]

    def cause_name(leaf):
        kind, payload = drivers[leaf]
        if kind == "flop":
            flop = flops[payload]
            own = top["netnames"].get(flop["register"])
            if own and leaf in own["bits"]:
                return indexed(flop["register"], own["bits"].index(leaf))
            return f"{flop['register']}[{flop['position']}]" if flop["width"] > 1 else flop["register"]
        if kind == "port":
            return label(leaf)
        return payload

    def cause_domain(leaf):
        kind, payload = drivers[leaf]
        return flops[payload]["domain"] if kind == "flop" else None

    # SCOPE
    def row_causes(row):
        matched = [index for index, flop in enumerate(flops) if row["pattern"].fullmatch(flop["register"])]
        if not matched:
            fail(f"{table_path}:{row['line']}: {row['kind']} pattern {row['pattern'].pattern} matches no flop")
        found = {causes[index] for index in matched}
        if len(found) != 1:
            fail(f"{table_path}:{row['line']}: {row['kind']} pattern {row['pattern'].pattern} matches flops "
                 f"with different reset causes")
        return found.pop()

    # Every cause that the board row's flop lacks is in scope.
    board = row_causes(next(row for row in rows if row["kind"] == "board"))
    scope = set().union(*causes) - board
    if not scope:
        fail(f"{table_path}: no flop has a reset cause beyond those of the board row")
    for leaf in sorted(scope, key=cause_name):
        domain = cause_domain(leaf)
        timing = f"in step with {label(domain)}" if domain is not None else "asynchronous"
        print(f"scope: {cause_name(leaf)} ({timing})")

    # CROSSINGS
    groups = {}
    out_of_scope = defaultdict(lambda: [0, 0])   # cause name -> groups in step, asynchronous
    skipped = {}
    for index, flop in enumerate(flops):
        sources = [drivers[leaf][1] for leaf in base.union(flop["next"])
                   if leaf >= 0 and drivers[leaf][0] == "flop"]
        for source in sources:
            if flops[source]["domain"] != flop["domain"] or not causes[source]:
                continue
            if not flop["reset"]:
                pair = (flops[source]["register"], flop["register"])
                skipped[pair] = skipped.get(pair, False) or bool(causes[source] & scope)
                continue
            for cause in causes[source] - causes[index]:
                key = (flops[source]["register"], flop["register"], cause)
                groups.setdefault(key, []).append((source, index))

    # GUARDS
    cones = {}
    held_cones = {}

    def held_cone(cause, level):
        """The cause forced, and every flop that can only rise asynchronously at the value it is then set to."""
        if (cause, level) not in held_cones:
            forced = {cause: level}
            while True:
                cone = Cone(forced)
                added = {}
                for index in only_asynchronous:
                    flop = flops[index]
                    values = {value for (bit, active_level), value in zip(flop["async"], flop["held"])
                              if active_level is not None and cone.value(bit) == active_level}
                    if flop["q"] not in forced and len(values) == 1 and None not in values:
                        added[flop["q"]] = values.pop()
                if not added:
                    break
                forced = {**forced, **added}
            held_cones[(cause, level)] = cone
        return held_cones[(cause, level)]

    def guarded(source, destination, cause):
        """The destination ignores the source while the cause holds the source in reset."""
        if cause_domain(cause) != flops[destination]["domain"]:
            return False

        # A source can be held through a local reset_sync of the cause, but the
        # destination must ignore it on the cause itself, because such a copy
        # asserts after an untimed delay.
        for level in (1, 0):
            if (cause, level) not in cones:
                cones[(cause, level)] = Cone({cause: level})
            cone = cones[(cause, level)]
            if active(held_cone(cause, level), flops[source]):
                return flops[source]["q"] not in cone.union(flops[destination]["next"])
        return False

    failed = guarded_count = waived_count = 0
    for (source_register, destination_register, cause), pairs in sorted(
            groups.items(), key=lambda item: (cause_name(item[0][2]), item[0][0], item[0][1])):
        domain = cause_domain(cause)
        destination_domain = flops[pairs[0][1]]["domain"]
        timing = (f"in step with {label(domain)}" if domain == destination_domain
                  else f"asynchronous to {label(destination_domain)}")
        if cause not in scope:
            out_of_scope[cause_name(cause)][0 if domain == destination_domain else 1] += 1
            continue
        open_pairs = [pair for pair in pairs if not guarded(*pair, cause)]
        text = f"{source_register} -> {destination_register}, cause {cause_name(cause)} ({timing})"
        count = f"{len(open_pairs)} of {len(pairs)} bit pairs unguarded"
        if not open_pairs:
            print(f"ok   guarded {text}, {len(pairs)} bit pair{'s' if len(pairs) > 1 else ''}")
            guarded_count += 1
            continue
        waivers = []
        for row in rows:
            source_match = row["pattern"].fullmatch(source_register) if row["kind"] == "waiver" else None
            if source_match and destination_matches(row, source_match, destination_register):
                waivers.append(row)
        if waivers:
            for row in waivers:
                row["hits"] += 1
            print(f"ok   waived {text}, {count}, table line {', '.join(str(row['line']) for row in waivers)}")
            waived_count += 1
        else:
            print(f"FAIL unguarded {text}, {count}")
            failed += 1

    for row in rows:
        if row["kind"] == "waiver" and row["hits"] == 0:
            print(f"FAIL stale table line {row['line']}: waiver {row['pattern'].pattern} -> "
                  f"{row['destination']['text']} matches no unguarded crossing")
            failed += 1

    for name, (in_step, asynchronous) in sorted(out_of_scope.items()):
        print(f"out of scope: cause {name}, {in_step} groups in step, {asynchronous} asynchronous")
    print(f"not checked: {len(skipped)} register pair{'s' if len(skipped) != 1 else ''} into flops without a reset, "
          f"{sum(skipped.values())} of them from a cause in scope")
    print(f"reset crossings: {guarded_count} guarded, {waived_count} waived, {failed} failed, "
          f"{sum(sum(counts) for counts in out_of_scope.values())} out of scope")
    sys.exit(1 if failed else 0)


def main():
    status = []

    def run():
        try:
            check(sys.argv)
        except SystemExit as done:
            status.append(done.code if isinstance(done.code, int) else (0 if done.code is None else 1))
            if isinstance(done.code, str):
                print(done.code, file=sys.stderr)
        except BaseException as error:
            print(f"FAIL crash: {type(error).__name__}: {error}")
            status.append(1)
        else:
            status.append(0)

    # The cone walks recurse as deep as the longest path of cells.
    sys.setrecursionlimit(1 << 20)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)


if __name__ == "__main__":
    main()
