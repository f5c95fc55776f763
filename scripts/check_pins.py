#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
PLAN_COLUMNS = ["pin", "signal", "bank", "side", "io_standard", "direction", "pair"]
EXPECTED_PINS = 175
PACKAGE_PINS = 259

# Bank supply implied by each I/O standard
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVCMOS18": "1.8", "LVCMOS15": "1.5",
         "LVCMOS12": "1.2", "LVTTL33": "3.3", "SSTL135_I": "1.35", "SSTL15_I": "1.5", "SSTL18_I": "1.8"}

# Dedicated clock inputs, P side first
CLOCK_SITES = {
    "link0_rx_clock": ("PCLKT7_0", "PCLKC7_0"),
    "link1_rx_clock": ("PCLKT2_0", "PCLKC2_0"),
    "rgmii_rx_clock": ("PCLKT6_0", None),
    "clk_reference": ("LLC_GPLL0T_IN", None),
}

parser = argparse.ArgumentParser(description="Check the LPF against the pin plan, the chip top and the device database.")
parser.add_argument("--lpf", default="constraints/nic.lpf")
parser.add_argument("--plan", default="constraints/pin_plan.csv")
parser.add_argument("--top", default="rtl/top/nic_top.sv")
parser.add_argument("--iodb", default=IODB)
arguments = parser.parse_args()

errors = []


def fail(message):
    errors.append(message)


def finish():
    for message in errors:
        print(f"check_pins: {message}")
    if errors:
        print(f"check_pins: FAILED with {len(errors)} error(s)")
        sys.exit(1)


for path in (arguments.lpf, arguments.plan, arguments.top, arguments.iodb):
    if not Path(path).is_file():
        fail(f"missing file {path}")
finish()

# DEVICE DATABASE
database = json.loads(Path(arguments.iodb).read_text())
if PACKAGE not in database.get("packages", {}):
    fail(f"{arguments.iodb}: no package {PACKAGE}")
    finish()
package = database["packages"][PACKAGE]
metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
max_row = max(location["row"] for location in package.values())
max_column = max(location["col"] for location in package.values())
if len(package) != PACKAGE_PINS:
    fail(f"{PACKAGE} has {len(package)} user pins in the database, {PACKAGE_PINS} expected")


def site(pin):
    location = package[pin]
    entry = metadata.get((location["row"], location["col"], location["pio"]), {})
    if location["row"] == 0:
        side = "top"
    elif location["row"] == max_row:
        side = "bottom"
    elif location["col"] == 0:
        side = "left"
    elif location["col"] == max_column:
        side = "right"
    else:
        side = "inner"
    return {"bank": entry.get("bank"), "function": entry.get("function", ""), "side": side,
            "row": location["row"], "col": location["col"], "pio": location["pio"]}


# CHIP TOP PORTS
text = Path(arguments.top).read_text()
text = re.sub(r"//[^\n]*", "", text)
header = re.search(r"\bmodule\s+nic_top\s*\((.*?)\);", text, re.S)
if header is None:
    fail(f"{arguments.top}: no port list for module nic_top")
    finish()
top_ports = {}
current = None
declaration = re.compile(r"^(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(.+)$")
for item in header.group(1).split(","):
    item = " ".join(item.split())
    if not item:
        continue
    match = declaration.match(item)
    if match:
        direction, high, low, name = match.groups()
        current = (direction, high, low)
    elif re.fullmatch(r"[A-Za-z_]\w*", item) and current is not None:
        direction, high, low = current
        name = item
    else:
        fail(f"{arguments.top}: cannot parse port declaration '{item}'")
        continue
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        fail(f"{arguments.top}: cannot parse port name '{name}'")
        continue
    bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    for bit in bits:
        top_ports[bit] = direction
if not top_ports:
    fail(f"{arguments.top}: no ports found")

# PIN PLAN
plan = []
with open(arguments.plan, newline="") as handle:
    reader = csv.reader(handle)
    columns = next(reader, None)
    if columns != PLAN_COLUMNS:
        fail(f"{arguments.plan}: header {columns}, expected {PLAN_COLUMNS}")
        finish()
    for number, row in enumerate(reader, 2):
        if len(row) != len(PLAN_COLUMNS):
            fail(f"{arguments.plan}:{number}: {len(row)} fields, {len(PLAN_COLUMNS)} expected")
            continue
        plan.append(dict(zip(PLAN_COLUMNS, row), line=number))

# LPF
locate = {}
io_type = {}
frequency_ports = set()
statement = re.compile(r'^(LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"'
                       r'|IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)+)'
                       r'|FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[\d.]+\s+MHZ'
                       r'|BLOCK\s+\w+(?:\s+\w+)*)\s*;$', re.I)
for number, line in enumerate(Path(arguments.lpf).read_text().splitlines(), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    match = statement.match(line)
    if match is None:
        fail(f"{arguments.lpf}:{number}: cannot parse '{line}'")
        continue
    if match.group(2):
        if match.group(2) in locate:
            fail(f"{arguments.lpf}:{number}: {match.group(2)} located twice")
        locate[match.group(2)] = (match.group(3), number)
    elif match.group(4):
        attributes = dict(item.split("=", 1) for item in match.group(5).split())
        if "IO_TYPE" not in attributes:
            fail(f"{arguments.lpf}:{number}: IOBUF for {match.group(4)} has no IO_TYPE")
        else:
            io_type[match.group(4)] = (attributes["IO_TYPE"], number)
    elif match.group(6) and match.group(6).upper() == "PORT":
        if match.group(7) not in top_ports:
            fail(f"{arguments.lpf}:{number}: FREQUENCY PORT {match.group(7)} is not a chip top port")
        frequency_ports.add(match.group(7))

# PORTS AGAINST THE LPF
sites = {}
for name, (pin, number) in sorted(locate.items(), key=lambda item: item[1][1]):
    if pin in sites:
        fail(f"{arguments.lpf}:{number}: site {pin} of {name} is also given to {sites[pin]}")
    sites[pin] = name
for port in sorted(top_ports):
    if port not in locate:
        fail(f"port {port} has no LOCATE in {arguments.lpf}")
    if port not in io_type:
        fail(f"port {port} has no IO_TYPE in {arguments.lpf}")
for name in sorted(set(locate) | set(io_type)):
    if name not in top_ports:
        fail(f"{arguments.lpf}: {name} is not a chip top port")
for clock in CLOCK_SITES:
    if clock in top_ports and clock not in frequency_ports:
        fail(f"clock port {clock} has no FREQUENCY PORT constraint")

# PLAN AGAINST THE DATABASE AND THE LPF
pins_used = {}
bank_supply = {}
pairs = {}
for entry in plan:
    where = f"{arguments.plan}:{entry['line']}"
    pin, signal = entry["pin"], entry["signal"]
    if pin not in package:
        fail(f"{where}: pin {pin} does not exist in {PACKAGE}")
        continue
    if pin in pins_used:
        fail(f"{where}: pin {pin} used twice (also line {pins_used[pin]})")
    pins_used[pin] = entry["line"]
    device = site(pin)
    if str(device["bank"]) != entry["bank"]:
        fail(f"{where}: pin {pin} is in bank {device['bank']}, plan says {entry['bank']}")
    if device["side"] != entry["side"]:
        fail(f"{where}: pin {pin} is on the {device['side']} side, plan says {entry['side']}")
    if signal not in top_ports:
        fail(f"{where}: {signal} is not a chip top port")
    elif top_ports[signal] != entry["direction"]:
        fail(f"{where}: {signal} is an {top_ports[signal]} port, plan says {entry['direction']}")
    standard = entry["io_standard"]
    if standard not in VCCIO:
        fail(f"{where}: unknown I/O standard {standard}")
    else:
        supply = VCCIO[standard]
        first = bank_supply.setdefault(device["bank"], (supply, entry["line"], standard))
        if first[0] != supply:
            fail(f"{where}: {standard} needs VCCIO {supply} V in bank {device['bank']}, "
                 f"line {first[1]} ({first[2]}) needs {first[0]} V")
    if entry["pair"] in ("P", "N"):
        pairs.setdefault(signal, {})[entry["pair"]] = (pin, device, where)
        if standard != "LVDS":
            fail(f"{where}: pair side given for {standard}")
    elif entry["pair"] != "":
        fail(f"{where}: pair must be P, N or empty")
    elif standard == "LVDS":
        fail(f"{where}: LVDS signal without a pair side")
    if entry["pair"] != "N":
        if signal not in locate:
            fail(f"{where}: {signal} is not located in {arguments.lpf}")
        elif locate[signal][0] != pin:
            fail(f"{arguments.lpf}:{locate[signal][1]}: {signal} on {locate[signal][0]}, plan says {pin}")
        if signal in io_type and io_type[signal][0] != standard:
            fail(f"{arguments.lpf}:{io_type[signal][1]}: {signal} is {io_type[signal][0]}, plan says {standard}")
planned = {entry["signal"] for entry in plan}
for port in sorted(top_ports):
    if port not in planned:
        fail(f"port {port} is missing from {arguments.plan}")

# DIFFERENTIAL PAIRS
complement = {"A": "B", "C": "D"}
for signal, sides in sorted(pairs.items()):
    if set(sides) != {"P", "N"}:
        fail(f"{signal}: pair is incomplete in {arguments.plan}")
        continue
    (p_pin, p_site, where), (n_pin, n_site, _) = sides["P"], sides["N"]
    if p_site["pio"] not in complement or complement[p_site["pio"]] != n_site["pio"] \
            or (p_site["row"], p_site["col"]) != (n_site["row"], n_site["col"]):
        fail(f"{where}: {p_pin}/{n_pin} for {signal} is not a true/complement pair")
    if top_ports.get(signal) == "output":
        if p_site["pio"] != "A":
            fail(f"{where}: LVDS transmit {signal} on {p_pin}/{n_pin}, only A/B pairs have LVDS drivers")
        if p_site["side"] not in ("left", "right"):
            fail(f"{where}: LVDS transmit {signal} on the {p_site['side']} side")

# DEDICATED CLOCK PINS
for clock, (true_function, complement_function) in CLOCK_SITES.items():
    rows = [entry for entry in plan if entry["signal"] == clock]
    for entry in rows:
        if entry["pin"] not in package:
            continue
        function = site(entry["pin"])["function"]
        wanted = complement_function if entry["pair"] == "N" else true_function
        if function != wanted:
            fail(f"{arguments.plan}:{entry['line']}: {clock} on {entry['pin']} ({function or 'no clock function'}), "
                 f"{wanted} expected")
    if not rows:
        fail(f"{clock} is not in {arguments.plan}")

# TOTALS
if len(plan) != EXPECTED_PINS:
    fail(f"{arguments.plan}: {len(plan)} pins used, {EXPECTED_PINS} expected")

finish()
print(f"check_pins: {len(plan)} of {len(package)} pins, {len(top_ports)} port bits, "
      f"{len(bank_supply)} banks, {len(pairs)} LVDS pairs: all checks passed")
