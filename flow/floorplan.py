# Floorplan regions, run by nextpnr before placement

import csv
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from nextpnr_netlist import each, entries  # noqa: E402


PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def fail(message):
    print(f"floorplan: FAIL {message}", flush=True)
    raise SystemExit(1)


# Read the regions
path = os.environ.get("CAPRAIA_FLOORPLAN", "constraints/floorplan.csv")
try:
    with open(path) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
except OSError as error:
    fail(f"cannot read {path}: {error}")
regions = []
for row in rows:
    try:
        regions.append((row["region"], row["prefix"], int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"])))
    except (KeyError, TypeError, ValueError):
        fail(f"cannot parse row {row} of {path}")
if not regions:
    fail(f"{path} names no region")

cells = dict(entries(ctx.cells))
unit = {}
for name in cells:
    for region, prefix, *_ in regions:
        if name.startswith(prefix):
            unit[name] = region
            break

# Give each cell that the packer named the unit of most of its neighbours,
# ignoring the high-fanout nets that span units
for name, cell in cells.items():
    if not name.startswith("$") or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    votes = Counter()
    for _port, info in entries(cell.ports):
        net = info.net
        if net is None or len(net.users) > 64:
            continue
        others = [user.cell.name for user in each(net.users)]
        if net.driver.cell is not None:
            others.append(net.driver.cell.name)
        for other in others:
            if other != name and not other.startswith("$"):
                votes[unit.get(other)] += 1
    if votes:
        winner, _count = votes.most_common(1)[0]
        if winner is not None:
            unit[name] = winner

# Keep each carry chain in one region, the one most of its cells belong to
parent = {name: name for name in cells}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, cell in cells.items():
    ports = dict(entries(cell.ports))
    info = ports.get("FCO")
    if info is None or info.net is None:
        continue
    for user in each(info.net.users):
        if user.port == "FCI":
            parent[root(user.cell.name)] = root(name)
chains = defaultdict(list)
for name in cells:
    chains[root(name)].append(name)
for members in chains.values():
    if len(members) < 2:
        continue
    votes = Counter(unit.get(member) for member in members)
    winner, _count = votes.most_common(1)[0]
    for member in members:
        if winner is None:
            unit.pop(member, None)
        else:
            unit[member] = winner

# A flip-flop fed on DI, a wide-function mux and a distributed RAM's write
# port share a slice with the cell that drives them. Synthesis can name the
# two after different units (a LUT of the register file named under a band's
# control), and such a pair fits only where their regions overlap. Where
# they do not overlap no site holds it, and where they overlap in a few
# crowded rows HeAP can fail to legalize it, so leave every group that spans
# two regions to the placer.
SLICE_INPUTS = {"DI", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "WD0", "WD1", "WCK", "WRE"}


partner = {name: name for name in cells}


def partner_root(name):
    while partner[name] != name:
        partner[name] = partner[partner[name]]
        name = partner[name]
    return name


for name, cell in cells.items():
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    for port, info in entries(cell.ports):
        if port in SLICE_INPUTS and info.net is not None and info.net.driver.cell is not None \
                and info.net.driver.cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            partner[partner_root(name)] = partner_root(info.net.driver.cell.name)
groups = defaultdict(list)
for name in cells:
    groups[partner_root(name)].append(name)
for members in groups.values():
    placed = {unit[member] for member in members if member in unit}
    if len(placed) < 2:
        continue
    for member in members:
        if member in unit:
            print(f"floorplan: {member} of {unit.pop(member)} left free, its slice partners lie in "
                  f"{', '.join(sorted(placed))}", flush=True)

# Constrain the cells and report each region's share. Clock buffers and I/O
# cells have sites of their own at the die's edges, so they stay free.
for region, _prefix, x0, y0, x1, y1 in regions:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
counts = defaultdict(Counter)
for name, region in sorted(unit.items()):
    if cells[name].type not in PLACED_TYPES:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region][cells[name].type] += 1
for region, _prefix, x0, y0, x1, y1 in regions:
    shown = ", ".join(f"{kind} {count:,}" for kind, count in sorted(counts[region].items()))
    print(f"floorplan: {region} in X{x0}-{x1} Y{y0}-{y1}: {shown or 'no cell'}", flush=True)
    if not counts[region]:
        fail(f"region {region} matched no cell")
sys.stdout.flush()

# Fix the cells of the site table on their sites
site_path = os.environ.get("CAPRAIA_FLOORPLAN_SITES", "constraints/floorplan_sites.csv")
try:
    with open(site_path) as handle:
        sites = list(csv.DictReader(line for line in handle if not line.startswith("#")))
except OSError as error:
    fail(f"cannot read {site_path}: {error}")
bels = {str(bel) for bel in each(ctx.getBels())}
for row in sites:
    name, bel = row.get("cell", ""), row.get("bel", "")
    if name not in cells:
        fail(f"{site_path} names cell {name!r}, which is not in the netlist")
    if bel not in bels:
        fail(f"{site_path} names site {bel!r}, which the device does not have")
    cells[name].setAttr("BEL", bel)
    print(f"floorplan: {name} on {bel}", flush=True)
