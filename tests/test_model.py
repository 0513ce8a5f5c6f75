# Reference model checks

import heapq
import math
import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import acr_model as arith  # noqa: E402
import block  # noqa: E402
import cases  # noqa: E402
import eco_cases  # noqa: E402
import gnss_signal as gnss  # noqa: E402

# Phase selector taps of the G2 register for PRN 1 to 32
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}


def phase_selector_code(prn):
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_TAPS[prn]
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    return np.array(chips)


# C/A code
def test_first_chips_of_prn_1():
    assert list(gnss.ca_code(1)[:10]) == [1, 1, 0, 0, 1, 0, 0, 0, 0, 0]


@pytest.mark.parametrize("prn", range(1, 33))
def test_code_matches_phase_selector(prn):
    code = gnss.ca_code(prn)
    assert np.array_equal(code, phase_selector_code(prn))
    assert code.sum() == 512


def test_generator_registers_are_maximal():
    for register in (arith.G1, arith.G2):
        assert len(set(register.states.tolist())) == 1023
    assert arith.G1.advance(0x3FF, 1023) == 0x3FF
    assert arith.G1.advance(0, 5) == 0


# Tables
def test_cordic_angle_table():
    expected = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
    assert arith.CORDIC_ATAN == expected


def test_search_cosine_table():
    expected = [round(127 * math.cos(2 * math.pi * (i + 0.5) / 64)) for i in range(64)]
    assert arith.SEARCH_COS.tolist() == expected


# Mixer
def test_mixer_by_hand():
    # +3 - 1j against table index 0 (cos 2, sin 1): x = 5 and y = -5
    assert arith.mix(np.array([3]), np.array([-1]), np.array([0])) == (1, -2)
    assert arith.mix(np.array([3]), np.array([-1]), np.array([0]), bias=2) == (1, -1)

    # -3 - 3j against index 5 (cos -1, sin -2): x = 9 and y = -3
    assert arith.mix(np.array([-3]), np.array([-3]), np.array([5])) == (2, -1)


def test_mixer_range_and_rounding():
    values = np.array([-3, -1, 1, 3])
    i_value, q_value, index = np.meshgrid(values, values, np.arange(8))
    truncated = arith.mix(i_value.ravel(), q_value.ravel(), index.ravel())
    rounded = arith.mix(i_value.ravel(), q_value.ravel(), index.ravel(), bias=2)
    assert min(a.min() for a in truncated) == -3 and max(a.max() for a in truncated) == 2
    x = i_value.ravel() * arith.MIX_COS[index.ravel()] + q_value.ravel() * arith.MIX_SIN[index.ravel()]
    assert np.all(x % 2 == 1)
    assert np.array_equal(rounded[0], np.sign(x) * np.floor(np.abs(x) / 4 + 0.5))


# One word by hand
def test_word_by_hand():
    # Eight samples of +3 + 3j on both antennas, PRN 1 at its first chip, no carrier and no code rate
    samples = np.full(8, 0x55, dtype=np.uint8)
    channel = arith.Channel(g1=0x3FF, g2=gnss.g2_initial(1), delay=3)
    sums, after = arith.correlate(samples, channel, taps=10)

    # Mixed sample (2, 0), replica from h[18 - t] and h[15 - t] of chips 1100100000
    replica_a = [1, 1, 1, 1, 1, 1, 1, 1, 1, -1]
    replica_b = [1, 1, 1, 1, 1, 1, -1, -1, 1, 1]
    assert sums[0, 0].tolist() == [16 * r for r in replica_a]
    assert sums[1, 0].tolist() == [16 * r for r in replica_b]
    assert not sums[:, 1].any()
    assert after == channel


def test_word_carry_and_step():
    # A code rate that crosses a half-chip at sample 4 of the word
    channel = arith.Channel(fraction=(1 << 32) - 4 * ((1 << 29) - 1) + 8, code_rate=(1 << 29) - 1, parity=1,
                            g1=0x3FF, g2=0x3FF)
    _, after = arith.correlate(np.zeros(8, dtype=np.uint8), channel)
    assert after.parity == 0
    assert after.g1 == arith.g1_step(0x3FF) and after.g2 == arith.g2_step(0x3FF)
    assert after.fraction == (channel.fraction + 8 * channel.code_rate) % (1 << 32)


def test_vector_form_matches_word_form():
    generator = np.random.default_rng(5)
    for taps in (6, 10, 12):
        samples = generator.integers(0, 256, 8 * 25).astype(np.uint8)
        draw = [int(generator.integers(0, limit)) for limit in (1 << 32, 1 << 32, 1 << 32, 1 << 29, 1023, 1023, 2)]
        channel = arith.Channel(phase=draw[0], phase_rate=draw[1], fraction=draw[2], code_rate=draw[3],
                                g1=draw[4] + 1, g2=draw[5] + 1, parity=draw[6], delay=7)
        fast = arith.correlate(samples, channel, taps)
        slow = arith.correlate_by_word(samples, channel, taps)
        assert np.array_equal(fast[0], slow[0]) and fast[1] == slow[1]
    with pytest.raises(ValueError):
        arith.correlate(samples, channel, 13)


# Dump, cross product and CORDIC
def test_dump_rounding():
    assert arith.dump(np.array([3, 4, -5, -4]), np.array([0, 0, 0, -1])).tolist() == [0, 1, -1, -1]


def test_cordic_against_atan2():
    generator = np.random.default_rng(9)
    # Ten dumps of 14 bits keep both sums within 1.04e9
    limit = 20 * 7200 ** 2
    real = generator.integers(-limit, limit, 2000)
    imaginary = generator.integers(-limit, limit, 2000)
    real[:4] = [1 << 20, -(1 << 20), 0, 0]
    imaginary[:4] = [0, 0, 1 << 20, -(1 << 20)]
    magnitude, phase = arith.cordic(real, imaginary)
    expected = np.round(np.arctan2(imaginary, real) / (2 * np.pi) * 65536).astype(np.int64) & 0xFFFF
    error = (phase - expected + 32768) % 65536 - 32768
    assert np.abs(error).max() <= 4
    gain = np.prod([math.sqrt(1 + 4.0 ** -i) for i in range(16)])
    radius = np.hypot(real, imaginary) * gain / 256
    assert np.all(np.abs(magnitude - radius) <= 1e-5 * radius + 2)
    assert phase[:4].tolist() == [0, 32768, 16384, 49152]


def test_cross_product_of_conjugate():
    dumps = np.array([[[30], [40]], [[30], [40]]])
    real, imaginary = arith.cross_product(dumps)
    assert real.tolist() == [2500] and imaginary.tolist() == [0]


# Search, top list and best candidate
def test_search_score_by_hand():
    # dot = 1000 * 16384 = 2^14 * 1000, expected = dot >>> 7 = 128000 mod 2^16 = 62464
    scores = arith.search_scores([(1000, 0, 0)], [(16384, 0, 0)], [62464 + 1024], [True])
    assert scores.tolist() == [arith.SEARCH_COS[1]]
    scores = arith.search_scores([(1000, 0, 0)], [(16384, 0, 0)], [62464 - 1], [False])
    assert scores.tolist() == [0]


def test_top_list_keeps_earlier_on_ties():
    generator = np.random.default_rng(3)
    for _ in range(50):
        scores = generator.integers(-20, 20, 100)
        assert arith.top_list(scores) == arith.top_list_by_insertion(scores)
    assert [c for c, _ in arith.top_list(np.zeros(12, dtype=int))] == list(range(8))


def test_best_candidate_rule():
    scores = np.zeros(16, dtype=int)
    scores[3], scores[9] = 100, 100
    first, _, valid = arith.update_best(arith.Best(), [(3, 100)], scores)
    assert first == arith.Best(True, 3, 100) and not valid
    held, previous, valid = arith.update_best(arith.Best(True, 9, 50), [(3, 100)], scores)
    assert held == arith.Best(True, 9, 100) and previous == 100 and valid
    scores[9] = 99
    replaced, previous, _ = arith.update_best(arith.Best(True, 9, 50), [(3, 100)], scores)
    assert replaced == arith.Best(True, 3, 100) and previous == 99
    kept, _, _ = arith.update_best(arith.Best(True, 9, 50), [(3, 100)], scores, margin=8)
    assert kept.index == 9


# Record and word formats
def test_record_fields():
    record = arith.channel_record(31, True, 15, (1 << 24) - 1, 0xFFFF, 1025)
    assert record == 0x1FFFFFFFFFFFFC01
    record = arith.channel_record(2, False, 9, 5, 0x8000, 7)
    assert record == (1 << 60) | (2 << 55) | (9 << 50) | (5 << 26) | (0x8000 << 10) | 7
    assert arith.top_record(7, True, 1023, -1, 3) == 0x2FFFFFFC00000003
    summary = arith.summary_record(arith.Best(True, 5, -2), 7, True, 300, 2)
    assert summary >> 60 == 3 and (summary >> 50) & 1023 == 5 and (summary >> 38) & 0xFFF == 0xFFE
    assert (summary >> 16) & 255 == 255 and summary & 1023 == 2


def test_aiding_words_round_trip():
    word = arith.rate_word(7, (1 << 29) - 1, -(1 << 27))
    fields = arith.decode_word(word)
    assert fields["channel"] == 7 and fields["code_rate"] == (1 << 29) - 1
    assert fields["phase_rate"] == (-(1 << 29)) & 0xFFFFFFFF
    word = arith.start_word(3, 258, 5, 1, 0x155, 0x2AA, 0xABC12345, 0x9876FFFF)
    fields = arith.decode_word(word)
    assert (fields["target"], fields["delay"], fields["parity"], fields["g1"], fields["g2"]) == (2, 5, 1, 0x155, 0x2AA)
    assert fields["fraction"] == 0xABC00000 and fields["phase"] == 0x98700000 and word & 1 == 0


def test_start_word_aligns_the_replica():
    satellite = gnss.Satellite(prn=7, doppler=1200.0, code_phase=500.25, carrier_phase=0.3, amplitude=6.0)
    edge = 40000
    start = arith.decode_word(gnss.start_word(0, satellite, edge, 1, tap_offset=4.0))
    rate = arith.decode_word(gnss.rate_word(0, satellite, edge))
    channel = arith.Channel(phase=start["phase"], phase_rate=rate["phase_rate"], fraction=start["fraction"],
                            code_rate=rate["code_rate"], g1=start["g1"], g2=start["g2"], parity=start["parity"])
    antenna_a, antenna_b = gnss.antenna_signals([satellite], np.arange(edge, edge + 4800), (0, 0, 0), noise=0.0)
    sums, _ = arith.correlate(gnss.pack(antenna_a, antenna_b), channel)
    power = sums[0, 0] ** 2 + sums[0, 1] ** 2
    assert int(np.argmax(power)) == 4


# Block timing
def test_ambiguous_schedule_is_refused():
    case = cases.Case("probe", seed=1)
    case.bring_up(reads=False)
    case.read(130, cases.STATUS)
    case.end(400)
    with pytest.raises(block.Ambiguous):
        case.simulate()


def test_clear_schedule_passes():
    case = cases.Case("probe", seed=1)
    case.bring_up(reads=False)
    case.read(300, cases.STATUS)
    case.end(400)
    case.simulate()
    assert case.actions[-2].expect == 0


# Committed cases
@pytest.mark.parametrize("name", ["registers", "aiding"])
def test_committed_case_matches_model(name):
    case, _ = cases.build(name)
    for file_name, text in case.texts().items():
        assert (cases.CASES / name / file_name).read_text() == text, file_name


def check_case_files(folder, header):
    formats = {"samples.hex": r"[0-9a-f]{2}", "records.hex": r"[0-9a-f]{16}"}
    for file_name, pattern in formats.items():
        lines = (folder / file_name).read_text().splitlines()
        assert lines[0] == header
        assert all(re.fullmatch(pattern, line) for line in lines[1:])
    script = (folder / "script.txt").read_text().splitlines()
    assert script[0] == header
    times = [int(line.split()[0]) for line in script[1:]]
    assert times == sorted(times) and script[-1].split()[1] == "end"
    fields = {"reset": 2, "ring_write": 2, "ring_read": 3, "ring_raw": 14, "aid": 1, "figure": 2, "end": 0,
              "res_pace": 1, "smp_period": 1}
    for line in script[1:]:
        words = line.split()
        if words[1] == "res_ready":
            assert len(words) == (4 if words[2] == "random" else 3), line
        elif words[1] != "note":
            assert len(words) - 2 == fields[words[1]], line
    assert all((folder / f).stat().st_size < 1_500_000 for f in ("samples.hex", "script.txt", "records.hex"))


@pytest.mark.parametrize("name", list(cases.BUILDERS))
def test_case_files_are_well_formed(name):
    check_case_files(cases.CASES / name, f"# generated by: python3 model/cases.py {name}")


def test_cases_fit_the_budget():
    total = sum(f.stat().st_size for f in cases.CASES.glob("*/*") if f.is_file())
    assert total < 6_000_000
    assert len(list(cases.CASES.glob("*/script.txt"))) <= 12


# ECO revision
def test_model_defaults_to_the_base_revision():
    run = block.Run([], np.zeros(16, dtype=np.uint8), bench_late=False, block_late=False)
    assert run.bias == 0 and not run.margin_register
    run.register_write(cases.MARGIN, 77)
    assert run.register_read(cases.MARGIN) == 0 and run.margin == 0


def test_margin_register_refused_during_a_search():
    samples = np.zeros(16, dtype=np.uint8)
    run = block.Run([], samples, bench_late=False, block_late=False, margin_register=True)
    run.register_write(cases.MARGIN, 0x1FF)
    assert run.register_read(cases.MARGIN) == 0xFF
    run.search_from, run.search_until, run.now = 10.0, 20.0, 15.0
    run.register_write(cases.MARGIN, 3)
    assert run.margin == 0xFF and run.register_read(cases.MARGIN) == 0 and run.status["collision"]
    run.now = 21.0
    assert run.register_read(cases.MARGIN) == 0xFF
    run.reset_core_state()
    assert run.margin == 0


@pytest.mark.parametrize("name", ["margin", "registers"])
def test_committed_eco_case_matches_model(name):
    case, _ = eco_cases.build(name)
    for file_name, text in case.texts(f"python3 model/eco_cases.py {name}").items():
        assert (eco_cases.ECO_CASES / name / file_name).read_text() == text, file_name


@pytest.mark.parametrize("name", eco_cases.NAMES)
def test_eco_case_files_are_well_formed(name):
    check_case_files(eco_cases.ECO_CASES / name, f"# generated by: python3 model/eco_cases.py {name}")


def test_eco_cases_fit_the_budget():
    total = sum(f.stat().st_size for f in eco_cases.ECO_CASES.glob("*/*"))
    assert total < 6_000_000
    assert len(list(eco_cases.ECO_CASES.glob("*/script.txt"))) <= 12


@pytest.mark.parametrize("name", list(cases.BUILDERS))
def test_rounding_shows_in_every_eco_case(name):
    base = (cases.CASES / name / "records.hex").read_text().splitlines()[1:]
    rounded = (eco_cases.ECO_CASES / name / "records.hex").read_text().splitlines()[1:]
    assert base != rounded


# Restart inside a slot
def boundary_run(word, restart_into_slot, newer=None):
    """Two channels of 50 rows, word pending for channel 1 at millisecond 1, software restart near its slot."""
    run = block.Run([], np.zeros(12000, dtype=np.uint8), bench_late=False, block_late=False)
    run.in_reset = {"smp": False, "core": False, "ring": False}
    run.first_sample_edge = 6
    run.registers.update({cases.SEG_ROWS: 50, cases.DUMPS_PER_EPOCH: 1, cases.NUM_CHANNELS: 2})
    run.hold = 1
    run.restart("core release")

    # Segment 2 starts one edge after its last sample in the early timing
    slot = run.start_edge + 48 * 50 * 3 + 50
    advance(run, slot - 200)
    run.pending[1] = block.Pending(word, run.now)
    advance(run, slot - 1)
    before = run.channels[1]

    # Deliver a newer word after the take
    if newer is not None:
        advance(run, slot + 1)
        run.pending[1] = block.Pending(newer, run.now)
    advance(run, slot + restart_into_slot - run.timing.restart_cut[0])
    run.restart("restart bit")
    return run, before


def advance(run, until):
    while run.queue and run.queue[0][0] <= until:
        run.now, _, handler, args = heapq.heappop(run.queue)
        handler(*args)
    run.now = until


def test_cut_slot_returns_its_rate_word():
    word = arith.rate_word(1, 1 << 27, 5000)
    run, before = boundary_run(word, 20)
    assert run.cuts == [(1, 2, 1)]
    assert run.pending[1].word == word
    assert run.channels[1] == before


def test_cut_slot_drops_its_start_word():
    word = arith.start_word(1, 1, 3, 0, 0x155, 0x2AA, 0, 0)
    run, before = boundary_run(word, 20)
    assert run.cuts == [(1, 2, 1)]
    assert run.pending[1] is None
    assert run.channels[1] == before and not any(run.aligned)


def test_start_word_taken_ahead_of_the_slot_is_dropped():
    word = arith.start_word(1, 1, 3, 0, 0x155, 0x2AA, 0, 0)
    run, before = boundary_run(word, -2)
    assert run.cuts == [(1, 2, 0), (1, 2, 1)]
    assert run.pending[1] is None and run.channels[1] == before


def test_restart_before_the_take_keeps_the_word():
    word = arith.rate_word(1, 1 << 27, 5000)
    run, before = boundary_run(word, -10)
    assert run.cuts == [(1, 2, 0)]
    assert run.pending[1].word == word and run.channels[1] == before


def test_newer_word_wins_over_the_returned_one():
    word = arith.rate_word(1, 1 << 27, 5000)
    newer = arith.rate_word(1, 1 << 27, -5000)
    run, _ = boundary_run(word, 20, newer)
    assert run.cuts == [(1, 2, 1)]
    assert run.pending[1].word == newer


def test_finished_slot_keeps_its_state():
    word = arith.rate_word(1, 1 << 27, 5000)
    run, before = boundary_run(word, 60)
    assert run.cuts == []
    assert run.pending[1] is None
    assert run.channels[1] != before and run.channels[1].phase_rate == 5000 << 2


def test_restart_at_a_slot_edge_is_refused():
    word = arith.rate_word(1, 1 << 27, 5000)
    with pytest.raises(block.Ambiguous):
        boundary_run(word, 50 + 7 / 6)


def test_aiding_case_needs_the_returned_word(monkeypatch):
    case, run = cases.build("aiding")
    assert all(cases.cut_slots(other) == [(12, 3)] for other in case.runs)
    monkeypatch.setattr(block.Run, "hand_back", lambda self, channel, word: None)
    changed = cases.case_aiding().simulate()
    differ = [(a, b) for a, b in zip(run.records, changed.records) if a != b]
    assert differ and all((a >> 55) & 31 == 3 for a, _ in differ)
