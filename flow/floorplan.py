# ============================================================================
# floorplan.py : regions of the engines, receivers and transmit side
# ============================================================================
# Run by nextpnr with --pre-place. The device has its multipliers in three
# rows (Y 10, 34 and 58), so an engine that the placer spreads over two rows
# reaches multipliers across the die. Each engine and its axis unit are held
# in one half of the band around one multiplier row, in ring order: regions
# 0, 1 and 2 down the left side beside their input pins, 3, 4 and 5 up the
# right side, so that ring neighbours sit side by side or one band apart.
# The lowest band reaches the bottom of the die and shares its rows with the
# back end. The strict legaliser scatters the cells of a region that has
# little room to spare over the whole region, so the bands are as tall as the
# multiplier rows allow.
#
# The receivers of regions 1 and 4 and the transmit side (output buffer,
# framer, frame timer and lane logic) are held in boxes beside their pins,
# which are taken out of the engine regions. Left free, they were pushed
# across the die by the engines around their pins.
import re

BANDS = ((1, 27), (28, 56), (57, 94))
HALVES = ((1, 62), (63, 124))
PLACE = {0: (0, 0), 1: (0, 1), 2: (0, 2), 3: (1, 2), 4: (1, 1), 5: (1, 0)}

# Boxes as (x0, y0, x1, y1), inclusive. Only their logic slices are taken
# from the engine regions, because the boxes cross multiplier and block RAM
# rows that the engines need whole.
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BOXES = {
    "receiver1": ((1, 31, 12, 44), re.compile(r"^core\.g_region\[1\]\.")),
    "receiver4": ((113, 31, 124, 44), re.compile(r"^core\.g_region\[4\]\.")),
    "transmit":  ((111, 57, 124, 72), re.compile(r"^(?:core\.framer|core\.frames|core\.back\.buffer|g_tx\[[0-6]\])\.")),
}


def inside(x, y, box):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


capacity = {}

for name, (box, _) in BOXES.items():
    ctx.createRectangularRegion(name, *box)
    capacity[name] = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if inside(location.x, location.y, box):
            kind = str(ctx.getBelType(bel))
            capacity[name][kind] = capacity[name].get(kind, 0) + 1

for region, (half, band) in PLACE.items():
    x0, x1 = HALVES[half]
    y0, y1 = BANDS[band]
    name = "engine%d" % region

    # The Python interface makes regions from rectangles only, so the region
    # starts as the inner column, which no box reaches, and the rest of the
    # rectangle is added bel by bel around the boxes
    inner = x1 if half == 0 else x0
    ctx.createRectangularRegion(name, inner, y0, inner, y1)
    capacity[name] = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        kind = str(ctx.getBelType(bel))
        boxed = kind in FABRIC and any(inside(location.x, location.y, box) for box, _ in BOXES.values())
        if x0 <= location.x <= x1 and y0 <= location.y <= y1 and not boxed:
            capacity[name][kind] = capacity[name].get(kind, 0) + 1
            if location.x != inner:
                ctx.addBelToRegion(name, bel)

ENGINE = re.compile(r"^core\.(?:g_engine|back\.g_axis)\[(\d)\]\.")
counts = dict.fromkeys(["engine%d" % region for region in PLACE] + list(BOXES), 0)
demand = {region: {} for region in counts}
for name, cell in ctx.cells:
    if cell.bel:
        continue
    match = ENGINE.match(name)
    if match:
        region = "engine" + match.group(1)
    elif str(cell.type) in FABRIC:
        region = next((box for box, (_, pattern) in BOXES.items() if pattern.match(name)), None)
    else:
        region = None
    if region:
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
        kind = str(cell.type)
        demand[region][kind] = demand[region].get(kind, 0) + 1

# The strict legaliser searches without end for a cell that its region
# cannot hold, so the region sizes are checked here
for region in sorted(counts):
    if counts[region] == 0:
        raise RuntimeError("floorplan: no cell found for region %s" % region)
    for kind, number in sorted(demand[region].items()):
        if number > capacity[region].get(kind, 0):
            raise RuntimeError("floorplan: region %s holds %d %s sites for %d cells"
                               % (region, capacity[region].get(kind, 0), kind, number))
    print("floorplan: %d cells held in region %s" % (counts[region], region))
