# Floorplan of the chip, run by nextpnr before placement: block RAMs, the frozen shell and the two regions.
import csv
import os
import re
import sys
from collections import Counter

sys.path.insert(0, "scripts")
from shell_cells import LOGIC_TYPES, PORTS, anchor, is_constant, shell_keys  # noqa: E402

PLAN = os.environ.get("RAM_PLAN", "constraints/ram_plan.csv")
REGIONS = "constraints/region_plan.csv"
SHELL_PLACEMENT = os.environ.get("SHELL_PLACEMENT", "constraints/shell_placement.csv")
GROUPS = {
    "posted": r"engine\.matcher\.g_posted\[{}\]\.",
    "unexpected": r"engine\.matcher\.g_unexpected\[{}\]\.",
    "descriptor": r"engine\.matcher\.descriptor_ram\.",
    "free": r"engine\.matcher\.free_ram\.",
    "work": r"engine\.queue_pairs\.work_memory\.",
    "link": r"shell\.link{}\.",
    "host": r"shell\.host\.",
    "memory": r"shell\.memory_{}\.",
}


def group_pattern(group):
    match = re.fullmatch(r"(\w+)(?:\[(\w+)\])?", group)
    if not match or match.group(1) not in GROUPS:
        raise SystemExit(f"floorplan: unknown group {group}")
    return re.compile(GROUPS[match.group(1)].format(match.group(2)))


# SITES
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))
for row in sites.values():
    row.sort()

# CELLS
rams = []
for item in ctx.cells:
    if item.second.type == "DP16KD":
        rams.append(item.first)
rams.sort()
posted_banks = len({m.group(1) for m in (re.match(r"engine\.matcher\.g_posted\[(\d+)\]", n) for n in rams) if m})
variant = {8: "compute", 4: "service"}.get(posted_banks)
if variant is None:
    raise SystemExit(f"floorplan: {posted_banks} posted banks fit no variant")

# PLACEMENT
# Each plan line spreads its groups evenly over a stretch of one row, with the
# blocks of a group `stride` sites apart, so that neighbouring groups do not
# crowd one logic area.
bound = set()
bound_cells = set()
with open(PLAN) as plan:
    for line in csv.DictReader(plan):
        if line["variant"] != variant:
            continue
        row = sites[int(line["row"])]
        first, last = int(line["first_site"]), int(line["last_site"])
        stride = int(line["stride"])
        members = []
        for group in line["groups"].split():
            pattern = group_pattern(group)
            cells = [name for name in rams if pattern.match(name)]
            if not cells:
                raise SystemExit(f"floorplan: group {group} has no block RAM")
            members.append((group, cells))
        span = sum(stride * (len(cells) - 1) + 1 for _, cells in members)
        room = last - first + 1
        if span > room or last >= len(row):
            raise SystemExit(f"floorplan: sites {first} to {last} of row {line['row']} cannot hold {span}")
        gap = (room - span) / len(members)
        position = first + gap / 2
        for group, cells in members:
            site = int(round(position))
            for name in cells:
                bel = row[site][1]
                if bel in bound:
                    raise SystemExit(f"floorplan: site {bel} taken twice")
                ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
                bound.add(bel)
                bound_cells.add(name)
                site += stride
            print(f"floorplan: {group} ({len(cells)} blocks) in row {line['row']} from X {row[int(round(position))][0]}")
            position += stride * (len(cells) - 1) + 1 + gap

# Every block RAM of the shell and the matcher must have a site from the plan.
required = [name for name in rams if name.startswith(("engine.matcher.", "shell."))]
missing = [name for name in required if name not in bound_cells]
print(f"floorplan: {variant}, {len(bound)} block RAMs bound, {len(required) - len(missing)} of {len(required)} shell and matcher blocks")
if missing:
    raise SystemExit(f"floorplan: not in the plan: {' '.join(missing[:4])}")

# FROZEN SHELL
# Every shell cell goes to the site that it has in the committed shell
# placement, and a cell missing from either side stops the run. With
# SHELL_PLACEMENT=free the shell is placed anew, which is how the committed
# placement is made.
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second


def cell_nets(cell):
    found = {}
    for item in cell.ports:
        if item.first in PORTS and item.second.net is not None:
            found[item.first] = item.second.net.name
    return found


entries = [(name, cell.type, cell_nets(cell) if cell.type in ("TRELLIS_COMB", "TRELLIS_FF") else {})
           for name, cell in cells.items()]
keys = shell_keys(entries)
frozen_keys = shell_keys(entries, drivers=False)
names_by_key = {key: name for name, key in frozen_keys.items()}
frozen = SHELL_PLACEMENT != "free"
if frozen:
    sites_by_key = {}
    with open(SHELL_PLACEMENT) as placement:
        for line in csv.DictReader(row for row in placement if not row.startswith("#")):
            sites_by_key[line["cell"]] = line["bel"]
    missing = sorted(set(names_by_key) - set(sites_by_key))
    stale = sorted(set(sites_by_key) - set(names_by_key))
    if missing or stale:
        raise SystemExit(f"floorplan: {len(missing)} shell cells not in {SHELL_PLACEMENT} ({' '.join(missing[:3])}), "
                         f"{len(stale)} listed cells not in the design ({' '.join(stale[:3])})")
    bels_by_name = {}
    for bel in ctx.getBels():
        bels_by_name[str(bel)] = bel
    for key, site in sorted(sites_by_key.items()):
        name = names_by_key[key]
        cell = cells[name]
        if cell.bel is not None:
            if str(cell.bel) != site:
                raise SystemExit(f"floorplan: {name} is already at {cell.bel}, not at {site} of the shell placement")
            continue
        if site not in bels_by_name:
            raise SystemExit(f"floorplan: {name} has no site {site}")
        bel = bels_by_name[site]
        occupant = ctx.getBoundBelCell(bel)
        if occupant is not None:
            raise SystemExit(f"floorplan: site {site} of {name} is taken by {occupant.name}")
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        bound_cells.add(name)
    # A LUT that feeds a shell flop through DI goes to the LUT site of the
    # flop's slice half.
    beside = 0
    for name, key in keys.items():
        if "#DI" not in key:
            continue
        cell = cells[name]
        flop = cells[names_by_key[anchor(key)]]
        site = str(flop.bel).replace(".FF", ".K")
        if cell.bel is not None or site not in bels_by_name:
            raise SystemExit(f"floorplan: {name} cannot go beside {flop.name} at {site}")
        ctx.bindBel(bels_by_name[site], cell, STRENGTH_LOCKED)
        bound_cells.add(name)
        beside += 1
    print(f"floorplan: {len(sites_by_key)} shell cells locked from {SHELL_PLACEMENT}, {beside} LUTs beside their flops")

    # The packer pairs each of its two constant cells with one flop through
    # DI, chosen by netlist order, so the flop differs between the images.
    # A locked shell flop so paired keeps its site only with the constant
    # cell in its slice half, and nextpnr otherwise moves the two together.
    flop_of_net = {}
    for name, cell_type, nets in entries:
        if cell_type == "TRELLIS_FF" and name in frozen_keys and "DI" in nets:
            flop_of_net.setdefault(nets["DI"], []).append(name)
    for name, cell_type, nets in entries:
        if not is_constant(name) or cells[name].bel is not None:
            continue
        for flop_name in flop_of_net.get(nets.get("F"), []):
            site = str(cells[flop_name].bel).replace(".FF", ".K")
            if site not in bels_by_name or ctx.getBoundBelCell(bels_by_name[site]) is not None:
                raise SystemExit(f"floorplan: {name} cannot go beside {flop_name} at {site}")
            ctx.bindBel(bels_by_name[site], cells[name], STRENGTH_LOCKED)
            print(f"floorplan: {name} beside {flop_name} at {site}")

    # A locked flop on DI needs its LUT in its own slice half. When the packer
    # paired it otherwise than in the run that the placement came from, the
    # route would fail much later.
    lut_of_net = {nets["F"]: name for name, cell_type, nets in entries if cell_type == "TRELLIS_COMB" and "F" in nets}
    for name, cell_type, nets in entries:
        if cell_type == "TRELLIS_FF" and name in frozen_keys and nets.get("DI") in lut_of_net:
            lut = cells[lut_of_net[nets["DI"]]]
            if lut.bel is not None and str(lut.bel) != str(cells[name].bel).replace(".FF", ".K"):
                raise SystemExit(f"floorplan: {name} takes DI from {lut.name}, which is not in its slice half; "
                                 "make paired-flops lists the flops paired differently in the two images")

# REGIONS
# Each shell unit has a rectangle beside its pins and the engine one in the
# middle, with every block-RAM site for its RAMs (constraints/region_plan.csv).
# A cell goes to the first line whose cell list matches it: a name prefix, or
# "shell", "engine" or "engine-ram" for the rest of its kind. Cells already
# bound are left where they are.
plan_lines = []
with open(REGIONS) as plan:
    for line in csv.DictReader(plan):
        if line["kind"] not in ("tiles", "ram") or not line["cells"].split():
            raise SystemExit(f"floorplan: bad region line {dict(line)}")
        plan_lines.append(line)
if not plan_lines:
    raise SystemExit(f"floorplan: {REGIONS} has no region")

parts = {}
for line in plan_lines:
    parts.setdefault(line["region"], []).append(
        (line["kind"], int(line["x0"]), int(line["y0"]), int(line["x1"]), int(line["y1"])))
# The first rectangle of a region makes it, and any further one adds its
# sites (only block-RAM sites for a "ram" line).
sites_in = {}
for name, rectangles in parts.items():
    ctx.createRectangularRegion(name, *rectangles[0][1:])
    sites_in[name] = sum((x1 - x0 + 1) * (y1 - y0 + 1) for _, x0, y0, x1, y1 in rectangles[:1])
extra = [(name, part) for name, rectangles in parts.items() for part in rectangles[1:]]
if extra:
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        for name, (kind, x0, y0, x1, y1) in extra:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1 and (kind == "tiles" or ctx.getBelType(bel) == "DP16KD"):
                ctx.addBelToRegion(name, bel)


def own_region(name, cell_type):
    shell = name in keys
    if shell:
        name = anchor(keys[name])
    for line in plan_lines:
        for token in line["cells"].split():
            if token == "shell" and shell:
                return line["region"]
            if token == "engine" and not shell and cell_type != "DP16KD":
                return line["region"]
            if token == "engine-ram" and not shell and cell_type == "DP16KD":
                return line["region"]
            if token.endswith(".") and name.startswith(token):
                return line["region"]
    return None


# PLACEMENT GROUPS
# A carry chain and a distributed RAM are each one cluster, and a LUT that
# feeds a flop through DI shares its slice, so each group of cells joined that way takes the region that
# most of its cells would have on their own.
parent = {}


def join(first, second):
    parent.setdefault(first, first)
    parent.setdefault(second, second)
    parent[root(first)] = root(second)


def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


luts_by_net = {nets["F"]: name for name, cell_type, nets in entries
               if cell_type == "TRELLIS_COMB" and "F" in nets and not is_constant(name)}
chain_by_net = {}
for name, cell_type, nets in entries:
    if cell_type == "TRELLIS_COMB" and "FCI" in nets:
        chain_by_net.setdefault(nets["FCI"], []).append(name)
memories = {}
for name, _, _ in entries:
    if "$DPRAM_" in name or "$RAMW_" in name:
        memories.setdefault(re.sub(r"\$(DPRAM|RAMW)_\w+$", "", name), []).append(name)
for members in memories.values():
    for other in members[1:]:
        join(other, members[0])
for name, cell_type, nets in entries:
    joined = []
    if cell_type == "TRELLIS_FF" and nets.get("DI") in luts_by_net:
        joined.append(luts_by_net[nets["DI"]])
    if cell_type == "TRELLIS_COMB" and "FCO" in nets:
        joined.extend(chain_by_net.get(nets["FCO"], []))
    for other in joined:
        join(other, name)

votes = {}
types = {name: cell_type for name, cell_type, _ in entries}
for name in parent:
    votes.setdefault(root(name), Counter())[own_region(name, types[name])] += 1
group_region = {group: sorted(count.items(), key=lambda item: (-item[1], str(item[0])))[0][0]
                for group, count in votes.items()}


def region_of(name, cell_type):
    if name in parent:
        return group_region[root(name)]
    return own_region(name, cell_type)


held = {name: 0 for name in parts}
for name, cell in cells.items():
    if name in bound_cells or cell.bel is not None or cell.type not in LOGIC_TYPES:
        continue
    if frozen and name in keys:
        continue
    region = region_of(name, cell.type)
    if region is None:
        raise SystemExit(f"floorplan: no region for {name}")
    ctx.constrainCellToRegion(name, region)
    held[region] += 1
for name in parts:
    print(f"floorplan: region {name}, {sites_in[name]} tiles in its first rectangle, {held[name]} cells held")
