#!/usr/bin/env python3
# Cell counts of an ECO against its start

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")

# Components of a database as DEF writes them, lower left corner and DEF orientation, and the nets of the spares
DUMP_TCL = """
read_db {odb}
set channel [open {out} w]
puts $channel "COMPONENTS"
set orients {{MYR90 FW MXR90 FE R180 S R270 E R90 W R0 N MY FN MX FS}}
foreach inst [[ord::get_db_block] getInsts] {{
  set box [$inst getBBox]
  set status [string map {{LOCKED PLACED FIRM PLACED}} [$inst getPlacementStatus]]
  set orient [string map $orients [$inst getOrient]]
  puts $channel "- [$inst getName] [[$inst getMaster] getName] + $status ( [$box xMin] [$box yMin] ) $orient ;"
}}
puts $channel "END COMPONENTS"
puts $channel "NETS"
foreach inst [[ord::get_db_block] getInsts] {{
  if {{![string match spare_* [$inst getName]]}} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net ne "NULL" && [$net getSigType] ni {{POWER GROUND}}}} {{
      puts $channel "- [$net getName] ( [$inst getName] [[$iterm getMTerm] getName] ) ;"
    }}
  }}
}}
puts $channel "END NETS"
close $channel
"""


def fail(message):
    print(f"ECO COUNT FAIL: {message}", flush=True)
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name}\b.*$", text, re.MULTILINE)
    end = re.search(rf"^END {name}", text, re.MULTILINE)
    if start is None or end is None:
        fail(f"{path} has no {name} section")
    return text[start.end():end.start()]


# Read the components of a DEF, or of a DEF-like dump of a database, and the nets on the spares' pins
def read_layout(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    cells = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS", path)):
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement is None:
            fail(f"{path}: component {name} is not placed")
        status, x, y, orient = placement.groups()
        cells[name] = (master, int(x), int(y), orient)
    if not cells:
        fail(f"{path} lists no components")
    spares = defaultdict(dict)
    if re.search(r"^NETS\b", text, re.MULTILINE):
        for net, body in NET.findall(section(text, "NETS", path)):
            for inst, pin in PIN.findall(body):
                spares[inst][pin] = net
    return cells, spares


def read_database(path):
    if path.suffix == ".def":
        return read_layout(path)
    if path.suffix != ".odb":
        fail(f"{path} is neither a DEF nor an odb")
    if not path.is_file():
        fail(f"{path} is missing")
    with tempfile.TemporaryDirectory() as folder:
        dump = Path(folder) / "components.txt"
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP_TCL.format(odb=path.resolve(), out=dump))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not read {path}: {error}")
        if result.returncode != 0 or not dump.is_file():
            print(result.stdout[-2000:] + result.stderr[-2000:], flush=True)
            fail(f"openroad could not read {path}")
        return read_layout(dump)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO added, removed, moved and resized")
    parser.add_argument("before", help="start database or DEF of the ECO")
    parser.add_argument("after", help="database or DEF after the ECO")
    parser.add_argument("--name", default="eco")
    parser.add_argument("--report", help="file for the counts and the cell lists")
    parser.add_argument("--max-added", type=int, default=0)
    parser.add_argument("--max-removed", type=int, default=0)
    parser.add_argument("--max-moved", type=int, default=0)
    parser.add_argument("--max-resized", type=int, default=0)
    args = parser.parse_args()

    # Read both sides, fill included, since a metal-only change keeps every cell where it was
    print(f"Reading {args.before}", flush=True)
    before, spares_before = read_database(Path(args.before))
    print(f"Reading {args.after}", flush=True)
    after, spares_after = read_database(Path(args.after))

    # Compare names, places, orientations and masters
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    moved = sorted(name for name in before if name in after and before[name][1:] != after[name][1:])
    resized = sorted(name for name in before if name in after and name not in moved
                     and before[name][0] != after[name][0])

    # Spares whose pins changed nets
    reconnected = sorted(name for name in set(spares_before) | set(spares_after)
                         if name in after and spares_before.get(name, {}) != spares_after.get(name, {}))

    lines = [
        f"{args.name} before {args.before}",
        f"{args.name} after {args.after}",
        f"cells {len(before)}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_moved {len(moved)}",
        f"cells_resized {len(resized)}",
        f"spares_reconnected {len(reconnected)}",
    ]
    for title, names, side in (("added", added, after), ("removed", removed, before),
                               ("moved", moved, after), ("resized", resized, after)):
        for name in names:
            master, x, y, orient = side[name]
            detail = f" from {before[name][1:]}" if title == "moved" else ""
            detail += f" from {before[name][0]}" if title == "resized" else ""
            lines.append(f"{title} {name} {master} {x} {y} {orient}{detail}")
    for name in reconnected:
        old, new = spares_before.get(name, {}), spares_after.get(name, {})
        pins = " ".join(f"{pin}={old.get(pin, 'open')}->{new.get(pin, 'open')}" for pin in sorted(set(old) | set(new))
                        if old.get(pin) != new.get(pin))
        lines.append(f"reconnected {name} {after[name][0]} {pins}")

    # Hold the ECO to its budget, which is none for a change in metal only
    verdicts = []
    for figure, names, budget in (("cells_added", added, args.max_added), ("cells_removed", removed, args.max_removed),
                                  ("cells_moved", moved, args.max_moved), ("cells_resized", resized, args.max_resized)):
        if len(names) > budget:
            verdicts.append(f"{figure} {len(names)} is over the budget of {budget}")
    result = "FAIL, " + "; ".join(verdicts) if verdicts else "PASS"
    lines.append(f"{args.name} {result}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:8]:
        print(f"  {line}", flush=True)
    for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("reconnected", reconnected)):
        if names:
            shown = " ".join(names[:6]) + (" ..." if len(names) > 6 else "")
            print(f"  {title}: {shown}", flush=True)
    if verdicts:
        fail(f"{args.name}: " + "; ".join(verdicts))
    print(f"ECO COUNT PASS: {args.name} added {len(added)}, removed {len(removed)}, moved {len(moved)}, "
          f"resized {len(resized)}, {len(reconnected)} spares reconnected", flush=True)


if __name__ == "__main__":
    main()
