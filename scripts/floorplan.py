# Floorplan of the chip, run by nextpnr before placement: block RAMs, the frozen shell and the two regions.
import csv
import os
import re
import sys

sys.path.insert(0, "scripts")
from shell_cells import LOGIC_TYPES, is_shell  # noqa: E402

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
shell_names = {name for name, cell in cells.items() if is_shell(name, cell.type)}
frozen = SHELL_PLACEMENT != "free"
if frozen:
    sites_by_name = {}
    with open(SHELL_PLACEMENT) as placement:
        for line in csv.DictReader(row for row in placement if not row.startswith("#")):
            sites_by_name[line["cell"]] = line["bel"]
    missing = sorted(shell_names - set(sites_by_name))
    stale = sorted(set(sites_by_name) - shell_names)
    if missing or stale:
        raise SystemExit(f"floorplan: {len(missing)} shell cells not in {SHELL_PLACEMENT} ({' '.join(missing[:3])}), "
                         f"{len(stale)} listed cells not in the design ({' '.join(stale[:3])})")
    bels_by_name = {}
    for bel in ctx.getBels():
        bels_by_name[str(bel)] = bel
    for name, site in sorted(sites_by_name.items()):
        cell = cells[name]
        if name in bound_cells:
            if str(cell.bel) != site:
                raise SystemExit(f"floorplan: {name} is at {cell.bel} in the RAM plan, {site} in the shell placement")
            continue
        if site not in bels_by_name:
            raise SystemExit(f"floorplan: {name} has no site {site}")
        bel = bels_by_name[site]
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        bound_cells.add(name)
    print(f"floorplan: {len(sites_by_name)} shell cells locked from {SHELL_PLACEMENT}")

# REGIONS
# The shell and the engine each have one region, a union of tile rectangles
# and, for the engine, block-RAM sites (constraints/region_plan.csv). Cells
# already bound are left where they are.
regions = {}
with open(REGIONS) as plan:
    for line in csv.DictReader(plan):
        name, kind = line["region"], line["kind"]
        if name not in ("shell", "engine") or kind not in ("tiles", "ram"):
            raise SystemExit(f"floorplan: bad region line {dict(line)}")
        x0, y0, x1, y1 = (int(line[key]) for key in ("x0", "y0", "x1", "y1"))
        regions.setdefault(name, []).append((kind, x0, y0, x1, y1))
for name, parts in regions.items():
    ctx.createRectangularRegion(name, 0, 0, 0, 0)
    count = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        ram = ctx.getBelType(bel) == "DP16KD"
        for kind, x0, y0, x1, y1 in parts:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1 and (kind == "tiles" or ram):
                ctx.addBelToRegion(name, bel)
                count += 1
                break
    print(f"floorplan: region {name} has {count} sites")
if set(regions) != {"shell", "engine"}:
    raise SystemExit("floorplan: the region plan must give the shell and the engine")

held = {"shell": 0, "engine": 0}
for name, cell in cells.items():
    if name in bound_cells or cell.bel is not None:
        continue
    region = "shell" if is_shell(name, cell.type) else "engine"
    if region == "shell" and frozen:
        continue
    if cell.type not in LOGIC_TYPES:
        continue
    ctx.constrainCellToRegion(name, region)
    held[region] += 1
print(f"floorplan: {held['shell']} shell and {held['engine']} engine cells held in their regions")
