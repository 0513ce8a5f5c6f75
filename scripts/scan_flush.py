#!/usr/bin/env python3
# Scan flush simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 10
BENCH = Path("tests/scan_flush/acr_scan_flush_tb.sv")
CLOCK_GATE_MODEL = Path("tests/scan_flush/sg13g2_slgcp_1.v")
SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# Fill, then a marker that carries the chain number, then fill again
FILL = "0011"
LEAD = FILL * 2
MARKER_END = len(LEAD) + 13
SPARE_CYCLES = 64


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, env=None):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran longer than {timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-20:]), flush=True)
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")
    return time.time() - started


def pattern(chain, cycles):
    bits = LEAD + "11110" + format(chain, "04b") + "1000"
    while len(bits) < cycles:
        bits += FILL
    return bits[:cycles]


# Read the flow's chain report, one row for each chain
def read_chain_report(path):
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"chain\s+clock\s+flops\s+first and last flop$", lines[0]):
        fail(f"{path} does not start with the chain header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"(\d+)\s+(clk_\w+)\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        chain = int(match.group(1))
        chains[chain] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Read an edit list of scan connections to cut
def read_edits(path):
    cuts = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"cut\s+(\d+)\s+(\d+)$", line)
        if not match or int(match.group(1)) >= CHAINS or int(match.group(2)) < 1:
            fail(f"unparsed edit in {path}: {line}")
        cuts += [match.group(1), match.group(2)]
    if not cuts:
        fail(f"{path} holds no edit")
    return cuts


def measured_length(sent, seen):
    cycles = len(sent)
    for length in range(1, cycles - MARKER_END + 2):
        if all(seen[cycle] == sent[cycle - length + 1] for cycle in range(length - 1, cycles)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed netlist")
    parser.add_argument("--odb", default="build/flow/results/5_place.odb")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--build", default="build/checks/scan_flush")
    parser.add_argument("--edits", help="edit list of scan connections to cut in the netlist copy")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in SRAM_MACROS]
    sram_models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    odb = Path(args.odb)
    report = Path(args.chains)
    for path in [odb, report, liberty, BENCH, CLOCK_GATE_MODEL] + sram_models:
        if not path.is_file():
            fail(f"{path} is missing")
    newest = max(Path("rtl").glob("*.sv"), key=lambda path: path.stat().st_mtime)
    if odb.stat().st_mtime < newest.stat().st_mtime:
        print(f"Note: {odb} is older than {newest}", flush=True)
    chains = read_chain_report(report)
    cuts = read_edits(Path(args.edits)) if args.edits else []
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Trace the chains and write the netlist copy
    print(f"Writing the netlist of {odb}", flush=True)
    netlist = build / "acr_scan.v"
    trace = build / "chains_traced.txt"
    environment = dict(os.environ, FLUSH_ODB=str(odb), FLUSH_NETLIST=str(netlist), FLUSH_TRACE=str(trace),
                       FLUSH_CHAINS=str(CHAINS), FLUSH_CUTS=" ".join(cuts))
    log = build / "netlist.log"
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/scan_flush.tcl"], log, 600, environment)
    for line in log.read_text().splitlines():
        if line.startswith(("Traced", "Cut")):
            print(f"  {line}", flush=True)
    print(f"  done in {seconds:.1f} s", flush=True)

    # Hold the traced chains to the flow's report
    traced = {}
    for line in trace.read_text().splitlines():
        chain, position, name = line.split(" ", 2)
        traced.setdefault(int(chain), []).append(name)
    for chain, (clock, flops, first, last) in chains.items():
        order = traced.get(chain, [])
        if len(order) != flops or order[0] != first or order[-1] != last:
            fail(f"chain {chain} in the database ({len(order)} flops) differs from {report} ({flops} flops)")

    # Write cell models from Liberty
    print("Writing cell models from Liberty", flush=True)
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        build / "cells.log", 120)
    models = set(re.findall(r"^module (\w+)", cells.read_text(), re.MULTILINE))
    models |= {"sg13g2_slgcp_1"} | set(SRAM_MACROS)
    masters = set(re.findall(r"^ (sg13g2_\w+|RM_\w+) ", netlist.read_text(), re.MULTILINE))
    if not masters:
        fail(f"no cell instances found in {netlist}")
    if masters - models:
        fail(f"no model for {' '.join(sorted(masters - models))}")
    print(f"  {len(masters)} cell types in the netlist, each with a model", flush=True)

    # Build the simulation
    print(f"Building the simulation with Verilator ({args.threads} threads)", flush=True)
    binary = "acr_scan_flush"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(build / "obj"),
               "-o", binary, "--top-module", "acr_scan_flush_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               str(BENCH), str(netlist), str(cells), str(CLOCK_GATE_MODEL)] + [str(model) for model in sram_models]
    seconds = run(command, build / "verilator.log", 1800)
    print(f"  built in {seconds:.1f} s", flush=True)

    # Shift the patterns, starting from random flop contents
    cycles = max(flops for _, flops, _, _ in chains.values()) + SPARE_CYCLES
    sent = [pattern(chain, cycles) for chain in range(CHAINS)]
    stimulus = build / "stimulus.txt"
    response = build / "response.txt"
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    print(f"Shifting {cycles} cycles at 40 ns into all {CHAINS} chains", flush=True)
    command = [str(build / "obj" / binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
               f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    seconds = run(command, build / "simulation.log", 600)
    print(f"  simulated in {seconds:.1f} s", flush=True)

    # Find the delay from each scan_in to its scan_out
    lines = response.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{CHAINS}}}", line) for line in lines):
        fail(f"{response} does not hold {cycles} lines of {CHAINS} known bits")
    failures = 0
    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'measured':>9}  result", flush=True)
    for chain in range(CHAINS):
        clock, flops, _, _ = chains[chain]
        seen = "".join(line[CHAINS - 1 - chain] for line in lines)
        length = measured_length(sent[chain], seen)
        if length == flops:
            result = "pass"
        elif length is None:
            result = f"FAIL, scan_out[{chain}] never shows the pattern of scan_in[{chain}]"
        else:
            result = f"FAIL, {length} cycles instead of {flops}"
        failures += result != "pass"
        print(f"{chain:<6} {clock:<9} {flops:>6} {length or '-':>9}  {result}", flush=True)
    if failures:
        fail(f"{failures} of {CHAINS} chains do not shift")
    print("SCAN FLUSH PASS", flush=True)


if __name__ == "__main__":
    main()
