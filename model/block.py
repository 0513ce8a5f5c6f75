# Block sequencing against the testbench actions

import heapq
import math
from dataclasses import dataclass, field, replace

import numpy as np

import acr_model as arith

IDENTITY = 0x41435210
CYCLES_PER_SAMPLE = 6
SAMPLE_NS = 1e3 / 19.2
RING_CYCLE = 50.0 / SAMPLE_NS
FRAME_BYTES = 7
FRAME_CYCLES = FRAME_BYTES + 1

REGISTER_RANGES = {
    0x0003: (50, 200),
    0x0004: (1, 10),
    0x0005: (1, 32),
    0x0006: (1, 16),
    0x0007: (1, 1024),
}
REGISTER_RESET = {0x0003: 200, 0x0004: 10, 0x0005: 32, 0x0006: 16, 0x0007: 1024}


class Ambiguous(Exception):
    """The outcome of an action depends on timing that the interface leaves open."""


@dataclass(frozen=True)
class Timing:
    """Latency bounds in clk_smp periods (low, high)."""
    ring_phase: tuple = (0.0, 1.0)
    ring_to_core: tuple = (FRAME_BYTES * RING_CYCLE + 0.2, (FRAME_BYTES + 16) * RING_CYCLE)
    ring_decision: float = FRAME_BYTES * RING_CYCLE + 1.0
    core_release: tuple = (0.1, 0.6)
    sample_release: tuple = (1.0, 4.0)
    ring_release: tuple = (0.1, 3.0)
    write_side: tuple = (1.0, 6.0)
    segment: tuple = (1.0, 8.0)
    record: tuple = (1.0, 50.0)
    search_start: tuple = (2.0, 55.0)
    search_pipeline: tuple = (0.0, 116 / CYCLES_PER_SAMPLE)
    frame: tuple = (0.0, 3.0)
    init: tuple = (512 / CYCLES_PER_SAMPLE, 1024 / CYCLES_PER_SAMPLE + 3.0)
    aid_offer: tuple = (0.2, 1.0)
    aid_word: tuple = (1 / CYCLES_PER_SAMPLE, 1.0)
    aid_setup: float = 64 / CYCLES_PER_SAMPLE
    restart_cut: tuple = (5.0, 9.0)
    take_lead: float = 27 / CYCLES_PER_SAMPLE
    write_back: float = 7 / CYCLES_PER_SAMPLE
    cut_guard: float = 1.0
    search_guard: float = 4.0
    ready_change: tuple = (0.0, 0.2)
    ready_rate: dict = field(default_factory=lambda: {"always": (6.0, 6.0), "random": (3.0, 1.0), "stall": (0.0, 0.0)})
    end_guard: float = 40.0


@dataclass
class Action:
    time: int
    kind: str
    args: tuple = ()
    mask: int = 0xFFFFFFFF
    expect: object = None
    window: tuple = None
    passed: bool = False


@dataclass
class Frame:
    epoch: int
    begin: float
    dropped: bool
    records: list = field(default_factory=list)
    complete: float = math.inf
    finish: float = math.inf
    detail: dict = field(default_factory=dict)
    search: dict = None


@dataclass
class Pending:
    word: int
    effective: float
    returned: bool = False


@dataclass
class Slot:
    start: float
    state: arith.Channel
    word: int = None


class Run:
    """One pass over the actions, with the bench side and the block side at opposite ends of their bounds."""

    def __init__(self, actions, samples, bench_late, block_late, taps=arith.TAPS, bias=0, margin=0,
                 timing=Timing(), cache=None, margin_register=False):
        if margin_register and margin:
            raise ValueError("a margin register starts at 0 and takes no tied margin")
        self.actions = actions
        self.samples = samples
        self.bench_late = bench_late
        self.block_late = block_late
        self.taps = taps
        self.bias = bias
        self.tied_margin = margin
        self.margin_register = margin_register
        self.timing = timing
        self.cache = {} if cache is None else cache
        self.queue = []
        self.order = 0
        self.now = 0.0
        self.results = {}
        self.records = []
        self.frames = []
        self.restarts = []
        self.cuts = []
        self.log = []
        self.figures = {}
        self.search_inputs = {}
        self.searches = []

        # Reset state, all asserted at the start
        self.in_reset = {"smp": True, "core": True, "ring": True}
        self.core_resets = 0
        self.core_windows = [[0.0, math.inf]]
        self.ring_windows = [[0.0, math.inf]]
        self.ring_pin_windows = [[0.0, math.inf]]
        self.ring_flight = {}
        self.ring_lost = set()
        self.first_sample_edge = None
        self.path = 0
        self.running = False
        self.processing_until = -math.inf
        self.epoch_busy = False
        self.init_until = math.inf
        self.aid_queue = []
        self.aid_trying = False
        self.ready_changes = []
        self.end_time = math.inf
        self.candidate_xy = {}
        self.candidate_z = {}
        self.score_memory = {}
        self.reset_core_state()

    # Time bounds
    def bench(self, bounds):
        return bounds[1] if self.bench_late else bounds[0]

    def block(self, bounds):
        return bounds[1] if self.block_late else bounds[0]

    def at(self, time, handler, *args):
        heapq.heappush(self.queue, (time, self.order, handler, args))
        self.order += 1

    def note(self, text):
        self.log.append(f"{self.now:12.2f} {text}")

    # Core state after a core reset
    def reset_core_state(self):
        self.registers = dict(REGISTER_RESET)
        self.hold = 0
        self.status = {"overflow": 0, "collision": 0, "late_start": 0}
        self.restart_count = 0
        self.ms_count = 0
        self.segment_cycles = 0
        self.search_cycles = 0
        self.dropped = 0
        self.slot_map = [0] * 16
        self.line_of_sight = [[0, 0, 0] for _ in range(16)]
        self.top = [(False, 0, 0)] * arith.TOP_ENTRIES
        self.best = arith.Best()
        self.best_clear_held = False
        self.margin = 0 if self.margin_register else self.tied_margin
        self.search_until = -math.inf
        self.search_from = math.inf
        self.channels = [arith.Channel() for _ in range(32)]
        self.aligned = [False] * 32
        self.pending = [None] * 32
        self.partial = [None] * 32
        self.cross = np.zeros((32, self.taps, 2), dtype=np.int64)
        self.epoch_aligned = [False] * 32
        self.epoch_phase = [0] * 32
        self.frame = None
        self.config = None
        self.epoch_busy = False
        self.processing_until = -math.inf
        self.segment_begin = None
        self.slots = {}

    # Event loop
    def run(self):
        self.schedule_actions()
        while self.queue:
            time, _, handler, args = heapq.heappop(self.queue)
            self.now = time
            handler(*args)
        return self

    def schedule_actions(self):
        ring_free = -math.inf
        for index, action in enumerate(self.actions):
            t = action.time
            if action.kind == "reset":
                self.at(t + 0.5, self.on_reset, action.args[0], action.args[1])
            elif action.kind in ("ring_write", "ring_read", "ring_raw", "figure"):
                start = max(t + self.bench(self.timing.ring_phase), ring_free)
                ring_free = start + FRAME_CYCLES * RING_CYCLE
                self.at(start, self.on_frame_start, index, start)
            elif action.kind == "aid":
                self.at(t + self.bench(self.timing.aid_offer), self.on_aid_offer, index)
            elif action.kind == "res_ready":
                self.ready_changes.append((t + self.bench(self.timing.ready_change), action.args[0]))
            elif action.kind == "end":
                self.at(t, self.on_end, index)

    # Resets
    def on_reset(self, domain, value):
        self.note(f"reset {domain} {value}")
        if value == 0:
            self.in_reset[domain] = True
            if domain == "core":
                self.core_windows.append([self.now, math.inf])
                self.assert_core()
            elif domain == "ring":
                self.ring_windows.append([self.now, math.inf])
                self.ring_pin_windows.append([self.now, math.inf])
                self.ring_reset_meets()
            else:
                self.assert_smp()
            return
        self.in_reset[domain] = False
        if domain == "core":
            self.core_windows[-1][1] = self.now + self.block(self.timing.ring_release)
            self.release_core()
        elif domain == "ring":
            self.ring_windows[-1][1] = self.now + self.block(self.timing.ring_release)
            self.ring_pin_windows[-1][1] = self.now
        else:
            self.release_smp()

    def assert_core(self):
        for frame in self.frames:
            if frame.finish > self.now:
                raise Ambiguous(f"core reset at {self.now:.1f} while frame of epoch {frame.epoch} is unsent")
        self.path += 1
        self.core_resets += 1
        self.running = False
        self.reset_core_state()
        self.init_until = math.inf
        self.aid_trying = False

    def release_core(self):
        awake = self.now + self.block(self.timing.core_release)
        self.init_until = awake + self.block(self.timing.init)
        self.at(self.init_until, self.try_aid)
        if not self.in_reset["smp"]:
            self.at(awake, self.restart, "core release")

    def assert_smp(self):
        self.check_quiet("sample reset")
        self.path += 1
        self.running = False

    def release_smp(self):
        self.first_sample_edge = int(round(self.now - 0.5)) + 3
        if not self.in_reset["core"]:
            self.at(self.now + self.block(self.timing.sample_release), self.restart, "sample release")

    def check_quiet(self, reason, processing=False):
        if self.running and self.now > self.start_edge:
            rows = self.config[0]
            into_segment = (self.now - self.start_edge) % (48 * rows)
            if into_segment < 12 or into_segment > 48 * rows - 12:
                raise Ambiguous(f"{reason} at {self.now:.1f} is at a segment end")
        if not processing and self.now < self.processing_until + 2:
            raise Ambiguous(f"{reason} at {self.now:.1f} during segment processing")
        if self.epoch_busy and not (processing and self.cuts_dropped_frame()) and not self.only_search_left():
            raise Ambiguous(f"{reason} at {self.now:.1f} during the end of an epoch")

    def only_search_left(self):
        """The epoch's channel records are in and its search runs, clear of both ends."""
        guard = self.timing.search_guard
        if not self.search_from + guard <= self.now <= self.search_until - guard:
            return False
        return self.frame is not None and len(self.frame.detail) == self.config[2]

    def cuts_dropped_frame(self):
        """A restart may meet the channel results of a frame that is dropped anyway, before the last one."""
        if self.frame is None or not self.frame.dropped or self.segment_begin is None:
            return False
        path, segment, begin = self.segment_begin
        rows, _, count = self.config
        last_record = begin + count * rows + self.block(self.timing.record)
        return path == self.path and self.now + self.bench(self.timing.restart_cut) < last_record

    # Restart of the sample path
    def restart(self, reason, window=None, learned_at=None):
        if self.in_reset["core"] or self.in_reset["smp"]:
            return

        # A software restart reaches the correlator only after a round trip through the sample FIFO's
        # handshake, so the segment under way goes on until then and may be cut inside a slot. The delay
        # is taken on the bench's side, like the ring latency, so the two passes give the earliest and
        # the latest cut against the slots.
        software = reason == "restart bit"
        self.check_quiet(f"restart ({reason})", processing=software)
        if window is not None:
            self.cut_slots(self.now, window)
        elif software:
            self.cut_slots(self.now + self.bench(self.timing.restart_cut))
        self.path += 1
        path = self.path

        # Keep pending words, which sit in the context memory
        if any(self.pending):
            self.note("pending words kept over the restart")
        self.frame = None
        self.epoch_busy = False
        self.ms_count = 0
        self.dropped = 0
        self.aligned = [False] * 32
        self.config = (self.registers[0x0003], self.registers[0x0004], self.registers[0x0005])

        # First multiple of 64 after the write side has seen the restart. After a sample reset sample 0 may or
        # may not count, so the cases restart once more before the count matters.
        if reason == "sample release":
            count = 64 if self.block_late else 0
        else:
            learned = (self.now if learned_at is None else learned_at) + self.block(self.timing.write_side)
            learned -= self.first_sample_edge
            count = 64 * math.ceil(learned / 64)
        self.restarts.append({"time": self.now, "reason": reason, "first_sample_edge": self.first_sample_edge,
                              "restart_count": count, "config": self.config})
        self.note(f"restart ({reason}) count {count} config {self.config}")
        latch = self.first_sample_edge + count + self.block((0.0, 2.0))
        self.at(latch, self.latch_restart_count, path, count)
        self.start_edge = self.first_sample_edge + count
        self.running = True
        self.schedule_segment(path, 0)

    def latch_restart_count(self, path, count):
        if path == self.path:
            self.restart_count = count

    # Cut the slots under way when the restart arrives
    def cut_slots(self, cut, window=None):
        if not self.running or self.segment_begin is None or self.segment_begin[0] != self.path:
            if window is not None:
                raise ValueError(f"restart at {cut:.1f} finds no segment for its take window")
            return
        _, segment, begin = self.segment_begin
        rows, _, count = self.config
        if window is not None and window[1] != segment:
            raise ValueError(f"restart at {cut:.1f} meets segment {segment}, not the take window's {window[1]}")
        for channel in range(count):
            start = begin + channel * rows
            opens = start - self.timing.take_lead
            closes = start + rows + self.timing.write_back
            if window == (channel, segment):
                self.cut_in_window(channel, segment, start)
                continue
            if min(abs(cut - opens), abs(cut - closes)) < self.timing.cut_guard:
                raise Ambiguous(f"restart at {cut:.1f} meets an edge of channel {channel}'s slot in segment {segment}")
            if not opens < cut <= closes:
                continue
            self.cuts.append((len(self.restarts), segment, channel))
            self.note(f"restart at {cut:.1f} cuts the slot of channel {channel} in segment {segment}")

            # Take the pending word of a slot that the model has not started yet
            slot = self.slots.get(channel)
            if slot is None:
                slot = Slot(start, self.channels[channel])
                pending = self.pending[channel]
                if segment % 2 == 0 and pending is not None and pending.effective <= start:
                    self.pending[channel] = None
                    slot.word = pending.word
                    self.apply_word(channel, pending.word, segment // 2, pending.returned)

            # Drop the slot's state, and hand a rate word back unless a newer word has arrived
            self.channels[channel] = slot.state
            if slot.word is not None and arith.decode_word(slot.word)["kind"] == 0:
                self.hand_back(channel, slot.word)

    def hand_back(self, channel, word, returned=False):
        if self.pending[channel] is None:
            self.pending[channel] = Pending(word, self.now, returned)
            self.note(f"channel {channel} word returns to pending")

    # Restart tuned into the three cycles after a take
    def window_time(self, window, late=None):
        """Time of the core cycle after channel's take in segment, in this pass's block timing or at the
        late or early end of its bounds."""
        channel, segment = window
        rows = self.config[0]
        if late is None and self.segment_begin is not None and self.segment_begin[:2] == (self.path, segment):
            begin = self.segment_begin[2]
        else:
            bounds = self.timing.segment
            offset = self.block(bounds) if late is None else bounds[1] if late else bounds[0]
            begin = self.start_edge + 48 * rows * (segment + 1) - 1 + offset
        return begin + channel * rows - self.timing.take_lead + 1 / CYCLES_PER_SAMPLE

    def restart_in_window(self, window):
        if window[0] == 0 or window[1] % 2:
            raise ValueError("a take window needs a millisecond boundary after channel 0")
        self.at(self.window_time(window), self.restart, "restart bit", window, self.now)

    def cut_in_window(self, channel, segment, start):
        """The word taken for the slot goes back to pending, and a start word among them will be late."""
        if self.slots.get(channel) is not None:
            raise ValueError(f"channel {channel}'s slot in segment {segment} started before its take window")
        self.cuts.append((len(self.restarts), segment, channel))
        self.note(f"restart in the take window of channel {channel} in segment {segment}")
        pending = self.pending[channel]
        if pending is None or pending.effective > start:
            raise ValueError(f"channel {channel} takes no word in segment {segment}")
        self.pending[channel] = None
        self.hand_back(channel, pending.word, returned=arith.decode_word(pending.word)["kind"] == 1)

    # Segments and channel slots
    def schedule_segment(self, path, segment):
        rows = self.config[0]
        last_edge = self.start_edge + 48 * rows * (segment + 1) - 1
        self.at(last_edge + self.block(self.timing.segment), self.on_segment, path, segment)

    def on_segment(self, path, segment):
        if path != self.path or not self.running:
            return
        rows, dumps, count = self.config
        self.processing_until = self.now + count * rows
        self.segment_begin = (path, segment, self.now)
        self.slots = {}
        for channel in range(count):
            self.at(self.now + channel * rows, self.on_slot, path, segment, channel)
        self.at(self.now + count * rows, self.on_segment_done, path, segment)
        if segment % 2:
            self.at(self.block((self.now, self.now + count * rows + 10)), self.on_millisecond, path)
            if (segment // 2) % dumps == dumps - 1:
                self.epoch_busy = True
        self.schedule_segment(path, segment + 1)

    def on_segment_done(self, path, segment):
        if path != self.path:
            return
        rows, dumps, count = self.config
        self.segment_cycles = CYCLES_PER_SAMPLE * rows * count
        if segment % 2 and (segment // 2) % dumps == dumps - 1:
            self.at(self.now + self.block(self.timing.search_start), self.on_search_start, path, segment // 2 // dumps)

    def on_millisecond(self, path):
        if path == self.path:
            self.ms_count += 1

    def on_slot(self, path, segment, channel):
        if path != self.path:
            return
        rows, dumps, count = self.config
        millisecond = segment // 2
        epoch = millisecond // dumps

        # Take the pending word at the boundary
        slot = self.slots[channel] = Slot(self.now, self.channels[channel])
        if segment % 2 == 0:
            pending = self.pending[channel]
            if pending is not None and pending.effective <= self.now:
                self.pending[channel] = None
                slot.word = pending.word
                self.apply_word(channel, pending.word, millisecond, pending.returned)
            aligned = self.aligned[channel]
            if millisecond % dumps == 0:
                self.epoch_aligned[channel] = aligned
            else:
                self.epoch_aligned[channel] = self.epoch_aligned[channel] and aligned

        # Correlate the channel's slot
        first = self.start_edge + 48 * rows * segment
        size = 48 * rows
        if first + size > len(self.samples):
            raise ValueError(f"samples end before segment {segment} at edge {first + size}")
        key = (first, size, self.channels[channel], self.taps, self.bias)
        if key not in self.cache:
            self.cache[key] = arith.correlate(self.samples[first:first + size], self.channels[channel],
                                              self.taps, self.bias)
        sums, self.channels[channel] = self.cache[key]
        if segment % 2 == 0:
            self.partial[channel] = sums
            return

        # Dump into the cross-product sums
        real, imaginary = arith.cross_product(arith.dump(self.partial[channel], sums))
        if millisecond % dumps == 0:
            self.cross[channel, :, 0] = real
            self.cross[channel, :, 1] = imaginary
        else:
            self.cross[channel, :, 0] += real
            self.cross[channel, :, 1] += imaginary
        self.cross[channel] &= arith.MASK32
        if millisecond % dumps != dumps - 1:
            return

        # Form the channel record
        real = np.array([arith.signed(int(v), 32) for v in self.cross[channel, :, 0]])
        imaginary = np.array([arith.signed(int(v), 32) for v in self.cross[channel, :, 1]])
        magnitude, phase = arith.cordic(real, imaginary)
        tap = arith.strongest_tap(magnitude)
        self.epoch_phase[channel] = int(phase[tap])
        record = arith.channel_record(channel, self.epoch_aligned[channel], tap, int(magnitude[tap]),
                                      int(phase[tap]), epoch)
        self.at(self.now + rows + self.block(self.timing.record), self.on_record, path, epoch, channel, record,
                {"real": real, "imaginary": imaginary, "magnitude": magnitude, "phase": phase})

    def apply_word(self, channel, word, millisecond, returned=False):
        fields = arith.decode_word(word)
        state = self.channels[channel]
        if fields["kind"] == 0:
            self.channels[channel] = replace(state, code_rate=fields["code_rate"], phase_rate=fields["phase_rate"])
            self.note(f"channel {channel} rate word at ms {millisecond}")
        elif returned:
            self.status["late_start"] = 1
            self.note(f"channel {channel} start word handed back by a restart, late at ms {millisecond}")
        elif fields["target"] == millisecond & 0xFF:
            self.channels[channel] = replace(state, phase=fields["phase"], fraction=fields["fraction"],
                                             g1=fields["g1"], g2=fields["g2"], parity=fields["parity"],
                                             delay=fields["delay"])
            self.aligned[channel] = True
            self.note(f"channel {channel} start word at ms {millisecond}")
        else:
            self.status["late_start"] = 1
            self.note(f"channel {channel} late start word for {fields['target']} at ms {millisecond}")

    # Frames
    def on_record(self, path, epoch, channel, record, detail):
        if path != self.path:
            return
        if channel == 0:
            if self.frame is not None:
                raise ValueError(f"frame of epoch {self.frame.epoch} still open when epoch {epoch} ends")
            dropped = bool(self.frames) and self.frames[-1].finish > self.now
            if dropped:
                self.status["overflow"] = 1
                self.dropped = min(self.dropped + 1, 255)
                self.note(f"frame of epoch {epoch} dropped")
            self.frame = Frame(epoch, self.now, dropped)
        if self.frame is None or self.frame.epoch != epoch:
            raise ValueError("channel record without its frame")
        self.frame.records.append(record)
        self.frame.detail[channel] = detail

    def on_search_start(self, path, epoch):
        if path != self.path:
            return
        frame = self.frame
        if self.hold:
            self.note(f"search of epoch {epoch} held")
            self.at(self.now + self.block(self.timing.frame), self.on_frame_complete, path, frame)
            return
        slots = self.registers[0x0006]
        count = self.registers[0x0007]
        channels = self.config[2]
        contributing = []
        phases = []
        for slot in range(slots):
            entry = self.slot_map[slot]
            channel = entry & 31
            contributing.append(bool(entry & 32) and channel < channels and self.epoch_aligned[channel])
            phases.append(self.epoch_phase[channel])
        missing = [c for c in range(count) if c not in self.candidate_xy or c not in self.candidate_z]
        if missing:
            raise ValueError(f"candidates {missing[:4]} searched before they were written")
        candidates = [self.candidate_xy[c] + (self.candidate_z[c],) for c in range(count)]
        line_of_sight = [list(vector) for vector in self.line_of_sight[:slots]]
        self.search_inputs[epoch] = (line_of_sight, phases, contributing)
        self.searches.append({"epoch": epoch, "inputs": (line_of_sight, phases, contributing)})
        scores = arith.search_scores(candidates, line_of_sight, phases, contributing)
        self.search_from = self.now
        self.search_until = self.now + count * slots / CYCLES_PER_SAMPLE + self.block(self.timing.search_pipeline)
        self.at(self.search_until, self.on_search_end, path, epoch, frame, scores, count * slots, self.core_resets)
        self.note(f"search of epoch {epoch}: {count} candidates, {slots} slots, "
                  f"{sum(contributing)} contributing")

    def on_search_end(self, path, epoch, frame, scores, cycles, core_resets):
        if core_resets != self.core_resets:
            return

        # A search that a restart met completes, but its frame is gone
        if path != self.path:
            if not self.running:
                raise Ambiguous(f"search of epoch {epoch} ends inside a sample reset")
            frame = None
            self.note(f"search of epoch {epoch} completes after a restart, its frame discarded")
        for candidate, score in enumerate(scores):
            self.score_memory[candidate] = int(score)
        top = arith.top_list(scores)
        self.top = [(True, c, s) for c, s in top] + [(False, 0, 0)] * (arith.TOP_ENTRIES - len(top))

        # Take a best outside the searched range as none
        previous = self.best
        if previous.valid and previous.index >= len(scores):
            self.note(f"best candidate {previous.index} lies outside the {len(scores)} searched")
            previous = arith.Best()
        memory = np.array([self.score_memory.get(c, 0) for c in range(1024)])
        self.best, previous_score, previous_valid = arith.update_best(previous, top, memory, self.margin)
        self.search_cycles = cycles
        self.searches[-1].update(scores=scores, top=top, best=self.best, previous_score=previous_score,
                                 previous_valid=previous_valid, margin=self.margin)
        if frame is not None:
            for rank, (valid, candidate, score) in enumerate(self.top):
                frame.records.append(arith.top_record(rank, valid, candidate, score, epoch))
            frame.records.append(arith.summary_record(self.best, previous_score, previous_valid, self.dropped, epoch))
            frame.search = {"scores": scores, "top": top, "best": self.best, "previous_score": previous_score}
        self.note(f"search of epoch {epoch} done, top {top[0]}, best {self.best}")

        # Apply a clear of the best that waited for the search
        if self.best_clear_held:
            self.best = arith.Best()
            self.best_clear_held = False
            self.note("best candidate cleared after the search")
        if path == self.path:
            self.at(self.now + self.block(self.timing.frame), self.on_frame_complete, path, frame)

    def on_frame_complete(self, path, frame):
        self.epoch_busy = False
        if path != self.path or frame is None:
            return
        frame.complete = self.now
        self.frame = None
        if frame.dropped:
            return
        start = max(self.now, self.frames[-1].finish if self.frames else 0.0)
        frame.finish = self.send_finish(start, len(frame.records))
        self.frames.append(frame)
        self.note(f"frame of epoch {frame.epoch} complete, {len(frame.records)} records, sent by {frame.finish:.1f}")

    def send_finish(self, start, count):
        changes = sorted(self.ready_changes) + [(math.inf, "stall")]
        mode = "always"
        for time, kind in changes:
            if time > start:
                break
            mode = kind
        time = start
        left = float(count)
        for change_time, kind in changes:
            if change_time <= start:
                continue
            rate = self.bench(self.timing.ready_rate[mode])
            if rate > 0 and time + left / rate <= change_time:
                return time + left / rate
            left -= rate * (change_time - time)
            time = change_time
            mode = kind
        return math.inf

    # Register ring
    def frame_overlap(self, windows, first, last):
        inside = any(lo <= first and last <= hi for lo, hi in windows)
        touching = any(lo <= last and first <= hi for lo, hi in windows)
        return inside, touching

    def ring_reset_meets(self):
        """A ring reset loses the frames in flight. A request that the case tuned to have passed to the core
        by then completes there."""
        for index, start in self.ring_flight.items():
            if self.now > start + (FRAME_BYTES + 16) * RING_CYCLE:
                continue
            if not self.actions[index].passed:
                raise Ambiguous(f"ring reset at {self.now:.1f} meets the frame of line {index} in flight")
            if not start + FRAME_BYTES * RING_CYCLE < self.now < start + self.timing.ring_to_core[1]:
                raise ValueError(f"ring reset at {self.now:.1f} is no time for line {index} to have passed")
            self.ring_lost.add(index)
            if index in self.results:
                self.results[index] = ("vanish",)
            self.note(f"ring reset after the request of line {index} passed to the core")

    def on_frame_start(self, index, start):
        action = self.actions[index]
        last = start + FRAME_BYTES * RING_CYCLE + 16 * RING_CYCLE
        pin_inside, pin_touching = self.frame_overlap(self.ring_pin_windows, start, start + FRAME_BYTES * RING_CYCLE)
        inside, touching = self.frame_overlap(self.ring_windows, start, last)
        if pin_touching:
            self.results[index] = ("vanish",)
            return
        if touching:
            raise Ambiguous(f"ring frame of line {index} at {start:.1f} meets the ring reset release")
        decision = start + self.timing.ring_decision
        core_inside, core_touching = self.frame_overlap(self.core_windows, start, decision)
        if core_inside:
            self.results[index] = ("passed",)
            return
        if core_touching:
            raise Ambiguous(f"ring frame of line {index} at {start:.1f} meets a core reset edge")
        self.ring_flight[index] = start
        access = start + self.bench(self.timing.ring_to_core)

        # A restart tuned into a take window must be able to reach it, and lands there in both passes
        if action.window is not None:
            low = start + self.timing.ring_to_core[0] + self.timing.restart_cut[0]
            high = start + self.timing.ring_to_core[1] + self.timing.restart_cut[1]
            if self.window_time(action.window, late=True) < low or self.window_time(action.window, late=False) > high:
                raise ValueError(f"restart of line {index} at {start:.1f} cannot reach its take window")
            access = min(access, self.window_time(action.window))
        self.at(access, self.on_register_access, index)

    def on_register_access(self, index):
        action = self.actions[index]
        if self.in_reset["core"]:
            raise Ambiguous(f"ring access of line {index} lands in a core reset")
        if action.kind == "ring_write":
            address, data = action.args
            self.register_write(address, data, action.window)
            self.results[index] = ("served", data)
        elif action.kind == "ring_raw":
            header, address, data = action.args
            if header & 0x3F != 10 or header & 0x40:
                self.results[index] = ("passed",)
            elif header & 0x80:
                self.register_write(address, data)
                self.results[index] = ("served", data)
            else:
                self.results[index] = ("served", self.register_read(address))
        else:
            value = self.register_read(action.args[-1] if action.kind == "figure" else action.args[0])
            if action.kind == "figure":
                self.figures[index] = value
            self.results[index] = ("served", value)
        if index in self.ring_lost:
            self.results[index] = ("vanish",)

    def searching(self):
        return self.search_from <= self.now <= self.search_until

    def search_register(self, address):
        if address == 0x000D:
            return self.margin_register
        return 0x0010 <= address < 0x0048 or 0x1000 <= address < 0x1800 or 0x2000 <= address < 0x2400

    def register_write(self, address, data, window=None):
        self.note(f"write {address:#06x} {data:#010x}")
        if self.search_register(address) and self.searching():
            self.status["collision"] = 1
            return
        if address == 0x0001:
            self.hold = data & 1
            if data & 2 and window is not None:
                self.restart_in_window(window)
            elif data & 2:
                self.restart("restart bit")
        elif address == 0x0002:
            for bit, name in ((1, "overflow"), (2, "collision"), (3, "late_start")):
                if data >> bit & 1:
                    self.status[name] = 0
        elif address in REGISTER_RANGES:
            low, high = REGISTER_RANGES[address]
            if low <= data <= high:
                self.registers[address] = data
                if address == 0x0007 and self.searching():
                    self.best_clear_held = True
                elif address == 0x0007:
                    self.best = arith.Best()
            elif address == 0x0007 and self.best.valid:
                raise Ambiguous("an ignored write to NUM_CANDIDATES may or may not clear the best candidate")
        elif address == 0x000D and self.margin_register:
            self.margin = data & 0xFF
        elif 0x0010 <= address < 0x0020:
            self.slot_map[address - 0x0010] = data & 0x3F
        elif 0x0020 <= address < 0x0040:
            slot = (address - 0x0020) // 2
            if address % 2 == 0:
                self.line_of_sight[slot][0] = arith.signed(data, 16)
                self.line_of_sight[slot][1] = arith.signed(data >> 16, 16)
            else:
                self.line_of_sight[slot][2] = arith.signed(data, 16)
        elif 0x1000 <= address < 0x1800:
            candidate = (address - 0x1000) // 2
            if address % 2 == 0:
                self.candidate_xy[candidate] = (arith.signed(data, 16), arith.signed(data >> 16, 16))
            else:
                self.candidate_z[candidate] = arith.signed(data, 16)

    def register_read(self, address):
        if self.search_register(address) and self.searching():
            self.status["collision"] = 1
            return 0
        if address == 0x0000:
            return IDENTITY
        if address == 0x0001:
            return self.hold
        if address == 0x0002:
            busy = int(self.searching())
            initializing = int(self.now < self.init_until)
            return (busy | self.status["overflow"] << 1 | self.status["collision"] << 2
                    | self.status["late_start"] << 3 | initializing << 4)
        if address in REGISTER_RANGES:
            return self.registers[address]
        simple = {0x0008: self.restart_count, 0x0009: self.ms_count, 0x000A: self.segment_cycles,
                  0x000B: self.search_cycles, 0x000C: arith.best_register(self.best),
                  0x000D: self.margin if self.margin_register else 0,
                  0x000E: self.dropped}
        if address in simple:
            return simple[address] & arith.MASK32
        if 0x0010 <= address < 0x0020:
            return self.slot_map[address - 0x0010]
        if 0x0020 <= address < 0x0040:
            x, y, z = self.line_of_sight[(address - 0x0020) // 2]
            return ((x & 0xFFFF) | (y & 0xFFFF) << 16) if address % 2 == 0 else z & 0xFFFF
        if 0x0040 <= address < 0x0048:
            valid, candidate, score = self.top[address - 0x0040]
            return candidate | (score & 0xFFF) << 10 | int(valid) << 22
        if 0x1000 <= address < 0x1800:
            candidate = (address - 0x1000) // 2
            memory = self.candidate_xy if address % 2 == 0 else self.candidate_z
            if candidate not in memory:
                raise ValueError(f"candidate {candidate} read before it was written")
            if address % 2:
                return memory[candidate] & 0xFFFF
            x, y = memory[candidate]
            return (x & 0xFFFF) | (y & 0xFFFF) << 16
        if 0x2000 <= address < 0x2400:
            candidate = address - 0x2000
            if candidate not in self.score_memory:
                raise ValueError(f"score {candidate} read before a search wrote it")
            return self.score_memory[candidate] & arith.MASK32
        return 0

    # Aiding link
    def on_aid_offer(self, index):
        self.aid_queue.append(index)
        if not self.aid_trying:
            self.try_aid()

    def try_aid(self):
        if not self.aid_queue:
            self.aid_trying = False
            return
        if self.in_reset["core"]:
            self.aid_trying = False
            return
        if self.now < self.init_until:
            self.aid_trying = True
            return
        self.aid_trying = True
        index = self.aid_queue.pop(0)
        word = self.actions[index].args[0]
        fields = arith.decode_word(word)
        self.results[index] = ("accepted", self.now)
        if fields["kind"] in (0, 1):
            delay = self.timing.aid_setup if self.bench_late else 0.0
            self.pending[fields["channel"]] = Pending(word, self.now + delay)
        self.at(self.now + self.bench(self.timing.aid_word), self.try_aid)

    # End of the run
    def on_end(self, index):
        for frame in self.frames:
            if frame.finish > self.now:
                raise Ambiguous(f"frame of epoch {frame.epoch} is not sent by the end at {self.now:.1f}")
        self.records = [record for frame in self.frames for record in frame.records]
        if self.aid_queue:
            raise Ambiguous("aiding words left unaccepted at the end")
        self.results[index] = ("end", len(self.records))
        self.end_time = self.now
        self.queue = [entry for entry in self.queue if entry[0] < self.now + self.timing.end_guard]
        heapq.heapify(self.queue)


def simulate(actions, samples, taps=arith.TAPS, bias=0, margin=0, margin_register=False, timing=Timing()):
    """Run the actions with the bench early and the block late, then the other way round.

    A case is kept only when both passes give the same records and ring replies, so that no expected value
    depends on a latency that the interface leaves open.
    """
    cache = {}
    runs = [Run(actions, samples, bench_late, not bench_late, taps, bias, margin, timing, cache,
                margin_register).run()
            for bench_late in (False, True)]
    first, second = runs
    for run in runs:
        late_frames = [f for f in run.frames if f.complete > run.end_time]
        if late_frames:
            raise Ambiguous(f"frame of epoch {late_frames[0].epoch} completes within the end guard")
    if first.cuts != second.cuts:
        raise Ambiguous(f"a restart cuts slots {first.cuts} in one timing and {second.cuts} in the other")
    if first.records != second.records:
        raise Ambiguous("records differ between the early and late timing")
    for index, action in enumerate(actions):
        if action.kind in ("figure", "reset", "note", "res_ready", "res_pace", "smp_period"):
            continue
        one, two = first.results.get(index), second.results.get(index)
        if one is None or two is None:
            raise Ambiguous(f"line {index} ({action.kind}) has no outcome")
        if action.kind == "aid":
            continue
        if one[0] != two[0]:
            raise Ambiguous(f"line {index} ({action.kind}) is {one[0]} in one timing and {two[0]} in the other")
        if one[0] == "served" and (one[1] & action.mask) != (two[1] & action.mask):
            raise Ambiguous(f"line {index} ({action.kind} {action.args}) reads {one[1]:#x} or {two[1]:#x}")
    for index, action in enumerate(actions):
        outcome = first.results.get(index, ("none",))
        if action.kind in ("ring_read", "ring_write", "figure") and outcome[0] != "served":
            raise Ambiguous(f"line {index} ({action.kind}) is {outcome[0]}, use ring_raw")
    return first, second
