# ---------------------------------------------------------------
# test_model.py  self-checks of the detector model and generator
# ---------------------------------------------------------------
import filecmp
import sys
import tempfile
import traceback
from pathlib import Path as FilePath

import numpy as np

import gen_cases
import jd_channel
import jd_codes
import jd_model
from jd_model import QAM16, QAM64, QPSK, InputSymbol, Path, RegisterWrite, Update

CASE_NAMES = ("workload", "mixed", "gap", "large", "zero", "abandon", "slots")


# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------
def simulate(entry, modulation, count, seed, code_number=7, abandoned=()):
    """Noiseless stream of count symbols through one channel entry.

    Nothing is transmitted in the periods of abandoned symbols.
    """
    rng = np.random.default_rng(seed)
    total = count + gen_cases.TAIL_SYMBOLS
    numbers = [index % gen_cases.FRAME_LENGTH for index in range(total)]
    transmitted = jd_channel.random_symbols(rng, modulation, total)
    transmitted[list(abandoned)] = 0
    chips = jd_channel.transmit(transmitted, numbers, [code_number] * total)
    noise = [np.zeros(len(chips) + jd_channel.MAX_DELAY, dtype=complex)] * 2
    (despread_re, despread_im), _ = jd_channel.rake(chips, numbers, [code_number] * total,
                                                    [entry] * count, noise, [0.0] * count)
    frame_flags = [index % gen_cases.FRAME_LENGTH == 0 for index in range(count)]
    slot_flags  = [index % gen_cases.SLOT_LENGTH == 0 for index in range(count)]
    stream = gen_cases.input_stream(despread_re, despread_im, frame_flags, slot_flags,
                                    abandoned=abandoned)
    updates = [Update(0, tag, entry) for tag in range(gen_cases.SLOTS_PER_FRAME)]
    writes = [RegisterWrite(0, jd_model.ADDRESS_SCRAMBLING_CODE, code_number),
              RegisterWrite(0, jd_model.ADDRESS_MODULATION, modulation)]
    return transmitted, stream, updates, writes


def soft_error(results, transmitted, soft_of):
    errors = []
    for result in results:
        soft_re, soft_im = soft_of(result)
        errors.append((soft_re + 1j * soft_im) - 512.0 * transmitted[result.index])
    return np.array(errors)


def read_hex(path, digits):
    lines = FilePath(path).read_text().splitlines()
    assert lines, f"{path} is empty"
    if lines[0].startswith("//"):
        lines = lines[1:]
    words = []
    for number, line in enumerate(lines, start=2):
        text = line.strip()
        assert len(text) == digits, f"{path}:{number}: '{line}' is not {digits} hex digits"
        words.append(int(text, 16))
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---------------------------------------------------------------
# Codes
# ---------------------------------------------------------------
def test_ovsf_orthogonal():
    codes = np.array([jd_codes.ovsf(code) for code in range(16)])
    assert np.array_equal(codes @ codes.T, 16 * np.eye(16, dtype=np.int64))


def test_ovsf_tree():
    tree = jd_codes.ovsf_tree(16)
    for code in range(16):
        assert np.array_equal(jd_codes.ovsf(code), tree[code]), f"code {code}"


def test_scrambling_quadrature_taps():
    for number in (0, 1, 112, 8191, 32767):
        registers = jd_codes.register_bits(number, jd_codes.RADIO_FRAME)
        definition = jd_codes.scrambling_bits(number, 0, jd_codes.RADIO_FRAME)
        assert np.array_equal(registers[0], definition[0]), f"in-phase, code {number}"
        assert np.array_equal(registers[1], definition[1]), f"quadrature, code {number}"


def test_correlation_against_direct_sum():
    codes = jd_codes.ovsf_matrix()
    code_number = 45

    # the following symbol starts a frame of another code
    symbols = [(code_number, 9), (code_number, 10), (code_number + 1000, 11)]
    chips = {number: jd_channel.scrambling(code, number) for code, number in symbols}
    for delta in (-15, -7, -1, 0, 1, 8, 15):
        rho_re, rho_im = jd_model.correlation(*symbols, delta)
        for block in (-1, 0, 1):
            direct = np.zeros((15, 15), dtype=complex)
            for row in range(15):
                for column in range(15):
                    for chip in range(16):
                        other = chip + delta - 16 * block
                        if 0 <= other <= 15:
                            direct[row, column] += (codes[row, chip] * codes[column, other]
                                                    * np.conj(chips[10][chip])
                                                    * chips[10 + block][other])
            model = rho_re[block + 1] + 1j * rho_im[block + 1]
            assert np.allclose(model, direct), f"delta {delta}, block {block}"
    rho_re, rho_im = jd_model.correlation(*symbols, 0)
    assert np.array_equal(rho_re[1], 16 * np.eye(15, dtype=np.int64))
    assert not rho_im.any() and not rho_re[0].any() and not rho_re[2].any()


# ---------------------------------------------------------------
# Fixed-point points
# ---------------------------------------------------------------
def test_slicer_points():
    points = {
        QPSK:  [(0, 0), (100, 200), (181, 362), (362, 362), (500, 362), (-180, -360),
                (-181, -362), (2047, 362), (-2048, -362)],
        QAM16: [(0, 0), (10, 20), (80, 160), (81, 162), (162, 162), (243, 162), (300, 276),
                (324, 324), (405, 486), (1000, 486), (-80, -160), (-81, -162), (-400, -476),
                (-420, -486)],
        QAM64: [(38, 76), (39, 79), (-38, -76), (-39, -79), (158, 158), (200, 237),
                (600, 553), (-600, -553), (474, 474), (500, 526)],
    }
    for modulation, pairs in points.items():
        soft = np.array([pair[0] for pair in pairs], dtype=np.int64)
        expected = np.array([pair[1] for pair in pairs], dtype=np.int64)
        sliced = jd_model.slicer(soft, modulation)
        assert np.array_equal(sliced, expected), f"{modulation}: {sliced} != {expected}"


def test_reciprocal_points():
    points = {1: (65535, 0), 3: (43690, 1), 32768: (65535, 15), 65535: (32768, 15),
              100000: (42949, 16), 524287: (32768, 18), 0: (65535, 0), -5: (65535, 0)}
    for diagonal, expected in points.items():
        assert jd_model.reciprocal(diagonal) == expected, f"D = {diagonal}"


def test_scaling_points():
    mantissa, exponent = jd_model.reciprocal(4096)
    accumulator = np.array([4096 * 512, -4096 * 512, 4096 * 256, 1 << 30, -(1 << 30),
                            43560, -43560, 43008])
    soft = jd_model.scale(accumulator, np.full(8, mantissa), np.full(8, exponent))
    assert list(soft) == [512, -512, 256, 2047, -2048, 11, -11, 10]


def test_gain_product_points():
    limit = -jd_channel.GAIN_LIMIT
    g01, g10, power = jd_model.gain_products(Path(limit, limit, 0), Path(limit, limit, 1))
    assert g01 == (2047, 0) and g10 == (2047, 0) and power == 4096
    g01, g10, power = jd_model.gain_products(Path(3 << 12, 0, 0), Path(0, 5 << 12, 1))
    assert g01 == (0, 15) and g10 == (0, -15) and power == 34
    g01, g10, _ = jd_model.gain_products(Path(1 << 12, 0, 0), Path(0, -1, 1))
    assert g01 == (0, -1) and g10 == (0, 0)


# ---------------------------------------------------------------
# Detection against the channel
# ---------------------------------------------------------------
def test_single_path_noiseless():
    entry = ((Path(5 << 12, 3 << 12, 17), Path(0, 0, 30)),
             (Path(-2 << 12, 6 << 12, 4), Path(0, 0, 0)))
    for modulation in (QPSK, QAM16, QAM64):
        transmitted, stream, updates, writes = simulate(entry, modulation, 48, seed=5 + modulation)
        result = jd_model.run(stream, updates, writes)
        assert len(result.outputs) == 46
        error = soft_error(result.outputs, transmitted, lambda output: output.softs[-1])
        worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
        assert worst <= 1.0, f"modulation {modulation}: soft error {worst:.3f}"


def iteration_errors(modulation=QAM16):
    entry = ((Path(40000, -25000, 12), Path(-15000, 21000, 3)),
             (Path(-30000, -38000, 50), Path(26000, 9000, 61)))
    transmitted, stream, updates, writes = simulate(entry, modulation, 72, seed=11)
    result = jd_model.run(stream, updates, writes)
    errors = [soft_error(result.outputs, transmitted, lambda output: output.matched)]
    for iteration in range(jd_model.ITERATIONS):
        errors.append(soft_error(result.outputs, transmitted,
                                 lambda output: output.softs[iteration]))
    return [float(np.sqrt(np.mean(np.abs(error) ** 2))) for error in errors]


def test_iterations_reduce_error():
    rms = iteration_errors()
    print("RMS soft error, matched filter and iterations 1 to 3: "
          + ", ".join(f"{value:.1f}" for value in rms))
    assert rms[1] < rms[0] and rms[2] < rms[1] and rms[3] <= rms[2]
    assert rms[3] < 0.25 * rms[0]


# ---------------------------------------------------------------
# Abandoned symbols
# ---------------------------------------------------------------
def test_abandoned_symbols_numbered():
    flags = [(True, True), (False, False), (False, True), (False, False),
             (True, True), (False, False), (False, True)]
    abandoned = (1, 2, 4)
    stream = [InputSymbol(index, None, None, frame, slot, index != 0, index in abandoned)
              for index, (frame, slot) in enumerate(flags)]
    numbering = jd_model.number_symbols(stream)
    assert [item.number for item in numbering] == [0, 1, 2, 3, 0, 1, 2]
    assert [item.tag for item in numbering] == [0, 0, 1, 1, 0, 0, 1]
    assert [item.slot_first for item in numbering] == [0, 0, 2, 2, 4, 4, 6]
    assert [item.frame_first for item in numbering] == [0, 0, 0, 0, 4, 4, 4]


def test_abandoned_symbols_leave_no_neighbour():
    entry = ((Path(60000, -25000, 12), Path(-9000, 11000, 6)),
             (Path(-30000, -48000, 50), Path(12000, 5000, 43)))
    abandoned = (9, 24)
    transmitted, stream, updates, writes = simulate(entry, QAM16, 48, seed=3,
                                                    abandoned=abandoned)
    result = jd_model.run(stream, updates, writes)
    kept = [index for index in range(46) if index not in abandoned]
    assert [output.index for output in result.outputs] == kept
    assert [output.number for output in result.outputs] == [index % 24 for index in kept]
    error = soft_error(result.outputs, transmitted, lambda output: output.softs[-1])
    worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
    assert worst < 32, f"soft error {worst:.1f}"

    # numbered from the stored symbols alone, with neighbours across the gaps
    previous = jd_model.run(gen_cases.stored_only(stream), updates, writes)
    error = soft_error([output for output in previous.outputs if output.index > abandoned[0]],
                       transmitted, lambda output: output.softs[-1])
    assert max(np.abs(error.real).max(), np.abs(error.imag).max()) > 100


def test_cases_catch_numbering_and_write_point():
    """Stored-only numbering, or writes taken a slot early, change the words."""
    root = gen_cases.DEFAULT_OUTPUT

    # numbering and neighbours across abandoned symbols
    case = decode_case(root / "abandon")
    abandoned = [index for index, _ in case["abandons"]]
    stream = gen_cases.input_stream(case["despread_re"], case["despread_im"],
                                    case["frame_flags"], case["slot_flags"], abandoned=abandoned)
    expected = jd_model.run(stream, case["updates"], case["writes"]).outputs
    previous = jd_model.run(gen_cases.stored_only(stream), case["updates"],
                            case["writes"]).outputs
    assert len(abandoned) >= 3
    for index, end in zip(abandoned, abandoned[1:] + [case["meta"][0]]):
        changed, total = gen_cases.differing(previous, expected, index + 1, end)
        assert total and changed == total, f"after symbol {index}: {changed} of {total} change"

    # MODULATION writes applied one slot early
    scenario, _ = gen_cases.make_scenario("slots")
    case = decode_case(root / "slots")
    stream = gen_cases.input_stream(case["despread_re"], case["despread_im"],
                                    case["frame_flags"], case["slot_flags"])
    expected = jd_model.run(stream, case["updates"], case["writes"]).outputs
    assert scenario.early_writes
    for _, index, moved, slot in scenario.early_writes:
        early = jd_model.run(stream, case["updates"],
                             gen_cases.moved_write(case["writes"], index, moved)).outputs
        low = slot * scenario.slot_length
        changed, total = gen_cases.differing(early, expected, low, low + scenario.slot_length)
        assert total and changed == total, f"write {index} at {moved}: {changed} of {total}"


# ---------------------------------------------------------------
# Generator
# ---------------------------------------------------------------
def test_generator_deterministic():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second, \
            tempfile.TemporaryDirectory() as other:
        gen_cases.generate("large", first)
        gen_cases.generate("large", second)
        gen_cases.generate("large", other, seed=1)
        names = sorted(entry.name for entry in (FilePath(first) / "large").iterdir())
        assert len(names) == 8
        match, mismatch, errors = filecmp.cmpfiles(FilePath(first) / "large",
                                                   FilePath(second) / "large", names,
                                                   shallow=False)
        assert not mismatch and not errors, f"files differ: {mismatch + errors}"
        assert not filecmp.cmp(FilePath(first) / "large" / "des.hex",
                               FilePath(other) / "large" / "des.hex", shallow=False)


def decode_case(folder):
    meta = read_hex(folder / "meta.hex", 8)
    assert len(meta) == 12, "meta.hex has not 12 words"
    count, update_count, write_count, output_count, gap, after_count, first, \
        frame_length, slot_length, last_count, last_first, abandon_count = meta

    # abandoned symbols
    abandons = []
    if abandon_count:
        abandons = [(word >> 16, word & 0xFFFF) for word in read_hex(folder / "abandon.hex", 8)]
        assert len(abandons) == abandon_count
        assert all(0 < words < 30 for _, words in abandons)
        assert all(index < count for index, _ in abandons)
        indices = [index for index, _ in abandons]
        assert indices == sorted(set(indices)), "abandoned symbols out of order"
    else:
        assert not (folder / "abandon.hex").exists(), "abandon.hex with no abandoned symbol"

    # despread words
    despread = read_hex(folder / "des.hex", 10)
    assert len(despread) == 30 * count
    despread_re = np.zeros((count, 2, 15), dtype=np.int64)
    despread_im = np.zeros((count, 2, 15), dtype=np.int64)
    frame_flags = []
    slot_flags = []
    for index in range(count):
        seen = set()
        for position, word in enumerate(despread[30 * index:30 * (index + 1)]):
            code = (word >> 32) & 15
            antenna = (word >> 36) & 1
            assert ((word >> 37) & 1) == (position == 0), f"sym_start of symbol {index}"
            assert 1 <= code <= 15 and (antenna, code) not in seen
            seen.add((antenna, code))
            despread_re[index, antenna, code - 1] = signed(word, 16)
            despread_im[index, antenna, code - 1] = signed(word >> 16, 16)
            if position == 0:
                slot_flags.append(bool((word >> 38) & 1))
                frame_flags.append(bool((word >> 39) & 1))
        assert frame_flags[index] == (index % frame_length == 0)
        assert slot_flags[index] == (index % slot_length == 0)

    # channel updates
    update_words = read_hex(folder / "upd.hex", 12)
    assert len(update_words) == 5 * update_count
    updates = []
    for number in range(update_count):
        index = update_words[5 * number]
        paths = {}
        tags = set()
        for position, word in enumerate(update_words[5 * number + 1:5 * number + 5]):
            assert ((word >> 46) & 1) == (position == 3), f"last flag of update {number}"
            paths[((word >> 43) & 1, (word >> 42) & 1)] = Path(
                signed(word, 18), signed(word >> 18, 18), (word >> 36) & 63)
            tags.add((word >> 44) & 3)
        assert len(paths) == 4 and len(tags) == 1
        entry = tuple((paths[(antenna, 0)], paths[(antenna, 1)]) for antenna in range(2))
        updates.append(Update(index, tags.pop(), entry))

    # register writes
    register_words = read_hex(folder / "reg.hex", 16)
    assert len(register_words) == write_count
    writes = [RegisterWrite(word >> 48, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF)
              for word in register_words]

    gap_index = None if gap == gen_cases.NO_INDEX else gap
    return dict(meta=meta, despread_re=despread_re, despread_im=despread_im,
                frame_flags=frame_flags, slot_flags=slot_flags, updates=updates,
                writes=writes, gap=gap_index, abandons=abandons)


def test_case_files_reproduce():
    root = gen_cases.DEFAULT_OUTPUT
    for name in CASE_NAMES:
        folder = root / name
        assert (folder / "README").is_file(), f"{name}: README missing"
        case = decode_case(folder)
        count, _, _, output_count, gap, after_count, first, _, _, last_count, last_first, _ = \
            case["meta"]
        abandoned = [index for index, _ in case["abandons"]]
        full, after, last, expected_last_first = gen_cases.model_outputs(
            case["despread_re"], case["despread_im"], case["frame_flags"], case["slot_flags"],
            case["updates"], case["writes"], case["gap"], abandoned)

        stored = count - first - sum(int(index >= first) for index in abandoned)
        assert first == full.first, f"{name}: first_out"
        assert output_count == stored - 2 == len(full.outputs), f"{name}: n_out"
        assert read_hex(folder / "exp.hex", 8) == gen_cases.words_of(full.outputs), \
            f"{name}: exp.hex"
        assert after_count == len(after) and last_count == len(last), f"{name}: counts"
        assert last_first == expected_last_first, f"{name}: last_first"
        assert read_hex(folder / "exp_after.hex", 8) == gen_cases.words_of(after), \
            f"{name}: exp_after.hex"
        assert read_hex(folder / "exp_last.hex", 8) == gen_cases.words_of(last), \
            f"{name}: exp_last.hex"


# ---------------------------------------------------------------
# Plain run
# ---------------------------------------------------------------
if __name__ == "__main__":
    checks = [value for key, value in list(globals().items()) if key.startswith("test_")]
    passed = 0
    failed = 0
    for check in checks:
        try:
            check()
            passed += 1
            print(f"PASS {check.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
