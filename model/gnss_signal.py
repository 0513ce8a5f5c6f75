# Synthetic GNSS signals and tracking words

import math
from dataclasses import dataclass

import numpy as np

import acr_model as arith

SAMPLE_RATE = 19.2e6
CHIP_RATE = 1.023e6
L1_FREQUENCY = 1575.42e6
WAVELENGTH = 299792458.0 / L1_FREQUENCY

# Baselines in units of a 512th of a wavelength, directions scaled by 2^14
BASELINE_UNIT = WAVELENGTH / 512
DIRECTION_SCALE = 1 << 14

# First ten chips of the C/A code of each PRN, octal, first chip in the leading bit
FIRST_CHIPS = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
    9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}


def g2_initial(prn):
    # G1 starts at all ones, so each of the first ten chips is the inverted G2 stage that leaves first
    return ~FIRST_CHIPS[prn] & 0x3FF


def ca_code(prn):
    return arith.chip_values(0x3FF, g2_initial(prn), 1023)


def direction(azimuth, elevation):
    azimuth, elevation = math.radians(azimuth), math.radians(elevation)
    vector = (math.cos(elevation) * math.sin(azimuth), math.cos(elevation) * math.cos(azimuth), math.sin(elevation))
    return tuple(int(round(DIRECTION_SCALE * v)) for v in vector)


def baseline(length, heading, pitch=0.0):
    heading, pitch = math.radians(heading), math.radians(pitch)
    units = length / BASELINE_UNIT
    vector = (math.cos(pitch) * math.sin(heading), math.cos(pitch) * math.cos(heading), math.sin(pitch))
    return tuple(int(round(units * v)) for v in vector)


def carrier_offset(baseline_vector, direction_vector):
    """Carrier phase of A minus B in cycles, exact for the quantized vectors."""
    return sum(b * d for b, d in zip(baseline_vector, direction_vector)) / (1 << 23)


@dataclass
class Satellite:
    prn: int
    doppler: float = 0.0
    doppler_rate: float = 0.0
    code_phase: float = 0.0
    carrier_phase: float = 0.0
    cn0: float = 48.0
    azimuth: float = 0.0
    elevation: float = 45.0
    delay_b: float = 0.0
    amplitude: float = None

    def line_of_sight(self):
        return direction(self.azimuth, self.elevation)

    def carrier(self, edges):
        seconds = np.asarray(edges, dtype=np.float64) / SAMPLE_RATE
        return self.carrier_phase + self.doppler * seconds + 0.5 * self.doppler_rate * seconds ** 2

    def code(self, edges):
        """Code phase in half-chips at antenna A."""
        seconds = np.asarray(edges, dtype=np.float64) / SAMPLE_RATE
        carrier = self.carrier(edges) - self.carrier_phase
        return self.code_phase + 2 * CHIP_RATE * (seconds + carrier / L1_FREQUENCY)

    def doppler_at(self, edge):
        return self.doppler + self.doppler_rate * edge / SAMPLE_RATE

    def half_chip_rate(self, edge):
        return 2 * CHIP_RATE * (1 + self.doppler_at(edge) / L1_FREQUENCY) / SAMPLE_RATE


def antenna_signals(satellites, edges, baseline_vector, noise=1.0, seed=1):
    """Complex baseband at antennas A and B, noise of the given deviation on each arm."""
    edges = np.asarray(edges)
    antenna_a = np.zeros(len(edges), dtype=np.complex128)
    antenna_b = np.zeros(len(edges), dtype=np.complex128)
    for satellite in satellites:
        code = 1 - 2 * ca_code(satellite.prn)
        amplitude = satellite.amplitude
        if amplitude is None:
            amplitude = math.sqrt(2 * 10 ** (satellite.cn0 / 10) / SAMPLE_RATE) * noise
        half_chips = satellite.code(edges)
        carrier = satellite.carrier(edges)

        # Antenna B's carrier lags A by the baseline's projection on the line of sight
        offset = carrier_offset(baseline_vector, satellite.line_of_sight())
        chip_a = code[np.floor(half_chips / 2).astype(np.int64) % 1023]
        chip_b = code[np.floor((half_chips - satellite.delay_b) / 2).astype(np.int64) % 1023]
        antenna_a += amplitude * chip_a * np.exp(2j * np.pi * carrier)
        antenna_b += amplitude * chip_b * np.exp(2j * np.pi * (carrier - offset))
    if noise > 0:
        generator = np.random.default_rng(seed)
        size = (4, len(edges))
        values = generator.normal(0.0, noise, size)
        antenna_a += values[0] + 1j * values[1]
        antenna_b += values[2] + 1j * values[3]
    return antenna_a, antenna_b


def quantize(values, threshold):
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) >= threshold).astype(np.uint8)
    return (sign << 1) | magnitude


def pack(antenna_a, antenna_b, threshold=1.0):
    return (quantize(antenna_a.real, threshold) | quantize(antenna_a.imag, threshold) << 2
            | quantize(antenna_b.real, threshold) << 4 | quantize(antenna_b.imag, threshold) << 6).astype(np.uint8)


def rate_word(channel, satellite, edge):
    code_rate = int(round(satellite.half_chip_rate(edge) * 2 ** 32))
    carrier_rate = int(round(satellite.doppler_at(edge) / SAMPLE_RATE * 2 ** 30))
    return arith.rate_word(channel, code_rate, carrier_rate)


def start_state(satellite, edge, tap_offset):
    """Reference chip registers, parity, fraction and carrier phase for the word that starts at edge."""
    local = float(satellite.code(edge)) + tap_offset
    half_chip = math.floor(local)
    fraction = int((local - half_chip) * 4096) << 20
    reference = half_chip - arith.REFERENCE_OFFSET
    chip = (reference >> 1) % 1023
    g1 = arith.G1.advance(0x3FF, chip)
    g2 = arith.G2.advance(g2_initial(satellite.prn), chip)
    phase = int(round(float(satellite.carrier(edge)) * 4096)) % 4096 << 20
    return reference & 1, g1, g2, fraction, phase


def start_word(channel, satellite, edge, target, tap_offset, delay=0):
    parity, g1, g2, fraction, phase = start_state(satellite, edge, tap_offset)
    return arith.start_word(channel, target, delay, parity, g1, g2, fraction, phase)
