# Correlator arithmetic

from dataclasses import dataclass, replace

import numpy as np

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1

TAPS = 6
TAPS_RANGE = range(6, 13)
WINDOW = 20
REFERENCE_OFFSET = 18

# Carrier table, index P[31:29]
MIX_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
MIX_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# Sample code to value, sign in bit 1 and magnitude in bit 0
SAMPLE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

SEARCH_COS = np.array([
    127, 126, 123, 120, 115, 109, 102, 94, 85, 76, 65, 54, 43, 31, 19, 6,
    -6, -19, -31, -43, -54, -65, -76, -85, -94, -102, -109, -115, -120, -123, -126, -127,
    -127, -126, -123, -120, -115, -109, -102, -94, -85, -76, -65, -54, -43, -31, -19, -6,
    6, 19, 31, 43, 54, 65, 76, 85, 94, 102, 109, 115, 120, 123, 126, 127,
], dtype=np.int64)

TOP_ENTRIES = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# C/A generator registers, bit 0 is stage 1
def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7) ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


class Register:

    def __init__(self, step):
        self.states = np.zeros(1023, dtype=np.int64)
        self.position = np.full(1024, -1, dtype=np.int64)
        state = 0x3FF
        for index in range(1023):
            self.states[index] = state
            self.position[state] = index
            state = step(state)
        if state != 0x3FF or np.count_nonzero(self.position >= 0) != 1023:
            raise ValueError("generator register is not of maximal length")
        self.output = (self.states >> 9) & 1

    def advance(self, state, steps):
        if state == 0:
            return 0
        return int(self.states[(self.position[state] + steps) % 1023])

    def bits(self, state, count):
        if state == 0:
            return np.zeros(count, dtype=np.int64)
        return self.output[(self.position[state] + np.arange(count)) % 1023]


G1 = Register(g1_step)
G2 = Register(g2_step)


def chip_values(g1, g2, count):
    return G1.bits(g1, count) ^ G2.bits(g2, count)


@dataclass(frozen=True)
class Channel:
    """NCO and code state of one channel as kept in the context memory."""
    phase: int = 0
    phase_rate: int = 0
    fraction: int = 0
    code_rate: int = 0
    g1: int = 0
    g2: int = 0
    parity: int = 0
    delay: int = 0


# Sample fields of a packed byte
def sample_fields(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return [SAMPLE_VALUE[(samples >> shift) & 3] for shift in (0, 2, 4, 6)]


def mix(i_value, q_value, table_index, bias=0):
    cos = MIX_COS[table_index]
    sin = MIX_SIN[table_index]
    x = i_value * cos + q_value * sin
    y = q_value * cos - i_value * sin
    return (x + bias) >> 2, (y + bias) >> 2


def correlate(samples, channel, taps=TAPS, bias=0):
    """Accumulate one slot of words. Returns sums [antenna][arm][tap] and the channel after the slot."""
    count = len(samples)
    if count % 8:
        raise ValueError("a slot holds whole words")
    if taps not in TAPS_RANGE or not 0 <= channel.delay <= 7:
        raise ValueError("taps or delay out of range")
    index = np.arange(count, dtype=np.int64)

    # Mix with the carrier
    phase = (channel.phase + index * channel.phase_rate) & MASK32
    table_index = phase >> 29
    a_i, a_q, b_i, b_q = sample_fields(samples)
    mixed_a_i, mixed_a_q = mix(a_i, a_q, table_index, bias)
    mixed_b_i, mixed_b_q = mix(b_i, b_q, table_index, bias)

    # Form the replica of every tap
    half_chip = channel.parity + ((channel.fraction + index * channel.code_rate) >> 32)
    chips = chip_values(channel.g1, channel.g2, int(half_chip[-1] + REFERENCE_OFFSET) // 2 + 2)
    tap = np.arange(taps, dtype=np.int64)[:, None]
    replica_a = 1 - 2 * chips[(half_chip[None, :] + REFERENCE_OFFSET - tap) >> 1]
    replica_b = 1 - 2 * chips[(half_chip[None, :] + REFERENCE_OFFSET - tap - channel.delay) >> 1]

    # Sum over the slot
    sums = np.empty((2, 2, taps), dtype=np.int64)
    sums[0, 0] = replica_a @ mixed_a_i
    sums[0, 1] = replica_a @ mixed_a_q
    sums[1, 0] = replica_b @ mixed_b_i
    sums[1, 1] = replica_b @ mixed_b_q
    if np.abs(sums).max() >= 1 << 15:
        raise OverflowError("slot sum exceeds 16 bits")

    # Advance the NCOs by the slot
    code_total = channel.fraction + count * channel.code_rate
    half_chip_end = channel.parity + (code_total >> 32)
    steps = half_chip_end >> 1
    after = replace(
        channel,
        phase=(channel.phase + count * channel.phase_rate) & MASK32,
        fraction=code_total & MASK32,
        parity=half_chip_end & 1,
        g1=G1.advance(channel.g1, steps),
        g2=G2.advance(channel.g2, steps),
    )
    return sums, after


def correlate_by_word(samples, channel, taps=TAPS, bias=0):
    """Word-by-word form of the datapath steps, slow, for checking correlate()."""
    sums = np.zeros((2, 2, taps), dtype=np.int64)
    phase, fraction, parity = channel.phase, channel.fraction, channel.parity
    g1, g2 = channel.g1, channel.g2
    for word in range(len(samples) // 8):
        values = [[int(v) for v in field] for field in sample_fields(samples[8 * word:8 * word + 8])]
        chips = []
        state1, state2 = g1, g2
        for _ in range(11):
            chips.append(((state1 >> 9) ^ (state2 >> 9)) & 1)
            state1, state2 = g1_step(state1), g2_step(state2)
        window = [chips[(parity + j) >> 1] for j in range(WINDOW)]
        for k in range(8):
            table_index = ((phase + k * channel.phase_rate) & MASK32) >> 29
            carry = (fraction + k * channel.code_rate) >> 32
            mixed = [mix(values[0][k], values[1][k], table_index, bias),
                     mix(values[2][k], values[3][k], table_index, bias)]
            for t in range(taps):
                replica = [1 - 2 * window[REFERENCE_OFFSET + carry - t],
                           1 - 2 * window[REFERENCE_OFFSET + carry - t - channel.delay]]
                for antenna in range(2):
                    for arm in range(2):
                        sums[antenna, arm, t] += int(mixed[antenna][arm]) * replica[antenna]
        phase = (phase + 8 * channel.phase_rate) & MASK32
        total = fraction + 8 * channel.code_rate
        carry = total >> 32
        fraction = total & MASK32
        if parity and carry:
            g1, g2 = g1_step(g1), g2_step(g2)
        parity ^= carry
    return sums, replace(channel, phase=phase, fraction=fraction, parity=parity, g1=g1, g2=g2)


def dump(partial, sums):
    return (np.asarray(partial, dtype=np.int64) + sums + 4) >> 3


def cross_product(dumps):
    a_i, a_q, b_i, b_q = dumps[0, 0], dumps[0, 1], dumps[1, 0], dumps[1, 1]
    real = a_i * b_i + a_q * b_q
    imaginary = a_q * b_i - a_i * b_q
    return real, imaginary


def cordic(real, imaginary):
    """Vectoring CORDIC of 32-bit sums. Returns (magnitude, phase) arrays."""
    x = np.array(real, dtype=np.int64, ndmin=1)
    y = np.array(imaginary, dtype=np.int64, ndmin=1)
    z = np.zeros_like(x)

    # Fold the left half plane
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, 0x8000, z)

    # Rotate towards the x axis
    for i, angle in enumerate(CORDIC_ATAN):
        upper = y >= 0
        x, y = np.where(upper, x + (y >> i), x - (y >> i)), np.where(upper, y - (x >> i), y + (x >> i))
        z = np.where(upper, z + angle, z - angle)
        if np.abs(x).max() >= 1 << 33 or np.abs(y).max() >= 1 << 33:
            raise OverflowError("CORDIC exceeds 34 bits")
    return (x >> 8) & ((1 << 24) - 1), z & MASK16


def strongest_tap(magnitude):
    return int(np.argmax(magnitude))


def search_scores(candidates, line_of_sight, phases, contributing):
    """Scores of candidates (n x 3) against slots (s x 3) with measured phases."""
    candidates = np.asarray(candidates, dtype=np.int64)
    line_of_sight = np.asarray(line_of_sight, dtype=np.int64)
    dot = candidates @ line_of_sight.T
    expected = (dot >> 7) & MASK16
    residual = (np.asarray(phases, dtype=np.int64)[None, :] - expected) & MASK16
    terms = SEARCH_COS[residual >> 10] * np.asarray(contributing, dtype=np.int64)[None, :]
    scores = terms.sum(axis=1)
    if np.abs(scores).max(initial=0) >= 1 << 11:
        raise OverflowError("score exceeds 12 bits")
    return scores


def top_list(scores):
    """Eight best (index, score), best first, the earlier candidate ahead on equal scores."""
    order = np.argsort(-np.asarray(scores), kind="stable")[:TOP_ENTRIES]
    return [(int(c), int(scores[c])) for c in order]


def top_list_by_insertion(scores):
    entries = []
    for candidate, score in enumerate(scores):
        place = next((i for i, (_, kept) in enumerate(entries) if kept < score), len(entries))
        entries.insert(place, (candidate, int(score)))
        del entries[TOP_ENTRIES:]
    return entries


@dataclass(frozen=True)
class Best:
    valid: bool = False
    index: int = 0
    score: int = 0


def update_best(best, top, scores, margin=0):
    """Returns (new best, previous best's new score, previous valid)."""
    if not best.valid:
        return Best(True, top[0][0], top[0][1]), 0, False
    previous_score = int(scores[best.index])
    if top[0][1] > previous_score + margin:
        return Best(True, top[0][0], top[0][1]), previous_score, True
    return Best(True, best.index, previous_score), previous_score, True


# Result records
def channel_record(channel, aligned, tap, magnitude, phase, epoch):
    return ((1 << 60) | (channel << 55) | (int(aligned) << 54) | (tap << 50) | (magnitude << 26)
            | (phase << 10) | (epoch & 0x3FF))


def top_record(rank, valid, index, score, epoch):
    return ((2 << 60) | (rank << 57) | (int(valid) << 56) | (index << 46) | ((score & 0xFFF) << 34)
            | (epoch & 0x3FF))


def summary_record(best, previous_score, previous_valid, dropped, epoch):
    return ((3 << 60) | (best.index << 50) | ((best.score & 0xFFF) << 38) | ((previous_score & 0xFFF) << 26)
            | (int(best.valid) << 25) | (int(previous_valid) << 24) | (min(dropped, 255) << 16)
            | (epoch & 0x3FF))


def best_register(best):
    return best.index | ((best.score & 0xFFF) << 10) | (int(best.valid) << 22)


# Aiding words
def rate_word(channel, code_rate, carrier_rate):
    if not 0 <= code_rate < 1 << 29:
        raise ValueError("code rate out of range")
    if not -(1 << 27) <= carrier_rate < 1 << 27:
        raise ValueError("carrier rate out of range")
    return (channel << 57) | (code_rate << 28) | (carrier_rate & ((1 << 28) - 1))


def start_word(channel, target, delay, parity, g1, g2, fraction, phase):
    return ((1 << 62) | (channel << 57) | ((target & 0xFF) << 49) | (delay << 46) | (parity << 45)
            | (g1 << 35) | (g2 << 25) | ((fraction >> 20) << 13) | ((phase >> 20) << 1))


def decode_word(word):
    kind = word >> 62
    fields = {"kind": kind, "channel": (word >> 57) & 31}
    if kind == 0:
        fields["code_rate"] = (word >> 28) & ((1 << 29) - 1)
        fields["phase_rate"] = (signed(word, 28) << 2) & MASK32
    elif kind == 1:
        fields.update(
            target=(word >> 49) & 0xFF,
            delay=(word >> 46) & 7,
            parity=(word >> 45) & 1,
            g1=(word >> 35) & 0x3FF,
            g2=(word >> 25) & 0x3FF,
            fraction=((word >> 13) & 0xFFF) << 20,
            phase=((word >> 1) & 0xFFF) << 20,
        )
    return fields
