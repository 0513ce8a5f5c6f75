#!/usr/bin/env python3
# Cell counts of an ECO against its start

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Fill and decap carry no logic and are placed again in every round
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Components of a database as DEF writes them: lower left corner and DEF orientation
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
close $channel
"""


def fail(message):
    print(f"ECO COUNT FAIL: {message}", flush=True)
    sys.exit(1)


# Read the components section of a DEF, or of a DEF-like dump of a database
def read_components(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    start = re.search(r"^COMPONENTS\b.*$", text, re.MULTILINE)
    end = re.search(r"^END COMPONENTS", text, re.MULTILINE)
    if start is None or end is None:
        fail(f"{path} has no COMPONENTS section")
    body = text[start.end():end.start()]
    cells = {}
    for match in COMPONENT.finditer(body):
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement is None:
            fail(f"{path}: component {name} is not placed")
        status, x, y, orient = placement.groups()
        cells[name] = (master, int(x), int(y), orient)
    if not cells:
        fail(f"{path} lists no components")
    return cells


def read_database(path):
    if path.suffix == ".def":
        return read_components(path)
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
        return read_components(dump)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO added, removed and moved")
    parser.add_argument("before", help="start database or DEF of the ECO")
    parser.add_argument("after", help="database or DEF after the ECO")
    parser.add_argument("--base", help="base database or DEF whose placed cells the moved budget counts "
                                       "(default: the start)")
    parser.add_argument("--name", default="eco")
    parser.add_argument("--report", help="file for the counts and the cell lists")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    args = parser.parse_args()

    # Read both sides, leaving out fill
    print(f"Reading {args.before}", flush=True)
    before = read_database(Path(args.before))
    print(f"Reading {args.after}", flush=True)
    after = read_database(Path(args.after))
    before = {name: cell for name, cell in before.items() if not PHYSICAL.match(cell[0])}
    after = {name: cell for name, cell in after.items() if not PHYSICAL.match(cell[0])}
    if args.base and args.base != args.before:
        print(f"Reading {args.base}", flush=True)
        base = read_database(Path(args.base))
        placed = sum(1 for cell in base.values() if not PHYSICAL.match(cell[0]))
    else:
        placed = len(before)

    # Compare names, places and orientations
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    moved = sorted(name for name in before if name in after and before[name][1:] != after[name][1:])
    resized = sorted(name for name in before if name in after and name not in moved
                     and before[name][0] != after[name][0])
    moved_limit = placed * args.max_moved_pct / 100

    lines = [
        f"{args.name} before {args.before}",
        f"{args.name} after {args.after}",
        f"placed_cells {placed}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_moved {len(moved)}",
        f"cells_resized {len(resized)}",
        f"moved_pct {100 * len(moved) / placed:.4f}",
    ]
    for title, names, side in (("added", added, after), ("removed", removed, before),
                               ("moved", moved, after), ("resized", resized, after)):
        for name in names:
            master, x, y, orient = side[name]
            detail = f" from {before[name][1:]}" if title == "moved" else ""
            lines.append(f"{title} {name} {master} {x} {y} {orient}{detail}")

    # Hold the ECO to its budget
    verdicts = []
    if len(added) > args.max_added:
        verdicts.append(f"cells_added {len(added)} is over the budget of {args.max_added}")
    if len(moved) > moved_limit:
        verdicts.append(f"cells_moved {len(moved)} is over the budget of {moved_limit:.1f} "
                        f"({args.max_moved_pct}% of {placed} placed cells)")
    result = "FAIL, " + "; ".join(verdicts) if verdicts else "PASS"
    lines.append(f"{args.name} {result}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:8]:
        print(f"  {line}", flush=True)
    for title, names in (("added", added), ("removed", removed), ("moved", moved)):
        if names:
            shown = " ".join(names[:6]) + (" ..." if len(names) > 6 else "")
            print(f"  {title}: {shown}", flush=True)
    if verdicts:
        fail(f"{args.name}: " + "; ".join(verdicts))
    print(f"ECO COUNT PASS: {args.name} added {len(added)}, removed {len(removed)}, moved {len(moved)}",
          flush=True)


if __name__ == "__main__":
    main()
