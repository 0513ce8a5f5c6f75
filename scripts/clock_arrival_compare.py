#!/usr/bin/env python3
"""Compare two dumps of scripts/clock_arrivals.tcl over the same clock tree.

Prints, for each dump, the register sinks' late arrival range at the slow corner and their spread, the earliest
and latest registers with their leaves, and then, for the pins that both dumps hold, the second's arrival less the
first's: by register (percentiles) and by stage (each driver's delay to its loads, grouped by the driver's level
in the plan and its cell). With --trace PIN, the path from the pin up to the port in both dumps.

Usage: scripts/clock_arrival_compare.py FIRST.csv SECOND.csv [--trace PIN ...]
Exits 1 on a missing file, a malformed line or dumps with no pin in common.
"""
import argparse
import collections
import re
import statistics
import sys


def load(path):
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_arrival_compare.py: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                sys.exit(f"clock_arrival_compare.py: {path}:{number}: expected 6 fields, got {len(fields)}")
            pin, driver, cell, net, time, slew = fields
            try:
                pins[pin] = (driver, cell, float(time) if time else None, float(slew))
            except ValueError:
                sys.exit(f"clock_arrival_compare.py: {path}:{number}: unreadable number")
    if not pins:
        sys.exit(f"clock_arrival_compare.py: {path} holds no pin")
    return pins


def is_register(pin, cell_of_pin):
    return pin.endswith("/CLK") and "lgcp" not in cell_of_pin.get(pin.rsplit("/", 1)[0], "")


def level(driver, cell):
    if cell == "port":
        return "port"
    if "lgcp" in cell:
        return "gate"
    if "_clock_buffer_" in driver or "_clock_delay" in driver:
        return "sram_branch"
    if driver.startswith("clkbuf_"):
        return re.sub(r"_\d+$", "", driver)
    return "other"


def summary(name, pins, cells):
    registers = sorted((v[2], p, v[0]) for p, v in pins.items() if v[2] is not None and is_register(p, cells))
    if not registers:
        sys.exit(f"clock_arrival_compare.py: {name} has no register with an arrival")
    first, last = registers[0], registers[-1]
    print(f"{name}: {len(registers)} registers, {first[0]:.3f} to {last[0]:.3f} ns, spread {last[0] - first[0]:.3f} ns")
    for time, pin, leaf in registers[:3] + registers[-3:]:
        print(f"  {time:.3f} {pin} on {leaf}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--trace", nargs="*", default=[])
    args = parser.parse_args()
    a, b = load(args.first), load(args.second)
    # Cell of each instance, from the pins it drives
    cells = {}
    for pins in (a, b):
        for driver, cell, _, _ in pins.values():
            cells[driver] = cell
    summary(args.first, a, cells)
    summary(args.second, b, cells)
    common = [p for p in a if p in b and a[p][2] is not None and b[p][2] is not None]
    if not common:
        sys.exit("clock_arrival_compare.py: the dumps have no pin with an arrival in common")
    errors = sorted(b[p][2] - a[p][2] for p in common if is_register(p, cells))
    if errors:
        n = len(errors)
        marks = " ".join(f"{q:g}:{errors[int(q * (n - 1))]:+.3f}" for q in (0, 0.01, 0.05, 0.5, 0.95, 0.99, 1))
        print(f"second less first at {n} registers (quantile:ns): {marks}")
    # Input pin of each driver, to take its own delay to its loads
    inputs = {}
    for pin in common:
        inst, name = pin.rsplit("/", 1)
        if name in ("A", "CLK"):
            inputs.setdefault(inst, pin)
    stages = collections.defaultdict(list)
    for pin in common:
        driver, cell = a[pin][0], a[pin][1]
        source = inputs.get(driver)
        if source is None:
            continue
        change = (b[pin][2] - b[source][2]) - (a[pin][2] - a[source][2])
        stages[(level(driver, cell), cell)].append(change)
    print("stage delay, second less first (level, cell: loads, mean, min, max in ns)")
    for key in sorted(stages):
        values = stages[key]
        print(f"  {key[0]:<20} {key[1]:<22} {len(values):5d} {statistics.mean(values):+.3f} "
              f"{min(values):+.3f} {max(values):+.3f}")
    for pin in args.trace:
        print(f"trace of {pin}")
        while pin in a and pin in b:
            print(f"  {pin:<55} {a[pin][1]:<22} {a[pin][2]:.3f} {b[pin][2]:.3f} {b[pin][2] - a[pin][2]:+.3f}")
            pin = inputs.get(a[pin][0])
            if pin is None:
                break


if __name__ == "__main__":
    main()
