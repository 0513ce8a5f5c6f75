#!/usr/bin/env python3
# Four-state reset run

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

BENCH = Path("tests/xcheck/acr_xcheck_tb.sv")
BENCH_TOP = "acr_xcheck_tb"


def fail(message):
    print(f"XCHECK FAIL: {message}", flush=True)
    sys.exit(1)


def kit_models():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        cells / "sg13g2_udp.v",
        cells / "sg13g2_stdcell.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"kit model {model} is missing")
    return models


# Apply a patch to scratch copies of the RTL files that it names
def patched_files(files, patch, scratch):
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.MULTILINE)
    if not targets:
        fail(f"{patch} names no file")
    if scratch.exists():
        shutil.rmtree(scratch)
    for target in targets:
        if target not in files:
            fail(f"{patch} changes {target}, which is not an RTL file of design.json")
        copy = scratch / target
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(target, copy)
    with patch.open() as stream:
        result = subprocess.run(["patch", "-p1", "-d", str(scratch)], stdin=stream, capture_output=True, text=True)
    print(result.stdout.rstrip(), flush=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stderr.strip()}")
    for target in targets:
        print(f"Using the patched copy of {target}", flush=True)
    return [str(scratch / name) if name in targets else name for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of the RTL in Icarus")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--patch", help="patch applied to scratch copies of RTL files")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design = json.loads(Path(args.design).read_text())
    files = design["files"]
    for name in files + [str(BENCH)]:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    models = kit_models()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    if args.patch:
        files = patched_files(files, Path(args.patch), build / "patched")

    # Compile the RTL with the kit's cell and SRAM models
    print(f"Compiling {len(files)} RTL files with Icarus", flush=True)
    image = build / "acr_xcheck.vvp"
    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image)]
    command += files + [str(model) for model in models] + [str(BENCH)]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog took longer than {args.timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if "error" in line.lower()]
    notes = [line for line in lines if "sorry:" in line]
    print(f"  {len(notes)} lines of unsupported timing paths and sensitivity lists, see {compile_log}", flush=True)
    if result.returncode != 0 or errors:
        for line in (errors or lines)[:20]:
            print(f"  {line}", flush=True)
        fail(f"iverilog stopped with code {result.returncode}")
    print(f"  compiled in {time.time() - started:.1f} s", flush=True)

    # Run the bench and echo its lines
    print("Running the reset sequence", flush=True)
    run_log = build / "run.log"
    started = time.time()
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(args.timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        if "$finish called" not in line:
            print(f"  {lines[-1]}", flush=True)
    process.wait()
    timer.cancel()
    output = "\n".join(lines)
    run_log.write_text(output + "\n")
    if time.time() - started >= args.timeout:
        fail(f"the simulation ran longer than {args.timeout} s")
    print(f"  ran in {time.time() - started:.1f} s", flush=True)

    # Judge the run by its last verdict
    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK ")]
    if process.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}")
    if not verdicts:
        fail(f"the bench gave no verdict, see {run_log}")
    if verdicts[-1] != "XCHECK PASS" or "FAIL" in output:
        fail(f"unknown or missing control outputs, see {run_log}")
    if "ERROR" in output:
        fail(f"the simulator reported an error, see {run_log}")
    print("XCHECK PASS", flush=True)


if __name__ == "__main__":
    main()
