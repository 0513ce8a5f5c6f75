#!/usr/bin/env python3
"""Project test command"""

import subprocess
import sys
import time

STEPS = [
    ("model", ["python3", "-m", "pytest", "-q", "tests/test_model.py"]),
    ("sign-off function", ["signoff", "run", "signoff/acr.toml", "--only", "lock,design,bench,coverage,mutants",
                           "--out", "build/signoff/ci"]),
    ("flow to global placement", ["make", "ci-flow"]),
    ("sign-off early", ["signoff", "run", "signoff/acr.toml", "--early", "build/flow/results/5_1_place_global.odb",
                        "--out", "build/signoff/ci_early"]),
    ("four-state reset run", ["make", "xcheck"]),
    ("four-state run on a bad input", ["make", "test-xcheck-bad"]),
    ("ECO revision bench", ["make", "-j4", "eco-bench"]),
    ("ECO bench on a bad input", ["make", "test-eco-bench-bad"]),
    ("ECO 2 proof on a bad plan", ["make", "test-eco2-plan-bad"]),
    ("ECO 2 proof on a bad spare plan", ["make", "test-eco2-spare-plan-bad"]),
    ("ECO 2 check on spare plans with a wrong cell or scan pin", ["make", "test-eco2-spare-cells-bad"]),
    ("spare and leaf checks on good and bad cases", ["make", "test-check-spares"]),
    ("via cut check on good and bad cases", ["make", "test-check-via-cuts"]),
    ("bench case requests_meet on RTL with each repair taken back", ["make", "-j4", "test-requests-meet-reverts"]),
]

VERDICTS = ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")


def run(name, command):
    print(f"== {name}: {' '.join(command)}", flush=True)
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)
    passed = result.returncode == 0

    # Take a sign-off run only on its verdict line
    if passed and command[0] == "signoff":
        lines = [line for line in result.stdout.splitlines() if line.startswith("SIGNOFF ")]
        passed = bool(lines) and lines[-1].startswith(VERDICTS)
    print(f"== {name}: {'passed' if passed else 'FAILED'} in {time.time() - start:.0f} s", flush=True)
    return passed


def main():
    results = [run(name, command) for name, command in STEPS]
    failed = [name for (name, _), passed in zip(STEPS, results) if not passed]
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
