# ---------------------------------------------------------------
# jd_channel.py  chip-level channel and rake for the stimulus
# ---------------------------------------------------------------
import numpy as np

from jd_codes import CODES, SPREADING, ovsf_matrix, symbol_chips
from jd_model import GAIN_SHIFT, QAM16, QAM64, QPSK

LEVELS_PER_PART = {QPSK: 2, QAM16: 4, QAM64: 8}
DESPREAD_LIMIT  = 1 << 15
GAIN_LIMIT      = 1 << 17
MAX_DELAY       = 63


# ---------------------------------------------------------------
# Constellations
# ---------------------------------------------------------------
def level_unit(modulation):
    """Distance from zero to the innermost level, at unit average power."""
    levels = np.arange(1, LEVELS_PER_PART[modulation], 2)
    return 1.0 / np.sqrt(2.0 * np.mean(levels.astype(float) ** 2))


def random_symbols(rng, modulation, count):
    levels = LEVELS_PER_PART[modulation]
    unit = level_unit(modulation)
    real = 2 * rng.integers(0, levels, size=(count, CODES)) - (levels - 1)
    imag = 2 * rng.integers(0, levels, size=(count, CODES)) - (levels - 1)
    return unit * (real + 1j * imag)


def hard_decision(values, modulation):
    levels = LEVELS_PER_PART[modulation]
    unit = level_unit(modulation)

    def part(value):
        index = 2 * np.floor(value / (2 * unit)) + 1
        return unit * np.clip(index, -(levels - 1), levels - 1)

    return part(np.real(values)) + 1j * part(np.imag(values))


# ---------------------------------------------------------------
# Transmitter
# ---------------------------------------------------------------
def scrambling(code_number, number):
    chips_re, chips_im = symbol_chips(code_number, number)
    return (chips_re + 1j * chips_im) / np.sqrt(2.0)


def transmit(symbols, numbers, code_numbers):
    """Chip stream of consecutive symbols; numbers restart at each frame."""
    codes = ovsf_matrix()
    chips = np.zeros(len(symbols) * SPREADING, dtype=complex)
    for position, values in enumerate(symbols):
        spread = (values[:, None] * codes).sum(axis=0)
        chips[position * SPREADING:(position + 1) * SPREADING] = \
            spread * scrambling(code_numbers[position], numbers[position])
    return chips


def awgn(rng, variance, length):
    deviation = np.sqrt(variance / 2.0)
    return deviation * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


# ---------------------------------------------------------------
# Rake
# ---------------------------------------------------------------
def quantise(values):
    real = np.clip(np.floor(np.real(values) + 0.5), -DESPREAD_LIMIT, DESPREAD_LIMIT - 1)
    imag = np.clip(np.floor(np.imag(values) + 0.5), -DESPREAD_LIMIT, DESPREAD_LIMIT - 1)
    return real.astype(np.int64), imag.astype(np.int64)


def rake(chips, numbers, code_numbers, entries, noise, deviations):
    """Despread values (symbol, antenna, code - 1) as 16-bit integer parts.

    Each symbol is received through the channel entry it is detected with,
    so the model's matrices describe the interference exactly.  entries[n]
    holds ((path0, path1), (path0, path1)) of symbol n; noise[a] holds unit
    noise of antenna a on the chip grid, scaled by deviations[n], and
    code_numbers[n] is the scrambling code of symbol n's frame.
    """
    codes = ovsf_matrix()
    count = len(entries)
    despread = np.zeros((count, 2, CODES), dtype=complex)
    padded = np.concatenate((np.zeros(MAX_DELAY, dtype=complex), chips))

    def transmitted(times):
        return padded[times + MAX_DELAY]

    chip_offsets = np.arange(SPREADING)
    for position in range(count):
        descrambler = np.conj(scrambling(code_numbers[position], numbers[position]))
        for antenna, paths in enumerate(entries[position]):
            combined = np.zeros(CODES, dtype=complex)
            for path in paths:
                times = SPREADING * position + chip_offsets + path.delay
                received = deviations[position] * noise[antenna][times]
                for other in paths:
                    gain = complex(other.gain_i, other.gain_q)
                    received += gain * transmitted(times - other.delay)
                values = (codes * (descrambler * received)).sum(axis=1)
                combined += np.conj(complex(path.gain_i, path.gain_q)) * values
            despread[position, antenna] = combined / float(1 << GAIN_SHIFT)
    return quantise(despread), despread


def path_power(entry):
    return sum(path.gain_i ** 2 + path.gain_q ** 2 for paths in entry for path in paths)
