#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import sys
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acr_model as arith  # noqa: E402
import block  # noqa: E402
import gnss_signal as gnss  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FRAME_EDGES = block.FRAME_CYCLES * block.RING_CYCLE
MASK32 = arith.MASK32

# Register addresses
ID, CONTROL, STATUS, SEG_ROWS, DUMPS_PER_EPOCH, NUM_CHANNELS, NUM_SLOTS, NUM_CANDIDATES = range(8)
RESTART_COUNT, MS_COUNT, SEGMENT_CYCLES, SEARCH_CYCLES, BEST, MARGIN, DROPPED_FRAMES = range(8, 15)
SLOT_MAP, LOS, TOP, CAND, SCORE = 0x0010, 0x0020, 0x0040, 0x1000, 0x2000

HOLD, RESTART = 1, 2
SLOW_SAMPLE_PS = 52250
OVERFLOW, COLLISION, LATE_START, INIT_BUSY = 2, 4, 8, 16


class Timeline:
    """Nominal times in clk_smp edges of one restart of the sample path."""

    def __init__(self, first_sample_edge, restart_count, rows, dumps, channels, search_cycles, restarted):
        self.start = first_sample_edge + restart_count
        self.rows = rows
        self.dumps = dumps
        self.channels = channels
        self.search_cycles = search_cycles
        self.restarted = restarted

    def ms_edge(self, millisecond):
        return self.start + 96 * self.rows * millisecond

    def segment_done(self, segment):
        return self.start + 48 * self.rows * (segment + 1) + 4.5

    def slot(self, segment, channel):
        return self.segment_done(segment) + channel * self.rows

    def processed(self, segment):
        return self.segment_done(segment) + self.channels * self.rows

    def last_segment(self, epoch):
        return 2 * (epoch * self.dumps + self.dumps - 1) + 1

    def frame_begin(self, epoch):
        return self.slot(self.last_segment(epoch), 0) + self.rows + 25

    def search_start(self, epoch):
        return self.processed(self.last_segment(epoch)) + 28

    def search_end(self, epoch):
        return self.search_start(epoch) + self.search_cycles / 6 + 10

    def aid_window(self, millisecond):
        low = self.restarted + 30 if millisecond == 0 else self.processed(2 * millisecond - 2) + 40
        return math.ceil(low), math.floor(self.segment_done(2 * millisecond) - 200)

    def quiet(self, segment):
        """Edges between the end of one segment's processing and the next segment."""
        return math.ceil(self.processed(segment) + 40), math.floor(self.segment_done(segment + 1) - 40)


class Case:

    def __init__(self, name, seed, noise=1.0, threshold=1.0):
        self.name = name
        self.seed = seed
        self.noise = noise
        self.threshold = threshold
        self.actions = []
        self.tracking = {}
        self.satellites = []
        self.baseline = (0, 0, 0)
        self.first_sample_edge = None
        self.timeline = None
        self.restart_counts = []
        self.checks = []
        self.search_cycles = 0
        self.fill = None

    # Script actions
    def add(self, t, kind, *args, mask=MASK32):
        action = block.Action(int(t), kind, args, mask)
        self.actions.append(action)
        return action

    def ring(self, t, kind, *args, mask=MASK32):
        return self.add(int(math.ceil(t)), kind, *args, mask=mask)

    def write(self, t, address, data):
        return self.ring(t, "ring_write", address, data & MASK32)

    def read(self, t, address, mask=MASK32):
        return self.ring(t, "ring_read", address, mask=mask)

    def raw(self, t, header, address, data=0):
        return self.ring(t, "ring_raw", header, address, data)

    def figure(self, t, name, address):
        return self.ring(t, "figure", name, address)

    def note(self, t, text):
        return self.add(t, "note", text)

    def aid(self, t, word):
        return self.add(t, "aid", word)

    def ready(self, t, mode, seed=None):
        return self.add(t, "res_ready", mode, seed)

    def pace(self, t, cycles):
        return self.add(t, "res_pace", cycles)

    def sample_period(self, t, picoseconds):
        return self.add(t, "smp_period", picoseconds)

    def reset(self, t, domain, value):
        return self.add(t, "reset", domain, value)

    def ring_idle(self, t=0):
        """First edge at or after t with the ring queue empty."""
        free = 0.0
        frames = [a for a in self.actions if a.kind in ("ring_write", "ring_read", "ring_raw", "figure")]
        for action in sorted(frames, key=lambda a: a.time):
            free = max(action.time + 1.0, free) + FRAME_EDGES
        return max(int(math.ceil(free)) + 1, int(t))

    # Bring-up and restarts
    def bring_up(self, reads=True):
        self.reset(2, "ring", 1)
        self.reset(3, "smp", 1)
        self.first_sample_edge = 6
        self.note(6, "sample0 at edge 6")
        self.reset(self.first_sample_edge + 10, "core", 1)
        if reads:
            self.read(24, ID)
            self.read(self.first_sample_edge + 80, RESTART_COUNT)
        self.restart_counts.append(64)

    def configure(self, t, rows, dumps, channels, slots=16, candidates=1024):
        for address, value in ((SEG_ROWS, rows), (DUMPS_PER_EPOCH, dumps), (NUM_CHANNELS, channels),
                               (NUM_SLOTS, slots), (NUM_CANDIDATES, candidates)):
            self.write(t, address, value)
        self.search_cycles = slots * candidates

    def restart(self, t, hold=0, rows=None, dumps=None, channels=None, exact=False, window=None):
        """Write CONTROL.restart at a sample number two above a multiple of 64 with the ring queue empty,
        or at exactly t, which must leave the write side clear of a multiple of 64. window (channel,
        segment) says that t was tuned in simulation for the restart to reach the core within the three
        cycles after that channel's take at that segment."""
        if exact:
            if self.ring_idle(t) != t or not 2 <= (t - self.first_sample_edge) % 64 <= 24:
                raise ValueError(f"restart at edge {t} meets the ring queue or a multiple of 64")
        else:
            t = self.ring_idle(t)
            while (t - self.first_sample_edge) % 64 != 2:
                t += 1
        count = 64 * ((t - self.first_sample_edge) // 64) + 64
        self.write(t, CONTROL, RESTART | hold).window = window
        self.restart_counts.append(count)
        previous = self.timeline
        rows = rows or previous.rows
        dumps = dumps or previous.dumps
        channels = channels or previous.channels
        self.timeline = Timeline(self.first_sample_edge, count, rows, dumps, channels, self.search_cycles, t + 30)
        self.note(t + 1, f"restart requested, ring sample 0 expected at edge {self.timeline.start}")
        self.read(t + 100, RESTART_COUNT)
        return t

    def first_timeline(self, rows, dumps, channels):
        self.timeline = Timeline(self.first_sample_edge, 64, rows, dumps, channels, self.search_cycles, 0)

    # Channels and signals
    def track(self, channel, satellite, tap_offset=3.3, delay=0):
        self.tracking[channel] = (satellite, tap_offset, delay)
        if satellite not in self.satellites:
            self.satellites.append(satellite)

    def send_rates(self, t, millisecond, channels=None):
        edge = self.timeline.ms_edge(millisecond) + 48 * self.timeline.rows
        for channel in channels if channels is not None else sorted(self.tracking):
            satellite = self.tracking[channel][0]
            self.aid(t, gnss.rate_word(channel, satellite, edge))

    def start_word(self, channel, millisecond, target=None, tap_offset=None, delay=None):
        satellite, default_offset, default_delay = self.tracking[channel]
        tap_offset = default_offset if tap_offset is None else tap_offset
        delay = default_delay if delay is None else delay
        target = millisecond if target is None else target
        return gnss.start_word(channel, satellite, self.timeline.ms_edge(millisecond), target, tap_offset, delay)

    def send_starts(self, t, millisecond, channels=None):
        for channel in channels if channels is not None else sorted(self.tracking):
            self.aid(t, self.start_word(channel, millisecond))

    def write_search_setup(self, t, slots, candidates):
        """slots: list of (channel or None, direction); candidates: list of vectors."""
        for slot, (channel, vector) in enumerate(slots):
            x, y, z = vector
            self.write(t, SLOT_MAP + slot, 0 if channel is None else 32 | channel)
            self.write(t, LOS + 2 * slot, (x & 0xFFFF) | (y & 0xFFFF) << 16)
            self.write(t, LOS + 2 * slot + 1, z & 0xFFFF)
        self.write_candidates(t, 0, candidates)

    def write_candidates(self, t, first, candidates):
        for offset, (x, y, z) in enumerate(candidates):
            self.write(t, CAND + 2 * (first + offset), (x & 0xFFFF) | (y & 0xFFFF) << 16)
            self.write(t, CAND + 2 * (first + offset) + 1, z & 0xFFFF)

    def samples(self, length):
        if self.fill is not None:
            return np.full(length, self.fill, dtype=np.uint8)
        edges = np.arange(length)
        antenna_a, antenna_b = gnss.antenna_signals(self.satellites, edges, self.baseline, self.noise, self.seed)
        return gnss.pack(antenna_a, antenna_b, self.threshold)

    # Simulation and files
    def end(self, t):
        self.end_time = int(t)
        self.add(t, "end")

    def simulate(self, options=None):
        self.options = options or {}
        self.actions.sort(key=lambda action: action.time)
        self.sample_data = self.samples(self.end_time + 64)
        self.runs = block.simulate(self.actions, self.sample_data, **self.options)
        run = self.runs[0]
        for other in self.runs:
            counts = [r["restart_count"] for r in other.restarts if r["reason"] != "sample release"]
            if counts != self.restart_counts:
                raise block.Ambiguous(f"restart counts {counts}, expected {self.restart_counts}")
        for index, action in enumerate(self.actions):
            outcome = run.results.get(index)
            if action.kind == "ring_read":
                action.expect = outcome[1] & action.mask
            elif action.kind == "ring_raw":
                header, address, data = action.args
                sent = [header, address >> 8, address & 0xFF] + [data >> s & 0xFF for s in (24, 16, 8, 0)]
                if outcome[0] == "vanish":
                    action.expect = [0] * 7
                elif outcome[0] == "passed":
                    action.expect = sent
                else:
                    value = outcome[1]
                    action.expect = [header | 0x40] + sent[1:3] + [value >> s & 0xFF for s in (24, 16, 8, 0)]
        return run

    def script_lines(self):
        lines = []
        for action in self.actions:
            t, args = action.time, action.args
            if action.kind == "reset":
                lines.append(f"{t} reset {args[0]} {args[1]}")
            elif action.kind == "ring_write":
                lines.append(f"{t} ring_write {args[0]:#06x} {args[1]:#010x}")
            elif action.kind == "ring_read":
                lines.append(f"{t} ring_read {args[0]:#06x} {action.expect:#010x} {action.mask:#010x}")
            elif action.kind == "ring_raw":
                header, address, data = args
                sent = [header, address >> 8, address & 0xFF] + [data >> s & 0xFF for s in (24, 16, 8, 0)]
                lines.append(f"{t} ring_raw " + " ".join(f"{b:#04x}" for b in sent + action.expect))
            elif action.kind == "aid":
                lines.append(f"{t} aid {args[0]:#018x}")
            elif action.kind == "res_ready":
                lines.append(f"{t} res_ready {args[0]}" + (f" {args[1]}" if args[1] is not None else ""))
            elif action.kind == "figure":
                lines.append(f"{t} figure {args[0]} {args[1]:#06x}")
            elif action.kind in ("res_pace", "smp_period"):
                lines.append(f"{t} {action.kind} {args[0]}")
            elif action.kind == "note":
                lines.append(f"{t} note {args[0]}")
            elif action.kind == "end":
                lines.append(f"{t} end")
        return lines

    def texts(self, command=None):
        if command is None:
            flags = "".join(f" --{name.replace('_', '-')}" if value is True else f" --{name} {value}"
                            for name, value in sorted(self.options.items()))
            command = f"python3 model/cases.py{flags} {self.name}"
        header = f"# generated by: {command}\n"
        run = self.runs[0]
        return {
            "samples.hex": header + "".join(f"{v:02x}\n" for v in self.sample_data),
            "script.txt": header + "\n".join(self.script_lines()) + "\n",
            "records.hex": header + "".join(f"{r:016x}\n" for r in run.records),
        }

    def write_files(self, folder, command=None):
        folder.mkdir(parents=True, exist_ok=True)
        sizes = {}
        for name, text in self.texts(command).items():
            (folder / name).write_text(text)
            sizes[name] = len(text)
        return sizes


# Satellite sets
def sky(count, seed, prns=None, cn0=(56.0, 60.0)):
    generator = np.random.default_rng(seed)
    prns = prns or list(range(1, count + 1))
    satellites = []
    for index in range(count):
        satellites.append(gnss.Satellite(
            prn=prns[index],
            doppler=float(generator.uniform(-4000, 4000)),
            doppler_rate=float(generator.uniform(-1.0, 1.0)),
            code_phase=float(generator.uniform(0, 2046)),
            carrier_phase=float(generator.uniform(0, 1)),
            cn0=float(generator.uniform(*cn0)),
            azimuth=float(360 * (index + generator.uniform(0.2, 0.8)) / count),
            elevation=float(generator.uniform(15, 80)),
        ))
    return satellites


def heading_candidates(count, length, pitch=0.0):
    return [gnss.baseline(length, 360.0 * c / count, pitch) for c in range(count)]


def search_channels(case, satellites, slots):
    """Track one satellite a channel and map the first slots to them."""
    for channel, satellite in enumerate(satellites):
        case.track(channel, satellite, tap_offset=1.6 + (channel * 0.37) % 2.5)
    entries = [(channel, satellites[channel].line_of_sight()) for channel in range(min(slots, len(satellites)))]
    return entries + [(None, (0, 0, 0))] * (slots - len(entries))


def aligned_run(case):
    """Rate words for millisecond 0, start words for millisecond 1."""
    timeline = case.timeline
    low, _ = timeline.aid_window(0)
    case.send_rates(low, 0)
    low, _ = timeline.aid_window(1)
    case.send_starts(low, 1)


# Cases
def case_registers():
    case = Case("registers", seed=11)
    case.bring_up(reads=False)
    t = 24
    reset_reads = [ID, RESTART_COUNT, STATUS, CONTROL, SEG_ROWS, DUMPS_PER_EPOCH, NUM_CHANNELS, NUM_SLOTS,
                   NUM_CANDIDATES, MS_COUNT, SEGMENT_CYCLES, SEARCH_CYCLES, BEST, MARGIN, DROPPED_FRAMES]
    reset_reads += [SLOT_MAP + s for s in range(16)] + [LOS + i for i in range(32)] + [TOP + r for r in range(8)]
    for address in reset_reads:
        case.read(t, address)
    case.read(t, RESTART_COUNT)
    case.read(t, STATUS)

    # Ranges of the configuration registers
    ranges = {SEG_ROWS: (50, 200), DUMPS_PER_EPOCH: (1, 10), NUM_CHANNELS: (1, 32), NUM_SLOTS: (1, 16),
              NUM_CANDIDATES: (1, 1024)}
    for address, (low, high) in ranges.items():
        for value in (low - 1, low, high + 1, high, (1 << 16) | low, 0xFFFFFFFF):
            case.write(t, address, value)
            case.read(t, address)

    # Bit widths, unmapped addresses and read-only registers
    case.write(t, SLOT_MAP + 3, 0xFFFFFFFF)
    case.write(t, SLOT_MAP + 15, 0x25)
    case.write(t, LOS + 10, 0x89ABCDEF)
    case.write(t, LOS + 11, 0xFFFF8001)
    case.write(t, CAND, 0x7FFF8000)
    case.write(t, CAND + 1, 0xABCD1234)
    case.write(t, CAND + 2047, 0x0000FFFF)
    case.write(t, CAND + 2046, 0x00010002)
    for address in (SLOT_MAP + 3, SLOT_MAP + 15, LOS + 10, LOS + 11, CAND, CAND + 1, CAND + 2046, CAND + 2047):
        case.read(t, address)
    unmapped = [0x000F, 0x0048, 0x0050, 0x0FFF, 0x1800, 0x1FFF, 0x2400, 0x8000, 0xFFFF]
    for address in unmapped:
        case.write(t, address, 0xFFFFFFFF)
        case.read(t, address)
    for address in (ID, RESTART_COUNT, MS_COUNT, SEGMENT_CYCLES, SEARCH_CYCLES, BEST, MARGIN, DROPPED_FRAMES, TOP):
        case.write(t, address, 0x5A5A5A5A)
        case.read(t, address)
    case.write(t, CONTROL, HOLD)
    case.read(t, CONTROL)
    case.write(t, CONTROL, 0xFFFFFFFC)
    case.read(t, CONTROL)
    case.write(t, STATUS, 0xFFFFFFFF)
    case.read(t, STATUS)

    # Frames that the block must pass unchanged, and one it serves
    case.raw(t, 0x05, SEG_ROWS, 0x12345678)
    case.raw(t, 0x4A, SEG_ROWS, 0x12345678)
    case.raw(t, 0xCA, SEG_ROWS, 77)
    case.raw(t, 0x8B, SEG_ROWS, 77)
    case.raw(t, 0x0A, SEG_ROWS, 0xFFFFFFFF)
    case.read(t, SEG_ROWS)

    # Short run for the counters and late_start
    satellites = sky(2, 12, prns=[3, 7])
    for channel, satellite in enumerate(satellites):
        case.track(channel, satellite, tap_offset=2.6 + channel)
    case.configure(t, 50, 1, 2, slots=2, candidates=8)
    case.first_timeline(200, 10, 32)
    restart = case.restart(case.ring_idle(), hold=HOLD, rows=50, dumps=1, channels=2)
    timeline = case.timeline
    low, _ = timeline.aid_window(0)
    case.send_rates(low, 0)
    low, _ = timeline.aid_window(1)
    case.aid(low, case.start_word(0, 1))

    # Start word for channel 1 after its boundary of millisecond 1
    late = math.ceil(timeline.slot(2, 1) + 120)
    case.aid(late, case.start_word(1, 1))
    case.note(late, "start word for channel 1 after its boundary, late_start expected")
    quiet_low, _ = timeline.quiet(4)
    case.read(quiet_low, STATUS)
    case.write(quiet_low, STATUS, OVERFLOW | COLLISION)
    case.read(quiet_low, STATUS)
    case.write(quiet_low, STATUS, LATE_START)
    case.read(quiet_low, STATUS)
    case.read(quiet_low, MS_COUNT)
    case.read(quiet_low, SEGMENT_CYCLES)
    case.read(quiet_low, RESTART_COUNT)
    case.read(quiet_low, SEG_ROWS)
    low, _ = timeline.quiet(7)
    case.read(low, MS_COUNT)
    case.end(timeline.frame_begin(3) + 300)
    return case


def case_workload():
    case = Case("workload", seed=21)
    case.bring_up()
    case.configure(30, 200, 1, 32, slots=16, candidates=1024)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), hold=HOLD, rows=200, dumps=1, channels=32)
    timeline = case.timeline

    # Thirty-two satellites, the sixteen highest in the search slots
    satellites = sky(32, 22, cn0=(50.0, 54.0))
    for index, satellite in enumerate(satellites):
        satellite.delay_b = [0, 0, 0, 1, 0, 2][index % 6]
    order = sorted(range(32), key=lambda i: -satellites[i].elevation)
    for channel, satellite in enumerate(satellites):
        case.track(channel, satellite, tap_offset=1.6 + (channel * 0.61) % 2.5, delay=int(satellite.delay_b))
    slots = [(channel, satellites[channel].line_of_sight()) for channel in order[:16]]
    candidates = heading_candidates(1024, 2.5, pitch=3.0)
    truth = 869
    case.baseline = candidates[truth]
    case.truth = truth

    low, _ = timeline.aid_window(0)
    case.send_rates(low, 0)
    case.write_search_setup(low + 20, slots, candidates)
    low, _ = timeline.aid_window(1)
    if case.ring_idle() > timeline.search_start(0):
        raise ValueError("search setup runs past the first search")
    case.send_starts(low, 1)
    clear = math.ceil(timeline.search_start(0) + 200)
    case.write(clear, CONTROL, 0)

    # Figures once the measured frame has arrived
    after = math.ceil(timeline.search_end(1) + 120)
    case.figure(after, "segment_cycles", SEGMENT_CYCLES)
    case.figure(after, "search_cycles", SEARCH_CYCLES)
    case.read(after, SEGMENT_CYCLES)
    case.read(after, SEARCH_CYCLES, mask=~0x7F & MASK32)
    case.read(after, BEST)
    case.read(after, TOP)

    # Read scores in both banks
    for candidate in (truth, truth - 512, 511, 512, 1023):
        case.read(after, SCORE + candidate)
    case.end(after + 200)
    case.checks.append(("truth wins", lambda run: run_top(run, 1)[0][0] == truth))
    return case


def run_best(run, epoch):
    frame = next(f for f in run.frames if f.epoch == epoch and f.search is not None)
    return frame.search["best"]


def run_top(run, epoch):
    frame = next(f for f in run.frames if f.epoch == epoch and f.search is not None)
    return frame.search["top"]


def case_full_scale():
    case = Case("full_scale", seed=31, noise=0.0)
    case.bring_up()
    case.configure(30, 200, 10, 4, slots=1, candidates=8)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), hold=HOLD, rows=200, dumps=10, channels=4)

    # One strong satellite with no noise, every sample at a full-scale level
    strong = gnss.Satellite(prn=5, doppler=0.0, code_phase=1000.5, carrier_phase=0.125 + 0.01, amplitude=8.0,
                            delay_b=2.0)
    absent = gnss.Satellite(prn=12, doppler=0.0, amplitude=0.0)
    case.track(0, strong, tap_offset=3.0, delay=2)
    case.track(1, strong, tap_offset=4.5, delay=2)
    case.track(2, strong, tap_offset=3.0, delay=0)
    case.track(3, absent, tap_offset=3.0)
    case.satellites = [strong]
    timeline = case.timeline
    low, _ = timeline.aid_window(0)
    case.send_rates(low, 0)

    # Restart again so that the epoch starts with the rates in place
    quiet_low, _ = timeline.quiet(0)
    case.restart(quiet_low, hold=HOLD)
    timeline = case.timeline
    low, _ = timeline.aid_window(0)
    case.send_starts(low, 0)
    after = math.ceil(timeline.search_start(0) + 100)
    case.read(after, SEGMENT_CYCLES)
    case.read(after, MS_COUNT)
    case.end(after + 100)
    return case


def case_backpressure():
    case = Case("backpressure", seed=41)
    case.ready(0, "random", 5)
    case.bring_up()
    satellites = sky(4, 42, prns=[2, 9, 17, 25])
    slots = search_channels(case, satellites, 4)
    candidates = heading_candidates(32, 1.2)
    case.baseline = candidates[20]
    case.configure(30, 50, 1, 4, slots=4, candidates=32)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=50, dumps=1, channels=4)
    timeline = case.timeline
    aligned_run(case)

    # Stall from before frame 3 is complete until after frame 4 has begun
    stall = math.floor(timeline.search_start(3) - 150)
    resume = math.ceil(timeline.frame_begin(4) + 150)
    case.ready(stall, "stall")
    case.note(stall, "results link stalled, frame 4 will be dropped")
    case.ready(resume, "random", 99)
    low = math.ceil(timeline.search_end(5) + 60)
    case.read(low, STATUS)
    case.read(low, DROPPED_FRAMES)
    case.write(low, STATUS, OVERFLOW)
    case.read(low, STATUS)
    case.read(low, DROPPED_FRAMES)
    case.ready(timeline.search_end(5) + 100, "always")

    # Hold frame 7 over a restart
    stall = math.floor(timeline.search_start(7) - 150)
    case.ready(stall, "stall")
    case.note(stall, "results link stalled, frame 7 stays held over the restart")
    quiet_low, quiet_high = timeline.quiet(15)
    low = max(quiet_low, math.ceil(timeline.search_end(7) + 60))
    case.write(low, SEG_ROWS, 51)
    restart = case.restart(low, rows=51)
    if restart + 200 > quiet_high:
        raise ValueError("restart falls outside the quiet time after frame 7")
    timeline = case.timeline

    # Slow clk_smp by 0.3%, so that sample edges walk against the core clock. At exactly six core cycles
    # a sample, a restart always lands three cycles off every channel result.
    case.sample_period(restart + 150, SLOW_SAMPLE_PS)
    case.ready(restart + 200, "random", 17)
    case.note(restart + 200, "frame 7 is sent in full, then the frames of the new restart")
    aligned_run(case)
    low, _ = timeline.quiet(0)
    case.read(low, STATUS)
    case.read(low, DROPPED_FRAMES)
    case.read(low, MS_COUNT)

    # Hold frame 1 and restart in the cycle of channel 2's result of epoch 2, whose frame is dropped.
    # The request edge is tuned in simulation for that cycle, and the release for a record read to be
    # waiting in the cycle after the restart.
    stall = math.floor(timeline.search_start(1) - 150)
    case.ready(stall, "stall")
    case.note(stall, "results link stalled, frame 1 held until a restart meets a result of epoch 2")
    restart = case.restart(math.ceil(timeline.slot(timeline.last_segment(2), 3)) + 13, exact=True)
    case.ready(restart + 11, "always")
    case.pace(restart + 13, 5)
    case.pace(restart + 150, 0)
    case.end(restart + 250)
    case.checks.append(("frame 7 held over the restart", lambda run: held_over_restart(run, 7)))
    case.checks.append(("frame 1 held over the last restart", lambda run: held_over_restart(run, 1)))
    return case


def held_over_restart(run, epoch):
    return any(frame.complete < restart["time"] < frame.finish
               for frame in run.frames if frame.epoch == epoch for restart in run.restarts)


def case_short_segment():
    case = Case("short_segment", seed=51)
    case.bring_up()
    satellites = sky(3, 52, prns=[4, 11, 30])
    slots = search_channels(case, satellites, 3)
    candidates = heading_candidates(24, 0.8)
    case.baseline = candidates[5]
    case.configure(30, 53, 2, 3, slots=3, candidates=24)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=53, dumps=2, channels=3)
    timeline = case.timeline
    aligned_run(case)
    low, _ = timeline.quiet(4)
    case.read(low, SEGMENT_CYCLES)
    case.read(low, MS_COUNT)
    case.end(timeline.search_end(2) + 200)
    return case


def case_reset_smp():
    case = Case("reset_smp", seed=61)
    case.bring_up()
    satellites = sky(3, 62, prns=[6, 13, 22])
    slots = search_channels(case, satellites, 3)
    candidates = heading_candidates(16, 1.0)
    case.baseline = candidates[9]
    case.configure(30, 50, 2, 3, slots=3, candidates=16)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=50, dumps=2, channels=3)
    timeline = case.timeline
    aligned_run(case)

    # Sample reset in the first millisecond of epoch 2
    low, high = timeline.quiet(8)
    assert_time = low + 100
    release = assert_time + 300
    case.reset(assert_time, "smp", 0)
    case.read(assert_time + 20, MS_COUNT)
    case.read(assert_time + 20, RESTART_COUNT)
    case.reset(release, "smp", 1)
    case.read(release + 1, SEG_ROWS)
    case.first_sample_edge = release + 3
    case.note(release + 3, f"sample0 at edge {release + 3}")

    # Either 0 or 64 is correct here, so the restart below fixes the count
    case.read(release + 3 + 80, RESTART_COUNT, mask=~64 & MASK32)
    case.read(release + 3 + 80, MS_COUNT)
    case.restart(release + 3 + 130)
    timeline = case.timeline
    low, _ = timeline.aid_window(0)
    case.send_starts(low, 0)
    case.end(timeline.search_end(1) + 200)
    return case


def case_reset_core():
    case = Case("reset_core", seed=71)
    case.bring_up()
    satellites = sky(3, 72, prns=[8, 19, 27])
    slots = search_channels(case, satellites, 3)
    candidates = heading_candidates(16, 1.5)
    case.baseline = candidates[3]
    case.configure(30, 50, 1, 3, slots=3, candidates=16)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=50, dumps=1, channels=3)
    timeline = case.timeline
    aligned_run(case)

    # Core reset in millisecond 2, released at a sample number of 10 above a multiple of 64
    low, high = timeline.quiet(4)
    assert_time = low + 60
    release = assert_time + 200
    while (release - case.first_sample_edge) % 64 != 10:
        release += 1
    case.reset(assert_time, "core", 0)
    case.raw(assert_time + 20, 0x0A, ID)
    case.raw(assert_time + 20, 0x8A, SEG_ROWS, 60)
    case.aid(assert_time + 30, arith.rate_word(31, 1000, -5))
    case.reset(release, "core", 1)
    case.read(release + 4, STATUS, mask=INIT_BUSY)
    case.read(release + 4, SEG_ROWS)
    count = release - case.first_sample_edge - 10 + 64
    case.restart_counts.append(count)
    case.read(release + 100, RESTART_COUNT)
    case.read(release + 100, BEST)
    case.read(release + 100, TOP)
    case.read(release + 200, STATUS)
    case.timeline = Timeline(case.first_sample_edge, count, 200, 10, 32, case.search_cycles, release + 30)

    # Configure again and restart with the short segments
    case.configure(release + 120, 50, 1, 3, slots=3, candidates=16)
    case.write_search_setup(release + 120, slots, candidates)
    case.restart(case.ring_idle(), rows=50, dumps=1, channels=3)
    aligned_run(case)
    case.aid(case.timeline.aid_window(0)[0], arith.rate_word(31, 1000, -5))
    case.end(case.timeline.search_end(1) + 200)
    return case


def case_reset_ring():
    case = Case("reset_ring", seed=81)
    case.bring_up()
    satellites = sky(2, 82, prns=[10, 24])
    slots = search_channels(case, satellites, 2)
    candidates = heading_candidates(8, 0.6)
    case.baseline = candidates[6]
    case.configure(30, 50, 1, 2, slots=2, candidates=8)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=50, dumps=1, channels=2)
    timeline = case.timeline
    aligned_run(case)

    # Ring reset in millisecond 2 with the ring idle
    low, high = timeline.quiet(4)
    case.write(low, SLOT_MAP + 7, 0x1F)
    assert_time = case.ring_idle() + 40
    release = assert_time + 120
    case.reset(assert_time, "ring", 0)
    case.raw(assert_time + 10, 0x0A, SLOT_MAP + 7)
    case.raw(assert_time + 10, 0x8A, SLOT_MAP + 7, 0x02)
    case.reset(release, "ring", 1)
    case.read(release + 4, SLOT_MAP + 7)
    case.read(release + 4, MS_COUNT)
    case.end(timeline.search_end(3) + 200)
    return case


def case_aiding():
    case = Case("aiding", seed=91)
    case.bring_up()
    satellites = sky(4, 92, prns=[1, 14, 20, 31])
    satellites[1].doppler_rate = 900.0
    satellites[1].delay_b = 3.0
    for channel, satellite in enumerate(satellites):
        case.track(channel, satellite, tap_offset=3.4 + channel, delay=int(satellite.delay_b))
    case.configure(30, 50, 1, 4, slots=4, candidates=8)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), hold=HOLD, rows=50, dumps=1, channels=4)
    timeline = case.timeline

    # Rates, then a reserved word that must not replace channel 2's pending rate word
    low, _ = timeline.aid_window(0)
    case.send_rates(low, 0)
    case.aid(low, (2 << 62) | (2 << 57) | 0x123456789)
    case.aid(low, (3 << 62) | (31 << 57))
    case.aid(low, arith.rate_word(10, 1 << 28, 1000))

    # Start words, channel 2's first one replaced before the boundary
    low, _ = timeline.aid_window(1)
    wrong = case.start_word(2, 1, tap_offset=case.tracking[2][1] + 5.0, delay=5)
    case.send_starts(low, 1, channels=[0, 1, 3])
    case.aid(low, wrong)
    case.aid(low + 200, case.start_word(2, 1))
    case.note(low + 200, "channel 2 start word replaced")

    # Rate updates every millisecond for channel 1
    for millisecond in (2, 3, 4, 5):
        case.send_rates(timeline.aid_window(millisecond)[0], millisecond, channels=[1])

    # Late start word for channel 3
    late = math.ceil(timeline.slot(4, 3) + 150)
    case.aid(late, case.start_word(3, 2))
    case.note(late, "start word for millisecond 2 after channel 3's boundary")
    low, _ = timeline.quiet(6)
    case.read(low, STATUS)
    case.write(low, STATUS, LATE_START)
    case.read(low, STATUS)

    # Channel 0 moved to another tap, channel 3 rate word just ahead of its boundary
    case.aid(timeline.aid_window(4)[0], case.start_word(0, 4, tap_offset=case.tracking[0][1] - 2.0))
    close = math.floor(timeline.slot(8, 3) - 40)
    case.send_rates(close, 4, channels=[3])
    case.note(close, "rate word 240 cycles before channel 3's slot")

    # Channel 3's carrier rate stepped up by 300 Hz at millisecond 6
    satellite = case.tracking[3][0]
    stepped = replace(satellite, doppler=satellite.doppler + 300.0)
    step_edge = timeline.ms_edge(6) + 48 * timeline.rows
    case.aid(timeline.aid_window(6)[0], gnss.rate_word(3, stepped, step_edge))

    # Restart inside channel 3's slot of that boundary, so the step must come back at the next one
    restart = case.restart(timeline.slot(12, 3) - 16, hold=HOLD)
    case.note(restart, "restart inside channel 3's slot of millisecond 6, its rate step is kept")
    timeline = case.timeline
    case.send_starts(timeline.aid_window(1)[0], 1)
    case.end(timeline.search_start(1) + 200)
    case.checks.append(("restart cuts channel 3's boundary slot", lambda run: cut_slots(run) == [(12, 3)]))
    return case


def cut_slots(run):
    return [(segment, channel) for _, segment, channel in run.cuts]


def case_search(near=None):
    case = Case("search", seed=101)
    case.bring_up()
    satellites = sky(6, 102, prns=[2, 5, 12, 15, 21, 29])
    slots = search_channels(case, satellites, 16)
    candidates = heading_candidates(256, 2.0, pitch=-2.0)
    truth = 181
    twin = 40
    case.baseline = candidates[truth]
    case.configure(30, 50, 1, 6, slots=16, candidates=256)
    case.write_search_setup(30, slots, candidates)
    case.first_timeline(200, 10, 32)
    case.restart(case.ring_idle(), rows=50, dumps=1, channels=6)
    timeline = case.timeline
    aligned_run(case)

    # Accesses refused while epoch 1 is searched
    during = math.ceil(timeline.search_start(1) + 150)
    case.read(during, STATUS)
    case.read(during, SCORE + 3)
    case.write(during, LOS, 0x00010001)
    case.read(during, TOP)
    case.write(during, CAND + 2 * twin, 0)
    case.read(during, STATUS)
    after = math.ceil(timeline.search_end(1) + 60)
    case.read(after, STATUS)
    case.write(after, STATUS, COLLISION)
    case.read(after, STATUS)
    case.read(after, LOS)
    case.read(after, CAND + 2 * twin)
    for rank in range(8):
        case.read(after, TOP + rank)
    case.read(after, BEST)
    case.read(after, SCORE + truth)
    case.read(after, SEARCH_CYCLES, mask=~0x7F & MASK32)

    # Hold epoch 2 and give the twin the true baseline
    case.write(after, CONTROL, HOLD)
    held = math.ceil(timeline.search_start(2) + 60)
    case.read(held, STATUS)
    case.write_candidates(held, twin, [candidates[truth]])
    case.write(held, CONTROL, 0)
    case.note(held, "candidate 40 now equals the true baseline")

    # Replace the twin by a near-equal candidate before epoch 5
    quiet = math.ceil(timeline.search_end(4) + 60)
    if near is not None:
        case.write_candidates(quiet, twin, [near])
        case.note(quiet, "candidate 40 moved to a near-equal baseline")
    case.read(quiet, BEST)

    # Clear the best candidate before epoch 6
    quiet = math.ceil(timeline.search_end(5) + 60)
    case.write(quiet, NUM_CANDIDATES, 256)
    case.read(quiet, BEST)
    case.end(timeline.search_end(6) + 200)
    case.truth, case.twin, case.candidates = truth, twin, candidates
    case.checks.append(("truth wins", lambda run: run_top(run, 1)[0][0] == truth))
    for epoch in (3, 4):
        case.checks.append((f"twin ties and the truth is held in epoch {epoch}",
                            lambda run, e=epoch: run_top(run, e)[0][0] == twin and run_best(run, e).index == truth))
    if near is not None:
        case.checks.append(("near-equal twin against the margin in epoch 5", lambda run: near_outcome(case, run)))
    return case


def near_outcome(case, run):
    frame = next(f for f in run.frames if f.epoch == 5)
    scores = frame.search["scores"]
    advantage = scores[case.twin] - scores[case.truth]
    expected = case.twin if advantage > case.options.get("margin", 0) else case.truth
    return frame.search["best"].index == expected


def near_candidate(case, run, epoch, low=1, high=6):
    """A baseline next to the truth whose score in epoch beats the truth's by low to high."""
    frame = next(f for f in run.frames if f.epoch == epoch)
    inputs = run.search_inputs[epoch]
    truth = case.candidates[case.truth]
    generator = np.random.default_rng(7)
    for _ in range(20000):
        offset = generator.integers(-60, 61, 3)
        vector = tuple(int(v) for v in np.array(truth) + offset)
        scores = arith.search_scores([truth, vector], *inputs)
        if low <= scores[1] - scores[0] <= high:
            return vector
    raise ValueError("no near-equal candidate found")


# Requests that meet a take or a running search
MEET_FILL = 0x5B
MEET_TRUTH = 1000
MEET_TWIN = 10
MEET_FEWER = 500
MEET_SEARCH = 1160
MEET_SLOTS = 9
MEET_PARTS = ("start_word", "restart", "sample_reset", "candidates", "ring_reset")

# Edges from the write of each of the two restarts that meet channel 1's take to the channel's slot of
# millisecond 0. A sweep of the write's edge in simulation placed the restart at the core one cycle
# after the take. At six core cycles a sample one edge moves it by six cycles, so one edge earlier
# lands before the take and one edge later past the three-cycle window.
MEET_TAKE = (16, 16)

# Edges from the ring idle after the last search to the NUM_SLOTS write that the ring reset meets. The
# bench drives a reset 2.15 ns after a clk_core edge, and the ring clock's phase against the sample edges
# walks by 2.08 ns an edge. A sweep in simulation placed the reset 2.15 ns after the edge at which a
# crossing of two stages would pass the write's request to the register bank. The port's toggles take
# three stages, so the request reaches the bank 15 ns after the reset and must still complete.
MEET_RING = 40


def meet_start(channel, target):
    if channel == 0:
        return arith.start_word(0, target, 0, 0, 0x3FF, 0x3FF, 0, 0)
    return arith.start_word(1, target, 2, 1, 0x3FF, 0x1C5, 0x40000000, 0x20000000)


def case_requests_meet(phase=0, parts=MEET_PARTS):
    """Two restarts in the cycle after channel 1 takes its start word, a restart, a sample reset and a
    NUM_CANDIDATES write during searches of 1,024 candidates, then a ring reset after a write has passed
    to the core. parts picks some of them.

    phase: channel 0's measured phase, which every slot's line of sight carries. Constant samples and
    zero rates give the same phase in every epoch, so candidate 1000 scores 16 x 127 and every other
    candidate 16 x 94.
    """
    case = Case("requests_meet", seed=151)
    case.fill = MEET_FILL
    case.bring_up()
    case.configure(30, 50, 1, 2, slots=16, candidates=1024)
    case.first_timeline(200, 10, 32)

    # Queue the search setup for the gaps that the restarts leave in the ring
    candidates = [(128, 0, 16384)] * 1024
    candidates[MEET_TRUTH] = (128, 0, 0)
    case.setup = []
    for slot in range(16):
        case.setup += [(SLOT_MAP + slot, 32), (LOS + 2 * slot, phase & 0xFFFF), (LOS + 2 * slot + 1, 64)]
    for candidate, (x, y, z) in enumerate(candidates):
        case.setup += [(CAND + 2 * candidate, (x & 0xFFFF) | (y & 0xFFFF) << 16), (CAND + 2 * candidate + 1, z)]
    if "start_word" in parts:
        returned_start_word(case)

    # One channel for the search parts
    t = case.ring_idle()
    case.write(t, NUM_CHANNELS, 1)
    case.restart(t, hold=HOLD, rows=50, dumps=1, channels=1)
    timeline = case.timeline
    case.aid(timeline.aid_window(0)[0], meet_start(0, 0))
    feed_setup(case, math.inf)

    # Clear the hold between two epoch ends
    clear = case.ring_idle()
    epoch = next(e for e in range(100) if timeline.search_start(e) > clear + 200)
    if epoch:
        clear = max(clear, math.ceil(timeline.search_start(epoch - 1) + 150))
    case.write(clear, CONTROL, 0)
    after = math.ceil(timeline.search_end(epoch) + 60)
    case.read(after, BEST)
    epoch += 1

    # Meet each search about 7,000 cycles after it starts
    searches = [part for part in parts if part not in ("start_word", "ring_reset")]
    for part in searches:
        meet = math.ceil(timeline.search_start(epoch) + MEET_SEARCH)
        if part == "restart":
            restart = case.restart(meet)
            case.note(restart, "restart during the search")
            case.read(restart, STATUS)
            search_reads(case, math.ceil(timeline.search_end(epoch) + 60))
            timeline = case.timeline
            case.aid(timeline.aid_window(0)[0], meet_start(0, 0))
            epoch = 0

        elif part == "sample_reset":
            release = meet + 7000 // block.CYCLES_PER_SAMPLE
            case.reset(meet, "smp", 0)
            case.reset(release, "smp", 1)
            case.first_sample_edge = release + 3
            case.note(release + 3, f"sample0 at edge {release + 3}")
            search_reads(case, math.ceil(timeline.search_end(epoch) + 60))

            # Either 0 or 64 is correct after a sample reset, so restart once more
            case.restart(case.ring_idle())
            timeline = case.timeline
            case.aid(timeline.aid_window(0)[0], meet_start(0, 0))
            epoch = 0

        else:
            case.write(meet, NUM_CANDIDATES, MEET_FEWER)
            case.note(meet, f"NUM_CANDIDATES {MEET_FEWER} during the search")
            after = math.ceil(timeline.search_end(epoch) + 60)
            case.read(after, BEST)
            case.read(after, NUM_CANDIDATES)

            # Hold one epoch and give candidate 10 the baseline of candidate 1000
            case.write(after, CONTROL, HOLD)
            case.write_candidates(after, MEET_TWIN, [candidates[MEET_TRUTH]])
            case.note(after, f"candidate {MEET_TWIN} now equals candidate {MEET_TRUTH}")
            case.write(math.ceil(timeline.search_start(epoch + 1) + 200), CONTROL, 0)
            epoch += 2
            after = math.ceil(timeline.search_end(epoch) + 60)
            case.read(after, BEST)
            case.read(after, TOP)
            case.read(after, SCORE + MEET_TWIN)
            case.read(after, SCORE + MEET_TRUTH)

    # Ring reset once a write has passed to the core, which completes it
    if "ring_reset" in parts:
        write = case.ring_idle(after) + MEET_RING
        case.raw(write, 0x8A, NUM_SLOTS, MEET_SLOTS).passed = True
        case.reset(write + 8, "ring", 0)
        case.reset(write + 48, "ring", 1)
        case.read(write + 68, NUM_SLOTS)

    case.end(case.ring_idle() + 200)
    if "start_word" in parts:
        case.checks.append(("both restarts meet channel 1's take window",
                            lambda run: [cut[1:] for cut in run.cuts if cut[2] == 1] == [(0, 1)] * 2))
        case.checks.append(("one start word handed back as late",
                            lambda run: sum("late at ms 0" in line for line in run.log) == 1))
    count = len(searches) + 1 + ("candidates" in parts)
    case.checks.append((f"{count} searches, each over 1,024 with candidate 1000 alone at the top",
                        lambda run: len(run.searches) == count and all(truth_on_top(search) for search in run.searches
                                                                       if len(search["scores"]) == 1024)))
    if "candidates" in parts:
        case.checks.append(("the search over 500 candidates starts with no best",
                            lambda run: fresh_twin(run.searches[-1])))
    return case


def returned_start_word(case):
    """Restart one cycle after channel 1 takes its start word at its boundary of millisecond 0, so that
    the word returns as a late one. Then the same with a start word written after the restart, which
    replaces the returned one.
    """
    for index in range(2):
        first = case.restart(case.ring_idle(), hold=HOLD, rows=50, dumps=1, channels=2)
        case.aid(first, meet_start(1, 0))
        take = math.floor(case.timeline.slot(0, 1)) - MEET_TAKE[index]
        feed_setup(case, take)
        case.restart(take, hold=HOLD, exact=True, window=(1, 0))
        case.note(take, "restart one cycle after channel 1 takes its start word")
        timeline = case.timeline
        if index:
            low, _ = timeline.aid_window(0)
            case.aid(low, meet_start(0, 0))
            case.aid(low, meet_start(1, 0))
            case.note(low, "start words for millisecond 0, channel 1's replaces the returned one")
        low, _ = timeline.quiet(1)
        feed_setup(case, low)
        case.read(low, STATUS)
        if not index:
            case.write(low, STATUS, LATE_START)
            case.read(low, STATUS)


def feed_setup(case, until):
    """Send queued setup writes while the ring has room for them before edge until."""
    t = case.ring_idle()
    count = len(case.setup) if until == math.inf else max(0, int((until - 2 - t) // FRAME_EDGES))
    for address, data in case.setup[:count]:
        case.write(t, address, data)
    del case.setup[:count]


def search_reads(case, t):
    """Reads once the search that a restart met has stored its results."""
    for address in (STATUS, BEST, TOP, TOP + 1, SCORE + MEET_TRUTH, SCORE + MEET_TRUTH - 1, SCORE + MEET_TWIN,
                    SCORE + 1023):
        case.read(t, address)
    case.read(t, SEARCH_CYCLES, mask=~0x7F & MASK32)


def truth_on_top(search):
    scores = search["scores"]
    others = np.delete(scores, MEET_TRUTH)
    return scores[MEET_TRUTH] == 16 * 127 and np.all(others == 16 * 94) and search["best"].index == MEET_TRUTH


def fresh_twin(search):
    return (len(search["scores"]) == MEET_FEWER and search["best"].index == MEET_TWIN
            and not search["previous_valid"])


def measured_phase(run):
    """Phase of channel 0 in its aligned records, which must all agree."""
    phases = {(record >> 10) & 0xFFFF for record in run.records
              if record >> 60 == 1 and (record >> 55) & 31 == 0 and (record >> 54) & 1}
    if len(phases) != 1:
        raise ValueError(f"channel 0 gives phases {sorted(phases)}")
    return phases.pop()


BUILDERS = {
    "workload": case_workload,
    "full_scale": case_full_scale,
    "backpressure": case_backpressure,
    "reset_smp": case_reset_smp,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "short_segment": case_short_segment,
    "aiding": case_aiding,
    "search": case_search,
    "registers": case_registers,
    "requests_meet": case_requests_meet,
}


def build(name, options=None):
    case = BUILDERS[name]()
    run = case.simulate(options)
    if name == "search":
        near = near_candidate(case, run, 5)
        case = case_search(near)
        run = case.simulate(options)
    if name == "requests_meet":
        case = case_requests_meet(measured_phase(run))
        run = case.simulate(options)
    for label, check in case.checks:
        if not check(run):
            raise ValueError(f"{name}: check failed: {label}")
    return case, run


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    parser.add_argument("--taps", type=int, help="taps per antenna, 6 to 12")
    parser.add_argument("--bias", type=int, choices=(0, 2), help="mixer bias, 0 truncates and 2 rounds")
    parser.add_argument("--margin", type=int, help="tied best-candidate replacement margin")
    parser.add_argument("--margin-register", action="store_true",
                        help="MARGIN is a register at 0x000D, refused during a search")
    parser.add_argument("--output", type=Path, default=CASES, help="folder that receives one folder a case")
    arguments = parser.parse_args()
    names = arguments.names or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {unknown[0]}, choose from {', '.join(BUILDERS)}")
    options = {name: getattr(arguments, name) for name in ("taps", "bias", "margin")
               if getattr(arguments, name) is not None}
    if arguments.margin_register:
        if arguments.margin is not None:
            parser.error("--margin ties the margin, --margin-register makes it a register, give one")
        options["margin_register"] = True
    if options and arguments.output.resolve() == CASES.resolve():
        parser.error("a changed model writes elsewhere than tests/cases, give --output")

    # Build, check and write each case
    total = 0
    began = time.perf_counter()
    for name in names:
        started = time.perf_counter()
        print(f"{name}: building", flush=True)
        case, run = build(name, options)
        sizes = case.write_files(arguments.output / name)
        total += sum(sizes.values())
        print(f"{name}: {len(case.sample_data)} samples, {len(case.actions)} actions, {len(run.records)} records, "
              f"{sum(sizes.values()) / 1e3:.0f} kB, {time.perf_counter() - started:.1f} s", flush=True)
        for index, value in sorted(run.figures.items()):
            print(f"{name}: model figure {case.actions[index].args[0]} {value}", flush=True)
    print(f"{len(names)} cases, {total / 1e6:.2f} MB, {time.perf_counter() - began:.1f} s")


if __name__ == "__main__":
    main()
