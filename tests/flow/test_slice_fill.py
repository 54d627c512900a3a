# ============================================================================
# test_slice_fill.py : slice fill of a placement and its failure cases
# ============================================================================
import json

from flow_support import FlowCase, python, write


def cell(kind, bel):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}}


class SliceFillTest(FlowCase):
    def placement(self, cells, total="10"):
        attributes = {"top": "1"}
        if total is not None:
            attributes["slices_total"] = total
        body = {"modules": {"placement": {"attributes": attributes, "cells": cells}}}
        return write(self.folder, "placed.json", json.dumps(body))

    def cells(self, slices):
        cells = {}
        for index in range(slices):
            bel = f"X{index}/Y1/SLICEA"
            cells[f"lut{index}"] = cell("TRELLIS_COMB", bel + ".K0")
            cells[f"ff{index}"] = cell("TRELLIS_FF", bel + ".FF0")
        cells["ram"] = cell("TRELLIS_RAMW", "X0/Y2/SLICEC.RAMW")
        cells["io"] = cell("TRELLIS_IO", "X0/Y3/PIOA")
        return cells

    def test_fill_below_limit_passes(self):
        result = python("tools/slice_fill.py", "--limit", "85", self.placement(self.cells(7)))
        self.assertPasses(result)
        self.assertIn("slices 8 of 10 (80.0 %)", result.stdout)
        self.assertIn("1 LUT 1 FF         7", result.stdout)
        self.assertIn("write port         1", result.stdout)

    def test_fill_above_limit_fails(self):
        result = python("tools/slice_fill.py", "--limit", "85", self.placement(self.cells(8)))
        self.assertFails(result, "slice fill above the limit")

    def test_missing_device_size_fails(self):
        result = python("tools/slice_fill.py", "--limit", "85", self.placement(self.cells(1), total=None))
        self.assertFails(result, "names no slice count")

    def test_unknown_cell_on_slice_fails(self):
        cells = self.cells(1)
        cells["odd"] = cell("DP16KD", "X5/Y5/SLICEB.K1")
        result = python("tools/slice_fill.py", "--limit", "85", self.placement(cells))
        self.assertFails(result, "of type DP16KD")

    def test_unreadable_placement_fails(self):
        path = write(self.folder, "placed.json", "{")
        self.assertFails(python("tools/slice_fill.py", "--limit", "85", path), "cannot read")
