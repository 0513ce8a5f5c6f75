#!/usr/bin/env python3
# Testbench cases of the ECO revision

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acr_model as arith  # noqa: E402
import cases  # noqa: E402
from cases import BEST, COLLISION, CONTROL, HOLD, MARGIN, NUM_CANDIDATES, STATUS  # noqa: E402

# Rounding mixers (ECO 1) and the MARGIN register (ECO 2)
ECO = {"bias": 2, "margin_register": True}
ECO_CASES = cases.CASES / "eco"

# One search a step: the margin written before it, the challenger's lead over the incumbent's new score,
# and what else happens around it
MARGIN_STEPS = [
    {"label": "first search after bring-up, no incumbent"},
    {"label": "5 above at margin 8, held", "margin": 8, "lead": 5},
    {"label": "exactly the margin, held", "lead": 8},
    {"label": "one above the margin, replaced", "lead": 9},
    {"label": "margin 0 and equal scores, held", "margin": 0, "lead": 0},
    {"label": "margin 0 and one above, replaced", "lead": 1},
    {"label": "255 above at margin 255, held", "margin": 255, "lead": 255},
    {"label": "256 above at margin 255, replaced", "lead": 256},
    {"label": "MARGIN write refused during the search, held", "lead": 10, "refused": True},
    {"label": "best cleared by NUM_CANDIDATES, replaced", "lead": 10, "clear": True},
    {"label": "first search after a core reset, replaced", "lead": 10, "reset": True},
]


def case_margin(plan=None):
    """plan: for each step, the vectors written to its two candidates; None writes the original ones."""
    case = cases.Case("margin", seed=111)
    case.bring_up()
    satellites = cases.sky(6, 112, prns=[3, 8, 14, 19, 26, 32])
    slots = cases.search_channels(case, satellites, 16)
    candidates = cases.heading_candidates(64, 2.0, pitch=1.0)
    truth = 21
    case.pair = (truth, 50)
    case.candidates = candidates
    case.plan = plan
    case.baseline = candidates[truth]
    case.configure(30, 50, 1, 6, slots=16, candidates=64)
    case.write_search_setup(30, slots, candidates)

    # Access MARGIN outside a search
    case.read(30, MARGIN)
    case.write(30, MARGIN, 0x12345)
    case.read(30, MARGIN)
    case.write(30, MARGIN, 255)
    case.read(30, MARGIN)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), hold=HOLD, rows=50, dumps=1, channels=6)
    timeline = case.timeline
    cases.aligned_run(case)
    case.write(math.ceil(timeline.search_start(0) + 200), CONTROL, 0)

    epoch = 1
    for index, step in enumerate(MARGIN_STEPS):
        if step.get("reset"):
            epoch = core_reset(case, epoch, slots, candidates)
            timeline = case.timeline
        quiet = case.ring_idle(math.ceil(timeline.search_end(epoch - 1) + 60))

        # Write the margin, the clear and the two candidates ahead of the search
        if "margin" in step:
            case.write(quiet, MARGIN, step["margin"])
            case.read(quiet, MARGIN)
        if step.get("clear"):
            case.write(quiet, NUM_CANDIDATES, 64)
            case.read(quiet, BEST)
        if "lead" in step:
            vectors = plan[index]["vectors"] if plan else {c: candidates[c] for c in case.pair}
            for candidate in sorted(vectors):
                case.write_candidates(quiet, candidate, [vectors[candidate]])
            case.note(quiet, f"margin step {index}: {step['label']}")

        # Access MARGIN while the search runs
        if step.get("refused"):
            during = math.ceil(timeline.search_start(epoch) + 60)
            case.write(during, MARGIN, 0)
            case.read(during, MARGIN)
            case.read(during, STATUS)
            after = math.ceil(timeline.search_end(epoch) + 60)
            case.read(after, MARGIN)
            case.read(after, STATUS)
            case.write(after, STATUS, COLLISION)
            case.read(after, STATUS)
        epoch += 1

    after = math.ceil(timeline.search_end(epoch - 1) + 60)
    case.read(after, BEST)
    case.read(after, MARGIN)
    case.end(timeline.search_end(epoch - 1) + 200)
    if plan:
        for index, step in enumerate(MARGIN_STEPS):
            label = f"step {index}, {step['label']}"
            case.checks.append((label, lambda run, i=index: outcome(case, run, i)))
    return case


def core_reset(case, epoch, slots, candidates):
    """Core reset once the last frame is out, then the same setup with MARGIN at 255 again."""
    low, _ = case.timeline.quiet(2 * epoch)
    assert_time = low + 60
    release = assert_time + 200
    while (release - case.first_sample_edge) % 64 != 10:
        release += 1
    case.reset(assert_time, "core", 0)
    case.reset(release, "core", 1)
    count = release - case.first_sample_edge - 10 + 64
    case.restart_counts.append(count)
    case.read(release + 100, MARGIN)
    case.read(release + 100, BEST)
    case.timeline = cases.Timeline(case.first_sample_edge, count, 200, 10, 32, case.search_cycles, release + 30)

    case.configure(release + 120, 50, 1, 6, slots=16, candidates=64)
    case.write(release + 120, MARGIN, 255)
    case.write_search_setup(release + 120, slots, candidates)
    case.restart(case.ring_idle(), hold=HOLD, rows=50, dumps=1, channels=6)
    cases.aligned_run(case)
    case.write(math.ceil(case.timeline.search_start(0) + 200), CONTROL, 0)
    return 1


def plan_margin(case, run, draws=40000):
    """Vectors that give each step's challenger its exact lead over the incumbent's new score.

    Scores depend only on the measured phases, which the candidates do not change, so the search inputs of
    a first pass with the original vectors also hold for the second pass with these.
    """
    if len(run.searches) != len(MARGIN_STEPS):
        raise ValueError(f"{len(run.searches)} searches for {len(MARGIN_STEPS)} margin steps")
    generator = np.random.default_rng(113)
    vectors = list(case.candidates)
    truth = np.array(case.candidates[case.pair[0]])
    plan = []
    incumbent = None
    for step, search in zip(MARGIN_STEPS, run.searches):
        inputs = search["inputs"]
        if step.get("reset"):
            vectors = list(case.candidates)
        if "lead" not in step:
            plan.append({})
            incumbent = arith.top_list(arith.search_scores(vectors, *inputs))[0][0]
            continue

        # Collect the scores that vectors near the true baseline reach in this search
        radii = np.repeat([4, 12, 40, 120, 400], draws // 5)[:, None]
        pool = np.clip(truth + generator.integers(-radii, radii + 1, (len(radii), 3)), -32768, 32767)
        scores = arith.search_scores(pool, *inputs)
        reach = {int(score): tuple(int(v) for v in pool[i]) for i, score in enumerate(scores)}

        # Put the incumbent above every other candidate and the challenger exactly the lead above it
        holder = incumbent if incumbent in case.pair else case.pair[0]
        challenger = case.pair[1] if holder == case.pair[0] else case.pair[0]
        others = [vectors[c] for c in range(len(vectors)) if c not in case.pair]
        floor = int(arith.search_scores(others, *inputs).max()) + 4
        pairs = [s for s in sorted(reach) if s >= floor and s + step["lead"] in reach]
        if not pairs:
            raise ValueError(f"no two scores {step['lead']} apart above {floor}: {step['label']}")
        base = pairs[len(pairs) // 2]
        chosen = {holder: reach[base], challenger: reach[base + step["lead"]]}
        for candidate, vector in chosen.items():
            vectors[candidate] = vector
        plan.append({"holder": holder, "challenger": challenger, "vectors": chosen})

        # Follow the rule to the next incumbent
        fresh = incumbent is None or step.get("clear") or step.get("reset")
        incumbent = challenger if fresh or step["lead"] > search["margin"] else holder
    return plan


def outcome(case, run, index):
    step = MARGIN_STEPS[index]
    search = run.searches[index]
    fresh = "lead" not in step or step.get("clear", False) or step.get("reset", False)
    if search["previous_valid"] == fresh:
        return False
    if "lead" not in step:
        return search["best"].index == search["top"][0][0]
    entry = case.plan[index]
    scores = search["scores"]
    holder, challenger = entry["holder"], entry["challenger"]
    if scores[challenger] - scores[holder] != step["lead"] or search["top"][0][1] != scores[challenger]:
        return False
    replaced = fresh or step["lead"] > search["margin"]
    return search["best"].index == (challenger if replaced else holder)


NAMES = list(cases.BUILDERS) + ["margin"]


def build(name):
    if name != "margin":
        return cases.build(name, ECO)
    case = case_margin()
    case = case_margin(plan_margin(case, case.simulate(ECO)))
    run = case.simulate(ECO)
    for label, check in case.checks:
        if not check(run):
            raise ValueError(f"{name}: check failed: {label}")
    return case, run


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of the ECO revision.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    parser.add_argument("--output", type=Path, default=ECO_CASES, help="folder that receives one folder a case")
    arguments = parser.parse_args()
    names = arguments.names or NAMES
    unknown = [name for name in names if name not in NAMES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}, choose from {', '.join(NAMES)}")

    # Build, check and write each case
    total = 0
    began = time.perf_counter()
    for name in names:
        started = time.perf_counter()
        print(f"{name}: building", flush=True)
        case, run = build(name)
        sizes = case.write_files(arguments.output / name, f"python3 model/eco_cases.py {name}")
        total += sum(sizes.values())
        print(f"{name}: {len(case.sample_data)} samples, {len(case.actions)} actions, "
              f"{len(run.records)} records, {sum(sizes.values()) / 1e3:.0f} kB, "
              f"{time.perf_counter() - started:.1f} s", flush=True)
    print(f"{len(names)} cases, {total / 1e6:.2f} MB, {time.perf_counter() - began:.1f} s")


if __name__ == "__main__":
    main()
