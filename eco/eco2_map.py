#!/usr/bin/env python3
# ECO 2 plan on the spare cells

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.MULTILINE)
SCAN_PINS = {"SCD", "SCE"}

# Mapping scripts for ABC, each tried on a Liberty whose areas count cells and on one with the kit's areas
RECIPES = {
    "delay": None,
    "area": "strash; dch -f; map -a",
    "area by amap": "strash; dch -f; amap",
    "rewritten, area flow": "strash; &get -n; &b; &syn2; &dc2; &nf; &put",
    "rewritten, choices": "strash; &get -n; &b; &syn3; &dc2; &dch -f; &nf; &put",
    "resynthesized, choices": "strash; &get -n; &syn4; &dch -f; &nf; &put",
}

# ABC's result depends on the structure that it starts from, so each round starts from the last round's best
ROUNDS_MAX = 6


def fail(message):
    print(f"ECO2 MAP FAIL: {message}", flush=True)
    sys.exit(1)


# End of the group whose opening brace is at index
def group_end(text, index):
    depth = 0
    for position in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    fail("a Liberty group does not close")


# Cell groups of a Liberty by name, and the library header before the first
def read_groups(path):
    text = Path(path).read_text()
    groups = {}
    for match in CELL.finditer(text):
        groups[match.group(1)] = text[match.start():group_end(text, match.end() - 1)]
    first = CELL.search(text)
    if first is None:
        fail(f"no cells in {path}")
    return text[:first.start()], groups


# Pin directions and area of every cell
def read_cells(groups):
    cells = {}
    token = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for name, text in groups.items():
        pins = {}
        pin = None
        for match in token.finditer(text):
            if match.group(1):
                pin = match.group(1)
            elif pin is not None:
                pins[pin] = match.group(2)
        area = re.search(r"\barea\s*:\s*([\d.]+)", text)
        cells[name] = {"pins": pins, "area": float(area.group(1)) if area else 0.0}
    return cells


def parse_plan(lines, origin):
    registers = {}
    cells = {}
    pins = []
    for number, line in enumerate(lines, 1):
        entry = line.split()
        if not entry or entry[0].startswith("#"):
            continue
        if entry[0] in ("register", "cell") and len(entry) >= 3:
            if entry[1] in registers or entry[1] in cells:
                fail(f"{origin}:{number}: {entry[1]} is planned twice")
            if entry[0] == "register":
                registers[entry[1]] = entry[2]
            else:
                cells[entry[1]] = entry[2]
        elif entry[0] == "pin" and len(entry) >= 5 and entry[3] in ("signal", "clock", "net", "const"):
            pins.append((entry[1], entry[2], entry[3], " ".join(entry[4:])))
        else:
            fail(f"{origin}:{number}: unknown plan line: {line.strip()}")
    return registers, cells, pins


# One round: the plan's gates through ABC on every script, and the best result as plan lines
def map_round(round_number, registers, cells, pins, library, libraries, args):
    build = Path(args.build) / f"round_{round_number}"
    build.mkdir(parents=True, exist_ok=True)

    # Sort the pins of the gates into inputs and outputs, and find who drives each new net
    inputs = {name: [] for name in cells}
    outputs = {name: [] for name in cells}
    driven = {}
    for name, pin, kind, value in pins:
        if name not in cells:
            continue
        master = cells[name]
        if master not in library:
            fail(f"{name} is a {master}, which the Liberty lacks")
        direction = library[master]["pins"].get(pin)
        if direction == "input":
            inputs[name].append((pin, kind, value))
        elif direction == "output":
            if kind != "net":
                fail(f"{name}/{pin} drives {kind} {value}, and only a new net can be mapped")
            if value in driven:
                fail(f"new net {value} has two drivers")
            driven[value] = (name, pin)
            outputs[name].append((pin, value))
        else:
            fail(f"{name} ({master}) has no pin {pin}")
    for name, master in cells.items():
        wanted = {pin for pin, direction in library[master]["pins"].items() if direction == "input"}
        if wanted != {pin for pin, _, _ in inputs[name]}:
            fail(f"{name} ({master}) has inputs {' '.join(sorted(wanted))} but the plan connects "
                 f"{' '.join(sorted(pin for pin, _, _ in inputs[name]))}")
        if not outputs[name]:
            fail(f"{name} ({master}) drives nothing")

    # Name the boundary of the gates: signals and register nets in, nets that other pins read out
    ports_in = {}
    ports_out = {}
    for name in cells:
        for _, kind, value in inputs[name]:
            if kind != "const" and not (kind == "net" and value in driven):
                ports_in.setdefault((kind, value), f"in_{len(ports_in)}")
    for name, pin, kind, value in pins:
        if name not in cells and kind == "net" and value in driven:
            ports_out.setdefault(value, f"out_{len(ports_out)}")
    unread = sorted(set(driven) - set(ports_out) -
                    {value for name in cells for _, kind, value in inputs[name] if kind == "net"})
    if unread:
        fail(f"new nets {' '.join(unread)} are read by nothing")
    reads = Counter(value for name, _, kind, value in pins if name not in cells and kind == "net")

    # Write the gates as a module of cells
    inner = {value: f"net_{index}" for index, value in enumerate(driven)}

    def wire(kind, value):
        if kind == "const":
            return f"1'b{value}"
        if kind == "net" and value in driven:
            return ports_out.get(value, inner[value])
        return ports_in[(kind, value)]

    lines = [f"module eco2_cone ({', '.join(list(ports_in.values()) + list(ports_out.values()))});"]
    lines += [f"  input {port};" for port in ports_in.values()]
    lines += [f"  output {port};" for port in ports_out.values()]
    lines += [f"  wire {inner[value]};" for value in driven if value not in ports_out]
    for index, name in enumerate(cells):
        connections = [f".{pin}({wire(kind, value)})" for pin, kind, value in inputs[name]]
        connections += [f".{pin}({wire('net', value)})" for pin, value in outputs[name]]
        lines.append(f"  {cells[name]} g{index} ({', '.join(connections)});")
    lines.append("endmodule")
    cone = build / "eco2_cone.v"
    cone.write_text("\n".join(lines) + "\n")

    # Map the module with every script on both Liberties, from its gates and from an AIG of them
    script = [f"read_liberty -ignore_miss_func {args.liberty}", f"read_verilog {cone}",
              "hierarchy -check -top eco2_cone", "flatten -noscopeinfo", "opt_clean", "design -save gates",
              "aigmap", "opt_clean", "design -save aig"]
    runs = []
    for recipe, commands in RECIPES.items():
        option = ""
        if commands:
            abc_script = build / f"abc_{len(runs)}.script"
            abc_script.write_text(commands.replace("; ", "\n") + "\n")
            option = f" -script {abc_script}"
        for start in ("gates", "aig"):
            for kind, path in libraries.items():
                result = build / f"mapped_{len(runs)}.json"
                script += [f"design -load {start}", f"abc -liberty {path}{option}", "opt_clean",
                           f"write_json {result}"]
                runs.append((recipe, start, kind, result))
    (build / "eco2_map.ys").write_text("\n".join(script) + "\n")
    log = build / "eco2_map_yosys.log"
    print(f"Round {round_number}: {len(cells)} gates, {len(ports_in)} inputs, {len(ports_out)} outputs, "
          f"mapped in Yosys on {len(runs)} scripts (log {log})", flush=True)
    with open(log, "w") as output:
        status = subprocess.run([args.yosys, "-q", "-s", str(build / "eco2_map.ys")], stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys exited with {status}, see {log}")

    # Read a mapping back as cells with their input and output bits
    def read_mapping(path):
        if not path.is_file():
            fail(f"yosys wrote no {path}")
        module = json.loads(path.read_text())["modules"].get("eco2_cone")
        if module is None:
            fail(f"{path} has no module eco2_cone")
        mapped = []
        for instance in module["cells"].values():
            master = instance["type"]
            if master not in library:
                fail(f"{path} holds a {master}, which the Liberty lacks")
            pins_in = {}
            pins_out = {}
            for pin, bits in instance["connections"].items():
                if len(bits) != 1:
                    fail(f"{path}: pin {pin} of a {master} is {len(bits)} bits wide")
                direction = library[master]["pins"].get(pin)
                if direction == "output":
                    pins_out[pin] = bits[0]
                elif direction == "input":
                    pins_in[pin] = bits[0]
                else:
                    fail(f"{path}: {master} has no pin {pin}")
            if len(pins_out) != 1:
                fail(f"{path} holds a {master} with {len(pins_out)} outputs")
            mapped.append((master, pins_in, pins_out))
        ports = {name: port["bits"][0] for name, port in module["ports"].items()}
        return mapped, ports

    def drivers(mapped):
        return {bit: index for index, (_, _, pins_out) in enumerate(mapped) for bit in pins_out.values()}

    # Order the cells inputs first, from each output in turn, so that the cells of one output stay together
    def order_cells(mapped, ports):
        source = drivers(mapped)
        order = []
        placed = set()
        pending = [(source[ports[port]], False) for port in reversed(list(ports_out.values()))
                   if ports[port] in source]
        while pending:
            index, expanded = pending.pop()
            if expanded:
                order.append(index)
                continue
            if index in placed:
                continue
            placed.add(index)
            pending.append((index, True))
            pending += [(source[bit], False) for _, bit in sorted(mapped[index][1].items(), reverse=True)
                        if bit in source and source[bit] not in placed]
        if len(order) != len(mapped):
            fail(f"{len(mapped) - len(order)} mapped cells drive no output")
        return order

    # Copy a gate whose output has more loads than the fanout limit, each copy taking the loads beyond it
    # A spare keeps its size, so that no repair can upsize it, and a copy costs no more than a buffer.
    def spread(mapped, ports):
        mapped = [(master, dict(pins_in), dict(pins_out)) for master, pins_in, pins_out in mapped]
        fresh = 1 + max([bit for _, pins_in, pins_out in mapped for bit in list(pins_in.values()) +
                         list(pins_out.values()) if isinstance(bit, int)] +
                        [bit for bit in ports.values() if isinstance(bit, int)], default=0)
        while True:
            source = drivers(mapped)
            position = {index: number for number, index in enumerate(order_cells(mapped, ports))}
            loads = Counter()
            for value, port in ports_out.items():
                loads[ports[port]] += reads[value]
            sinks = {bit: [] for bit in source}
            for index in sorted(position, key=position.get):
                for pin, bit in sorted(mapped[index][1].items()):
                    if bit in source:
                        sinks[bit].append((index, pin))
            over = [bit for bit in source if loads[bit] + len(sinks[bit]) > args.fanout]
            if not over:
                return mapped
            bit = over[0]
            room = args.fanout - loads[bit]
            if room < 1:
                fail(f"a mapped output drives {loads[bit]} plan pins, over the fanout limit {args.fanout}")
            moved = sinks[bit][room:]
            master, pins_in, pins_out = mapped[source[bit]]
            for first in range(0, len(moved), args.fanout):
                mapped.append((master, dict(pins_in), {pin: fresh for pin in pins_out}))
                for index, pin in moved[first:first + args.fanout]:
                    mapped[index][1][pin] = fresh
                fresh += 1

    # Measure the depth in cells, the area and the largest fanout of a mapping
    def measure(mapped, ports):
        source = drivers(mapped)
        levels = {}
        for index in order_cells(mapped, ports):
            below = [levels[bit] for bit in mapped[index][1].values() if bit in source]
            for bit in mapped[index][2].values():
                levels[bit] = 1 + max(below, default=0)
        depth = max((levels.get(ports[port], 0) for port in ports_out.values()), default=0)
        area = sum(library[master]["area"] for master, _, _ in mapped)
        fanout = Counter(bit for _, pins_in, _ in mapped for bit in pins_in.values() if bit in source)
        for value, port in ports_out.items():
            fanout[ports[port]] += reads[value]
        return depth, area, max(fanout.values(), default=0)

    # Keep the fewest cells, then the least depth, then the least area
    print(f"  {'script':<24} {'start':<6} {'areas':<6} {'cells':>5} {'copies':>6} {'depth':>5} "
          f"{'area um2':>9}", flush=True)
    best = None
    for recipe, start, kind, path in runs:
        mapped, ports = read_mapping(path)
        spread_out = spread(mapped, ports)
        depth, area, fanout = measure(spread_out, ports)
        print(f"  {recipe:<24} {start:<6} {kind:<6} {len(spread_out):>5} {len(spread_out) - len(mapped):>6} "
              f"{depth:>5} {area:>9.1f}", flush=True)
        score = (len(spread_out), depth, area)
        if best is None or score < best["score"]:
            best = {"score": score, "recipe": recipe, "start": start, "kind": kind, "mapped": spread_out,
                    "ports": ports, "fanout": fanout}
    mapped, ports = best["mapped"], best["ports"]
    outside = sorted({master for master, _, _ in mapped} - set(args.cells))
    if outside:
        fail(f"the mapping uses {' '.join(outside)}, outside the spare cells")
    source = drivers(mapped)
    order = order_cells(mapped, ports)
    names = {index: f"{args.prefix}_{number}" for number, index in enumerate(order)}

    # Turn the bits of the mapping back into plan references
    boundary = {ports[port]: key for key, port in ports_in.items()}
    new_nets = {}

    def new_net(key):
        return f"net {new_nets.setdefault(key, len(new_nets))}"

    def reference(bit):
        if bit in ("0", "1"):
            return f"const {bit}"
        if bit in source:
            return new_net(("bit", bit))
        if bit in boundary:
            kind, value = boundary[bit]
            return new_net(("plan", value)) if kind == "net" else f"{kind} {value}"
        fail(f"bit {bit} of the mapping has no driver")

    def plan_reference(kind, value):
        if kind == "net" and value in driven:
            return reference(ports[ports_out[value]])
        if kind == "net":
            return new_net(("plan", value))
        return f"{kind} {value}"

    # Write registers first, then the mapped cells, then the pins of registers and existing cells
    lines = [f"register {name} {args.flop}" for name in registers]
    for index in order:
        master, pins_in, pins_out = mapped[index]
        lines.append(f"cell {names[index]} {master} map")
        for pin, bit in sorted(pins_in.items()):
            lines.append(f"pin {names[index]} {pin} {reference(bit)}")
        for pin, bit in sorted(pins_out.items()):
            lines.append(f"pin {names[index]} {pin} {reference(bit)}")
    for name, pin, kind, value in pins:
        if name not in cells:
            lines.append(f"pin {name} {pin} {plan_reference(kind, value)}")
    cells_count, depth, area = best["score"]
    print(f"  best: {best['recipe']} from the {best['start']} on the Liberty with {best['kind']} areas, "
          f"{cells_count} cells, depth {depth}", flush=True)
    return dict(best, lines=lines, masters=Counter(master for master, _, _ in mapped), nets=len(new_nets))


def main():
    parser = argparse.ArgumentParser(description="Map the gates of the ECO 2 plan onto the logic masters of the "
                                                 "spare cells and its registers onto the spare flop")
    parser.add_argument("plan", help="plan of eco2_cones.py")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, slow corner")
    parser.add_argument("--cells", nargs="+", required=True, help="logic masters of the spare cells")
    parser.add_argument("--flop", required=True, help="master of the spare flop")
    parser.add_argument("--fanout", type=int, help="loads a mapped cell may drive, by default the Liberty's "
                                                   "default_max_fanout")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--build", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--mapped", required=True, help="plan to write")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    header, groups = read_groups(args.liberty)
    library = read_cells(groups)
    if args.fanout is None:
        limit = re.search(r"\bdefault_max_fanout\s*:\s*(\d+)", header)
        if limit is None:
            fail(f"{args.liberty} sets no default_max_fanout, so give --fanout")
        args.fanout = int(limit.group(1))
    missing = [name for name in args.cells + [args.flop] if name not in library]
    if missing:
        fail(f"the Liberty lacks {' '.join(missing)}")
    if not Path(args.plan).is_file():
        fail(f"no plan {args.plan}")
    registers, cells, pins = parse_plan(Path(args.plan).read_text().splitlines(), args.plan)
    print(f"Plan: {len(registers)} registers, {len(cells)} gates, {len(pins)} pins from {args.plan}", flush=True)
    if not cells:
        fail("the plan has no gates to map")

    # Check that the spare flop does a register's work with its scan pins left to the ECO script
    flop_pins = library[args.flop]["pins"]
    if not SCAN_PINS <= set(flop_pins):
        fail(f"{args.flop} has no scan pins SCD and SCE")
    functional = {pin: direction for pin, direction in flop_pins.items() if pin not in SCAN_PINS}
    for name, master in sorted(registers.items()):
        if master not in library:
            fail(f"register {name} is a {master}, which the Liberty lacks")
        if master != args.flop and library[master]["pins"] != functional:
            fail(f"register {name} is a {master}, whose pins {args.flop} does not match")
    for name, pin, _, _ in pins:
        if name in registers and pin in SCAN_PINS:
            fail(f"the plan connects {name}/{pin}, which the ECO script joins to scan")

    # Write two Liberties of the spare masters, one that counts cells as area and one with the kit's areas
    libraries = {}
    for kind in ("cells", "kit"):
        text = header
        for name in sorted(set(args.cells)):
            group = groups[name]
            if kind == "cells":
                group = re.sub(r"\barea\s*:\s*[\d.]+\s*;", "area : 1;", group, count=1)
            text += "  " + group + "\n"
        libraries[kind] = build / f"spares_{kind}.lib"
        libraries[kind].write_text(text + "}\n")

    # Map round after round until a round gains nothing
    best = None
    for round_number in range(1, ROUNDS_MAX + 1):
        result = map_round(round_number, registers, cells, pins, library, libraries, args)
        if best is not None and result["score"][:2] >= best["score"][:2]:
            break
        best = result
        _, cells, pins = parse_plan(result["lines"], f"round {round_number}")
    Path(args.mapped).write_text("\n".join(best["lines"]) + "\n")

    # Report the masters before and after
    before = Counter(parse_plan(Path(args.plan).read_text().splitlines(), args.plan)[1].values())
    before.update(registers.values())
    after = Counter(best["masters"])
    after[args.flop] += len(registers)
    print(f"  {'master':<20} {'before':>6} {'after':>6}", flush=True)
    for master in sorted(set(before) | set(after)):
        print(f"  {master:<20} {before[master]:>6} {after[master]:>6}", flush=True)
    print(f"  {'total':<20} {sum(before.values()):>6} {sum(after.values()):>6}", flush=True)
    cells_count, depth, _ = best["score"]
    print(f"Mapped plan: {len(registers)} registers on {args.flop}, {cells_count} spare gates "
          f"(from {sum(before.values()) - len(registers)}), depth {depth}, fanout {best['fanout']} at most "
          f"(limit {args.fanout}), {best['nets']} new nets in {args.mapped}", flush=True)


if __name__ == "__main__":
    main()
