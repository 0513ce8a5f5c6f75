#!/usr/bin/env python3
"""Check a routed DEF for via cuts of different nets that the kit's Magic rules merge into one.

The router and the kit's DRC deck allow two Via1 to Via4 cuts 0.22 um apart, but Magic's reading of the cut
layers (ihp-sg13g2 cifinput: grow 5 nm, close by 105 nm, open by 95 nm) merges such a pair, and sign-off's LVS then
reads a short between their nets. Runs 023 and 029 each failed LVS on one such Via1 pair.

Each cut of a routed net (NETS and SPECIALNETS) is placed from its via: a generated via array of the VIAS section,
or a fixed via of the kit (a name that starts with Via1_ to Via4_, one 0.19 um cut at its origin). Every pair of
cuts of different nets within 0.22 um on one layer is merged as Magic merges it; a pair that comes out as one shape
is a bridge. Exit 0 with no bridge, 1 with one or more, or on a DEF that this script cannot read.

Usage: check_via_cuts.py ROUTED.def
"""
import re
import sys
from collections import defaultdict

import klayout.db as db

REACH = 220
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")


def fail(message):
    print(f"VIA CUTS FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def generated_vias(text):
    vias = {}
    body = section(text, "VIAS")
    if body is None:
        return vias
    for name, rule in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rule)
        size = re.search(r"CUTSIZE (\d+) (\d+)", rule)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", rule)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", rule)
        if not (layers and size and spacing and rowcol):
            fail(f"via {name} has no LAYERS, CUTSIZE, CUTSPACING or ROWCOL")
        cx, cy = map(int, size.groups())
        sx, sy = map(int, spacing.groups())
        rows, cols = map(int, rowcol.groups())
        width, height = cols * cx + (cols - 1) * sx, rows * cy + (rows - 1) * sy
        cuts = [(-width // 2 + c * (cx + sx), -height // 2 + r * (cy + sy)) for r in range(rows) for c in range(cols)]
        vias[name] = (layers.group(2), [(x, y, x + cx, y + cy) for x, y in cuts])
    return vias


def read_cuts(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        fail(f"{path} does not give 1000 database units a micron")
    vias = generated_vias(text)

    def via(name):
        if name in vias:
            return vias[name]
        match = re.match(r"(Via[1-4])_", name)
        return (match.group(1), [(-95, -95, 95, 95)]) if match else (None, [])

    cuts = defaultdict(list)
    found_nets = False
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        if body is None:
            continue
        found_nets = True
        for block in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
            net = block.split(None, 1)[0]
            tokens = re.findall(r"\(|\)|[^\s()]+", block)
            last, i = None, 0
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    j = tokens.index(")", i)
                    values = tokens[i + 1:j]
                    if len(values) >= 2 and all(v == "*" or v.lstrip("-").isdigit() for v in values[:2]):
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                    i = j + 1
                    continue
                if token in ("RECT", "VIRTUAL"):
                    i = tokens.index(")", i) + 1 if "(" in tokens[i:i + 2] else i + 1
                    continue
                layer, shapes = via(token)
                if layer in CUT_LAYERS and last is not None:
                    for x0, y0, x1, y1 in shapes:
                        cuts[layer].append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1, net))
                i += 1
    if not found_nets:
        fail(f"{path} has no NETS or SPECIALNETS section")
    return cuts


def merged_count(first, second):
    region = db.Region([db.Box(*first[:4]), db.Box(*second[:4])])
    region = region.sized(5).sized(105).sized(-105).sized(-95).sized(95)
    return region.merged().count()


def main():
    if len(sys.argv) != 2:
        fail("usage: check_via_cuts.py ROUTED.def")
    cuts = read_cuts(sys.argv[1])
    total = sum(len(cuts[layer]) for layer in CUT_LAYERS)
    if not total:
        fail(f"{sys.argv[1]} has no Via1 to Via4 cut on a net")
    bridges = []
    for layer in CUT_LAYERS:
        bins = defaultdict(list)
        step = 2000
        for cut in cuts[layer]:
            bins[(cut[0] // step, cut[1] // step)].append(cut)
        pairs = set()
        for (bx, by), members in bins.items():
            near = [c for dx in (-1, 0, 1) for dy in (-1, 0, 1) for c in bins.get((bx + dx, by + dy), ())]
            for a in members:
                for b in near:
                    if a[4] == b[4] or a >= b:
                        continue
                    gap_x = max(a[0], b[0]) - min(a[2], b[2])
                    gap_y = max(a[1], b[1]) - min(a[3], b[3])
                    if gap_x <= REACH and gap_y <= REACH and merged_count(a, b) == 1:
                        pairs.add((a, b))
        print(f"{layer}: {len(cuts[layer])} cuts, {len(pairs)} merged pairs of different nets")
        bridges += [(layer, a, b) for a, b in sorted(pairs)]
    for layer, a, b in bridges:
        gap = max(max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3]))
        print(f"  {layer} {a[4]} ({(a[0] + a[2]) / 2000:.3f}, {(a[1] + a[3]) / 2000:.3f}) with {b[4]} "
              f"({(b[0] + b[2]) / 2000:.3f}, {(b[1] + b[3]) / 2000:.3f}), {gap / 1000:.3f} um apart")
    if bridges:
        fail(f"{len(bridges)} via cut pairs of different nets merge as Magic reads them, which LVS reads as shorts")
    print(f"VIA CUTS PASS: {total} cuts, no pair of different nets merges")


if __name__ == "__main__":
    main()
