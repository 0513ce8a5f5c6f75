#!/usr/bin/env python3
# Proof of the ECO 2 plan at netlist level

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[\w$]+) \((.*?)\n  \);\n", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=,?\n)")
TRANSPARENT = re.compile(r"^sg13g2_(buf_|dlygate)")
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"ECO2 CHECK FAIL: {message}", flush=True)
    sys.exit(1)


# Pin directions of every cell
def read_directions(paths):
    directions = {}
    token = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        pins = pin = None
        for match in token.finditer(Path(path).read_text()):
            cell, pin_name, direction = match.groups()
            if cell:
                pins = directions.setdefault(cell, {})
                pin = None
            elif pin_name and pins is not None:
                pin = pin_name
            elif direction and pin is not None:
                pins[pin] = direction
    return directions


# Text of one cell's group in the Liberty, without its test view
def cell_group(paths, cell):
    for path in paths:
        text = Path(path).read_text()
        match = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text)
        if match is None:
            continue
        group = text[match.start():group_end(text, match.end() - 1)]
        test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", group)
        if test:
            group = group[:test.start()] + group[group_end(group, test.end() - 1):]
        return group
    fail(f"no Liberty group of {cell}")


def group_end(text, index):
    depth = 0
    for position in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    fail("a Liberty group does not close")


# Twin without scan of a scan flop, with the Liberty's proof that the scan flop acts as it with SCE at 0
def scan_twin(paths, directions, master):
    twin = re.sub(r"^sg13g2_s(df)", r"sg13g2_\1", master)
    if twin == master or twin not in directions:
        fail(f"the scan flop {master} has no twin without scan in the Liberty")
    if {pin: direction for pin, direction in directions[master].items() if pin not in SCAN_PINS} != \
            directions[twin]:
        fail(f"{master} and {twin} differ in more pins than {' and '.join(sorted(SCAN_PINS))}")
    views = {}
    for cell in (master, twin):
        group = cell_group(paths, cell)
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^{}]*)\}", group)
        if flop is None:
            fail(f"{cell} has no ff group in the Liberty")
        views[cell] = {
            "flop": dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", flop.group(1))),
            "outputs": dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"",
                                       group)),
        }
    scan, plain = views[master], views[twin]
    if scan["outputs"] != plain["outputs"]:
        fail(f"the outputs of {master} and {twin} differ")
    attributes = set(scan["flop"]) | set(plain["flop"])
    if {name for name in attributes if scan["flop"].get(name) != plain["flop"].get(name)} != {"next_state"}:
        fail(f"the ff groups of {master} and {twin} differ in more than next_state")

    # Compare the next states on every input with SCE at 0
    def state(expression, values):
        return eval(expression.replace("!", "~").replace("*", "&").replace("+", "|"), {}, values) & 1

    expressions = [scan["flop"]["next_state"], plain["flop"]["next_state"]]
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", " ".join(expressions))) - {"SCE"})
    for number in range(1 << len(names)):
        values = {name: number >> bit & 1 for bit, name in enumerate(names)}
        values["SCE"] = 0
        if state(expressions[0], values) != state(expressions[1], values):
            fail(f"{master} with SCE at 0 does not load as {twin} at {values}")
    return twin


# Verilog name of a database name: escaped brackets belong to the name, plain ones select a bus bit
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def key(net):
    return net.strip()


class Netlist:
    def __init__(self, path, directions):
        self.text = Path(path).read_text()
        self.directions = directions
        self.instances = {}
        self.driver = {}
        self.nets = set()
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            pins = dict(CONNECTION.findall(body + "\n"))
            self.instances[key(name)] = {"master": master, "pins": pins, "span": match.span(), "name": name}
            for pin, net in pins.items():
                self.nets.add(key(net))
                if directions.get(master, {}).get(pin) == "output":
                    self.driver[key(net)] = (key(name), pin)
        for match in re.finditer(r"^\s*(?:input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\w+)\s*;",
                                 self.text, re.MULTILINE):
            high, low, name = match.groups()
            if high:
                self.nets.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.nets.add(key(name))
        self.loads = {}
        for cell in self.instances.values():
            for pin, net in cell["pins"].items():
                if directions.get(cell["master"], {}).get(pin) == "input":
                    self.loads[key(net)] = self.loads.get(key(net), 0) + 1
        self.ports = set()
        for match in re.finditer(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\w+)\s*;", self.text,
                                 re.MULTILINE):
            high, low, name = match.groups()
            if high:
                self.ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.ports.add(key(name))
        if not self.instances:
            fail(f"no instances read from {path}")
        unknown = sorted({cell["master"] for cell in self.instances.values()} - set(directions))
        if unknown:
            fail(f"cells without a Liberty view: {' '.join(unknown)}")

    # Net of one token of a plan signal, as eco2.tcl resolves it in the database
    def resolve(self, token):
        kind, value = token[:2], token[2:]
        if kind == "n:":
            for name in (value, value + "_net"):
                if key(verilog_name(name)) in self.nets:
                    return key(verilog_name(name))
        elif kind == "d:":
            name, pin = value.rsplit(":", 1)
            cell = self.instances.get(key(verilog_name(name)))
            if cell and cell["pins"].get(pin, "").strip():
                return key(cell["pins"][pin])
        elif kind == "p:":
            if key(verilog_name(value)) in self.nets:
                return key(verilog_name(value))
        else:
            fail(f"unknown signal token {token}")
        return None

    # Signal root through buffers and delay cells
    def root(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.instances[name]
            if not TRANSPARENT.match(cell["master"]):
                break
            net = key(cell["pins"]["A"])
        return net


def main():
    parser = argparse.ArgumentParser(description="Apply the ECO 2 plan to the base synthesis as eco2.tcl applies "
                                                 "it to the database, and prove the result equivalent to the "
                                                 "ECO synthesis")
    parser.add_argument("base", help="synthesized netlist of the frozen design")
    parser.add_argument("new", help="synthesized netlist of the RTL with both patches")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--top", default="acr")
    parser.add_argument("--spare-cells", nargs="+", help="masters that every gate of the plan must use")
    parser.add_argument("--spare-flop", help="master that every register of the plan must use")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--engine", choices=["abc", "equiv"], default="abc",
                        help="ABC's equivalence check, or Yosys equiv_simple on each cut point (slower)")
    parser.add_argument("--seconds", type=int, default=900, help="ABC's time limit")
    parser.add_argument("--conflicts", type=int, default=1000000, help="ABC's conflict limit a SAT call")
    args = parser.parse_args()
    start = time.time()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    directions = read_directions(args.liberty)
    print(f"Reading {args.base}", flush=True)
    base = Netlist(args.base, directions)
    print(f"  {len(base.instances)} instances, {len(base.nets)} nets", flush=True)
    if not Path(args.plan).is_file():
        fail(f"no plan {args.plan}")
    plan = [line.split() for line in Path(args.plan).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    print(f"Plan: {len(plan)} lines from {args.plan}", flush=True)
    if not plan:
        fail("the plan is empty")

    edits = {}
    added = {}

    def editable(name):
        if name in added:
            return added[name]
        if name not in edits:
            if name not in base.instances:
                fail(f"the plan rewires {name}, which the base lacks")
            edits[name] = dict(base.instances[name], pins=dict(base.instances[name]["pins"]))
        return edits[name]

    # Turn the mixer's bias tie high, as eco1.tcl does
    ties = [name for name, cell in base.instances.items()
            if re.search(r"u_mixer.*u_bias_tie", name) and cell["master"] == "sg13g2_tielo"]
    if len(ties) != 1:
        fail(f"expected one low bias tie in u_mixer, found {len(ties)}")
    bias = editable(ties[0])
    bias["master"] = "sg13g2_tiehi"
    bias["name"] = bias["name"].replace("g_low", "g_high")
    bias["pins"] = {"L_HI": bias["pins"]["L_LO"]}
    print(f"ECO 1: {ties[0]} turned high on {bias['pins']['L_HI'].strip()}", flush=True)

    # Hold a plan for spare cells to their masters
    for entry in plan:
        if args.spare_cells and entry[0] == "cell" and len(entry) >= 3 and entry[2] not in args.spare_cells:
            fail(f"gate {entry[1]} is a {entry[2]}, which is not among the spare cells")
        if args.spare_flop and entry[0] == "register" and len(entry) >= 3 and entry[2] != args.spare_flop:
            fail(f"register {entry[1]} is a {entry[2]}, not the spare flop {args.spare_flop}")
    if args.spare_cells:
        print(f"Spare cells: every gate is one of {len(args.spare_cells)} masters", flush=True)
    if args.spare_flop:
        print(f"Spare cells: every register is a {args.spare_flop}", flush=True)

    # Create the new registers and gates
    # The database gets the scan twin of a register of the plain master. A register on a scan master goes in
    # here as its twin without scan, which the Liberty shows to act alike with SCE at 0, and its scan pins stay
    # for the ECO script to join to a chain.
    twins = {}
    scan_registers = set()
    for entry in plan:
        if entry[0] in ("register", "cell"):
            if len(entry) < 3:
                fail(f"short plan line: {' '.join(entry)}")
            name = key(verilog_name(entry[1]))
            if name in base.instances or name in added:
                fail(f"the base already has an instance {entry[1]}")
            if entry[2] not in directions:
                fail(f"{entry[1]} is a {entry[2]}, which the Liberty lacks")
            master = entry[2]
            if entry[0] == "register" and SCAN_PINS <= set(directions[master]):
                if master not in twins:
                    twins[master] = scan_twin(args.liberty, directions, master)
                    print(f"Registers on {master} go in as {twins[master]}, which acts alike with SCE at 0",
                          flush=True)
                master = twins[master]
                scan_registers.add(name)
            added[name] = {"master": master, "pins": {}, "name": verilog_name(entry[1]).rstrip() + " "}
    registers = sum(entry[0] == "register" for entry in plan)
    print(f"Created {registers} registers and {len(added) - registers} gates", flush=True)

    # Connect the pins, each signal by its first token that the netlist has
    new_nets = set()
    signals = 0
    for entry in plan:
        if entry[0] in ("register", "cell"):
            continue
        if entry[0] != "pin" or len(entry) < 5:
            fail(f"unknown plan line: {' '.join(entry)}")
        name, pin, kind, arguments = key(verilog_name(entry[1])), entry[2], entry[3], entry[4:]
        if name in scan_registers and pin in SCAN_PINS:
            fail(f"the plan connects {entry[1]}/{pin}, which the ECO script joins to scan")
        target = editable(name)
        direction = directions[target["master"]].get(pin)
        if direction not in ("input", "output"):
            fail(f"{entry[1]} ({target['master']}) has no pin {pin}")
        if kind in ("signal", "clock"):
            nets = [base.resolve(token) for token in arguments]
            found = [net for net in nets if net is not None]
            if not found:
                fail(f"no net of the base carries the signal {' '.join(arguments)}")
            roots = {base.root(net) for net in found}
            if len(roots) != 1:
                fail(f"the tokens of {' '.join(arguments)} name different signals: {' '.join(sorted(roots))}")
            net = found[0]
            signals += 1
            if direction == "output":
                if net in base.ports:
                    fail(f"{entry[1]}/{pin} would drive the port {net}")

                # The database may take over any net of the chain, so each must feed only the next buffer
                link = net
                while link != base.root(link):
                    link = key(base.instances[base.driver[link][0]]["pins"]["A"])
                    if base.loads.get(link, 0) != 1 or link in base.ports:
                        fail(f"{link} on the way to {net} has other loads, which {entry[1]} would not take over")
                for driver_name, driver_cell in list(base.instances.items()) + list(added.items()):
                    for driver_pin, driven in driver_cell["pins"].items():
                        if key(driven) == net and directions[driver_cell["master"]].get(driver_pin) == "output":
                            print(f"  {driver_name} gives {net} to {name}", flush=True)
                            editable(driver_name)["pins"][driver_pin] = ""
            connection = net + " " if net.startswith("\\") else net
        elif kind == "net":
            connection = f"eco2_net_{arguments[0]}"
            new_nets.add(connection)
        elif kind == "const":
            if arguments[0] not in ("0", "1"):
                fail(f"constant {arguments[0]} in the plan")
            connection = f"1'b{arguments[0]}"
        else:
            fail(f"unknown reference {kind} in the plan")
        target["pins"][pin] = connection
    print(f"Connected {signals} pins to signals of the base and {len(new_nets)} new nets", flush=True)

    # Every input of a new cell needs a connection, and every new net exactly one driver
    for name, target in added.items():
        for pin, direction in directions[target["master"]].items():
            if direction == "input" and not target["pins"].get(pin, "").strip():
                fail(f"input {pin} of {name} ({target['master']}) is left open")
    drivers = {}
    for name, target in list(added.items()) + list(edits.items()):
        for pin, net in target["pins"].items():
            if key(net) in new_nets and directions[target["master"]].get(pin) == "output":
                drivers.setdefault(key(net), []).append(name)
    for net in sorted(new_nets):
        if len(drivers.get(net, [])) != 1:
            fail(f"new net {net} has {len(drivers.get(net, []))} drivers")

    # Write the patched netlist
    def instance_text(target):
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in sorted(target["pins"].items()))
        return f"  {target['master']} {target['name']} (\n{pins}\n  );\n"

    text = base.text
    pieces = []
    position = 0
    for name, target in sorted(edits.items(), key=lambda item: item[1]["span"][0]):
        begin, end = target["span"]
        pieces += [text[position:begin], instance_text(target)]
        position = end
    tail = text[position:]
    end = tail.rfind("endmodule")
    declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets))
    cells = "".join(instance_text(target) for target in added.values())
    pieces += [tail[:end], declarations, cells, tail[end:]]
    patched = build / "eco2_patched.v"
    patched.write_text("".join(pieces))
    print(f"Wrote {patched}: {len(edits)} instances changed, {len(added)} added", flush=True)

    # Pair the registers that the two syntheses merged under different names, by the nets that they drive, as
    # eco2_cones.py pairs them, and give the ECO synthesis's register the base's name. A wrong pair fails the proof.
    gold = Netlist(args.new, directions)

    def outputs(cell):
        return {key(net) for pin, net in cell["pins"].items()
                if directions[cell["master"]].get(pin) == "output" and key(net)}

    base_only = {}
    for name, cell in base.instances.items():
        if name not in gold.instances:
            for net in outputs(cell):
                base_only[net] = name
    renames = []
    for name, cell in gold.instances.items():
        partners = {base_only.get(net) for net in outputs(cell)}
        if name in base.instances or len(partners) != 1 or None in partners:
            continue
        partner = partners.pop()
        if base.instances[partner]["master"] == cell["master"]:
            renames.append((cell, base.instances[partner]["name"]))
            print(f"  {name} of the ECO synthesis is the base's {partner}", flush=True)
    gold_path = args.new
    if renames:
        pieces = []
        position = 0
        for cell, base_name in sorted(renames, key=lambda pair: pair[0]["span"][0]):
            begin, end = cell["span"]
            pieces += [gold.text[position:begin], gold.text[begin:end].replace(cell["name"], base_name, 1)]
            position = end
        pieces.append(gold.text[position:])
        gold_path = build / "eco2_gold.v"
        gold_path.write_text("".join(pieces))
        print(f"Wrote {gold_path}: {len(renames)} registers named as in the base", flush=True)

    # Cut both netlists at their registers, clock gates and macros
    environment = dict(os.environ, TOP=args.top, CHECK_BUILD=str(build), CHECK_GOLD=str(gold_path),
                       CHECK_GATE=str(patched), CHECK_ENGINE=args.engine, STD_LIB_SLOW=args.liberty[0],
                       SRAM_LIBS_SLOW=" ".join(args.liberty[1:]))
    log = build / "eco2_check_yosys.log"
    print(f"Cutting {args.new} and the patched base in Yosys (log {log})", flush=True)
    script = Path(__file__).with_name("eco2_check.tcl")
    shown = re.compile(r"^(Kept as black boxes|Cut points and ports|ECO2 CHECK|Found \d+ unproven|Proved \d+|"
                       r"  Of those|  Equivalence successfully|  Unproven \$equiv|ERROR)")
    lines = []
    with open(log, "w") as output:
        process = subprocess.Popen([args.yosys, "-c", str(script)], env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if shown.match(line):
                print(f"  {line.rstrip()}", flush=True)
                lines.append(line.rstrip())
        status = process.wait()

    def failed(reason):
        fail(f"{args.plan} is not proved equivalent after {time.time() - start:.0f} s: {reason}")

    if status != 0:
        reason = next((line.strip() for line in lines if "Unproven $equiv" in line or "UNMATCHED" in line),
                      next((line.strip() for line in lines if "ERROR" in line), f"yosys exited with {status}"))
        failed(reason)

    # Prove every output of the cut, ports and register, clock gate and macro inputs, in ABC
    # A limit that ABC reaches leaves the networks undecided, which fails like a difference.
    if args.engine == "abc":
        if not any(line == "ECO2 CHECK CUT WRITTEN" for line in lines):
            failed("yosys wrote no cut")
        command = f"cec -T {args.seconds} -C {args.conflicts} {build / 'gold.blif'} {build / 'gate.blif'}"
        print(f"Proving in ABC: {command}", flush=True)
        result = subprocess.run([args.abc, "-c", command], capture_output=True, text=True)
        (build / "eco2_check_abc.log").write_text(result.stdout + result.stderr)
        verdict = [line for line in result.stdout.splitlines()
                   if line.startswith(("Networks are", "Verification failed", "Output "))]
        for line in verdict:
            print(f"  {line[:200]}", flush=True)
        if result.returncode != 0 or not any(line.startswith("Networks are equivalent") for line in verdict):
            differences = [re.sub(r"Value in Network1 = (\S+)\. Value in Network2 = (\S+)\.",
                                  r"ECO synthesis \1, patched base \2", line)
                           for line in verdict if line.startswith("Output ")]
            failed(differences[0] if differences else (verdict[0] if verdict else "ABC gave no verdict"))
    elif not any(line == "ECO2 CHECK PROVED" for line in lines):
        failed("yosys did not report the proof")
    print(f"ECO2 CHECK PASS: {args.plan} makes the base equivalent to the ECO synthesis "
          f"({time.time() - start:.0f} s)", flush=True)

if __name__ == "__main__":
    main()
