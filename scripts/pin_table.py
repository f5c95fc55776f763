#!/usr/bin/env python3
import argparse
import difflib
import json
import re
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
BEGIN = ".. BEGIN GENERATED PIN TABLES"
END = ".. END GENERATED PIN TABLES"

# Bank supply implied by each I/O standard
VCCIO = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V", "LVCMOS18": "1.8 V"}

# Banks that carry no port of the image, with the supply the board gives them
UNUSED_BANK_SUPPLY = {8: ("3.3 V", "configuration port only")}

# Port groups in document order: title, name pattern
GROUPS = [
    ("Link port 0", r"link0_.*"),
    ("Link port 1", r"link1_.*"),
    ("RGMII and MDIO", r"rgmii_.*|mdc|mdio|phy_reset_n"),
    ("SDRAM channel A", r"sdram_a_.*"),
    ("SDRAM channel B", r"sdram_b_.*"),
    ("Reference clock", r"clk_reference"),
    ("Reset button", r"reset_button_n"),
    ("LEDs", r"led\[\d+\]"),
]

# What nextpnr 0.11 leaves in the bitstream when the LPF sets nothing:
# drive, slew, pull, termination for each standard and direction
DEFAULTS = {
    ("LVCMOS33", "input"): ("", "", "DOWN", "OFF"),
    ("LVCMOS33", "output"): ("8", "SLOW", "DOWN", "OFF"),
    ("LVCMOS33", "inout"): ("8", "SLOW", "DOWN", "OFF"),
    ("LVDS", "input"): ("", "", "NONE", "OFF"),
    ("LVDS", "output"): ("", "", "NONE", "OFF"),
}
TERMINATION = {"OFF": "none", "100": "100 Ω on chip"}
ATTRIBUTES = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR"}

# Board parts the pins need: port pattern, part, reason
BOARD_PARTS = [
    (r"sdram_[ab]_cke", "pull-down to ground",
     "CKE must stay low before configuration, while the pin is not driven (*assumed* sufficient for the fitted SDRAM)"),
    (r"reset_button_n", "pull-up to 3.3 V",
     "the input is active low, and its pad keeps the weak pull-down"),
    (r"mdio", "pull-up to 3.3 V",
     "the chip releases the pin while idle, in turnaround and during read data, and its pad keeps the weak pull-down"),
    (r"link[01]_rx_(lane\[\d\]|clock)", "100 Ω across the pair at the FPGA",
     "the LPF sets no on-chip termination"),
]

parser = argparse.ArgumentParser(description="Write or check the generated pin tables of the pin and bank plan.")
parser.add_argument("mode", choices=["write", "check"])
parser.add_argument("--document", default="doc/pins.rst")
parser.add_argument("--clocks", default="doc/clocks.rst")
parser.add_argument("--lpf", default="constraints/nic.lpf")
parser.add_argument("--top", default="rtl/top/nic_top.sv")
parser.add_argument("--iodb", default=IODB)
arguments = parser.parse_args()


def fail(message):
    print(f"pin_table: {message}")
    print("pin_table: FAILED")
    sys.exit(1)


for path in (arguments.document, arguments.clocks, arguments.lpf, arguments.top, arguments.iodb):
    if not Path(path).is_file():
        fail(f"missing file {path}")

# DEVICE DATABASE
database = json.loads(Path(arguments.iodb).read_text())
if PACKAGE not in database.get("packages", {}):
    fail(f"{arguments.iodb}: no package {PACKAGE}")
package = database["packages"][PACKAGE]
metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
last_row = max(location["row"] for location in package.values())
last_column = max(location["col"] for location in package.values())

balls = {}
for ball, location in package.items():
    entry = metadata.get((location["row"], location["col"], location["pio"]))
    if entry is None:
        fail(f"{arguments.iodb}: no metadata for ball {ball}")
    if location["row"] == 0:
        side = "top"
    elif location["row"] == last_row:
        side = "bottom"
    elif location["col"] == 0:
        side = "left"
    elif location["col"] == last_column:
        side = "right"
    else:
        fail(f"{arguments.iodb}: ball {ball} is on no edge")
    balls[ball] = {"bank": entry["bank"], "function": entry.get("function", ""), "side": side,
                   "row": location["row"], "column": location["col"], "pio": location["pio"]}
by_site = {(ball["row"], ball["column"], ball["pio"]): name for name, ball in balls.items()}


def complement(ball):
    site = balls[ball]
    other = {"A": "B", "C": "D"}.get(site["pio"])
    if other is None:
        return None
    return by_site.get((site["row"], site["column"], other))


# CHIP TOP PORTS
text = re.sub(r"//[^\n]*", "", Path(arguments.top).read_text())
header = re.search(r"\bmodule\s+nic_top\s*\((.*?)\);", text, re.S)
if header is None:
    fail(f"{arguments.top}: no port list for module nic_top")
ports = []
direction = {}
current = None
declaration = re.compile(r"^(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)$")
for item in header.group(1).split(","):
    item = " ".join(item.split())
    if not item:
        continue
    match = declaration.match(item)
    if match:
        current = match.groups()[:3]
        name = match.group(4)
    elif re.fullmatch(r"[A-Za-z_]\w*", item) and current is not None:
        name = item
    else:
        fail(f"{arguments.top}: cannot parse port declaration '{item}'")
    kind, high, low = current
    if high is None:
        bits = [name]
    else:
        bits = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    for bit in bits:
        ports.append(bit)
        direction[bit] = kind

# LPF
sites = {}
settings = {}
frequencies = {}
statement = re.compile(r'^(?:LOCATE\s+COMP\s+"(?P<locate>[^"]+)"\s+SITE\s+"(?P<site>[^"]+)"'
                       r'|IOBUF\s+PORT\s+"(?P<iobuf>[^"]+)"(?P<attributes>(?:\s+\w+=\S+)+)'
                       r'|FREQUENCY\s+(?:PORT|NET)\s+"(?P<clock>[^"]+)"\s+(?P<frequency>[\d.]+)\s+MHZ'
                       r'|BLOCK\s+\w+(?:\s+\w+)*)\s*;$', re.I)
for number, line in enumerate(Path(arguments.lpf).read_text().splitlines(), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    match = statement.match(line)
    if match is None:
        fail(f"{arguments.lpf}:{number}: cannot parse '{line}'")
    if match.group("clock"):
        frequencies[match.group("clock")] = float(match.group("frequency"))
    elif match.group("locate"):
        if match.group("locate") in sites:
            fail(f"{arguments.lpf}:{number}: {match.group('locate')} located twice")
        sites[match.group("locate")] = match.group("site")
    elif match.group("iobuf"):
        attributes = dict(item.split("=", 1) for item in match.group("attributes").split())
        unknown = sorted(set(attributes) - ATTRIBUTES)
        if unknown:
            fail(f"{arguments.lpf}:{number}: attribute {', '.join(unknown)} is not handled by this table")
        settings.setdefault(match.group("iobuf"), {}).update(attributes)

for name in sorted(set(sites) | set(settings)):
    if name not in direction:
        fail(f"{arguments.lpf}: {name} is not a port of nic_top")

# PIN ROWS
rows = []
used = {}
for port in ports:
    if port not in sites:
        fail(f"port {port} has no LOCATE in {arguments.lpf}")
    attributes = settings.get(port, {})
    standard = attributes.get("IO_TYPE")
    if standard is None:
        fail(f"port {port} has no IO_TYPE in {arguments.lpf}")
    if (standard, direction[port]) not in DEFAULTS:
        fail(f"port {port}: no default settings known for {standard} {direction[port]}")
    ball = sites[port]
    if ball not in balls:
        fail(f"port {port}: ball {ball} is not a user pin of {PACKAGE}")
    pair = [ball]
    if standard == "LVDS":
        other = complement(ball)
        if other is None:
            fail(f"port {port}: LVDS on {ball}, which is not the true pin of a pair")
        pair.append(other)
    for pin in pair:
        if pin in used:
            fail(f"ball {pin} is used by {used[pin]} and {port}")
        used[pin] = port
    drive, slew, pull, termination = DEFAULTS[(standard, direction[port])]
    drive = attributes.get("DRIVE", drive)
    slew = attributes.get("SLEWRATE", slew)
    pull = attributes.get("PULLMODE", pull)
    termination = attributes.get("DIFFRESISTOR", termination)
    groups = [title for title, pattern in GROUPS if re.fullmatch(pattern, port)]
    if len(groups) != 1:
        fail(f"port {port} belongs to {len(groups)} groups")
    rows.append({"port": port, "group": groups[0], "balls": pair, "bank": balls[ball]["bank"],
                 "standard": standard, "direction": direction[port], "drive": drive, "slew": slew,
                 "pull": pull, "termination": termination,
                 "function": "/".join(balls[pin]["function"] for pin in pair if balls[pin]["function"])})

# BANKS
banks = {}
for name, ball in balls.items():
    bank = banks.setdefault(ball["bank"], {"balls": [], "rows": [], "used": 0, "supplies": set(), "groups": []})
    bank["balls"].append(name)
    bank["rows"].append(ball["row"])
for row in rows:
    bank = banks[row["bank"]]
    for pin in row["balls"]:
        if balls[pin]["bank"] != row["bank"]:
            fail(f"port {row['port']}: pair {'/'.join(row['balls'])} spans two banks")
    bank["used"] += len(row["balls"])
    bank["supplies"].add(VCCIO[row["standard"]])
    if row["group"] not in bank["groups"]:
        bank["groups"].append(row["group"])


def bank_side(number):
    sides = {balls[name]["side"] for name in banks[number]["balls"]}
    if len(sides) != 1:
        return " and ".join(sorted(sides))
    side = sides.pop()
    if side in ("left", "right"):
        middle = sum(banks[number]["rows"]) / len(banks[number]["rows"])
        side += ", upper" if middle < last_row / 2 else ", lower"
    return side


def join_words(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def sentence_case(title):
    return title if title[1].isupper() else title[0].lower() + title[1:]


def ball_key(name):
    letters, digits = re.fullmatch(r"([A-Z]+)(\d+)", name).groups()
    return (len(letters), letters, int(digits))


# TABLE TEXT
def table(title, header, body):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for record in [header] + body:
        for index, cell in enumerate(record):
            prefix = "   * -" if index == 0 else "     -"
            lines.append(f"{prefix} {cell}".rstrip())
    return lines + [""]


def literal(name):
    return f"``{name}``"


output = [BEGIN,
          ".. Generated by scripts/pin_table.py from constraints/nic.lpf, rtl/top/nic_top.sv and the",
          ".. Trellis database of the LFE5U-85F. Run make pin-table after a change, never edit by hand.",
          ""]

body = []
total_used = 0
for number in sorted(banks):
    bank = banks[number]
    if bank["used"]:
        if len(bank["supplies"]) != 1:
            fail(f"bank {number} mixes supplies {', '.join(sorted(bank['supplies']))}")
        supply = bank["supplies"].pop()
        carries = ", ".join(sentence_case(title) for title, _ in GROUPS if title in bank["groups"])
    elif number in UNUSED_BANK_SUPPLY:
        supply, carries = UNUSED_BANK_SUPPLY[number]
    else:
        fail(f"bank {number} carries no port and has no supply given")
    total_used += bank["used"]
    body.append([str(number), bank_side(number), supply, carries, str(bank["used"]), str(len(bank["balls"]))])
body_banks = list(body)
body.append(["all", "", "", "", str(total_used), str(len(balls))])
output += ["Banks", "-----", ""]
output += table("", ["Bank", "Side", "VCCIO", "Carries", "Pins used", "Pins in bank"], body)

row_blocks = {}
output += ["Ports", "-----", "",
           "Pins of a differential pair are given as P/N, and the LPF locates the port on the P pin.",
           "An empty cell means that the setting does not apply.", ""]
for title, _ in GROUPS:
    members = [row for row in rows if row["group"] == title]
    if not members:
        fail(f"group {title} has no port")
    body = []
    for row in members:
        body.append([literal(row["port"]), "/".join(row["balls"]), str(row["bank"]), VCCIO[row["standard"]],
                     row["standard"], row["direction"], f"{row['drive']} mA" if row["drive"] else "",
                     row["slew"].lower(), row["pull"].lower(), TERMINATION.get(row["termination"], row["termination"]),
                     row["function"]])
    for record in body:
        row_blocks[record[0].strip("`")] = "\n".join(table("", record, [])[3:-1])
    output += [title, "~" * len(title), ""]
    output += table("", ["Port", "Pin", "Bank", "VCCIO", "I/O standard", "Direction", "Drive", "Slew", "Pull",
                         "Termination", "Ball function"], body)

output += ["Board parts", "-----------", "",
           "The board must give each bank the VCCIO of the bank table and fit these parts.", ""]
body = []
for pattern, part, reason in BOARD_PARTS:
    members = [row for row in rows if re.fullmatch(pattern, row["port"])]
    if not members:
        fail(f"board part pattern {pattern} matches no port")
    for row in members:
        body.append([literal(row["port"]), "/".join(row["balls"]), part, reason])
output += table("", ["Port", "Pin", "Board part", "Reason"], body)

output += ["Free and reserved pins", "----------------------", ""]
body = []
supplies = {}
for number in sorted(banks):
    supply = next(row for row in body_banks if row[0] == str(number))[2]
    supplies.setdefault(supply, []).append(str(number))
levels = ", ".join(f"{supply} in banks {join_words(numbers)}" for supply, numbers in sorted(supplies.items()))
output += [f"The image drives none of these pins, and each sits at the VCCIO of its bank ({levels}).", ""]
for number in sorted(banks):
    free = sorted((name for name in banks[number]["balls"] if name not in used), key=ball_key)
    special = [f"{name} ({balls[name]['function']})" for name in free if balls[name]["function"]]
    plain = [name for name in free if not balls[name]["function"]]
    use = "reserved for configuration" if number in UNUSED_BANK_SUPPLY else "free"
    body.append([str(number), use, str(len(free)), ", ".join(special + plain)])
output += table("", ["Bank", "Use", "Pins", "Balls"], body)
output.append(END)
generated = "\n".join(output) + "\n"

# DOCUMENT
document = Path(arguments.document).read_text()
start = document.find(BEGIN + "\n")
stop = document.find(END + "\n")
if start < 0 or stop < 0 or stop < start or document.count(BEGIN) != 1 or document.count(END) != 1:
    fail(f"{arguments.document}: needs exactly one '{BEGIN}' line followed by one '{END}' line")
current_text = document[start:stop + len(END) + 1]

if arguments.mode == "write":
    Path(arguments.document).write_text(document[:start] + generated + document[stop + len(END) + 1:])
    print(f"pin_table: wrote {len(rows)} ports on {total_used} pins into {arguments.document}")
    sys.exit(0)

# CLOCK TABLE
# The clock table of the clock and reset plan is written by hand, so the
# check only compares its nets and frequencies with the LPF.
def list_tables(lines):
    tables = []
    for line in lines:
        if line.startswith(".. list-table::"):
            tables.append([])
        elif tables and line.startswith("   * - "):
            tables[-1].append([line[7:]])
        elif tables and tables[-1] and line.startswith("     - "):
            tables[-1][-1].append(line[7:])
    return tables


clock_tables = [rows for rows in list_tables(Path(arguments.clocks).read_text().splitlines())
                if rows and rows[0][0] == "Clock net"]
clock_rows = clock_tables[0] if len(clock_tables) == 1 else []
if not clock_rows or clock_rows[0][0] != "Clock net":
    fail(f"{arguments.clocks}: needs exactly one table with a 'Clock net' column")
documented = {}
for row in clock_rows[1:]:
    frequency = re.match(r"([\d.]+) MHz", row[2] if len(row) > 2 else "")
    names = re.findall(r"``([^`]+)``", row[0])
    if frequency is None or not names:
        fail(f"{arguments.clocks}: cannot read the clock row '{' | '.join(row)}'")
    for name in names:
        for expanded in sorted({name.replace("<p>", port).replace("[p]", f"[{port}]") for port in "01"}):
            documented[expanded] = float(frequency.group(1))
clock_errors = []
for name, frequency in sorted(frequencies.items()):
    if name not in documented:
        clock_errors.append(f"{arguments.clocks}: LPF clock {name} is not in the clock table")
    elif documented[name] != frequency:
        clock_errors.append(f"{arguments.clocks}: {name} is {documented[name]:g} MHz, the LPF gives {frequency:g} MHz")
for name in sorted(set(documented) - set(frequencies)):
    clock_errors.append(f"{arguments.clocks}: {name} has no FREQUENCY in {arguments.lpf}")

if clock_errors:
    for message in clock_errors:
        print(f"pin_table: {message}")
    fail(f"{arguments.clocks} does not match {arguments.lpf}")

if current_text != generated:
    difference = list(difflib.unified_diff(current_text.splitlines(), generated.splitlines(),
                                           f"{arguments.document}", f"from {arguments.lpf}", lineterm="", n=1))
    for line in difference[:40]:
        print(f"pin_table: {line}")
    for port, block in row_blocks.items():
        if block not in current_text:
            print(f"pin_table: the row of {port} differs")
    fail(f"{arguments.document} does not match {arguments.lpf}")
print(f"pin_table: {arguments.document} matches {arguments.lpf}: {len(rows)} ports on {total_used} of {len(balls)} pins, "
      f"and {arguments.clocks} gives its {len(frequencies)} clocks")
