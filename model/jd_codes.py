# ---------------------------------------------------------------
# jd_codes.py  OVSF and downlink scrambling codes
# ---------------------------------------------------------------
from functools import lru_cache

import numpy as np

SPREADING        = 16
CODES            = 15
GOLD_PERIOD      = (1 << 18) - 1
QUADRATURE_SHIFT = 131072
RADIO_FRAME      = 38400

X_TAPS_Q = (4, 6, 15)
Y_TAPS_Q = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


# ---------------------------------------------------------------
# OVSF
# ---------------------------------------------------------------
def reverse4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def ovsf(code):
    key = reverse4(code)
    return np.array([1 - 2 * (bin(key & chip).count("1") & 1) for chip in range(SPREADING)],
                    dtype=np.int64)


@lru_cache(maxsize=None)
def ovsf_matrix():
    """Rows are codes 1 to 15, so row i is code i + 1."""
    matrix = np.array([ovsf(code) for code in range(1, CODES + 1)], dtype=np.int64)
    matrix.setflags(write=False)
    return matrix


def ovsf_tree(spreading):
    """Code tree built by doubling: C(2n, 2k) = [C, C], C(2n, 2k+1) = [C, -C]."""
    level = [np.array([1], dtype=np.int64)]
    while len(level[0]) < spreading:
        children = []
        for parent in level:
            children.append(np.concatenate((parent, parent)))
            children.append(np.concatenate((parent, -parent)))
        level = children
    return level


# ---------------------------------------------------------------
# Gold sequences
# ---------------------------------------------------------------
@lru_cache(maxsize=None)
def x_sequence():
    bits = bytearray(GOLD_PERIOD + 18)
    bits[0] = 1
    for index in range(GOLD_PERIOD):
        bits[index + 18] = bits[index + 7] ^ bits[index]
    return np.frombuffer(bytes(bits[:GOLD_PERIOD]), dtype=np.uint8)


@lru_cache(maxsize=None)
def y_sequence():
    bits = bytearray(GOLD_PERIOD + 18)
    bits[:18] = b"\x01" * 18
    for index in range(GOLD_PERIOD):
        bits[index + 18] = bits[index + 10] ^ bits[index + 7] ^ bits[index + 5] ^ bits[index]
    return np.frombuffer(bytes(bits[:GOLD_PERIOD]), dtype=np.uint8)


def scrambling_bits(number, start, count):
    """zI and zQ of chips start .. start+count-1 from the sequence definition."""
    x = x_sequence()
    y = y_sequence()
    chip = np.arange(start, start + count, dtype=np.int64)
    in_phase   = x[(chip + number) % GOLD_PERIOD] ^ y[chip % GOLD_PERIOD]
    quadrature = (x[(chip + number + QUADRATURE_SHIFT) % GOLD_PERIOD]
                  ^ y[(chip + QUADRATURE_SHIFT) % GOLD_PERIOD])
    return in_phase.astype(np.int64), quadrature.astype(np.int64)


def register_bits(number, count):
    """zI and zQ taken from the two shift registers, as the hardware forms them."""
    x = [1] + [0] * 17
    y = [1] * 18
    for _ in range(number):
        x = x[1:] + [x[7] ^ x[0]]

    in_phase   = np.zeros(count, dtype=np.int64)
    quadrature = np.zeros(count, dtype=np.int64)
    for chip in range(count):
        x_q = 0
        for tap in X_TAPS_Q:
            x_q ^= x[tap]
        y_q = 0
        for tap in Y_TAPS_Q:
            y_q ^= y[tap]
        in_phase[chip]   = x[0] ^ y[0]
        quadrature[chip] = x_q ^ y_q
        x = x[1:] + [x[7] ^ x[0]]
        y = y[1:] + [y[10] ^ y[7] ^ y[5] ^ y[0]]
    return in_phase, quadrature


# ---------------------------------------------------------------
# Chips of one symbol
# ---------------------------------------------------------------
@lru_cache(maxsize=4096)
def symbol_chips(code_number, symbol_number):
    """sqrt(2) S(i) of the 16 chips of a symbol, as integer parts (+-1, +-1)."""
    in_phase, quadrature = scrambling_bits(code_number, SPREADING * symbol_number, SPREADING)
    real = 1 - 2 * in_phase
    imag = 1 - 2 * quadrature
    real.setflags(write=False)
    imag.setflags(write=False)
    return real, imag
