#!/usr/bin/env python3
# Workload activity table

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from array import array
from pathlib import Path

import numpy as np

WORK = Path("build/activity")
TRACE_TOP = "acr_activity_trace"
TRACE_WRAPPER = Path(__file__).resolve().parent / "activity_trace.sv"
CLOCK_GATE_MODEL = Path("tests/scan_flush/sg13g2_slgcp_1.v")
DUT_SCOPE = f"{TRACE_TOP}.acr_tb.dut"
GATE_CELL = "sg13g2_slgcp_1"
SRAM_PREFIX = "RM_IHPSG13_"
WORKLOAD_RUN = "+case=workload"
MAX_JOBS = 4
RANKED_MIN_BITS = 8
RANKED_ROWS = 40

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}

# Correlator data path, as unit and a part of the register name that selects its banks
DATA_PATH = [("u_carrier_nco", ""), ("u_mixer", ""), ("u_code_nco", ""), ("u_code_gen", ""),
             ("u_crossbar", ""), ("u_code_mixer", ""), ("u_acc", ""), ("u_context", "snapshot"),
             ("u_ring", ""), ("u_top8", "")]

# Sequencer strobes of the pipeline stages, in pipeline order
STROBES = [("read_valid", "ring read issued"),
           ("carrier_advance", "carrier NCO steps"),
           ("code_advance", "ring word at the carrier mixers and code NCO"),
           ("mixed_valid", "mixed samples at the code mixers"),
           ("accumulate_valid", "code mixer sums at the accumulators")]
IDLE_STROBES = ("mixed_valid", "accumulate_valid")


def fail(message):
    print(f"ACTIVITY FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran longer than {timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-20:]), flush=True)
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")
    return time.time() - started


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def percent(value):
    return "-" if value is None else f"{100.0 * value:.2f}"


def unit_of(path):
    return re.sub(r"\[[^\]]*\]", "", path.split(".")[0]) if "." in path else "acr"


def split_register(name):
    scope, _, leaf = name.rpartition(".")
    match = re.match(r"^([^\[]+)((?:\[[^\]]*\])*)$", leaf)
    if not match:
        fail(f"cannot read the register name {name}")
    base = f"{scope}.{match.group(1)}" if scope else match.group(1)
    return base, re.findall(r"\[[^\]]*\]", match.group(2))


def trace_name(netname):
    return split_register(netname)[0]


# Sources and kit

def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(root)] + list(arguments), capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} failed: {getattr(error, 'stderr', b'').decode(errors='replace').strip()}")
    return result.stdout


def source_names(design, case):
    bench = design["bench"]
    return (design["files"] + bench["files"] + design.get("inc", []) + bench.get("inc", [])
            + [str(CLOCK_GATE_MODEL), f"tests/cases/{case}"])


def copy_sources(root, design, case, source):
    if source.exists():
        shutil.rmtree(source)
    for name in source_names(design, case):
        path = root / name
        if path.is_dir():
            shutil.copytree(path, source / name)
        elif path.is_file():
            (source / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, source / name)
        else:
            fail(f"{path} is missing")


# Take the files from a commit, so that edits in the working tree do not reach the run
def export_sources(root, commit, design, case, source):
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    archive = git(root, "archive", "--format=tar", commit, "--", *source_names(design, case))
    result = subprocess.run(["tar", "-x", "-C", str(source)], input=archive, capture_output=True)
    if result.returncode != 0:
        fail(f"cannot unpack the files of {commit}: {result.stderr.decode(errors='replace').strip()}")
    for name in source_names(design, case):
        if not (source / name).exists():
            fail(f"{name} is not in {commit}")


def describe_sources(root, design, case, commit):
    if commit:
        return f"commit {git(root, 'rev-parse', '--short', commit).decode().strip()}"
    if subprocess.run(["git", "-C", str(root), "rev-parse"], capture_output=True).returncode != 0:
        return "a working tree outside git"
    head = git(root, "rev-parse", "--short", "HEAD").decode().strip()
    changed = git(root, "status", "--porcelain", "--", *source_names(design, case)).decode().strip()
    return f"the working tree at {head}" + (", with local changes in the RTL or bench" if changed else "")


def kit_files(design):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in liberty + models:
        if not path.is_file():
            fail(f"kit file {path} is missing")
    return liberty, models


# Register view

def run_yosys(design, liberty, source, work):
    top = design["top"]
    defines = " ".join(f"-D {name}" for name in design.get("defines", []))
    includes = " ".join(f"-I {folder}" for folder in design.get("inc", []))
    names_json = work / "names.json"
    registers_json = work / "registers.json"

    # Name every flop before the optimizations split and merge cells
    script = work / "registers.ys"
    script.write_text("\n".join([
        f"read_liberty -overwrite -setattr liberty_cell -lib {' '.join(str(path) for path in liberty)}",
        f"read_slang -D SYNTHESIS {defines} {includes} --top {top} --ignore-assertions {' '.join(design['files'])}",
        f"hierarchy -check -top {top}",
        "proc",
        "memory_collect",
        "memory_map",
        "flatten",
        "opt_clean",
        f"write_json {names_json}",
        "opt_expr",
        "opt_clean",
        "wreduce",
        "opt_clean",
        "opt_dff -sat",
        "opt_clean",
        f"write_json {registers_json}",
        "",
    ]))
    seconds = run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)], work / "yosys.out", 900, source)
    for path in (names_json, registers_json):
        if not path.is_file():
            fail(f"yosys wrote no {path}")
    return names_json, registers_json, seconds


class Netlist:
    def __init__(self, path, top):
        module = json.loads(path.read_text())["modules"].get(top)
        if module is None:
            fail(f"{path} has no module {top}")
        self.cells = module["cells"]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.nets = {}
        self.aliases = {}
        for name, info in module["netnames"].items():
            if name.startswith("$"):
                continue
            self.nets[name] = info
            for position, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.aliases.setdefault(bit, []).append((name, position))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

    def flops(self):
        for name, cell in self.cells.items():
            if cell["type"] in FLOP_TYPES:
                yield name, cell
            elif cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"]):
                fail(f"{name} is a {cell['type']}, which this table does not handle")


# Place every flop bit of the first view in its register variable
def register_places(names):
    places = {}
    for name, cell in names.flops():
        if name.startswith("$driver$"):
            variable = name[len("$driver$"):]
            base, selects = split_register(variable)
            netname = base if base in names.nets else variable
        elif name.startswith("$memory\\"):
            variable = name[len("$memory\\"):].rsplit("$", 1)[0]
            base, selects = split_register(variable)
            netname = variable
        else:
            fail(f"flop {name} carries no register name")
        if netname not in names.nets:
            fail(f"flop {name} drives no net named {netname}")
        for bit in cell["connections"]["Q"]:
            positions = [position for net, position in names.aliases.get(bit, []) if net == netname]
            if not positions:
                fail(f"flop {name} does not drive {netname}")
            places[(netname, positions[0])] = (base, tuple(selects), netname)
    return places


class Flop:
    def __init__(self, name, cell, root, gates, condition):
        self.name = name
        self.cell = cell
        self.root = root
        self.gates = gates
        self.condition = condition


# Follow a flop's clock through the clock gates to a clock port
def clock_of(netlist, bit, roots):
    gates = []
    while True:
        for root, bits in roots.items():
            if bits == [bit]:
                return root, gates
        driver = netlist.driver.get(bit)
        if driver is None or netlist.cells[driver[0]]["type"] != GATE_CELL:
            names = ", ".join(net for net, _ in netlist.aliases.get(bit, [])[:3]) or f"bit {bit}"
            fail(f"clock net {names} comes from neither a clock port nor a clock gate")
        gate = netlist.cells[driver[0]]
        gates.append((driver[0].rpartition(".")[0], gate["connections"]["GCLK"][0]))
        bit = gate["connections"]["CLK"][0]


# Load condition of a flop cell, as a list of (bit, active level) whose OR loads it
def load_condition(cell):
    kind = cell["type"]
    parameters = cell["parameters"]
    terms = []
    if "EN" in cell["connections"]:
        terms.append((cell["connections"]["EN"][0], number(parameters["EN_POLARITY"])))
    else:
        return None
    if kind == "$sdffe":
        terms.append((cell["connections"]["SRST"][0], number(parameters["SRST_POLARITY"])))
    return terms


# Tracing plan

SUPPORTED = {"$not", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor",
             "$reduce_xnor", "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$lt", "$le", "$gt", "$ge",
             "$mux", "$pmux", "$bmux", "$bwmux", "$pos"}


# Find the traced leaves of an enable, or the reason why it cannot be formed from the trace
def plan_cone(netlist, bit, leaves, reasons, seen):
    stack = [bit]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1"):
            continue
        seen.add(bit)
        if not isinstance(bit, int):
            reasons.append(f"constant {bit}")
            continue
        if bit in netlist.aliases:
            leaves.add(bit)
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            reasons.append("undriven net")
            continue
        cell = netlist.cells[driver[0]]
        if cell["type"] not in SUPPORTED:
            reasons.append(f"{cell['type']} cell")
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][port])


def alias_choices(netlist, bit, preferred):
    aliases = netlist.aliases[bit]
    ranked = sorted(aliases, key=lambda alias: (alias[0] not in preferred, alias[0].count("."), len(alias[0]),
                                                alias[0]))
    return ranked[:3]


# VCD

class Variable:
    def __init__(self, code, width, left, right):
        self.code = code
        self.width = width
        self.left = left
        self.right = right

    def position(self, index):
        if not min(self.left, self.right) <= index <= max(self.left, self.right):
            return None
        return abs(self.left - index)


def read_header(stream):
    variables = {}
    scopes = []
    for raw in stream:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$scope"):
            scopes.append(line.split()[2])
        elif line.startswith("$upscope"):
            scopes.pop()
        elif line.startswith("$var"):
            tokens = line.split()
            if len(tokens) not in (6, 7):
                fail(f"cannot read the VCD line: {line}")
            width = int(tokens[2])
            left = right = 0
            if len(tokens) == 7:
                match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", tokens[5])
                if not match:
                    fail(f"cannot read the range of the VCD line: {line}")
                left = int(match.group(1))
                right = int(match.group(2)) if match.group(2) is not None else left
            if abs(left - right) + 1 != width:
                fail(f"width and range disagree in the VCD line: {line}")
            full = ".".join(scopes + [tokens[4]])
            variables[full] = Variable(tokens[3].encode(), width, left, right)
        elif line.startswith("$enddefinitions"):
            return variables
    fail("the VCD ends inside its header")


class Trace:
    def __init__(self, variables):
        self.variables = {}
        self.elements = {}
        prefix = DUT_SCOPE + "."
        for full, variable in variables.items():
            if full.startswith(prefix):
                name = full[len(prefix):]
                self.variables[name] = variable
                match = re.fullmatch(r"(.*)\[(-?\d+)\]", name)
                if match:
                    self.elements.setdefault(match.group(1), []).append((int(match.group(2)), variable))
        for entries in self.elements.values():
            entries.sort(key=lambda entry: entry[0])

    # Find the variable and string position of one bit of a Yosys net
    def locate(self, info, netname, position):
        width = len(info["bits"])
        if netname in self.variables:
            variable = self.variables[netname]
            offset = info.get("offset", 0)
            index = offset + (width - 1 - position if info.get("upto", 0) else position)
            place = variable.position(index)
            return None if place is None else (netname, variable, place)
        entries = self.elements.get(netname)
        if not entries:
            return None

        # Yosys flattens an unpacked array with its first element in the top bits
        element_width = entries[0][1].width
        if any(variable.width != element_width for _, variable in entries) or \
                len(entries) * element_width != width:
            return None
        slot = len(entries) - 1 - position // element_width
        index, variable = entries[slot]
        low = min(variable.left, variable.right)
        return f"{netname}[{index}]", variable, variable.position(low + position % element_width)


def parse_vcd(path, wanted):
    size = path.stat().st_size
    states = {}
    for code, (counted, sampled, mask) in wanted.items():
        states[code] = [None, mask, array("q") if counted else None, array("q") if sampled else None,
                        [] if sampled else None, None]
    block = -1
    last_time = 0
    lines = 0
    report = max(size // 10, 1)
    next_report = report
    with open(path, "rb", buffering=1 << 22) as stream:
        read_header(stream)
        for line in stream:
            head = line[0]
            if head == 35:
                block += 1
                last_time = int(line[1:])
                lines += 1
                if lines & 0xfff == 0 and stream.tell() >= next_report:
                    print(f"  {100 * stream.tell() // size}% of {size / 1e6:.0f} MB", flush=True)
                    next_report += report
                continue
            if head == 98:
                space = line.index(b" ")
                value = line[1:space]
                code = line[space + 1:-1]
            elif head == 48 or head == 49:
                value = line[0:1]
                code = line[1:-1]
            elif head == 36 or head == 10:
                continue
            else:
                fail(f"the VCD has a value that a two-state run cannot give: {line[:40]!r}")
            state = states.get(code)
            if state is None or value == state[0]:
                continue
            state[0] = value
            if state[3] is not None:
                state[3].append(block)
                state[4].append(value)
            if state[2] is not None:
                if state[1] is None:
                    state[2].append(block)
                else:
                    masked = int(value, 2) & state[1]
                    if masked != state[5]:
                        state[5] = masked
                        state[2].append(block)
    return states, last_time


# Packed bit arrays over the edges of one clock

class Edges:
    def __init__(self, blocks):
        self.blocks = blocks
        self.count = len(blocks)

    def pack(self, values):
        return np.packbits(values.astype(bool))

    def share(self, packed):
        return float(np.unpackbits(packed)[:self.count].sum()) / self.count

    def ones(self):
        return self.pack(np.ones(self.count, dtype=bool))

    def zeros(self):
        return self.pack(np.zeros(self.count, dtype=bool))


class Sampler:
    def __init__(self, states, edges):
        self.states = states
        self.edges = edges
        self.indices = {}
        self.matrices = {}
        self.columns = {}

    # Take each value as it stood just before the edge, since flops load what was there
    def bit(self, variable, place, root):
        key = (variable.code, place, root)
        if key in self.columns:
            return self.columns[key]
        state = self.states[variable.code]
        blocks = np.frombuffer(state[3], dtype=np.int64)
        if len(blocks) == 0 or blocks[0] != 0:
            fail(f"the VCD gives no value at time 0 for code {variable.code.decode()}")
        index_key = (variable.code, root)
        if index_key not in self.indices:
            self.indices[index_key] = np.searchsorted(blocks, self.edges[root].blocks, side="left") - 1
        if variable.code not in self.matrices:
            width = variable.width
            text = b"".join(value.rjust(width, b"0") for value in state[4])
            self.matrices[variable.code] = np.frombuffer(text, dtype=np.uint8).reshape(-1, width) == 49
        column = self.matrices[variable.code][:, place]
        packed = self.edges[root].pack(column[self.indices[index_key]])
        self.columns[key] = packed
        return packed


class Evaluator:
    def __init__(self, netlist, sampler, locations, edges):
        self.netlist = netlist
        self.sampler = sampler
        self.locations = locations
        self.edges = edges
        self.memo = {}

    def bit(self, bit, root):
        if bit == "0":
            return self.edges[root].zeros()
        if bit == "1":
            return self.edges[root].ones()
        key = (bit, root)
        if key in self.memo:
            return self.memo[key]
        if bit in self.netlist.aliases:
            location = self.locations.get(bit)
            if location is None:
                raise LookupError("an enable signal is not in the trace")
            value = self.sampler.bit(location[1], location[2], root)
        else:
            name, port, index = self.netlist.driver[bit]
            outputs = self.cell(self.netlist.cells[name], root)
            for position, output in enumerate(self.netlist.cells[name]["connections"][port]):
                self.memo[(output, root)] = outputs[position]
            value = outputs[index]
        self.memo[key] = value
        return value

    def word(self, cell, port, width, signed, root):
        bits = [self.bit(bit, root) for bit in cell["connections"][port]]
        if len(bits) < width:
            fill = bits[-1] if signed and bits else self.edges[root].zeros()
            bits += [fill] * (width - len(bits))
        return bits[:width]

    def cell(self, cell, root):
        kind = cell["type"]
        parameters = cell["parameters"]
        y_width = number(parameters.get("Y_WIDTH", parameters.get("WIDTH", 1)))
        zero = self.edges[root].zeros()
        a_signed = number(parameters.get("A_SIGNED", 0))
        b_signed = number(parameters.get("B_SIGNED", 0))

        def reduce_or(bits):
            result = zero
            for bit in bits:
                result = result | bit
            return result

        def reduce_and(bits):
            result = ~zero
            for bit in bits:
                result = result & bit
            return result

        def one_bit(value):
            return [value] + [zero] * (y_width - 1)

        if kind in ("$not", "$pos"):
            a = self.word(cell, "A", y_width, a_signed, root)
            return [~bit for bit in a] if kind == "$not" else a
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a = self.word(cell, "A", y_width, a_signed, root)
            b = self.word(cell, "B", y_width, b_signed, root)
            if kind == "$and":
                return [x & y for x, y in zip(a, b)]
            if kind == "$or":
                return [x | y for x, y in zip(a, b)]
            if kind == "$xor":
                return [x ^ y for x, y in zip(a, b)]
            return [~(x ^ y) for x, y in zip(a, b)]
        if kind.startswith("$reduce_") or kind.startswith("$logic_"):
            a = [self.bit(bit, root) for bit in cell["connections"]["A"]]
            if kind in ("$reduce_or", "$reduce_bool"):
                return one_bit(reduce_or(a))
            if kind == "$reduce_and":
                return one_bit(reduce_and(a))
            if kind in ("$reduce_xor", "$reduce_xnor"):
                result = zero
                for bit in a:
                    result = result ^ bit
                return one_bit(result if kind == "$reduce_xor" else ~result)
            if kind == "$logic_not":
                return one_bit(~reduce_or(a))
            b = [self.bit(bit, root) for bit in cell["connections"]["B"]]
            if kind == "$logic_and":
                return one_bit(reduce_or(a) & reduce_or(b))
            return one_bit(reduce_or(a) | reduce_or(b))
        if kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
            signed = a_signed and b_signed
            width = max(number(parameters["A_WIDTH"]), number(parameters["B_WIDTH"]))
            a = self.word(cell, "A", width, signed, root)
            b = self.word(cell, "B", width, signed, root)
            if signed:
                a = a[:-1] + [~a[-1]]
                b = b[:-1] + [~b[-1]]
            equal = reduce_and([~(x ^ y) for x, y in zip(a, b)])
            if kind == "$eq":
                return one_bit(equal)
            if kind == "$ne":
                return one_bit(~equal)
            if kind in ("$gt", "$ge"):
                a, b = b, a
            less = zero
            for x, y in zip(a, b):
                less = (~x & y) | (~(x ^ y) & less)
            return one_bit(less if kind in ("$lt", "$gt") else less | equal)
        if kind in ("$mux", "$bwmux"):
            a = [self.bit(bit, root) for bit in cell["connections"]["A"]]
            b = [self.bit(bit, root) for bit in cell["connections"]["B"]]
            select = [self.bit(bit, root) for bit in cell["connections"]["S"]]
            if kind == "$mux":
                select = select * len(a)
            return [(x & ~s) | (y & s) for x, y, s in zip(a, b, select)]
        if kind == "$pmux":
            a = [self.bit(bit, root) for bit in cell["connections"]["A"]]
            b = [self.bit(bit, root) for bit in cell["connections"]["B"]]
            select = [self.bit(bit, root) for bit in cell["connections"]["S"]]
            width = len(a)
            result = [x & ~reduce_or(select) for x in a]
            for case, s in enumerate(select):
                result = [r | (y & s) for r, y in zip(result, b[case * width:(case + 1) * width])]
            return result
        if kind == "$bmux":
            width = number(parameters["WIDTH"])
            a = [self.bit(bit, root) for bit in cell["connections"]["A"]]
            select = [self.bit(bit, root) for bit in cell["connections"]["S"]]
            words = [a[k * width:(k + 1) * width] for k in range(len(a) // width)]
            for s in select:
                words = [[(x & ~s) | (y & s) for x, y in zip(words[2 * k], words[2 * k + 1])]
                         for k in range(len(words) // 2)]
            return words[0]
        raise LookupError(f"{kind} cell")


# Report

class Bank:
    def __init__(self, name, variable):
        self.name = name
        self.variable = variable
        self.places = set()
        self.flops = []
        self.instance, _, self.register = name.rpartition(".")
        self.unit = unit_of(name)
        self.loads = None
        self.idle_loads = None
        self.enable = None
        self.enable_note = ""

    @property
    def bits(self):
        return len(self.places)


def in_data_path(bank):
    return any(bank.unit == unit and part in bank.register for unit, part in DATA_PATH)


def table(rows, header, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[i]) if aligns[i] == "<" else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Load duty of every register bank and SRAM on the workload run")
    parser.add_argument("output", help="text table; the TSV goes beside it with the suffix .tsv")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--run", default=WORKLOAD_RUN, help="plusargs of the bench run, as in design.json")
    parser.add_argument("--commit", help="take the design, bench and case from this commit")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    args = parser.parse_args()
    started = time.time()

    # Check the tools and inputs
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not 1 <= args.jobs <= MAX_JOBS:
        fail(f"--jobs must be 1 to {MAX_JOBS}")
    root = Path(args.design).resolve().parent
    if args.commit:
        design = json.loads(git(root, "show", f"{args.commit}:{Path(args.design).name}"))
    else:
        design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    if args.run not in bench["plusargs"]:
        fail(f"{args.run} is not one of the bench runs of {args.design}")
    match = re.search(r"\+case=(\S+)", args.run)
    if not match:
        fail(f"{args.run} names no case")
    case = match.group(1)
    period = design["clocks"][0]["period_ns"]
    clock_ports = [clock["port"] for clock in design["clocks"]]
    liberty, models = kit_files(design)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    output = Path(args.output)
    tsv = output.with_suffix(".tsv")
    if tsv == output:
        fail("the output needs a suffix other than .tsv")

    # Copy the sources, so that edits during the run do not reach it
    print(f"Copying the RTL, bench and case {case} to {work / 'source'}", flush=True)
    sources = describe_sources(root, design, case, args.commit)
    source = work / "source"
    if args.commit:
        export_sources(root, args.commit, design, case, source)
    else:
        copy_sources(root, design, case, source)
    print(f"  sources from {sources}", flush=True)

    # Read the registers with Yosys
    print("Reading the registers with Yosys", flush=True)
    names_json, registers_json, seconds = run_yosys(design, liberty, source, work)
    names = Netlist(names_json, design["top"])
    netlist = Netlist(registers_json, design["top"])
    places = register_places(names)
    roots = {}
    for port in clock_ports:
        if port not in netlist.ports:
            fail(f"clock {port} is not a port of {design['top']}")
        roots[port] = netlist.ports[port]
    flops = []
    for name, cell in netlist.flops():
        if number(cell["parameters"]["CLK_POLARITY"]) != 1:
            fail(f"flop {name} takes the falling edge, which this table does not count")
        root_name, gates = clock_of(netlist, cell["connections"]["CLK"][0], roots)
        flops.append(Flop(name, cell, root_name, gates, load_condition(cell)))
    total_bits = sum(len(flop.cell["connections"]["Q"]) for flop in flops)
    print(f"  {total_bits} flops in {len(flops)} cells, read in {seconds:.1f} s", flush=True)

    # Assign each flop bit to its register
    registers = {}
    for flop in flops:
        for bit in flop.cell["connections"]["Q"]:
            found = [places[alias] for alias in netlist.aliases.get(bit, []) if alias in places]
            if not found:
                fail(f"a Q bit of {flop.name} belongs to no named register")
            key = found[0]
            position = [p for net, p in netlist.aliases[bit] if net == key[2]][0]
            registers.setdefault(key, []).append((position, flop))

    # Plan the enables from their cones
    plans = {}
    leaves = set()
    register_nets = {key[2] for key in registers}
    for flop in flops:
        for bit, _ in flop.condition or []:
            if bit not in plans:
                cone_leaves, reasons = set(), []
                plan_cone(netlist, bit, cone_leaves, reasons, set())
                plans[bit] = (cone_leaves, reasons)
                if not reasons:
                    leaves |= cone_leaves

    # Gated clocks, SRAM pins and sequencer strobes are read as leaves too
    gate_clocks = {}
    for flop in flops:
        for gate, bit in flop.gates:
            gate_clocks[gate] = bit
    leaves |= set(gate_clocks.values())
    srams = []
    for name, cell in netlist.cells.items():
        if cell["type"].startswith(SRAM_PREFIX):
            clock_root, clock_gates = clock_of(netlist, cell["connections"]["A_CLK"][0], roots)
            if clock_gates:
                fail(f"SRAM {name} is behind a clock gate, which its duty does not count")
            pins = (cell["connections"]["A_MEN"][0], cell["connections"]["A_WEN"][0])
            srams.append((name.rpartition(".")[0], cell["type"], clock_root, pins))
            leaves |= set(pins)
    strobes = []
    for strobe, meaning in STROBES:
        net = f"u_sequencer.{strobe}"
        if net in netlist.nets:
            strobes.append((strobe, meaning, netlist.nets[net]["bits"][0]))
            leaves.add(netlist.nets[net]["bits"][0])
    idle_strobe = next((strobe for strobe in IDLE_STROBES if any(strobe == entry[0] for entry in strobes)), None)
    if idle_strobe is None:
        fail(f"the sequencer has none of the strobes {', '.join(IDLE_STROBES)}")
    print(f"  sequencer strobes {', '.join(entry[0] for entry in strobes)}; idle cycles from {idle_strobe}",
          flush=True)
    for bit in leaves:
        if bit not in netlist.aliases:
            fail(f"a traced net has no name (bit {bit})")

    # Write the tracing configuration
    choices = {bit: alias_choices(netlist, bit, register_nets) for bit in leaves}
    traced = {trace_name(key[2]) for key in registers}
    traced |= {trace_name(net) for aliases in choices.values() for net, _ in aliases}
    traced |= set(clock_ports)
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n" + 'tracing_off -scope "*"\n'
                      + "".join(f'tracing_on -scope "{DUT_SCOPE}.{name}"\n' for name in sorted(traced)))
    print(f"  {len(registers)} registers, {len(plans)} enables, {len(srams)} SRAMs, {len(leaves)} enable, pin and "
          f"strobe bits; {len(traced)} signals to trace", flush=True)

    # Build the bench with the trace top
    print(f"Building the bench with Verilator ({args.jobs} jobs)", flush=True)
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    timescale = bench.get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-width", "65536",
               "--trace-max-array", "65536", "--timescale", timescale, "-j", str(args.jobs), "--Mdir", str(build),
               "-o", "acr_activity", "--top-module", TRACE_TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    command += [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    command += [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty[0]}; write_verilog -noattr {cells}"],
        work / "cells.log", 300)
    command += [str(config)] + design["files"] + bench["files"] + [str(TRACE_WRAPPER), str(cells),
                                                                   str(CLOCK_GATE_MODEL)]
    command += [str(model) for model in models]
    seconds = run(command, work / "verilator.log", 1800, source)
    print(f"  built in {seconds:.1f} s", flush=True)

    # Run the workload
    vcd = work / "activity.vcd"
    plusargs = args.run.split() + [f"+vcd={vcd}", f"+period_ns={period:g}"]
    print(f"Running {' '.join(plusargs)}", flush=True)
    log = work / "workload.log"
    seconds = run([str(build / "acr_activity")] + plusargs, log, 900, source)
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ")]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"the workload run did not end with BENCH PASS, see {log}")
    if any(word in line for line in lines for word in ("BENCH FAIL", "%Error", "Assertion failed")):
        fail(f"the workload run reported an error, see {log}")
    print(f"  BENCH PASS in {seconds:.1f} s, {vcd.stat().st_size / 1e6:.0f} MB of VCD", flush=True)
    for figure in figures:
        print(f"  {figure}", flush=True)

    # Read the trace header and map every register and leaf to a variable
    print(f"Reading {vcd}", flush=True)
    with open(vcd, "rb") as stream:
        trace = Trace(read_header(stream))
    banks = {}
    for key, bits in sorted(registers.items(), key=lambda item: item[0]):
        base, selects, netname = key
        info = netlist.nets[netname]
        element = f"{base}{selects[0]}" if selects else None
        if element is not None and element in trace.variables and element != netname:
            name = element
        elif netname in trace.variables:
            name = netname
        elif base in trace.variables:
            name = base
        else:
            fail(f"register {base}{''.join(selects)} is not in the trace")
        if name not in banks:
            banks[name] = Bank(name, trace.variables[name])
        bank = banks[name]
        for position, flop in bits:
            location = trace.locate(info, netname, position)
            if location is None or location[0] != name:
                fail(f"bit {position} of {netname} does not fall in {name} of the trace")
            bank.places.add(location[2])
            if flop not in bank.flops:
                bank.flops.append(flop)
    locations = {}
    for bit, aliases in choices.items():
        for net, position in aliases:
            location = trace.locate(netlist.nets[net], net, position)
            if location is not None:
                locations[bit] = location
                break

    # Parse the value changes
    wanted = {}
    for bank in banks.values():
        width = bank.variable.width
        mask = None
        if len(bank.places) != width:
            mask = sum(1 << (width - 1 - place) for place in bank.places)
        if bank.variable.code in wanted and wanted[bank.variable.code][2] != mask:
            fail(f"{bank.name} shares its trace code with a register that keeps other bits")
        wanted[bank.variable.code] = [True, False, mask]
    for location in locations.values():
        entry = wanted.setdefault(location[1].code, [False, False, None])
        entry[1] = True
    for port in clock_ports:
        if port not in trace.variables:
            fail(f"clock {port} is not in the trace")
        entry = wanted.setdefault(trace.variables[port].code, [False, False, None])
        entry[1] = True
    parse_started = time.time()
    states, last_time = parse_vcd(vcd, {code: tuple(entry) for code, entry in wanted.items()})
    for code, state in states.items():
        if state[0] is None:
            fail(f"the VCD never gives a value for code {code.decode()}")
    print(f"  parsed in {time.time() - parse_started:.1f} s, run ends at {last_time / 1000.0:.2f} ns", flush=True)

    # Count the edges of each clock
    edges = {}
    for port in clock_ports:
        state = states[trace.variables[port].code]
        blocks = np.frombuffer(state[3], dtype=np.int64)
        values = np.array([value == b"1" for value in state[4]], dtype=bool)
        rising = blocks[values & (blocks > 0)]
        if len(rising) == 0:
            fail(f"clock {port} never rises in the run")
        edges[port] = Edges(rising)
    sampler = Sampler(states, edges)
    evaluator = Evaluator(netlist, sampler, locations, edges)

    # Sample the strobes of the data path
    core = clock_ports[0]
    strobe_shares = []
    idle = None
    for strobe, meaning, bit in strobes:
        if bit not in locations:
            fail(f"strobe {strobe} is not in the trace")
        packed = evaluator.bit(bit, core)
        strobe_shares.append((strobe, meaning, edges[core].share(packed)))
        if strobe == idle_strobe:
            idle = ~np.unpackbits(packed)[:edges[core].count].astype(bool)
    idle_cycles = int(idle.sum())

    # Count the loads of every bank
    print("Counting loads and enables", flush=True)
    gate_open = {}
    for gate, bit in gate_clocks.items():
        location = locations.get(bit)
        if location is None:
            fail(f"the gated clock of {gate} is not in the trace")
        state = states[location[1].code]
        blocks = np.frombuffer(state[3], dtype=np.int64)
        values = np.array([value.rjust(location[1].width, b"0")[location[2]] == 49 for value in state[4]],
                          dtype=bool)
        for root_name in {flop.root for flop in flops if any(g == gate for g, _ in flop.gates)}:
            gate_open[(gate, root_name)] = edges[root_name].pack(np.isin(edges[root_name].blocks,
                                                                         blocks[values & (blocks > 0)]))
    unmeasured = []
    unclocked = 0
    for bank in banks.values():
        bank_roots = {flop.root for flop in bank.flops}
        if len(bank_roots) != 1:
            fail(f"{bank.name} has flops on {', '.join(sorted(bank_roots))}")
        bank.root = bank_roots.pop()
        bank.gates = sorted({gate for flop in bank.flops for gate, _ in flop.gates})
        bank.partly_gated = bool(bank.gates) and any(not flop.gates for flop in bank.flops)
        clock_edges = edges[bank.root]
        blocks = np.frombuffer(states[bank.variable.code][2], dtype=np.int64)
        blocks = blocks[blocks > 0]
        cycles = np.searchsorted(clock_edges.blocks, blocks, side="left")
        aligned = cycles < clock_edges.count
        aligned[aligned] = clock_edges.blocks[cycles[aligned]] == blocks[aligned]
        unclocked += int((~aligned).sum())
        cycles = np.unique(cycles[aligned])
        bank.loads = len(cycles)
        bank.duty = bank.loads / clock_edges.count
        if bank.root == core:
            bank.idle_loads = int(idle[cycles].sum())

        # Count the cycles in which the bank's clock pulses
        clocked = clock_edges.zeros()
        for flop in bank.flops:
            term = clock_edges.ones()
            for gate, _ in flop.gates:
                term = term & gate_open[(gate, bank.root)]
            clocked = clocked | term
        bank.clocked = clock_edges.share(clocked)

        # Form the bank's enable as the OR of its cells' gate and load condition
        if not bank.gates and all(flop.condition is None for flop in bank.flops):
            continue
        enable = clock_edges.zeros()
        try:
            for flop in bank.flops:
                term = clock_edges.ones()
                for gate, _ in flop.gates:
                    term = term & gate_open[(gate, bank.root)]
                if flop.condition is not None:
                    condition = clock_edges.zeros()
                    for bit, level in flop.condition:
                        reasons = plans[bit][1]
                        if reasons:
                            raise LookupError(reasons[0])
                        value = evaluator.bit(bit, bank.root)
                        condition = condition | (value if level else ~value)
                    term = term & condition
                enable = enable | term
            bank.enable = clock_edges.share(enable)
        except LookupError as error:
            bank.enable_note = str(error)
            unmeasured.append(bank)
    sram_rows = []
    for instance, macro, clock_root, (enable_bit, write_bit) in srams:
        for bit in (enable_bit, write_bit):
            if bit not in locations:
                fail(f"the pins of {instance} are not in the trace")
        enabled = evaluator.bit(enable_bit, clock_root)
        written = enabled & evaluator.bit(write_bit, clock_root)
        sram_rows.append((instance, macro, clock_root, edges[clock_root].share(enabled),
                          edges[clock_root].share(written), edges[clock_root].share(enabled & ~written)))

    # Write the tables
    ordered = sorted(banks.values(), key=lambda bank: (bank.unit, bank.name))
    bits = sum(bank.bits for bank in ordered)
    if bits != total_bits:
        fail(f"the banks hold {bits} flops, Yosys counts {total_bits}")
    weighted = sum(bank.bits * bank.duty for bank in ordered) / bits
    out = []
    out.append(f"Workload activity of {design['top']}")
    out.append("")
    out.append(f"Run: {' '.join(plusargs[:-2] + plusargs[-1:])} of {bench['top']} on the RTL ({sources}), "
               f"ended by BENCH PASS at {last_time / 1000.0:.2f} ns")
    for figure in figures:
        out.append(f"  {figure}")
    out.append("Clock cycles over the whole run: " + ", ".join(f"{port} {edges[port].count}" for port in clock_ports))
    out.append(f"Registers from Yosys (proc, memory_map, flatten, opt_dff -sat, wreduce): {bits} flops in "
               f"{len(ordered)} banks, flop-weighted load duty {percent(weighted)}%")
    out.append("Load duty is the share of the bank's clock cycles in which any of its flops takes a new value. "
               "Clocked is the share in which its clock gate lets the edge through, and enable the share in which "
               "the gate is open and its load enable true.")
    out.append(f"Value changes away from an edge of the bank's clock (asynchronous resets) are not counted: "
               f"{unclocked} in all.")
    out.append("")

    # Register banks
    out.append("Register banks")
    rows = []
    for bank in ordered:
        gate = ", ".join(bank.gates) + (" (part)" if bank.partly_gated else "") if bank.gates else "-"
        enable = "?" if bank.enable_note else percent(bank.enable)
        idle_duty = "-" if bank.idle_loads is None or idle_cycles == 0 else percent(bank.idle_loads / idle_cycles)
        rows.append([bank.instance or design["top"], bank.register, bank.bits, bank.root, gate,
                     percent(bank.clocked), percent(bank.duty), enable, idle_duty])
    out += table(rows, ["instance", "register", "bits", "clock", "clock gate", "clocked %", "load %", "enable %",
                        "idle load %"], "<<><<>>>>")
    out.append("")

    # SRAMs
    out.append("SRAM instances")
    rows = [[instance, macro, clock_root, percent(enabled), percent(written), percent(read)]
            for instance, macro, clock_root, enabled, written, read in sram_rows]
    out += table(rows, ["instance", "macro", "clock", "enabled %", "written %", "read %"], "<<<>>>")
    out.append("")

    # Units
    out.append("Units")
    units = {}
    for bank in ordered:
        entry = units.setdefault(bank.unit, [0, 0, 0.0, 0])
        entry[0] += 1
        entry[1] += bank.bits
        entry[2] += bank.bits * bank.duty
        entry[3] += bank.bits if bank.gates else 0
    rows = [[unit, count, flops_count, gated, percent(load / flops_count), f"{flops_count - load:.1f}"]
            for unit, (count, flops_count, load, gated) in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["all", len(ordered), bits, sum(entry[3] for entry in units.values()), percent(weighted),
                 f"{bits * (1 - weighted):.1f}"])
    out += table(rows, ["unit", "banks", "flops", "gated flops", "mean load %", "flops x idle share"], "<>>>>>")
    out.append("")

    # Data path
    out.append("Correlator data path")
    share = idle_cycles / edges[core].count
    out.append(f"No channel is processed ({idle_strobe} low) in {idle_cycles} of {edges[core].count} {core} cycles, "
               f"{percent(share)}% of the run.")
    rows = [[strobe, meaning, percent(high), percent(1 - high)] for strobe, meaning, high in strobe_shares]
    out += table(rows, ["strobe", "stage", "high %", "low %"], "<<>>")
    out.append(f"Each load below is counted as processing or idle by {idle_strobe} in its own cycle. The stages lie "
               f"a few cycles apart, which moves only the first and last cycles of each segment.")
    out.append("")
    path_banks = [bank for bank in ordered if in_data_path(bank)]
    rows = []
    for bank in path_banks:
        active_cycles = edges[core].count - idle_cycles
        active = "-" if bank.idle_loads is None else percent((bank.loads - bank.idle_loads) / active_cycles)
        idle_duty = "-" if bank.idle_loads is None else percent(bank.idle_loads / idle_cycles)
        rows.append([bank.name, bank.bits, percent(bank.duty), active, idle_duty, "?" if bank.enable_note
                     else percent(bank.enable)])
    path_bits = sum(bank.bits for bank in path_banks)
    path_idle = sum(bank.bits * bank.idle_loads for bank in path_banks if bank.idle_loads is not None)
    rows.append(["all", path_bits, percent(sum(bank.bits * bank.duty for bank in path_banks) / path_bits), "",
                 percent(path_idle / path_bits / idle_cycles), ""])
    out += table(rows, ["register", "bits", "load %", "load % while processing", "load % while idle",
                        "enable %"], "<>>>>>")
    out.append("")

    # Ranking
    ranked = sorted((bank for bank in ordered if bank.bits >= RANKED_MIN_BITS),
                    key=lambda bank: -bank.bits * (1 - bank.duty))
    out.append(f"Clock gating potential, banks of at least {RANKED_MIN_BITS} flops by flops x (1 - load duty), "
               f"first {min(RANKED_ROWS, len(ranked))} of {len(ranked)}")
    rows = [[rank + 1, bank.name, bank.bits, percent(bank.duty), f"{bank.bits * (1 - bank.duty):.1f}",
             percent(bank.clocked), ", ".join(bank.gates) or "-"] for rank, bank in enumerate(ranked[:RANKED_ROWS])]
    out += table(rows, ["rank", "register", "bits", "load %", "potential", "clocked %", "clock gate"], "><>>>><")
    out.append("")

    # Enables that the trace cannot form
    out.append(f"Enables not measured: {len(unmeasured)} banks, {sum(bank.bits for bank in unmeasured)} flops")
    for bank in unmeasured:
        out.append(f"  {bank.name}: {bank.enable_note}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(out) + "\n")

    # Write one row for each bank and SRAM
    header = ["kind", "unit", "instance", "name", "bits", "clock", "clock_gate", "cycles", "clocked_duty", "loads",
              "load_duty", "enable_duty", "idle_loads", "idle_cycles", "potential", "enabled_duty", "written_duty"]
    rows = ["\t".join(header)]
    for bank in ordered:
        rows.append("\t".join(str(value) for value in [
            "register", bank.unit, bank.instance or design["top"], bank.register, bank.bits, bank.root,
            ",".join(bank.gates) or "-", edges[bank.root].count, f"{bank.clocked:.6f}", bank.loads,
            f"{bank.duty:.6f}",
            "?" if bank.enable_note else ("-" if bank.enable is None else f"{bank.enable:.6f}"),
            "-" if bank.idle_loads is None else bank.idle_loads, idle_cycles if bank.root == core else "-",
            f"{bank.bits * (1 - bank.duty):.3f}", "-", "-"]))
    for instance, macro, clock_root, enabled, written, read in sram_rows:
        rows.append("\t".join(str(value) for value in [
            "sram", unit_of(instance), instance, macro, "-", clock_root, "-", edges[clock_root].count, "-", "-",
            "-", "-", "-", "-", "-", f"{enabled:.6f}", f"{written:.6f}"]))
    tsv.write_text("\n".join(rows) + "\n")
    print(f"  {len(ordered)} banks, {bits} flops, weighted load duty {percent(weighted)}%; "
          f"no channel processed in {percent(share)}% of {core} cycles", flush=True)
    print(f"Wrote {output} and {tsv} in {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
