# Unit regions for the static placer (nextpnr-ecp5 --pre-place)

import collections
import os
import re

import nextpnrpy_ecp5

# Regions in tile coordinates (x0, y0, x1, y1), inclusive. Logic tiles
# are columns 2 to 124 and rows 2 to 93; rows 10, 22, 34, 46, 58, 70 and
# 82 hold block RAM or multipliers. The pins: SRAM A along the top edge,
# SRAM B at the lower right, port 0 (rows 11-20), the left cable (35-44),
# port 2 (50-56) and port 3 (71-77) on the left edge, port 1 (14-20) and
# the right cable (35-44) on the right edge.
REGIONS = {
    "port0":  (2, 2, 61, 40),
    "port1":  (62, 2, 124, 40),
    "port2":  (65, 59, 124, 93),
    "port3":  (2, 59, 64, 93),
    "mac0":   (2, 8, 22, 24),
    "mac1":   (104, 8, 124, 24),
    "mac2":   (2, 46, 16, 66),
    "mac3":   (2, 64, 22, 84),
    "cable0": (2, 29, 24, 57),
    "cable1": (102, 29, 124, 57),
    "router": (25, 41, 101, 57),
    "sram":   (45, 41, 81, 57),
    "center": (25, 41, 101, 57),
    "sram_a": (4, 2, 114, 5),
    "sram_b": (110, 45, 124, 93),
}

# First match wins. A cell whose name matches no rule takes the region of
# most of its neighbours.
RULES = [
    (r"(.*\.)?u_link\w*\.", None),
    (r"g_port\[(\d)\]\.u_(rst_)?mac\.", "mac{0}"),
    (r"g_port\[(\d)\]\.", "port{0}"),
    (r"g_cable\[(\d)\]\.", "cable{0}"),
    (r"u_sram\.u_io_a\.", "sram_a"),
    (r"u_sram\.u_io_b\.", "sram_b"),
    (r"u_sram\.", "sram"),
    (r"u_(rst_)?router\.?", "router"),
    (r"u_(rst_)?(gateway|supervisor|clock|sram|mid)\.?", "center"),
]

FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "ECLKSYNCB",
               "CLKDIVF", "TRELLIS_ECLKBUF", "DCSC", "ECLKBRIDGECS"}
VOTE_FANOUT = 32

compiled = [(re.compile(pattern), region) for pattern, region in RULES]
report_path = os.environ.get("FLOORPLAN_REPORT")
report_file = open(report_path, "w") if report_path else None


def report(line):
    # print, and keep a copy beside the log when asked
    print(f"floorplan: {line}", flush=True)
    if report_file:
        report_file.write(line + "\n")
        report_file.flush()


def rule_region(name):
    for pattern, region in compiled:
        match = pattern.match(name)
        if match:
            return region.format(*match.groups()) if region else "free"
    return None


# name the cells of each unit
region_of = {}
movable = []
for name, cell in ctx.cells:
    if cell.type in FIXED_TYPES or cell.bel is not None:
        continue
    movable.append(name)
    region = rule_region(name)
    if region is not None:
        region_of[name] = region

# neighbours over small nets, for the cells that no rule names
neighbours = collections.defaultdict(list)
for net_name, net in ctx.nets:
    cells = []
    if net.driver.cell is not None:
        cells.append(net.driver.cell.name)
    for user in net.users:
        cells.append(user.cell.name)
    if len(cells) > VOTE_FANOUT:
        continue
    for cell_name in cells:
        neighbours[cell_name].extend(c for c in cells if c != cell_name)

unnamed = [name for name in movable if name not in region_of]
for _ in range(4):
    changed = 0
    for name in unnamed:
        votes = collections.Counter(region_of[n] for n in neighbours[name] if n in region_of)
        if votes:
            best = votes.most_common(1)[0][0]
            if region_of.get(name) != best:
                region_of[name] = best
                changed += 1
    if changed == 0:
        break

# Cells that nextpnr places as one cluster go whole into the region of most
# of them: carry chains (FCO to FCI), distributed RAMs (the write cell with
# its read LUTs), wide multiplexers (OFX into FXA, FXB or a flop) and a LUT
# with the flop or multiplexer that takes its output inside the slice (F
# into DI or F1). A cluster split across two regions can never be placed.
parent = {}


def find(item):
    while parent.setdefault(item, item) != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def join(first, second):
    parent[find(first)] = find(second)


for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        dedicated = (driver.port == "FCO"
                     or driver.cell.type == "TRELLIS_RAMW"
                     or (driver.port == "OFX" and user.port in ("FXA", "FXB"))
                     or (driver.port == "OFX" and user.port == "M" and len(net.users) == 1)
                     or (driver.port == "F" and user.port in ("DI", "F1")))
        if dedicated:
            join(driver.cell.name, user.cell.name)

clusters = collections.defaultdict(list)
movable_set = set(movable)
for name in list(parent):
    if name in movable_set:
        clusters[find(name)].append(name)
split = 0
for members in clusters.values():
    votes = collections.Counter(region_of[m] for m in members if region_of.get(m, "free") != "free")
    if not votes:
        continue
    if len(votes) > 1:
        split += 1
    best = votes.most_common(1)[0][0]
    for member in members:
        region_of[member] = best
report(f"{len(clusters)} clusters, {split} of them named into two regions and joined")

# Fill of each region, and of each pair of regions that overlap. A
# distributed RAM's write cell takes the two LUT sites of its slice.
FILL_LIMIT = float(os.environ.get("FLOORPLAN_FILL_LIMIT", "0.85"))
sites = collections.defaultdict(set)
ebr_sites = collections.Counter()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "DP16KD"):
        continue
    loc = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            if kind == "TRELLIS_COMB":
                sites[region].add((loc.x, loc.y, loc.z))
            else:
                ebr_sites[region] += 1
demand = collections.Counter()
ebr = collections.Counter()
for name in movable:
    kind = ctx.cells[name].type
    region = region_of.get(name, "free")
    if kind == "TRELLIS_COMB":
        demand[region] += 1
    elif kind == "TRELLIS_RAMW":
        demand[region] += 2
    elif kind == "DP16KD":
        ebr[region] += 1

problems = []
for region in REGIONS:
    fill = demand[region] / len(sites[region])
    report(f"{region:8s} {str(REGIONS[region]):20s} LUT sites {demand[region]:6d} of "
          f"{len(sites[region]):6d} ({100 * fill:5.1f}%), EBR {ebr[region]} of {ebr_sites[region]}")
    if demand[region] == 0:
        problems.append(f"region {region} holds no cell")
    if fill > FILL_LIMIT:
        problems.append(f"region {region} is {100 * fill:.1f}% full")
    if ebr[region] > ebr_sites[region]:
        problems.append(f"region {region} needs {ebr[region]} EBR and holds {ebr_sites[region]}")
for region in REGIONS:
    # the region together with every region that overlaps it
    group = [other for other in REGIONS if sites[other] & sites[region]]
    if len(group) == 1:
        continue
    union = set().union(*(sites[other] for other in group))
    total = sum(demand[other] for other in group)
    fill = total / len(union)
    report(f"{region} with {', '.join(g for g in group if g != region)}: "
          f"{total} of {len(union)} ({100 * fill:.1f}%)")
    if fill > FILL_LIMIT:
        problems.append(f"region {region} with its overlapping regions is {100 * fill:.1f}% full")
report(f"{demand['free']} LUT sites free of any region")
for pattern, region in RULES:
    if not any(re.match(pattern, name) for name in movable):
        problems.append(f"rule {pattern} matches no cell")
for problem in problems:
    report(f"ERROR {problem}")
if problems and not os.environ.get("FLOORPLAN_REPORT_ONLY"):
    raise SystemExit("floorplan: the regions do not hold the design")

# Anchors. The static placer moves cells by wirelength alone and applies the
# regions only when it legalises, so each unit's reset copies, which reach
# most of its control flops, are fixed near the middle of the unit's region.
# They pull the unit there before legalisation, which then has little to
# move. The copies of each region sit side by side in the tiles around its
# centre.
def anchor_cells():
    anchors = collections.defaultdict(list)
    for name in movable:
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_FF" or region_of.get(name, "free") == "free":
            continue
        for port_name, port in cell.ports:
            if port_name == "Q" and port.net is not None and "rst" in port.net.name \
                    and len(port.net.users) >= 20:
                anchors[region_of[name]].append(name)
    return anchors


def place_anchors(anchors):
    ff_bels = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            ff_bels[(loc.x, loc.y)].append(bel)
    placed = 0
    for region, names in anchors.items():
        x0, y0, x1, y1 = REGIONS[region]
        centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
        tiles = sorted(((x, y) for (x, y) in ff_bels if x0 <= x <= x1 and y0 <= y <= y1),
                       key=lambda t: abs(t[0] - centre_x) + abs(t[1] - centre_y))
        # one anchor per slice, the first flop of each
        slots = (bel for tile in tiles for bel in ff_bels[tile]
                 if bel.endswith("FF0") and ctx.checkBelAvail(bel))
        for name, bel in zip(names, slots):
            ctx.bindBel(bel, ctx.cells[name], nextpnrpy_ecp5.PlaceStrength.STRENGTH_WEAK)
            placed += 1
    report(f"{placed} reset copies fixed as anchors")


# FLOORPLAN_MODE=pins constrains only the units that must sit at their
# pins (MACs, cables, SRAM pin stages), anchors fixes the anchors alone,
# and none constrains nothing.
mode = os.environ.get("FLOORPLAN_MODE", "full")
if os.environ.get("FLOORPLAN_REPORT_ONLY") or mode == "none":
    report(f"mode {mode}: no cell constrained")
    if os.environ.get("FLOORPLAN_REPORT_ONLY"):
        os._exit(0)
if mode == "pins":
    for name in list(region_of):
        if not re.match(r"(mac|cable|sram_)\d?", region_of[name]):
            region_of[name] = "free"
elif mode not in ("full", "none", "anchors"):
    raise SystemExit(f"floorplan: unknown FLOORPLAN_MODE {mode}")

if mode in ("full", "pins", "anchors"):
    place_anchors(anchor_cells())
if mode in ("none", "anchors"):
    region_of = {}
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, region in region_of.items():
    if region != "free":
        ctx.constrainCellToRegion(name, region)
report(f"{sum(r != 'free' for r in region_of.values())} of {len(movable)} cells constrained")
