# ---------------------------------------------------------------
# jd_model.py  bit-accurate model of the joint detector
# ---------------------------------------------------------------
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from jd_codes import CODES, SPREADING, ovsf_matrix, symbol_chips

QPSK  = 0
QAM16 = 1
QAM64 = 2

MODULATION_NAMES = {QPSK: "QPSK", QAM16: "16QAM", QAM64: "64QAM"}

# spacing d and levels L per part
SLICER_LEVELS = {
    QPSK:  (362, 2),
    QAM16: (162, 4),
    QAM64: (79,  8),
}

ADDRESS_SCRAMBLING_CODE = 0x0004
ADDRESS_MODULATION      = 0x0008

GAIN_SHIFT      = 24
MAX_CROSS_LAG   = 15
ESTIMATE_SHIFT  = 9
ACCUMULATOR_CAP = 1 << 27
ITERATIONS      = 3
RECIPROCAL_MAX  = 65535


# ---------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------
def saturate(value, bits):
    low  = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def complex_multiply(matrix_re, matrix_im, vector_re, vector_im):
    return (matrix_re @ vector_re - matrix_im @ vector_im,
            matrix_re @ vector_im + matrix_im @ vector_re)


# ---------------------------------------------------------------
# Channel table entries
# ---------------------------------------------------------------
@dataclass(frozen=True)
class Path:
    gain_i: int
    gain_q: int
    delay:  int


ZERO_PATH  = Path(0, 0, 0)
ZERO_ENTRY = ((ZERO_PATH, ZERO_PATH), (ZERO_PATH, ZERO_PATH))


def gain_products(path0, path1):
    """G01, G10 and P of one antenna."""
    g0r, g0i = path0.gain_i, path0.gain_q
    g1r, g1i = path1.gain_i, path1.gain_q
    real = saturate((g0r * g1r + g0i * g1i) >> GAIN_SHIFT, 12)
    g01  = (real, saturate((g0r * g1i - g0i * g1r) >> GAIN_SHIFT, 12))
    g10  = (real, saturate((g0i * g1r - g0r * g1i) >> GAIN_SHIFT, 12))
    power = (((g0r * g0r + g0i * g0i) >> GAIN_SHIFT)
             + ((g1r * g1r + g1i * g1i) >> GAIN_SHIFT))
    return g01, g10, power


# ---------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------
@lru_cache(maxsize=65536)
def correlation(previous, current, following, delta):
    """rho of blocks -1, 0, +1 as integer arrays of shape (3, 15, 15).

    Each symbol is a (code number, symbol number) pair; previous and
    following are None for an absent neighbour, whose chips then count as
    zero.
    """
    codes = ovsf_matrix()
    window_re = np.zeros(3 * SPREADING, dtype=np.int64)
    window_im = np.zeros(3 * SPREADING, dtype=np.int64)
    for position, symbol in enumerate((previous, current, following)):
        if symbol is not None:
            chips_re, chips_im = symbol_chips(*symbol)
            window_re[position * SPREADING:(position + 1) * SPREADING] = chips_re
            window_im[position * SPREADING:(position + 1) * SPREADING] = chips_im

    rho_re = np.zeros((3, CODES, CODES), dtype=np.int64)
    rho_im = np.zeros((3, CODES, CODES), dtype=np.int64)
    for chip in range(SPREADING):
        offset = chip + delta
        block  = offset // SPREADING
        column = offset - SPREADING * block

        # conj(S_n[m]) S_n+l[m'] with both chips held as sqrt(2) S
        a = window_re[SPREADING + chip]
        b = window_im[SPREADING + chip]
        c = window_re[SPREADING + offset]
        d = window_im[SPREADING + offset]
        product_re = (a * c + b * d) // 2
        product_im = (a * d - b * c) // 2

        outer = np.outer(codes[:, chip], codes[:, column])
        rho_re[block + 1] += outer * product_re
        rho_im[block + 1] += outer * product_im

    rho_re.setflags(write=False)
    rho_im.setflags(write=False)
    return rho_re, rho_im


# ---------------------------------------------------------------
# Matrix entries, diagonal and reciprocals
# ---------------------------------------------------------------
@dataclass
class SymbolTerms:
    coefficient_re: np.ndarray      # (3, 15, 15): blocks -1, 0, +1; R0 diagonal cleared
    coefficient_im: np.ndarray
    diagonal:       np.ndarray      # D_j
    mantissa:       np.ndarray      # q
    exponent:       np.ndarray      # e
    zero_diagonal:  bool
    lag_exceeded:   bool


def reciprocal(diagonal):
    if diagonal <= 0:
        return RECIPROCAL_MAX, 0
    exponent = int(diagonal).bit_length() - 1
    if exponent <= 15:
        normalised = diagonal << (15 - exponent)
    else:
        normalised = diagonal >> (exponent - 15)
    return min((1 << 31) // normalised, RECIPROCAL_MAX), exponent


@lru_cache(maxsize=4096)
def symbol_terms(previous, current, following, entry):
    total_re = np.zeros((3, CODES, CODES), dtype=np.int64)
    total_im = np.zeros((3, CODES, CODES), dtype=np.int64)
    power_sum = 0
    lag_exceeded = False

    for path0, path1 in entry:
        g01, g10, power = gain_products(path0, path1)
        power_sum += power
        delta = path0.delay - path1.delay
        if abs(delta) > MAX_CROSS_LAG:
            lag_exceeded = True
            continue
        for gain, lag in ((g01, delta), (g10, -delta)):
            rho_re, rho_im = correlation(previous, current, following, lag)
            total_re += gain[0] * rho_re - gain[1] * rho_im
            total_im += gain[0] * rho_im + gain[1] * rho_re

    diagonal = SPREADING * power_sum + np.diagonal(total_re[1]).copy()

    coefficient_re = saturate(total_re, 16)
    coefficient_im = saturate(total_im, 16)
    np.fill_diagonal(coefficient_re[1], 0)
    np.fill_diagonal(coefficient_im[1], 0)

    pairs    = [reciprocal(int(value)) for value in diagonal]
    mantissa = np.array([pair[0] for pair in pairs], dtype=np.int64)
    exponent = np.array([pair[1] for pair in pairs], dtype=np.int64)

    return SymbolTerms(coefficient_re, coefficient_im, diagonal, mantissa, exponent,
                       bool(np.any(diagonal <= 0)), lag_exceeded)


# ---------------------------------------------------------------
# Scaling and slicer
# ---------------------------------------------------------------
def scale(accumulator, mantissa, exponent):
    clamped = np.clip(accumulator, -ACCUMULATOR_CAP, ACCUMULATOR_CAP - 1)
    shift = 16 + exponent
    rounding = np.left_shift(np.int64(1), shift - 1)
    return saturate((clamped * mantissa + rounding) >> shift, 12)


def slicer(soft, modulation):
    spacing, levels = SLICER_LEVELS[modulation]
    half = spacing >> 1
    cell = (soft + spacing) // (2 * spacing)
    centre = 2 * spacing * cell
    residue = soft - centre
    value = np.where(np.abs(residue) < half, centre + 2 * residue,
                     np.where(residue >= half, centre + spacing, centre - spacing))
    limit = (levels - 1) * spacing
    return np.clip(value, -limit, limit)


# ---------------------------------------------------------------
# Detection of one symbol
# ---------------------------------------------------------------
def matched_filter(sum_re, sum_im, terms, modulation):
    soft_re = scale(sum_re << ESTIMATE_SHIFT, terms.mantissa, terms.exponent)
    soft_im = scale(sum_im << ESTIMATE_SHIFT, terms.mantissa, terms.exponent)
    return (soft_re, soft_im), (slicer(soft_re, modulation), slicer(soft_im, modulation))


def detect(sum_re, sum_im, terms, modulation, matched, previous_final, next_matched):
    """Soft values z(1..3) and the decisions x(3) of one symbol.

    previous_final and next_matched are (re, im) pairs, or None where the
    neighbour is absent.
    """
    base_re = sum_re << ESTIMATE_SHIFT
    base_im = sum_im << ESTIMATE_SHIFT
    coefficient_re = terms.coefficient_re
    coefficient_im = terms.coefficient_im

    # interference from the neighbours
    if previous_final is not None:
        isi_re, isi_im = complex_multiply(coefficient_re[0], coefficient_im[0], *previous_final)
        base_re = base_re - isi_re
        base_im = base_im - isi_im
    if next_matched is not None:
        isi_re, isi_im = complex_multiply(coefficient_re[2], coefficient_im[2], *next_matched)
        base_re = base_re - isi_re
        base_im = base_im - isi_im

    # iterations
    estimate = matched
    softs = []
    for _ in range(ITERATIONS):
        mai_re, mai_im = complex_multiply(coefficient_re[1], coefficient_im[1], *estimate)
        soft_re = scale(base_re - mai_re, terms.mantissa, terms.exponent)
        soft_im = scale(base_im - mai_im, terms.mantissa, terms.exponent)
        softs.append((soft_re, soft_im))
        estimate = (slicer(soft_re, modulation), slicer(soft_im, modulation))
    return softs, estimate


def soft_words(soft, modulation, frame_start):
    soft_re, soft_im = soft
    words = []
    for row in range(CODES):
        word = (int(soft_re[row]) & 0xFFF) | ((int(soft_im[row]) & 0xFFF) << 12)
        word |= (row + 1) << 24
        if row == 0:
            word |= 1 << 28
            if frame_start:
                word |= 1 << 29
        word |= modulation << 30
        words.append(word)
    return words


# ---------------------------------------------------------------
# Stream of input symbols
# ---------------------------------------------------------------
@dataclass
class InputSymbol:
    index:       int               # input index, the time base of updates and writes
    despread_re: np.ndarray        # (2, 15): antenna, code - 1
    despread_im: np.ndarray
    frame_start: bool
    slot_start:  bool
    follows:     bool              # taken right after the symbol before it in the stream
    abandoned:   bool = False


@dataclass
class Update:
    index: int                     # sent before the first word of this input symbol
    tag:   int
    entry: tuple                   # ((path0, path1) of antenna 0, of antenna 1)


@dataclass
class RegisterWrite:
    index:   int
    address: int
    data:    int


@dataclass
class SymbolResult:
    index:       int
    number:      int
    frame_start: bool
    modulation:  int
    matched:     tuple
    softs:       list
    final:       tuple
    words:       list


@dataclass
class RunResult:
    first:         int = None      # input index of the first symbol taken by the engine
    outputs:       list = field(default_factory=list)
    lag_symbols:   int = 0         # symbols entering the diagonal stage without cross terms
    zero_diagonal: bool = False


@dataclass
class Numbering:
    number:      int
    tag:         int
    slot_first:  int               # input index of the first symbol of its slot
    frame_first: int               # input index of the first symbol of its frame


def number_symbols(stream):
    numbering = []
    number = None
    slot = None
    slot_first = None
    frame_first = None
    for symbol in stream:
        if symbol.frame_start:
            number = 0
            slot = 0
            slot_first = frame_first = symbol.index
        elif number is None:
            raise ValueError("the input stream must begin at a frame start")
        else:
            number += 1
            if symbol.slot_start:
                slot += 1
                slot_first = symbol.index
        numbering.append(Numbering(number & 0xFFF, slot & 3, slot_first, frame_first))
    return numbering


def latest_entry(updates, tag, index):
    entry = None
    for update in updates:
        if update.tag == tag and update.index <= index:
            entry = update.entry
    return entry


def latest_register(writes, address, index, reset_value, width_mask, ignored=None):
    value = reset_value
    for write in writes:
        if write.address != address or write.index > index:
            continue
        data = write.data & width_mask
        if data != ignored:
            value = data
    return value


def run(stream, updates, writes):
    """Soft-symbol output of the engine for a stream of input symbols."""
    result = RunResult()
    if not stream:
        return result
    updates = sorted(updates, key=lambda update: update.index)
    writes  = sorted(writes, key=lambda write: write.index)
    numbering = number_symbols(stream)
    stored = [position for position, symbol in enumerate(stream) if not symbol.abandoned]

    # start-up: first stored frame start whose entry has been written
    start = None
    for order, position in enumerate(stored):
        symbol = stream[position]
        if symbol.frame_start and latest_entry(updates, numbering[position].tag,
                                               symbol.index) is not None:
            start = order
            break
    if start is None:
        return result
    active = stored[start:]
    result.first = stream[active[0]].index

    # An abandoned symbol between two stored ones leaves both without that neighbour.
    def linked(position):
        return (position > active[0] and position < len(stream)
                and stream[position].follows
                and not stream[position].abandoned
                and not stream[position - 1].abandoned)

    def chips_of(position):
        code_number = latest_register(writes, ADDRESS_SCRAMBLING_CODE,
                                      numbering[position].frame_first, 0, 0x7FFF)
        return code_number, numbering[position].number

    # diagonal stage: terms and matched-filter estimates
    prepared = {}
    for position in active:
        symbol = stream[position]
        modulation = latest_register(writes, ADDRESS_MODULATION, numbering[position].slot_first,
                                     QPSK, 0x3, ignored=3)
        entry = latest_entry(updates, numbering[position].tag, symbol.index) or ZERO_ENTRY
        has_previous  = linked(position)
        has_following = linked(position + 1)
        previous  = chips_of(position - 1) if has_previous else None
        following = chips_of(position + 1) if has_following else None
        terms = symbol_terms(previous, chips_of(position), following, entry)

        sum_re = symbol.despread_re[0] + symbol.despread_re[1]
        sum_im = symbol.despread_im[0] + symbol.despread_im[1]
        matched_soft, matched = matched_filter(sum_re, sum_im, terms, modulation)
        prepared[position] = (terms, modulation, sum_re, sum_im, matched_soft, matched,
                              has_previous, has_following)
        result.lag_symbols += int(terms.lag_exceeded)
        result.zero_diagonal |= terms.zero_diagonal

    # lanes: the last two stored symbols stay held
    previous_final = None
    for position in active[:-2]:
        terms, modulation, sum_re, sum_im, matched_soft, matched, has_previous, has_following = \
            prepared[position]
        next_matched = prepared[position + 1][5] if has_following else None
        softs, final = detect(sum_re, sum_im, terms, modulation, matched,
                              previous_final if has_previous else None, next_matched)
        symbol = stream[position]
        result.outputs.append(SymbolResult(
            index       = symbol.index,
            number      = numbering[position].number,
            frame_start = symbol.frame_start,
            modulation  = modulation,
            matched     = matched_soft,
            softs       = softs,
            final       = final,
            words       = soft_words(softs[-1], modulation, symbol.frame_start)))
        previous_final = final
    return result
