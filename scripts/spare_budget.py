#!/usr/bin/env python3
"""Spare cell budget"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"SPARE BUDGET FAIL: {message}", flush=True)
    sys.exit(1)


# Cell sizes from LEF, in um
def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


# Leakage of each cell from Liberty, with the library's power unit
def read_leakage(path):
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)(\w+)"?', text)
    if not unit:
        fail(f"{path} gives no leakage_power_unit")
    scale = int(unit.group(1)) * {"mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[unit.group(2)]
    leakage = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\bcell\s*\()', text, re.DOTALL):
        value = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", match.group(2))
        if value:
            leakage[match.group(1)] = float(value.group(1)) * scale
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the corner that the leakage is taken at")
    parser.add_argument("--report", help="file to write the budget to")
    arguments = parser.parse_args()

    # Count the placed cells and the spares by master
    text = Path(arguments.placed).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        fail(f"{arguments.placed} has no COMPONENTS section")
    placed = 0
    fill = 0
    spares = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.MULTILINE):
        placed += 1
        if re.match(r"sg13g2_(fill|decap)", master):
            fill += 1
        if name.startswith("spare_"):
            spares[master] += 1
    if not spares:
        fail(f"{arguments.placed} holds no spare cells")
    sizes = read_sizes(arguments.lef)
    leakage = read_leakage(arguments.liberty)
    missing = sorted(master for master in spares if master not in sizes or master not in leakage)
    if missing:
        fail(f"no size or leakage for {', '.join(missing)}")

    # Sum the area and leakage of the spares
    lines = [f"{'master':<20} {'cells':>6} {'area_um2':>10} {'leakage_nW':>11}"]
    total_area = total_leakage = 0.0
    for master in sorted(spares):
        count = spares[master]
        area = count * sizes[master]
        power = count * leakage[master]
        total_area += area
        total_leakage += power
        lines.append(f"{master:<20} {count:>6} {area:>10.1f} {power * 1e9:>11.2f}")
    cells = sum(spares.values())
    logic = placed - fill
    lines.append(f"{'total':<20} {cells:>6} {total_area:>10.1f} {total_leakage * 1e9:>11.2f}")
    lines.append(f"spares are {100.0 * cells / logic:.2f}% of the {logic} placed cells without fill; "
                 f"leakage at {Path(arguments.liberty).stem}")
    report = "\n".join(lines) + "\n"
    print(report, end="", flush=True)
    if arguments.report:
        Path(arguments.report).write_text(report)


if __name__ == "__main__":
    main()
