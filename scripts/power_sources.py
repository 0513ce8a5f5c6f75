#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes."""
import argparse
import re
import sys
from pathlib import Path

MARK = "# Feed points of the drop analysis"


def stripes(definition):
    """Vertical TopMetal1 stripes of each supply net, as (x, bottom, top) in um."""
    text = Path(definition).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"power_sources.py: {definition} has no SPECIALNETS")
    found = {}
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\d+) \)", line)
        if shape and net and shape.group(3) in ("*", shape.group(1)):
            x, y1, y2 = (int(shape.group(i)) / units for i in (1, 2, 4))
            found.setdefault(net, []).append((x, min(y1, y2), max(y1, y2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with the power grid")
    parser.add_argument("--pitch", type=float, default=200.0, help="strap pitch of each net in um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the two supply nets")
    parser.add_argument("--update", help="configuration whose [power] table is replaced")
    args = parser.parse_args()

    found = stripes(args.def_file)
    lines = [MARK,
             f"# Each TopMetal1 stripe is fed where a TopMetal2 strap of its net would cross it, every {args.pitch:g} um,",
             f"# VDD straps half a pitch from the die's bottom edge and VSS straps a whole pitch from it.",
             f"# Written by scripts/power_sources.py from {args.def_file}.",
             "[power]"]
    for index, net in enumerate(args.nets):
        if not found.get(net):
            sys.exit(f"power_sources.py: no TopMetal1 stripe of {net} in {args.def_file}")
        points = []
        offset = args.pitch * (index + 1) / 2
        for x, bottom, top in sorted(found[net]):
            y = offset
            while y <= top:
                if y >= bottom:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += args.pitch
        print(f"power_sources.py: {net} has {len(found[net])} stripes and {len(points)} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    table = "\n".join(lines) + "\n"

    if not args.update:
        print(table, end="")
        return
    path = Path(args.update)
    text = path.read_text()
    if MARK in text:
        text = text[:text.index(MARK)]
    elif re.search(r"^\[power\]", text, re.M):
        sys.exit(f"power_sources.py: {path} has a [power] table that this script did not write")
    path.write_text(text.rstrip("\n") + "\n\n" + table)
    print(f"power_sources.py: wrote the [power] table of {path}", file=sys.stderr)


if __name__ == "__main__":
    main()
