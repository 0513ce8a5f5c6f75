#!/usr/bin/env python3
# Power by group and by unit

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|delaybuf|clock_split|.*_clock_buffer_\d+$|.*_clock_delay$)")
FLOP_CELL = re.compile(r"^sg13g2_s?df")
GATE_CELL = re.compile(r"lgcp")


def fail(message):
    print(f"power_table.py: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance, cell):
    if CLOCK_CELL.match(instance):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spare cells"
    if "." in instance:
        return re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    return "top level (repair buffers, ties, port buffers)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="output folder of a sign-off run that held the power check")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", help="write the table here as well as to stdout")
    args = parser.parse_args()
    folder = Path(args.signoff)

    # Read the figures and the instance power
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    for path in (report_path, instances_path):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    missing = [name for name in [f"{group}_power_mw" for group in GROUPS] + ["power_mw"] if name not in figures]
    if missing:
        fail(f"{report_path} has no figure for {missing}")

    units = {}
    flops = {}
    gates = {}
    total = 0.0
    count = 0
    with instances_path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{instances_path} has columns {reader.fieldnames}, not {sorted(expected)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"{instances_path}: unreadable power in {row}")
            unit = unit_of(row["instance"], row["cell"])
            units[unit] = units.get(unit, 0.0) + watts
            if FLOP_CELL.match(row["cell"]):
                flops[unit] = flops.get(unit, 0) + 1
            if GATE_CELL.search(row["cell"]):
                gates[unit] = gates.get(unit, 0) + 1
            total += watts
            count += 1
    if not count:
        fail(f"{instances_path} lists no instance")

    lines = [f"Power of the workload run {args.label}".rstrip(), ""]
    lines.append(f"{'group':<16} {'mW':>8}")
    for group in GROUPS:
        lines.append(f"{group:<16} {figures[group + '_power_mw']:8.2f}")
    lines.append(f"{'total':<16} {figures['power_mw']:8.2f}")
    lines.append("")
    lines.append(f"{'unit':<48} {'flops':>6} {'gates':>6} {'mW':>8} {'share':>7}")
    for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<48} {flops.get(unit, 0):6d} {gates.get(unit, 0):6d} {watts * 1e3:8.3f} "
                     f"{100 * watts / total:6.1f}%")
    lines.append(f"{'sum of instances':<48} {sum(flops.values()):6d} {sum(gates.values()):6d} {total * 1e3:8.3f}")

    # Hold the instance sum to the reported total
    if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instances sum to {total * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)


if __name__ == "__main__":
    main()
