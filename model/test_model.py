"""Tests of the acq_engine reference model and of the case generator's check."""

import configparser
import importlib.util
import os
import sys

import numpy as np
import pytest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
MUTATIONS_FILE = os.path.join(CASES_DIR, "model_mutations.ini")
sys.path.insert(0, MODEL_DIR)

import acq_model  # noqa: E402
import gen_cases  # noqa: E402
import gen_flag_cases  # noqa: E402

SPEC_TWIDDLE_COS = [127, 121, 103, 75, 39, 0, -39, -75, -103, -121, -127, -121, -103, -75, -39, 0, 39, 75, 103, 121]
SPEC_TWIDDLE_SIN = [0, 39, 75, 103, 121, 127, 121, 103, 75, 39, 0, -39, -75, -103, -121, -127, -121, -103, -75, -39]


def chips_from_seed(seed):
    return np.random.RandomState(seed).randint(0, 2, 10230)


def boc_signs(chips, phase, count):
    """+1/-1 of the BOC(1,1) signal at code phase p for bins 0 .. count-1."""
    half_chip = (np.arange(count) - phase) % 20460
    return (1 - 2 * chips[half_chip // 2]) * (1 - 2 * (half_chip % 2))


def clean_samples(chips, phase, residual, segments, offset, nco_word, seed):
    """Strong BOC(1,1) signal with a little noise, 2-bit quantised, numbered from the mark."""
    count = offset + 8 * segments * 1023 + 8
    t = np.arange(count, dtype=np.int64)
    half_chip = ((t - offset - 8 * phase) // 8) % 20460
    sign = (1 - 2 * chips[half_chip // 2]) * (1 - 2 * (half_chip % 2))
    cycles = (((t - offset) * (nco_word % (1 << 32))) % (1 << 32)) / 2.0**32 + residual * t / 16.368e6
    rng = np.random.RandomState(seed)
    received = 0.5 * sign * np.exp(2j * np.pi * cycles) + 0.5 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    bits_i = ((received.real < 0) << 1) | (np.abs(received.real) > 0.5)
    bits_q = ((received.imag < 0) << 1) | (np.abs(received.imag) > 0.5)
    return (bits_i << 2) | bits_q


# Checks, each taking the model module so that the mutation test can run them on a changed copy

def check_twiddle(model):
    assert list(model.TWIDDLE_COS) == SPEC_TWIDDLE_COS
    assert list(model.TWIDDLE_SIN) == SPEC_TWIDDLE_SIN
    assert max(abs(c) + abs(s) for c, s in zip(SPEC_TWIDDLE_COS, SPEC_TWIDDLE_SIN)) == 178

    # Rotation and round half up
    assert tuple(model.rotate(1000, 0, 5)) == (0, -124)
    assert tuple(model.rotate(0, 1000, 5)) == (124, 0)
    assert tuple(model.rotate(-1000, 0, 0)) == (-124, 0)
    assert tuple(model.rotate(11, -21, 1)) == (1, -3)
    assert tuple(model.rotate(-11, 21, 1)) == (0, 3)
    assert tuple(model.rotate(8184, 8184, 2)) == (1423, 224)


def check_combiner(model):
    segments = np.arange(20)
    angle = 2 * np.pi * 3 * segments / 20
    sum_i = np.round(4000 * np.cos(angle)).astype(np.int64)[None, :]
    sum_q = np.round(4000 * np.sin(angle)).astype(np.int64)[None, :]
    cell_i, cell_q = model.combine(sum_i, sum_q)
    assert int(np.argmax(cell_i[0] ** 2 + cell_q[0] ** 2)) == 13

    # Same sums with plain integers and the printed table
    for doppler in range(20):
        total_i = total_q = 0
        for segment in range(20):
            m = ((doppler - 10) * segment) % 20
            value_i, value_q = int(sum_i[0, segment]), int(sum_q[0, segment])
            total_i += (value_i * SPEC_TWIDDLE_COS[m] + value_q * SPEC_TWIDDLE_SIN[m] + 512) >> 10
            total_q += (value_q * SPEC_TWIDDLE_COS[m] - value_i * SPEC_TWIDDLE_SIN[m] + 512) >> 10
        assert (int(cell_i[0, doppler]), int(cell_q[0, doppler])) == (total_i, total_q)

    # One segment gives every Doppler bin the same value
    cell_i, cell_q = model.combine(sum_i[:, :1], sum_q[:, :1])
    assert np.all(cell_i == cell_i[0, 0]) and np.all(cell_q == cell_q[0, 0])


def check_front_end(model):
    assert list(model.decode_component([0, 1, 2, 3])) == [1, 3, -1, -3]
    sample_i, sample_q = model.decode_samples([0b1101])
    assert (int(sample_i[0]), int(sample_q[0])) == (-3, 3)

    # Rounding and saturation
    totals = [-72, -35, -34, -31, -30, -6, -3, -2, -1, 0, 1, 2, 5, 6, 29, 30, 72]
    scaled = [-8, -8, -8, -8, -7, -1, -1, 0, 0, 0, 0, 1, 1, 2, 7, 7, 7]
    assert list(model.scale_bin(totals)) == scaled

    # NCO phase starts at OFFSET, negative words wrap
    k = model.carrier_index(model.nco_phase(np.arange(12), 3, 1 << 29))
    assert list(k) == [(n - 3) % 8 for n in range(12)]
    k = model.carrier_index(model.nco_phase(np.arange(12), 3, -(1 << 29)))
    assert list(k) == [(3 - n) % 8 for n in range(12)]
    assert int(model.nco_phase(7, 3, 0x80000001)) == 0x00000004

    # Wipe-off of 1 + 0j is exp(-j phi)
    wiped_i, wiped_q = model.wipe_off(np.ones(8, dtype=np.int32), np.zeros(8, dtype=np.int32), np.arange(8))
    assert list(wiped_i) == [2, 1, -1, -2, -2, -1, 1, 2]
    assert list(wiped_q) == [-1, -2, -2, -1, 1, 2, 2, 1]

    # Window offset 5: bin 0 from samples 5 to 12 at +3 + 3j, bin 1 at -1 - 1j
    nibbles = np.full(8 * 3, 0b1010)
    nibbles[5:13] = 0b0101
    bin_i, bin_q = model.average_bins(nibbles, 5, 0, 2)
    assert list(bin_i) == [7, -6] and list(bin_q) == [6, -2]


def check_packing(model):
    assert int(model.pack_bins([1, -8, 7, -1], [2, 3, -4, 0])[0]) == 0xF07C8312
    assert model.buffer_location(5114) == (4, 1018)

    # Unused bins of the last word are zero, whatever samples follow the capture
    rng = np.random.RandomState(7)
    for segments, words_expected, used in ((1, 256, 3), (3, 768, 1), (4, 1023, 4)):
        nibbles = rng.randint(0, 16, 8 * (segments * 1023 + 8))
        nibbles[8 * segments * 1023:] = 0b0101
        words = model.capture(nibbles, 0, 0, segments)
        assert len(words) == words_expected
        assert int(words[-1]) >> (8 * used) == 0
        bin_i, bin_q = model.read_bins(words, segments)
        reference_i, reference_q = model.average_bins(nibbles, 0, 0, segments * 1023)
        assert np.array_equal(bin_i, reference_i) and np.array_equal(bin_q, reference_q)


def check_replica(model):
    chips = np.zeros(10230, dtype=np.int64)
    chips[[0, 31, 32, 10229]] = 1
    words = model.code_words(chips)
    assert len(words) == 320
    assert (int(words[0]), int(words[1]), int(words[319])) == (0x80000001, 1, 1 << 21)
    bits = model.code_bits(words)
    assert np.array_equal(bits, chips)

    half_chips = np.array([0, 1, 2, 3, 62, 63, 64, 65, 20458, 20459, 20460, 20461, -1])
    expected = [1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0, 0]
    assert list(model.replica(bits, half_chips)) == expected


def check_exclusion(model):
    peak = model.Peak

    def offered(peaks, *cells, phase=2, doppler=1):
        peaks = list(peaks)
        for cell in cells:
            model.offer(peaks, cell, phase, doppler)
        return peaks

    # Replace if stronger, drop otherwise, a tie drops
    start = [peak(50, 100, 3)]
    assert offered(start, peak(60, 101, 3)) == [peak(60, 101, 3)]
    assert offered(start, peak(50, 101, 3)) == start
    assert offered(start, peak(40, 102, 4)) == start
    assert offered(start, peak(60, 103, 3)) == [peak(60, 103, 3), peak(50, 100, 3)]
    assert offered(start, peak(60, 100, 5)) == [peak(60, 100, 5), peak(50, 100, 3)]

    # A cell near two peaks must beat both, and then replaces both
    start = [peak(80, 100, 3), peak(50, 103, 3)]
    assert offered(start, peak(60, 102, 3)) == start
    assert offered(start, peak(90, 102, 3)) == [peak(90, 102, 3)]

    # Phase 63 bins 4 and 6 are kept, bin 5 is not, then phase 62 bin 5 beats both
    sequence = [peak(100, 63, 4), peak(60, 63, 5), peak(90, 63, 6)]
    assert offered([], *sequence) == [peak(100, 63, 4), peak(90, 63, 6)]
    assert offered([], *sequence, peak(900, 62, 5)) == [peak(900, 62, 5)]
    assert offered([], *sequence, peak(95, 62, 5)) == [peak(100, 63, 4), peak(90, 63, 6)]
    assert offered([], *sequence, peak(100, 62, 5)) == [peak(100, 63, 4), peak(90, 63, 6)]

    # Peaks behind the removed ones move up, and no two kept peaks end up near
    start = [peak(1000, 5000, 0), peak(100, 63, 4), peak(90, 63, 6), peak(80, 9000, 3)]
    result = offered(start, peak(900, 62, 5))
    assert result == [peak(1000, 5000, 0), peak(900, 62, 5), peak(80, 9000, 3)]
    start = [peak(100, 63, 4), peak(95, 60, 5), peak(90, 63, 6), peak(80, 9000, 3)]
    result = offered(start, peak(900, 62, 5))
    assert result == [peak(900, 62, 5), peak(80, 9000, 3)]
    assert not any(model.near(a, b, 2, 1) for i, a in enumerate(result) for b in result[i + 1:])

    # Beating one near peak but not another drops the cell
    start = [peak(1000, 5000, 0), peak(100, 63, 4), peak(70, 8000, 9), peak(60, 63, 6)]
    assert offered(start, peak(90, 62, 5)) == start
    assert offered(start, peak(200, 62, 5)) == [peak(1000, 5000, 0), peak(200, 62, 5), peak(70, 8000, 9)]

    # Doppler distance is taken modulo 20, so bins 19 and 0 are neighbours
    assert model.doppler_distance(19, 0) == 1 and model.doppler_distance(2, 17) == 5
    assert model.doppler_distance(0, 10) == 10 and model.doppler_distance(7, 7) == 0
    assert offered([peak(70, 500, 19)], peak(70, 500, 0)) == [peak(70, 500, 19)]
    assert offered([peak(70, 500, 19)], peak(80, 501, 0)) == [peak(80, 501, 0)]
    assert offered([peak(70, 500, 18)], peak(80, 500, 0)) == [peak(80, 500, 0), peak(70, 500, 18)]
    assert offered([peak(70, 500, 18)], peak(80, 500, 0), doppler=2) == [peak(80, 500, 0)]
    assert offered([peak(70, 500, 0)], peak(80, 500, 10), doppler=9) == [peak(80, 500, 10), peak(70, 500, 0)]
    assert offered([peak(70, 500, 0)], peak(80, 500, 10), doppler=10) == [peak(80, 500, 10)]
    assert offered([peak(70, 500, 3)], peak(80, 500, 14), doppler=15) == [peak(80, 500, 14)]

    # Phase distance is taken modulo 20,460
    start = [peak(50, 20459, 5)]
    assert offered(start, peak(60, 1, 5)) == [peak(60, 1, 5)]
    assert offered(start, peak(60, 2, 5)) == [peak(60, 2, 5), peak(50, 20459, 5)]

    # A tie never displaces and joins behind its equals
    full = [peak(100, 0, 0), peak(90, 1000, 0), peak(80, 2000, 0), peak(70, 3000, 0)]
    assert offered(full, peak(70, 4000, 0)) == full
    assert offered(full, peak(75, 4000, 0)) == full[:3] + [peak(75, 4000, 0)]
    start = [peak(100, 0, 0), peak(70, 1000, 0), peak(50, 2000, 0)]
    assert offered(start, peak(70, 4000, 0)) == [start[0], start[1], peak(70, 4000, 0), start[2]]

    # A replacing cell takes its place by magnitude
    start = [peak(100, 0, 0), peak(80, 1000, 0), peak(60, 2000, 0)]
    assert offered(start, peak(90, 2001, 1)) == [peak(100, 0, 0), peak(90, 2001, 1), peak(80, 1000, 0)]
    assert offered(start, peak(80, 2001, 1)) == [peak(100, 0, 0), peak(80, 1000, 0), peak(80, 2001, 1)]

    # Exclusion registers at zero leave only the same cell near
    assert offered([peak(50, 100, 3)], peak(60, 101, 3), phase=0, doppler=0) == [peak(60, 101, 3), peak(50, 100, 3)]

    # Merge offers unit 1 strongest first to unit 0
    unit0 = [peak(100, 1000, 0), peak(90, 2000, 0), peak(65, 3000, 9), peak(20, 4000, 0)]
    unit1 = [peak(85, 3004, 11), peak(70, 3002, 10)]
    merged = model.merge(unit0, unit1, 2, 1)
    assert merged == [peak(100, 1000, 0), peak(90, 2000, 0), peak(85, 3004, 11), peak(65, 3000, 9)]

    # Merge by the same rule, across bins 19 and 0 and over two unit 0 peaks
    assert model.merge([peak(70, 500, 0)], [peak(70, 500, 19)], 2, 1) == [peak(70, 500, 0)]
    assert model.merge([peak(70, 500, 0)], [peak(75, 500, 19)], 2, 1) == [peak(75, 500, 19)]
    unit0 = [peak(300, 7000, 5), peak(100, 60, 0), peak(90, 64, 1)]
    merged = model.merge(unit0, [peak(900, 62, 19), peak(95, 7001, 15)], 2, 2)
    assert merged == [peak(900, 62, 19), peak(300, 7000, 5), peak(95, 7001, 15)]
    assert model.merge(unit0, [peak(95, 62, 19)], 2, 2) == unit0


def check_threshold(model):
    assert model.marked(96, 256, 6)
    assert not model.marked(95, 256, 6)
    assert model.noise_floor(1279, 1280) == 0 and model.noise_floor(25601, 1280) == 20


def check_invalid_lanes(model):
    chips = chips_from_seed(11)
    bin_count = 2 * 1023
    bin_i = 3 * boc_signs(chips, 5, bin_count)
    bin_q = 2 * boc_signs(chips, 20440, bin_count)
    words = model.pack_bins(bin_i, bin_q)
    code = model.code_words(chips)

    settings = model.Settings(segments=2, first_phase=20416, blocks=1)
    result = model.search(words, code, settings, 64)
    assert result.cells == 44 * 20
    assert list(result.valid) == [True] * 44 + [False] * 20
    assert result.peaks[0].phase == 20440
    assert all(peak.phase not in (5, 20465) for peak in result.peaks)

    # Invalid lanes still run and see phase 5 again, but stay out of the floor
    copy = model.search(words, code, model.Settings(segments=2, first_phase=5, blocks=1), 64)
    assert np.array_equal(result.magnitudes[49], copy.magnitudes[0])
    total = sum(int(value) for value in result.magnitudes[:44].reshape(-1))
    assert result.floor == total // 880


def check_end_to_end(model):
    chips = chips_from_seed(12)
    word = int(round((4.092e6 + 1500) / 16.368e6 * 2**32))
    settings = model.Settings(nco_word=word, window_offset=3, segments=8, first_phase=1200, blocks=1, tag=0x15)
    assert model.Settings.from_registers(settings.registers()) == settings
    nibbles = clean_samples(chips, 1234, 300.0, 8, 3, word, seed=13)
    _, result = model.start_pass(nibbles, model.code_words(chips), settings, 64)

    best = result.peaks[0]
    assert (best.phase, best.doppler) == (1234, 13)
    assert result.marked[0] and best.magnitude > 100 * result.floor
    assert result.words[0] == (0x15 << 42) | (1234 << 25) | (13 << 20) | best.magnitude

    lines = result.expect_lines(settings.tag)
    assert lines[:2] == [result.floor, 64 * 20]
    assert lines[2] == result.words[0] & 0xFFFFFFFF
    assert lines[3] == (result.words[0] >> 32) | (1 << 16) | (1 << 17)
    assert lines[10] == len(result.words)
    assert lines[11:13] == [result.words[0] & 0xFFFFFFFF, result.words[0] >> 32]

    # 950 Hz above the center, halfway between bins 19 and 0: each unit keeps
    # its own cell and the merge leaves one of them
    chips = chips_from_seed(14)
    word = int(round(4.092e6 / 16.368e6 * 2**32))
    settings = model.Settings(nco_word=word, segments=20, first_phase=3000, blocks=1)
    nibbles = clean_samples(chips, 3030, 950.0, 20, 0, word, seed=15)
    _, result = model.start_pass(nibbles, model.code_words(chips), settings, 64)
    unit0, unit1 = result.unit_peaks
    assert (unit0[0].phase, unit0[0].doppler) == (3030, 0)
    assert (unit1[0].phase, unit1[0].doppler) == (3030, 19)
    assert (result.peaks[0].phase, result.peaks[0].doppler) == (3030, 19)
    assert [peak for peak in result.peaks if peak.doppler in (18, 19, 0, 1)] == [result.peaks[0]]
    assert not any(model.near(a, b, 2, 1) for i, a in enumerate(result.peaks) for b in result.peaks[i + 1:])


CHECKS = {
    "twiddle": check_twiddle,
    "combiner": check_combiner,
    "front_end": check_front_end,
    "packing": check_packing,
    "replica": check_replica,
    "exclusion": check_exclusion,
    "threshold": check_threshold,
    "invalid_lanes": check_invalid_lanes,
    "end_to_end": check_end_to_end,
}


@pytest.mark.parametrize("name", sorted(CHECKS))
def test_model(name):
    CHECKS[name](acq_model)


# Mutations: each is a one-line change of the model that its check must catch

def read_mutations():
    parser = configparser.ConfigParser(interpolation=None, delimiters=("=",), comment_prefixes=("#",))
    parser.optionxform = str
    parser.read(MUTATIONS_FILE)
    return {name: dict(parser[name]) for name in parser.sections()}


MUTATIONS = read_mutations()


def test_every_check_has_a_mutation():
    assert MUTATIONS, f"no mutations in {MUTATIONS_FILE}"
    assert {mutation["check"] for mutation in MUTATIONS.values()} == set(CHECKS)


@pytest.mark.parametrize("name", sorted(MUTATIONS))
def test_mutation_is_caught(name, tmp_path):
    mutation = MUTATIONS[name]
    with open(os.path.join(MODEL_DIR, "acq_model.py")) as handle:
        source = handle.read()
    assert source.count(mutation["old"]) == 1, "mutation does not match exactly one place"
    mutant_path = tmp_path / "acq_model.py"
    mutant_path.write_text(source.replace(mutation["old"], mutation["new"]))

    # The changed model may fail at import (its own table check) or in the check
    with pytest.raises(Exception):
        spec = importlib.util.spec_from_file_location(f"acq_model_{name}", mutant_path)
        mutant = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(mutant)
        CHECKS[mutation["check"]](mutant)


# Case generator

def test_committed_cases_match_generator():
    assert gen_cases.check(CASES_DIR, gen_cases.design_lanes()) == []


def test_case_check_detects_a_change(tmp_path):
    assert gen_cases.generate(str(tmp_path), 64, ["seg1"], verbose=False) == []
    assert gen_cases.check(str(tmp_path), 64, ["seg1"]) == []
    expect = tmp_path / "seg1" / "expect.hex"
    lines = expect.read_text().splitlines()
    lines[1] = f"{int(lines[1], 16) + 1:08x}"
    expect.write_text("\n".join(lines) + "\n")
    assert gen_cases.check(str(tmp_path), 64, ["seg1"]) == ["seg1/expect.hex differs"]


def test_captured_sets_only_on_a_completed_capture():
    flags = acq_model.StatusFlags()
    flags.step(capture_end="abort", abort=True)
    flags.step(capture_end="sample_reset")
    flags.step(capture_end="complete", abort=True)
    assert not flags.captured
    assert flags.error
    flags.step(capture_end="complete")
    assert flags.captured
    assert flags.status_bits() & acq_model.STATUS_CAPTURED


def test_captured_set_wins_over_clear_and_irq_follows_enable():
    flags = acq_model.StatusFlags()
    flags.step(capture_end="complete", status_write=acq_model.STATUS_CAPTURED)
    assert flags.captured
    assert not flags.irq()
    flags.step(irq_enable_write=acq_model.IRQ_CAPTURED)
    assert flags.irq()
    flags.step(status_write=acq_model.STATUS_DONE | acq_model.STATUS_ERROR)
    assert flags.captured
    flags.step(status_write=acq_model.STATUS_CAPTURED)
    assert not flags.captured
    assert not flags.irq()
    flags.step(capture_end="complete")
    flags.core_reset()
    assert not flags.captured and flags.irq_enable == 0


def test_irq_test_follows_ctrl_and_status_bit_11_only():
    flags = acq_model.StatusFlags()
    flags.step(irq_test_set=True)
    assert flags.irq_test and not flags.irq()
    flags.step(irq_enable_write=0xFFFF_FFFF)
    assert flags.irq_enable == acq_model.IRQ_ENABLE_BITS and flags.irq()
    flags.step(irq_enable_write=acq_model.IRQ_DONE | acq_model.IRQ_ERROR | acq_model.IRQ_CAPTURED)
    assert not flags.irq()
    flags.step(irq_enable_write=acq_model.IRQ_TEST)
    flags.step(status_write=acq_model.STATUS_DONE | acq_model.STATUS_ERROR | acq_model.STATUS_CAPTURED)
    flags.step(capture_end="abort", abort=True)
    flags.step(capture_end="complete")
    flags.step(pass_done=True)
    assert flags.irq_test and flags.irq()
    flags.step(status_write=acq_model.STATUS_IRQ_TEST)
    assert not flags.irq_test and not flags.irq()
    assert flags.done and flags.error and flags.captured
    flags.step(irq_test_set=True, pass_done=True)
    flags.core_reset()
    assert not flags.irq_test and flags.irq_enable == 0
    with pytest.raises(ValueError):
        flags.step(irq_test_set=True, status_write=acq_model.STATUS_IRQ_TEST)


# Flag checkpoints of the bench's CAPTURED and IRQ_TEST checks

def test_committed_flag_cases_match_generator():
    assert gen_flag_cases.check(gen_flag_cases.DEFAULT_OUT) == []


def test_flag_case_check_detects_a_change(tmp_path):
    gen_flag_cases.generate(str(tmp_path), verbose=False)
    assert gen_flag_cases.check(str(tmp_path)) == []
    expect = tmp_path / "same_cycle.hex"
    lines = expect.read_text().splitlines()
    lines[2] = f"{int(lines[2], 16) ^ acq_model.STATUS_CAPTURED:08x}"
    expect.write_text("\n".join(lines) + "\n")
    (tmp_path / "stray.hex").write_text("00000000\n")
    (tmp_path / "irq_two_passes.hex").unlink()
    assert gen_flag_cases.check(str(tmp_path)) == [
        "captured/irq_two_passes.hex is missing",
        "captured/same_cycle.hex differs",
        "captured/stray.hex is not generated",
    ]


def test_same_cycle_landings():
    rows = dict(gen_flag_cases.expectations(gen_flag_cases.case_same_cycle()))
    captured = {label: bool(value & acq_model.STATUS_CAPTURED) for label, value in rows.items()}
    assert captured["STATUS bit 7 written before"] and captured["STATUS bit 7 written same"]
    assert not captured["STATUS bit 7 written after"]
    assert not captured["ABORT same"] and captured["ABORT after"]
    assert captured["ABORT same, CAPTURED set"]


def test_cuts_keep_a_set_flag():
    rows = dict(gen_flag_cases.expectations(gen_flag_cases.case_abort_and_resets()))
    for cut in ("ABORT during a capture, CAPTURED set", "rst_sample_n during a capture, CAPTURED set"):
        assert rows[cut] == rows[f"{cut}, capture running"] | acq_model.STATUS_ERROR
        assert rows[cut] & acq_model.STATUS_CAPTURED and rows[cut] & (1 << 12)
    for cut in ("ABORT during the capture", "rst_sample_n during the capture"):
        assert not rows[cut] & acq_model.STATUS_CAPTURED


def test_irq_test_close_sets_keep_both_flags():
    rows = dict(gen_flag_cases.expectations(gen_flag_cases.case_irq_test_close()))
    both = acq_model.STATUS_DONE | acq_model.STATUS_IRQ_TEST
    for label, value in rows.items():
        if label.startswith("DONE ") or label == "IRQ_TEST set in DONE's cycle":
            assert value & both == both, label
    set_flags = acq_model.IRQ_DONE | acq_model.IRQ_CAPTURED | acq_model.IRQ_TEST
    for enable in range(16):
        value = rows[f"IRQ_ENABLE 0x{enable:x} with DONE, CAPTURED and IRQ_TEST set"]
        assert bool(value & (1 << 12)) == bool(enable & set_flags)
        assert (value >> 8) & 0x7 | ((value >> 13) & 1) << 3 == enable
