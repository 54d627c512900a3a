# ============================================================================
# dump_placement.py : cell locations written before routing
# ============================================================================
# Run by nextpnr with --pre-route. The file has the shape of a routed netlist
# as far as tools/placement_png.py reads it, so a placement can be drawn
# before the router finishes. With SLICE_LIMIT set, a placement that fills
# more of the logic slices than that percentage stops the run here, because
# the router does not finish on such a placement.
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import slice_fill  # noqa: E402

path = os.environ["PLACEMENT_DUMP"]
cells = {}
for name, cell in ctx.cells:
    if cell.bel:
        cells[name] = {"type": str(cell.type), "attributes": {"NEXTPNR_BEL": str(cell.bel)}}

slices = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        slices.add(str(bel).rsplit(".", 1)[0])

attributes = {"top": "00000000000000000000000000000001", "slices_total": str(len(slices))}
with open(path, "w", encoding="utf-8") as handle:
    json.dump({"modules": {"placement": {"attributes": attributes, "cells": cells}}}, handle)
print("placement of %d cells written to %s" % (len(cells), path))

limit = os.environ.get("SLICE_LIMIT")
if limit:
    passed, text = slice_fill.check(path, float(limit))
    print(text)
    if not passed:
        raise RuntimeError("slice fill above %s %%, routing not started" % limit)
