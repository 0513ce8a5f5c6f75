#!/usr/bin/env python3
# Changed registers and their cones between two syntheses

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.MULTILINE)

# Random patterns of mixed density, so that wide decodes such as one register address are hit too
WORDS = 128
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
DENSITIES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]

# A net of the change that the random patterns set to its rarer value fewer than RARE times gets a segment
# of its own, in which the leaves of its cone repeat its hits and every other leaf is drawn afresh.
# One register address and an idle search together hit in about one pattern of 8192, too few to tell a
# written register from one that holds, or a read select from any net that happens to cover it.
RARE = 16
SEGMENT = 2048
SEGMENTS_MAX = 8


def fail(message):
    print(f"ECO2 CONES FAIL: {message}", flush=True)
    sys.exit(1)


# Output functions of every cell from Liberty, with state outputs left as None
def read_liberty(paths):
    cells = {}
    token = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)|\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        pins = pin = None
        for match in token.finditer(Path(path).read_text()):
            name, pin_name, direction, function = match.groups()
            if name:
                pins = cells.setdefault(name, {})
            elif pin_name and pins is not None:
                pin = pins.setdefault(pin_name, {})
            elif direction and pin is not None:
                pin["direction"] = direction
            elif function is not None and pin is not None:
                pin["function"] = function
    library = {}
    for name, pins in cells.items():
        outputs = {}
        for pin_name, pin in pins.items():
            if pin.get("direction") != "output":
                continue
            function = pin.get("function")
            if function is None or re.search(r"IQ|int_", function):
                outputs[pin_name] = None
            else:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                outputs[pin_name] = compile(expression, f"{name}/{pin_name}", "eval")
        library[name] = {"outputs": outputs, "sequential": any(value is None for value in outputs.values())}
    return library


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


# Netlist as instances with pin connections, one net name a bit
class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            name = name.rstrip()
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master not in library:
                continue
            pins = {}
            for pin, nets in CONNECTION.findall(body.strip()):
                pins[pin] = [bit.rstrip() for bit in split_bits(nets) if bit]
            name = name.rstrip()
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                if pin in library[master]["outputs"]:
                    for index, net in enumerate(bits):
                        self.driver[net] = (name, pin, len(bits) - 1 - index)
        if not self.instances:
            fail(f"no cell instances read from {path}")


def transparent(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def tie_stem(name):
    match = re.match(r"^\\?(.*)\.g_(low|high)\.u_tie$", name)
    return match.group(1) if match else None


def generator(key):
    return random.Random(hashlib.sha256(key.encode()).digest())


def ones(value):
    return bin(value).count("1")


# Random bits of one leaf, in words of mixed density
def pattern(key, words=WORDS):
    source = generator(key)
    value = 0
    for word in range(words):
        density = DENSITIES[word % len(DENSITIES)]
        bits = sum(1 << bit for bit in range(64) if source.random() < density)
        value |= bits << (64 * word)
    return value


# Random words of one bus, often small, one-hot or one-cold, so that register addresses and wide compares
# are hit too
def bus_words(key, width=WIDTH):
    source = generator(key)
    words = []
    for _ in range(width):
        draw = source.random()
        if draw < 0.4:
            words.append(source.randrange(32))
        elif draw < 0.7:
            words.append(source.getrandbits(64))
        elif draw < 0.85:
            words.append(1 << source.randrange(64))
        else:
            words.append(((1 << 64) - 1) ^ (1 << source.randrange(64)))
    return words


# Simulated value of every net, with registers, ports, macros and kept ties as named random leaves
class Values:
    def __init__(self, netlist, library, replace, aliases, segments=()):
        self.netlist = netlist
        self.library = library
        self.replace = replace
        self.aliases = aliases
        self.segments = segments
        self.memo = {}
        self.patterns = {}
        self.buses = {}

    def random_value(self, key, suffix, width):
        bus = re.match(r"^(.*)\[(\d+)\](.*)$", key) or re.match(r"^(R:.*:A_\w+):(\d+)()$", key)
        if bus:
            name = bus.group(1) + "[]" + bus.group(3) + suffix
            if name not in self.buses:
                self.buses[name] = bus_words(name, width)
            bit = int(bus.group(2)) % 64
            return sum(((word >> bit) & 1) << index for index, word in enumerate(self.buses[name]))
        return pattern(key + suffix, width // 64)

    # Random part first, then one segment a rare net
    def leaf_value(self, key):
        if key not in self.patterns:
            value = self.random_value(key, "", WIDTH)
            for index, (support, hits) in enumerate(self.segments):
                if key in support:
                    segment = sum(((value >> hits[bit % len(hits)]) & 1) << bit for bit in range(SEGMENT))
                else:
                    segment = self.random_value(key, f"#{index}", SEGMENT)
                value |= segment << (WIDTH + SEGMENT * index)
            self.patterns[key] = value
        return self.patterns[key]

    # Constant, leaf key with its polarity, or None for a gate output
    def leaf_key(self, net):
        netlist = self.netlist
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return 1
        if net not in netlist.driver:
            return (f"P:{net}", False) if netlist.ports.get(net) == "input" else 0
        name, pin, bit = netlist.driver[net]
        master, _ = netlist.instances[name]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            stem = tie_stem(name)
            if stem is None:
                return int(master == "sg13g2_tiehi")
            return (self.replace.get(stem, f"T:{stem}"), False)
        if self.library[master]["outputs"][pin] is None:
            register = self.aliases.get(name, name)
            if pin == "Q_N":
                return (f"R:{register}:Q:0", True)
            return (f"R:{register}:{pin}:{bit}", False)
        return None

    def leaf(self, net):
        key = self.leaf_key(net)
        if key is None:
            return None
        if key in (0, 1):
            return MASK if key else 0
        value = self.leaf_value(key[0])
        return ~value & MASK if key[1] else value

    # Leaf keys of the cone that drives a net
    def support(self, net):
        keys = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                if key not in (0, 1):
                    keys.add(key[0])
                continue
            name, _, _ = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            pending += [bits[0] for pin, bits in pins.items() if pin not in self.library[master]["outputs"]]
        return keys

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: bits[0] for input_pin, bits in pins.items()
                      if input_pin not in self.library[master]["outputs"]}
            waiting = [net for net in inputs.values() if net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {input_pin: self.memo[net] for input_pin, net in inputs.items()}
            self.memo[current] = eval(self.library[master]["outputs"][pin], {}, scope) & MASK
            stack.pop()
        return self.memo[net]


def clean(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def main():
    parser = argparse.ArgumentParser(description="Find the registers that differ between two syntheses and "
                                                 "plan the cells that carry the new logic into a database")
    parser.add_argument("base", help="synthesized netlist of the frozen design")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--replace", nargs="*", default=[],
                        help="TIE=REGISTER: a kept tie of the base whose net the new register drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    global MASK

    library = read_liberty(args.liberty)
    print(f"Reading {args.base}", flush=True)
    base = Netlist(args.base, library)
    print(f"Reading {args.new}", flush=True)
    new = Netlist(args.new, library)
    print(f"  {len(base.instances)} and {len(new.instances)} instances", flush=True)

    # Give each replaced tie the leaf of the register that takes its net
    replace = {}
    for pair in args.replace:
        tie, register = pair.split("=")
        if not any(tie_stem(name) == tie for name in base.instances):
            fail(f"the base has no kept tie {tie}")
        replace[tie] = f"R:\\{register}:Q:0"

    # Pair the registers that synthesis merged under another name, by the net that they drive
    def registers(netlist):
        return {name: pins for name, (master, pins) in netlist.instances.items()
                if library[master]["sequential"]}
    base_registers = registers(base)
    new_registers = registers(new)
    driven = {}
    for name, pins in base_registers.items():
        if name not in new_registers:
            for pin in library[base.instances[name][0]]["outputs"]:
                for net in pins.get(pin, []):
                    driven[net] = name
    aliases = {}
    for name, pins in new_registers.items():
        if name in base_registers:
            continue
        partners = {driven.get(net) for pin in library[new.instances[name][0]]["outputs"]
                    for net in pins.get(pin, [])}
        if len(partners) == 1 and None not in partners:
            aliases[name] = partners.pop()
            print(f"  {clean(name)} is the base's {clean(aliases[name])}", flush=True)
    missing = [name for name in base_registers if name not in new_registers and name not in aliases.values()]
    if missing:
        fail(f"registers of the base missing from the new netlist: {' '.join(missing[:10])}")

    # Compare the inputs of every register and macro, and every output port
    def compare(base_values, new_values):
        changed = []
        added = []
        for name, pins in sorted(new_registers.items()):
            master = new.instances[name][0]
            if name not in base_registers and name not in aliases:
                added.append(name)
                continue
            base_pins = base.instances[aliases.get(name, name)][1]
            for pin, bits in pins.items():
                if pin in library[master]["outputs"]:
                    continue
                for index, net in enumerate(bits):
                    base_net = base_pins.get(pin, [None] * len(bits))[index]
                    if base_net is None or new_values.of(net) != base_values.of(base_net):
                        changed.append((name, pin, index, net))
        return changed, added

    # Find the rare nets of the change on random patterns alone
    print(f"Simulating both netlists on {WIDTH} random patterns", flush=True)
    first_values = Values(new, library, {}, aliases)
    changed, added = compare(Values(base, library, replace, {}), first_values)
    roots = [bits[0] for name in added for pin, bits in sorted(new.instances[name][1].items())
             if pin not in library[new.instances[name][0]]["outputs"]]
    roots += [net for _, _, _, net in changed]
    cone = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in cone or first_values.leaf_key(net) is not None:
            continue
        cone.add(net)
        master, pins = new.instances[new.driver[net][0]]
        pending += [bits[0] for pin, bits in pins.items() if pin not in library[master]["outputs"]]

    # Add a segment for the rarest net left, until none is rare
    segments = []
    while True:
        width = WIDTH + SEGMENT * len(segments)
        MASK = (1 << width) - 1
        values = Values(new, library, {}, aliases, segments)
        rare = []
        for net in sorted(cone):
            value = values.of(net)
            hits = min(ones(value), width - ones(value))
            if 0 < hits < RARE:
                rare.append((hits, net, value if ones(value) == hits else ~value & MASK))
        if not rare:
            break
        if len(segments) == SEGMENTS_MAX:
            fail(f"{len(rare)} nets of the change still take their rarer value in fewer than {RARE} "
                 f"patterns, {clean(min(rare)[1])} in {min(rare)[0]}")
        hits, net, value = min(rare)
        segments.append((values.support(net), [bit for bit in range(width) if value >> bit & 1]))
        print(f"  {clean(net)} takes its rarer value in {hits} patterns: segment {len(segments)} repeats them "
              f"on {len(segments[-1][0])} leaves", flush=True)

    # Simulate both netlists on the random patterns and the segments
    MASK = (1 << (WIDTH + SEGMENT * len(segments))) - 1
    print(f"Simulating both netlists on {WIDTH + SEGMENT * len(segments)} patterns", flush=True)
    base_values = Values(base, library, replace, {}, segments)
    new_values = Values(new, library, {}, aliases, segments)
    known = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        known.setdefault(base_values.of(net), net)
    changed, added = compare(base_values, new_values)
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and new_values.of(port) != base_values.of(port):
            fail(f"output port {port} differs, which this script does not rewire")
    print(f"New registers: {len(added)}", flush=True)
    for name in added:
        print(f"  {clean(name)}", flush=True)
    print(f"Changed register pins: {len(changed)}", flush=True)
    for name, pin, index, _ in changed:
        print(f"  {clean(aliases.get(name, name))}/{pin}", flush=True)

    # Describe an existing signal by its net and the drivers that may still carry it
    def signal(net):
        refs = [f"n:{clean(net)}"]
        while net in base.driver:
            name, pin, _ = base.driver[net]
            master, pins = base.instances[name]
            if master.startswith("RM_"):
                break
            refs.append(f"d:{clean(name)}:{pin}")
            if not transparent(master):
                break
            net = pins["A"][0]
            refs.append(f"n:{clean(net)}")
        if net not in base.driver and base.ports.get(net) == "input":
            refs.append(f"p:{clean(net)}")
        return "signal " + " ".join(refs)

    # Copy a cone back to nets whose values the base already has
    lines = []
    copied = {}
    new_nets = {}

    def new_net(net):
        return f"net {new_nets.setdefault(net, len(new_nets))}"

    def netref(net):
        while net in new.driver and transparent(new.instances[new.driver[net][0]][0]):
            net = new.instances[new.driver[net][0]][1]["A"][0]
        value = new_values.of(net)
        if value in (0, MASK):
            return f"const {int(value == MASK)}"
        if value in known:
            return signal(known[value])
        if net not in new.driver:
            fail(f"net {net} of the new netlist has no driver and no match in the base")
        name, pin, _ = new.driver[net]
        master, pins = new.instances[name]
        if name in added:
            return new_net(net)
        if library[master]["sequential"]:
            fail(f"register {name} feeds the change but neither matches nor is new")
        if name not in copied:
            copied[name] = f"{args.prefix}_{len(copied)}"
            lines.append(f"cell {copied[name]} {master} {clean(name)}")
            for input_pin, bits in sorted(pins.items()):
                if input_pin not in library[master]["outputs"]:
                    lines.append(f"pin {copied[name]} {input_pin} {netref(bits[0])}")
            for output_pin, bits in pins.items():
                if output_pin in library[master]["outputs"] and bits:
                    lines.append(f"pin {copied[name]} {output_pin} {new_net(bits[0])}")
        return new_net(net)

    # New registers first, then the changed pins of existing ones
    for name in added:
        lines.append(f"register {clean(name)} {new.instances[name][0]}")
    for name in added:
        master, pins = new.instances[name]
        outputs = {}
        for pin, bits in sorted(pins.items()):
            net = bits[0]
            if pin in library[master]["outputs"]:
                value = new_values.of(net)
                outputs[pin] = signal(known[value]) if value in known else new_net(net)
                lines.append(f"pin {clean(name)} {pin} {outputs[pin]}")
            elif pin == "CLK":
                lines.append(f"pin {clean(name)} {pin} clock {netref(net).split(' ', 1)[1]}")
            else:
                lines.append(f"pin {clean(name)} {pin} {netref(net)}")

        # Refuse a new register whose data is its own output on every pattern, as it would never load
        for pin, bits in pins.items():
            if pin not in library[master]["outputs"] and pin != "CLK" and \
                    new_values.of(bits[0]) in [new_values.of(out[0]) for out_pin, out in pins.items()
                                               if out_pin in library[master]["outputs"]]:
                fail(f"{clean(name)}/{pin} equals the register's own output on all patterns")
    # Gates that netref would copy for a net, beyond those already copied
    def copy_cost(net, seen):
        while net in new.driver and transparent(new.instances[new.driver[net][0]][0]):
            net = new.instances[new.driver[net][0]][1]["A"][0]
        value = new_values.of(net)
        if value in (0, MASK) or value in known or net not in new.driver or net in seen:
            return 0
        name, _, _ = new.driver[net]
        master, pins = new.instances[name]
        if name in added or name in copied or library[master]["sequential"]:
            return 0
        seen.add(net)
        return 1 + sum(copy_cost(bits[0], seen) for pin, bits in pins.items()
                       if pin not in library[master]["outputs"])

    def cone_nets(net):
        found = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in found or net not in new.driver:
                continue
            name, _, _ = new.driver[net]
            master, pins = new.instances[name]
            if library[master]["sequential"]:
                continue
            found.add(net)
            pending += [bits[0] for pin, bits in pins.items() if pin not in library[master]["outputs"]]
        return found

    def patch_cell(master, inputs):
        cell = f"{args.prefix}_{len(copied)}"
        copied[cell] = cell
        lines.append(f"cell {cell} {master} patch")
        for pin, reference in inputs.items():
            lines.append(f"pin {cell} {pin} {reference}")
        output = f"net patch_{cell}"
        lines.append(f"pin {cell} {next(iter(library[master]['outputs']))} {output}")
        return output

    def operand(net, inverted):
        reference = netref(net)
        return patch_cell("sg13g2_inv_1", {"A": reference}) if inverted else reference

    # Patch a changed register pin with one gate on its old net where the new cone holds a term that
    # covers the difference, else copy its whole cone
    # new = old | term where the new value only adds ones, new = old & !term where it only removes them.
    for name, pin, index, net in changed:
        if len(new.instances[name][1][pin]) != 1:
            fail(f"{name}/{pin} is a bus pin, which this script does not rewire")
        register = aliases.get(name, name)
        old_net = base.instances[register][1][pin][0]
        new_value = new_values.of(net)
        old_value = base_values.of(old_net)
        if old_value & ~new_value == 0:
            kind, difference, ceiling = "or", new_value & ~old_value, new_value
        elif new_value & ~old_value == 0:
            kind, difference, ceiling = "and", old_value & ~new_value, ~new_value & MASK
        else:
            kind = None
        if kind and ones(difference) < RARE:
            print(f"  {clean(register)}/{pin}: the change shows in {ones(difference)} patterns only, "
                  f"too few to pick a patch term", flush=True)
            kind = None
        best = None
        if kind:
            terms = []
            for candidate in sorted(cone_nets(net)):
                value = new_values.of(candidate)
                for inverted in (False, True):
                    term = ~value & MASK if inverted else value
                    if difference & ~term == 0:
                        terms.append((candidate, inverted, term, copy_cost(candidate, set()) + inverted))
            for candidate, inverted, term, cost in terms:
                if term & ~ceiling == 0 and (best is None or cost < best[0]):
                    best = (cost, [(candidate, inverted)])
            for first in range(len(terms)):
                for second in range(first + 1, len(terms)):
                    a, b = terms[first], terms[second]
                    if a[2] & b[2] & ~ceiling == 0:
                        cost = copy_cost(a[0], set()) + copy_cost(b[0], set()) + a[1] + b[1] + 1
                        if best is None or cost < best[0]:
                            best = (cost, [a[:2], b[:2]])
        target = f"pin {clean(register)} {pin}"
        if best is None:
            print(f"  {clean(register)}/{pin}: whole cone", flush=True)
            lines.append(f"{target} {netref(net)}")
            continue
        operands = [operand(candidate, inverted) for candidate, inverted in best[1]]
        old = signal(old_net)
        if kind == "or" and len(operands) == 2:
            output = patch_cell("sg13g2_a21o_1", {"A1": operands[0], "A2": operands[1], "B1": old})
        elif kind == "or":
            output = patch_cell("sg13g2_or2_1", {"A": old, "B": operands[0]})
        elif len(operands) == 2:
            term = patch_cell("sg13g2_nand2_1", {"A": operands[0], "B": operands[1]})
            output = patch_cell("sg13g2_and2_1", {"A": old, "B": term})
        else:
            output = patch_cell("sg13g2_nor2b_1", {"A": operands[0], "B_N": old})
        print(f"  {clean(register)}/{pin}: {kind} patch of {len(best[1])} terms, {best[0]} gates before it",
              flush=True)
        lines.append(f"{target} {output}")

    Path(args.plan).write_text("\n".join(lines) + "\n")
    print(f"Plan: {len(added)} new registers, {len(copied)} copied gates, {len(new_nets)} new nets "
          f"in {args.plan}", flush=True)


if __name__ == "__main__":
    main()
