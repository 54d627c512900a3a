#!/usr/bin/env python3
# ============================================================================
# pack_fit.py : device utilisation of a pack log against capacity
# ============================================================================
import argparse
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
SHOWN = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def read_utilisation(lines):
    # The first table of the log is the pack result. It ends at the first
    # line that is not a resource row.
    start = None
    for number, line in enumerate(lines):
        if line.rstrip() == "Info: Device utilisation:":
            start = number + 1
            break
    if start is None:
        raise ValueError("no 'Device utilisation' table")

    resources = {}
    for line in lines[start:]:
        text = line.rstrip()
        if not text.strip() or not text.startswith("Info:"):
            break
        match = LINE.match(text)
        if not match:
            if ":" in text[5:] and "/" in text:
                raise ValueError("cannot parse utilisation line '%s'" % text.strip())
            break
        name, used, total = match.group(1), int(match.group(2)), int(match.group(3))
        resources[name] = (used, total)
    missing = [name for name in SHOWN if name not in resources]
    if missing:
        raise ValueError("utilisation table lacks " + ", ".join(missing))
    return resources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a pack")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, encoding="utf-8", errors="replace") as handle:
            resources = read_utilisation(handle.read().splitlines())
    except (OSError, ValueError) as problem:
        print("error: %s: %s" % (arguments.log, problem), file=sys.stderr)
        return 1

    for name in SHOWN:
        used, total = resources[name]
        print("%-14s %7d / %7d  %5.1f %%" % (name, used, total, 100.0 * used / total))

    over = [name for name, (used, total) in sorted(resources.items()) if used > total]
    for name in over:
        used, total = resources[name]
        print("over capacity: %s %d of %d" % (name, used, total), file=sys.stderr)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
