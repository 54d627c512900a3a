# ============================================================================
# floorplan.py : regions of the engines and the transmit side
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
# The output buffer is written in the engine clock and read in tx_sclk, and
# left alone the placer puts it beside the sorter in the middle of the die.
# Its read path then crosses the die twice on the way to the output pins
# (X 126, Y 47 to 80) at 140 MHz. The transmit side is therefore held in a
# box beside those pins, which overlaps the edge of engines 3 and 4.
import re

BANDS = ((1, 27), (28, 54), (55, 94))
HALVES = ((1, 62), (63, 124))
PLACE = {0: (0, 0), 1: (0, 1), 2: (0, 2), 3: (1, 2), 4: (1, 1), 5: (1, 0)}

bounds = {}
for region, (half, band) in PLACE.items():
    bounds["engine%d" % region] = HALVES[half] + BANDS[band]
bounds["transmit"] = (110, 124, 50, 76)

for name, (x0, x1, y0, y1) in bounds.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

capacity = {name: {} for name in bounds}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    for name, (x0, x1, y0, y1) in bounds.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            kind = str(ctx.getBelType(bel))
            capacity[name][kind] = capacity[name].get(kind, 0) + 1

ENGINE = re.compile(r"^core\.(?:g_engine|back\.g_axis)\[(\d)\]\.")
TRANSMIT = re.compile(r"^(?:core\.(?:framer|frames|back\.buffer)\.|g_tx\[\d\]\.lane_io\.)")
demand = {name: {} for name in bounds}
for name, cell in ctx.cells:
    if cell.bel:
        continue
    match = ENGINE.match(name)
    if match:
        region = "engine%s" % match.group(1)
    elif TRANSMIT.match(name):
        region = "transmit"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    kind = str(cell.type)
    demand[region][kind] = demand[region].get(kind, 0) + 1

# The strict legaliser searches without end for a cell that its region
# cannot hold, so the region sizes are checked here
for region in sorted(demand):
    if not demand[region]:
        raise RuntimeError("floorplan: no cell of region %s found" % region)
    for kind, number in sorted(demand[region].items()):
        if number > capacity[region].get(kind, 0):
            raise RuntimeError("floorplan: region %s holds %d %s sites for %d cells"
                               % (region, capacity[region].get(kind, 0), kind, number))
    print("floorplan: %d cells held in region %s" % (sum(demand[region].values()), region))
