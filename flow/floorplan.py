# ============================================================================
# floorplan.py : region of each engine and its axis unit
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
import re

BANDS = ((1, 27), (28, 54), (55, 94))
HALVES = ((1, 62), (63, 124))
PLACE = {0: (0, 0), 1: (0, 1), 2: (0, 2), 3: (1, 2), 4: (1, 1), 5: (1, 0)}

bounds = {}
for region, (half, band) in PLACE.items():
    bounds[region] = HALVES[half] + BANDS[band]
    x0, x1, y0, y1 = bounds[region]
    ctx.createRectangularRegion("engine%d" % region, x0, y0, x1, y1)

capacity = {region: {} for region in PLACE}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    for region, (x0, x1, y0, y1) in bounds.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            kind = str(ctx.getBelType(bel))
            capacity[region][kind] = capacity[region].get(kind, 0) + 1

UNIT = re.compile(r"^core\.(?:g_engine|back\.g_axis)\[(\d)\]\.")
demand = {region: {} for region in PLACE}
for name, cell in ctx.cells:
    match = UNIT.match(name)
    if match:
        region = int(match.group(1))
        ctx.constrainCellToRegion(name, "engine%d" % region)
        kind = str(cell.type)
        demand[region][kind] = demand[region].get(kind, 0) + 1

# The strict legaliser searches without end for a cell that its region
# cannot hold, so the region sizes are checked here
for region in sorted(demand):
    if not demand[region]:
        raise RuntimeError("floorplan: no cell of engine %d found" % region)
    for kind, number in sorted(demand[region].items()):
        if number > capacity[region].get(kind, 0):
            raise RuntimeError("floorplan: region engine%d holds %d %s sites for %d cells"
                               % (region, capacity[region].get(kind, 0), kind, number))
    print("floorplan: %d cells of engine %d and its axis unit held in region engine%d"
          % (sum(demand[region].values()), region, region))
