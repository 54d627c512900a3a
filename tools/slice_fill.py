#!/usr/bin/env python3
# ============================================================================
# slice_fill.py : logic slice fill of a placement
# ============================================================================
import argparse
import collections
import json
import re
import sys

SLICE_BEL = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])\.")


class FillError(Exception):
    pass


def count(cells, total):
    """Slices holding any cell, and the slices by their LUT and flip-flop count."""
    if total <= 0:
        raise FillError("the placement names no slice count of the device")
    slices = collections.defaultdict(lambda: [0, 0, 0])
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = SLICE_BEL.match(bel)
        if not match:
            continue
        kind = cell.get("type")
        entry = slices[match.group(1)]
        if kind == "TRELLIS_COMB":
            entry[0] += 1
        elif kind == "TRELLIS_FF":
            entry[1] += 1
        elif kind == "TRELLIS_RAMW":
            entry[2] += 1
        else:
            raise FillError(f"cell {name} of type {kind} on slice bel {bel}")
    shapes = collections.Counter()
    for luts, flops, ramw in slices.values():
        shapes["write port" if ramw else f"{luts} LUT {flops} FF"] += 1
    return len(slices), shapes


def summary(used, total, shapes, limit):
    lines = [f"slices {used} of {total} ({100.0 * used / total:.1f} %), limit {limit:.1f} %"]
    for shape in ("2 LUT 2 FF", "2 LUT 1 FF", "2 LUT 0 FF", "1 LUT 2 FF", "1 LUT 1 FF", "1 LUT 0 FF",
                  "0 LUT 2 FF", "0 LUT 1 FF", "write port"):
        lines.append(f"  {shape:12s} {shapes.get(shape, 0):7d}")
    return "\n".join(lines)


def check(path, limit):
    try:
        with open(path, encoding="utf-8") as handle:
            placement = json.load(handle)
        module = placement["modules"]["placement"]
        cells = module["cells"]
        total = int(module["attributes"].get("slices_total", "0"), 0)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise FillError(f"cannot read {path}: {error}")
    used, shapes = count(cells, total)
    return used <= total * limit / 100.0, summary(used, total, shapes, limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="placement written before routing")
    parser.add_argument("--limit", type=float, required=True, help="largest fill in percent")
    args = parser.parse_args()
    try:
        passed, text = check(args.placement, args.limit)
    except FillError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(text)
    if not passed:
        print("error: slice fill above the limit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
