"""Bit-exact reference model of acq_engine.

It follows one pass from the 2-bit samples and the code memory to the sample
buffer words, the lane sums, the Doppler cells, the peak lists and the
registers and result words that the block reports. Every step uses integer
arithmetic only, so its results must match the RTL bit for bit.
"""

import math
from dataclasses import dataclass, field

import numpy as np

PRIMARY_CHIPS = 10230
HALF_CHIPS = 20460
SEGMENT_BINS = 1023
MAX_SEGMENTS = 20
DOPPLER_BINS = 20
UNIT_BINS = 10
CODE_WORDS = 320
BUFFER_WORDS = 5115
MACRO_WORDS = 1024
MAGNITUDE_MAX = (1 << 20) - 1

# Carrier table, index k = phi[31:29]
CARRIER_COS = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_SIN = (1, 2, 2, 1, -1, -2, -2, -1)

# Twiddle table as printed in the specification
PRINTED_TWIDDLE_COS = (127, 121, 103, 75, 39, 0, -39, -75, -103, -121,
                       -127, -121, -103, -75, -39, 0, 39, 75, 103, 121)
PRINTED_TWIDDLE_SIN = (0, 39, 75, 103, 121, 127, 121, 103, 75, 39,
                       0, -39, -75, -103, -121, -127, -121, -103, -75, -39)

# Register offsets
REG_ID = 0x000
REG_LANES = 0x004
REG_NCO_WORD = 0x014
REG_CAPTURE = 0x018
REG_SEARCH = 0x01C
REG_DETECT = 0x020
REG_TAG = 0x024
REG_FLOOR = 0x028
REG_CELLS = 0x02C
REG_PEAK_BASE = 0x040


def twiddle_table():
    cos_table = tuple(int(round(127 * math.cos(2 * math.pi * m / 20))) for m in range(20))
    sin_table = tuple(int(round(127 * math.sin(2 * math.pi * m / 20))) for m in range(20))
    return cos_table, sin_table


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()
assert TWIDDLE_COS == PRINTED_TWIDDLE_COS, "twiddle cosine differs from the printed table"
assert TWIDDLE_SIN == PRINTED_TWIDDLE_SIN, "twiddle sine differs from the printed table"


@dataclass
class Settings:
    """Pass settings as held in the shadow registers."""

    nco_word: int = 0
    window_offset: int = 0
    segments: int = 20
    first_phase: int = 0
    blocks: int = 320
    threshold: int = 0x100
    exclusion_phase: int = 2
    exclusion_doppler: int = 1
    tag: int = 0

    def check(self):
        assert 0 <= self.window_offset <= 7
        assert 1 <= self.segments <= MAX_SEGMENTS
        assert 0 <= self.first_phase < HALF_CHIPS
        assert 1 <= self.blocks <= 511
        assert 0 <= self.threshold < (1 << 12)
        assert 0 <= self.exclusion_phase < (1 << 8)
        assert 0 <= self.exclusion_doppler < (1 << 4)
        assert 0 <= self.tag < (1 << 6)

    def registers(self):
        """Register writes in the order NCO_WORD, CAPTURE, SEARCH, DETECT, TAG."""
        self.check()
        return [
            (REG_NCO_WORD, self.nco_word & 0xFFFFFFFF),
            (REG_CAPTURE, self.window_offset | (self.segments << 8)),
            (REG_SEARCH, self.first_phase | (self.blocks << 16)),
            (REG_DETECT, self.threshold | (self.exclusion_phase << 16) | (self.exclusion_doppler << 24)),
            (REG_TAG, self.tag),
        ]

    @classmethod
    def from_registers(cls, writes):
        values = dict(writes)
        nco_word = values.get(REG_NCO_WORD, 0) & 0xFFFFFFFF
        capture = values.get(REG_CAPTURE, 20 << 8)
        search = values.get(REG_SEARCH, 320 << 16)
        detect = values.get(REG_DETECT, 0x100 | (2 << 16) | (1 << 24))
        settings = cls(
            nco_word=nco_word - (1 << 32) if nco_word >> 31 else nco_word,
            window_offset=capture & 0x7,
            segments=(capture >> 8) & 0x1F,
            first_phase=search & 0x7FFF,
            blocks=(search >> 16) & 0x1FF,
            threshold=detect & 0xFFF,
            exclusion_phase=(detect >> 16) & 0xFF,
            exclusion_doppler=(detect >> 24) & 0xF,
            tag=values.get(REG_TAG, 0) & 0x3F,
        )
        settings.check()
        return settings


# Samples

def decode_component(bits):
    """Sign/magnitude 2-bit value to -3, -1, +1 or +3."""
    bits = np.asarray(bits)
    magnitude = np.where(bits & 1, 3, 1)
    return np.where(bits & 2, -magnitude, magnitude).astype(np.int32)


def decode_samples(nibbles):
    """Nibble {rf_i[1:0], rf_q[1:0]} to integer I and Q."""
    nibbles = np.asarray(nibbles)
    return decode_component(nibbles >> 2), decode_component(nibbles & 3)


def unpack_sample_words(words):
    """Sample words of samples.hex to nibbles, sample t in bits 4(t mod 8)+3..4(t mod 8)."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(4)
    return ((words[:, None] >> shifts[None, :]) & np.uint64(0xF)).astype(np.int32).reshape(-1)


def pack_sample_words(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.uint64)
    assert nibbles.size % 8 == 0
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(4)
    return (nibbles.reshape(-1, 8) << shifts[None, :]).sum(axis=1).astype(np.uint64)


# Carrier NCO and wipe-off

def nco_phase(sample_index, window_offset, nco_word):
    """phi(n) = ((n - OFFSET) * NCO_WORD) mod 2^32."""
    index = np.asarray(sample_index, dtype=np.int64) - window_offset
    assert np.abs(index).max(initial=0) < (1 << 31)
    return (index * (nco_word & 0xFFFFFFFF)) & 0xFFFFFFFF


def carrier_index(phase):
    return (np.asarray(phase) >> 29) & 7


def wipe_off(sample_i, sample_q, k):
    cos_value = np.asarray(CARRIER_COS, dtype=np.int32)[k]
    sin_value = np.asarray(CARRIER_SIN, dtype=np.int32)[k]
    wiped_i = sample_i * cos_value + sample_q * sin_value
    wiped_q = sample_q * cos_value - sample_i * sin_value
    return wiped_i, wiped_q


# Averaging

def scale_bin(total):
    """BI = clamp((SI + 2) >>> 2, -8, +7)."""
    return np.clip((np.asarray(total, dtype=np.int32) + 2) >> 2, -8, 7)


def average_bins(nibbles, window_offset, nco_word, bin_count):
    """Bins 0 .. bin_count-1 of a capture, from the nibbles numbered from the mark."""
    first = window_offset
    last = window_offset + 8 * bin_count
    assert len(nibbles) >= last, "not enough samples for the capture"
    sample_i, sample_q = decode_samples(nibbles[first:last])
    k = carrier_index(nco_phase(np.arange(first, last), window_offset, nco_word))
    wiped_i, wiped_q = wipe_off(sample_i, sample_q, k)
    total_i = wiped_i.reshape(bin_count, 8).sum(axis=1)
    total_q = wiped_q.reshape(bin_count, 8).sum(axis=1)
    return scale_bin(total_i), scale_bin(total_q)


# Capture and packing

def pack_bins(bin_i, bin_q):
    """Four bins per word, bin b in byte lane b mod 4 as {BI, BQ}. A partial last word has its unused bins zero."""
    bin_count = len(bin_i)
    word_count = (bin_count + 3) // 4
    lanes = np.zeros(word_count * 4, dtype=np.uint32)
    lanes[:bin_count] = ((np.asarray(bin_i) & 0xF) << 4) | (np.asarray(bin_q) & 0xF)
    lanes = lanes.reshape(word_count, 4)
    words = lanes[:, 0] | (lanes[:, 1] << 8) | (lanes[:, 2] << 16) | (lanes[:, 3] << 24)
    return words.astype(np.uint32)


def capture(nibbles, window_offset, nco_word, segments):
    """Sample buffer words written by one capture."""
    bin_i, bin_q = average_bins(nibbles, window_offset, nco_word, segments * SEGMENT_BINS)
    return pack_bins(bin_i, bin_q)


def buffer_location(word):
    """Macro SB index and address of buffer word w."""
    return word // MACRO_WORDS, word % MACRO_WORDS


def signed_nibble(value):
    value = np.asarray(value, dtype=np.int32) & 0xF
    return np.where(value >= 8, value - 16, value)


def read_bins(words, segments):
    """Bins of the first segments of the stored capture, as the bin reader sends them."""
    bin_count = segments * SEGMENT_BINS
    words = np.asarray(words, dtype=np.uint32)
    assert len(words) * 4 >= bin_count, "capture holds fewer segments than the search needs"
    lanes = np.stack([(words >> (8 * lane)) & 0xFF for lane in range(4)], axis=1).reshape(-1)[:bin_count]
    return signed_nibble(lanes >> 4), signed_nibble(lanes)


# Code memory and replica

def code_words(chips):
    """320 code memory words, chip 32i+j in bit j of word i."""
    chips = np.asarray(chips, dtype=np.uint64)
    assert chips.size == PRIMARY_CHIPS
    padded = np.zeros(CODE_WORDS * 32, dtype=np.uint64)
    padded[:PRIMARY_CHIPS] = chips & np.uint64(1)
    weights = np.uint64(1) << np.arange(32, dtype=np.uint64)
    return (padded.reshape(CODE_WORDS, 32) * weights[None, :]).sum(axis=1).astype(np.uint32)


def code_bits(words):
    words = np.asarray(words, dtype=np.uint32)
    assert words.size == CODE_WORDS
    bits = (words[:, None] >> np.arange(32, dtype=np.uint32)[None, :]) & 1
    return bits.reshape(-1)[:PRIMARY_CHIPS].astype(np.int32)


def replica(bits, half_chip):
    """R(m) = code_bit((m mod 20460) / 2) XOR (m mod 2), 0 is +1 and 1 is -1."""
    m = np.asarray(half_chip, dtype=np.int64) % HALF_CHIPS
    return bits[m // 2] ^ (m % 2)


# Lanes and segment sums

def block_phases(first_phase, block, lanes):
    return first_phase + block * lanes + np.arange(lanes)


def segment_sums(bin_i, bin_q, bits, phases, segments):
    """S(p, s) for every phase, as arrays [phase, segment] of I and Q."""
    bin_count = segments * SEGMENT_BINS
    n = np.arange(bin_count, dtype=np.int64)
    sign = 1 - 2 * replica(bits, n[None, :] - np.asarray(phases, dtype=np.int64)[:, None])
    shape = (len(phases), segments, SEGMENT_BINS)
    sum_i = (sign * bin_i[None, :bin_count]).reshape(shape).sum(axis=2)
    sum_q = (sign * bin_q[None, :bin_count]).reshape(shape).sum(axis=2)
    assert np.abs(sum_i).max() < 8192 and np.abs(sum_q).max() < 8192, "lane accumulator overflow"
    return sum_i.astype(np.int64), sum_q.astype(np.int64)


def phase_valid(phases):
    return np.asarray(phases) < HALF_CHIPS


# Doppler combiner

def twiddle_index(doppler, segment):
    return ((doppler - 10) * segment) % 20


def rotate(sum_i, sum_q, m):
    """T(S, m): rotate by exp(-j 2 pi m / 20) and scale by 1/1024."""
    cos_value = np.asarray(TWIDDLE_COS, dtype=np.int64)[m]
    sin_value = np.asarray(TWIDDLE_SIN, dtype=np.int64)[m]
    rotated_i = (sum_i * cos_value + sum_q * sin_value + 512) >> 10
    rotated_q = (sum_q * cos_value - sum_i * sin_value + 512) >> 10
    return rotated_i, rotated_q


def combine(sum_i, sum_q):
    """A(p, d) as arrays [phase, Doppler bin]."""
    segments = sum_i.shape[1]
    doppler = np.arange(DOPPLER_BINS)[:, None]
    m = twiddle_index(doppler, np.arange(segments)[None, :])
    rotated_i, rotated_q = rotate(sum_i[:, None, :], sum_q[:, None, :], m[None, :, :])
    partial_i = np.cumsum(rotated_i, axis=2)
    partial_q = np.cumsum(rotated_q, axis=2)
    assert np.abs(partial_i).max() <= 32767 and np.abs(partial_q).max() <= 32767, "bank partial sum overflow"
    return partial_i[:, :, -1], partial_q[:, :, -1]


# Detector

def magnitude(cell_i, cell_q):
    cell_i = np.asarray(cell_i, dtype=np.int64)
    cell_q = np.asarray(cell_q, dtype=np.int64)
    return np.minimum((cell_i * cell_i + cell_q * cell_q) >> 6, MAGNITUDE_MAX)


@dataclass(frozen=True)
class Peak:
    magnitude: int
    phase: int
    doppler: int


def phase_distance(phase_a, phase_b):
    difference = (phase_a - phase_b) % HALF_CHIPS
    return min(difference, HALF_CHIPS - difference)


def doppler_distance(doppler_a, doppler_b):
    difference = (doppler_a - doppler_b) % DOPPLER_BINS
    return min(difference, DOPPLER_BINS - difference)


def near(peak, cell, exclusion_phase, exclusion_doppler):
    return (phase_distance(peak.phase, cell.phase) <= exclusion_phase
            and doppler_distance(peak.doppler, cell.doppler) <= exclusion_doppler)


def insert_by_magnitude(peaks, cell):
    position = len(peaks)
    while position > 0 and peaks[position - 1].magnitude < cell.magnitude:
        position -= 1
    peaks.insert(position, cell)


def offer(peaks, cell, exclusion_phase, exclusion_doppler):
    """Offer one cell to a peak list (strongest first, at most four), in place."""
    near_peaks = [peak for peak in peaks if near(peak, cell, exclusion_phase, exclusion_doppler)]
    if near_peaks:
        # A cell that beats every near peak takes the place of all of them
        if all(cell.magnitude > peak.magnitude for peak in near_peaks):
            peaks[:] = [peak for peak in peaks if peak not in near_peaks]
            insert_by_magnitude(peaks, cell)
        return

    if len(peaks) < 4:
        insert_by_magnitude(peaks, cell)
    elif cell.magnitude > peaks[-1].magnitude:
        # The lowest rank leaves, which is the newest of any equal weakest peaks
        del peaks[-1]
        insert_by_magnitude(peaks, cell)


def merge(unit0_peaks, unit1_peaks, exclusion_phase, exclusion_doppler):
    result = list(unit0_peaks)
    for peak in unit1_peaks:
        offer(result, peak, exclusion_phase, exclusion_doppler)
    return result


def unload_order(lanes, unit):
    """(lane, Doppler bin) of one block in the order of the last segment's unload for one unit."""
    for lane in range(lanes - 1, -1, -1):
        for i in range(UNIT_BINS):
            doppler = UNIT_BINS * unit + i
            yield lane, doppler


def noise_floor(total, count):
    return total // count


def marked(peak_magnitude, threshold, floor):
    return 16 * peak_magnitude >= threshold * floor


# Result words and registers

def result_word(tag, rank, peak):
    assert 0 <= peak.phase < (1 << 15) and 0 <= peak.doppler < DOPPLER_BINS
    return (tag << 42) | (rank << 40) | (peak.phase << 25) | (peak.doppler << 20) | peak.magnitude


@dataclass
class PassResult:
    floor: int
    cells: int
    peaks: list
    marked: list
    words: list
    phases: np.ndarray = field(repr=False)
    magnitudes: np.ndarray = field(repr=False)
    valid: np.ndarray = field(repr=False)
    unit_peaks: tuple = field(repr=False)

    def peak_registers(self, tag):
        """PEAKr_LO and PEAKr_HI images for r = 0 to 3. An empty rank reads all zero."""
        images = []
        for rank in range(4):
            if rank < len(self.peaks):
                word = result_word(tag, rank, self.peaks[rank])
                high = ((word >> 32) & 0xFFFF) | (1 << 16) | (int(self.marked[rank]) << 17)
                images.append((word & 0xFFFFFFFF, high))
            else:
                images.append((0, 0))
        return images

    def expect_lines(self, tag):
        """Values of expect.hex in file order."""
        values = [self.floor, self.cells]
        for low, high in self.peak_registers(tag):
            values += [low, high]
        values.append(len(self.words))
        for word in self.words:
            values += [word & 0xFFFFFFFF, word >> 32]
        return values


def search(words, code, settings, lanes):
    """Search a stored capture with the code memory words and the pass settings."""
    settings.check()
    assert 1 <= lanes <= 102
    bits = code_bits(code)
    bin_i, bin_q = read_bins(words, settings.segments)

    unit_peaks = ([], [])
    all_phases = []
    all_magnitudes = []
    total = 0
    count = 0
    for block in range(settings.blocks):
        phases = block_phases(settings.first_phase, block, lanes)
        sum_i, sum_q = segment_sums(bin_i, bin_q, bits, phases, settings.segments)
        cell_i, cell_q = combine(sum_i, sum_q)
        magnitudes = magnitude(cell_i, cell_q)
        valid = phase_valid(phases)
        total += int(magnitudes[valid].sum())
        count += int(valid.sum()) * DOPPLER_BINS

        for unit in range(2):
            for lane, doppler in unload_order(lanes, unit):
                if valid[lane]:
                    cell = Peak(int(magnitudes[lane, doppler]), int(phases[lane]), doppler)
                    offer(unit_peaks[unit], cell, settings.exclusion_phase, settings.exclusion_doppler)

        all_phases.append(phases)
        all_magnitudes.append(magnitudes)

    peaks = merge(unit_peaks[0], unit_peaks[1], settings.exclusion_phase, settings.exclusion_doppler)
    floor = noise_floor(total, count)
    peak_marked = [marked(peak.magnitude, settings.threshold, floor) for peak in peaks]
    result_words = [result_word(settings.tag, rank, peak)
                    for rank, peak in enumerate(peaks) if peak_marked[rank]]
    phases = np.concatenate(all_phases)
    return PassResult(
        floor=floor,
        cells=count,
        peaks=peaks,
        marked=peak_marked,
        words=result_words,
        phases=phases,
        magnitudes=np.concatenate(all_magnitudes),
        valid=phase_valid(phases),
        unit_peaks=unit_peaks,
    )


def start_pass(nibbles, code, settings, lanes):
    """START: capture from the nibbles numbered from the mark, then search."""
    words = capture(nibbles, settings.window_offset, settings.nco_word, settings.segments)
    return words, search(words, code, settings, lanes)


# STATUS flags and the interrupt, one clk_core cycle a step
STATUS_DONE = 1 << 4
STATUS_ERROR = 1 << 5
STATUS_CAPTURED = 1 << 7
STATUS_IRQ_TEST = 1 << 11
IRQ_DONE = 1 << 0
IRQ_ERROR = 1 << 1
IRQ_CAPTURED = 1 << 2
IRQ_TEST = 1 << 3
IRQ_ENABLE_BITS = IRQ_DONE | IRQ_ERROR | IRQ_CAPTURED | IRQ_TEST


@dataclass
class StatusFlags:
    """DONE, ERROR, CAPTURED and IRQ_TEST with IRQ_ENABLE, as software and irq see them.

    A capture ends with one of "complete", "abort" or "sample_reset". Only a
    completion without ABORT in the same cycle sets CAPTURED. A set wins over a
    clear written in the same cycle. IRQ_TEST sets on a CTRL write with bit 3
    (irq_test_set), whatever the pass does, and is the only flag that a pass
    event never moves.
    """

    done: bool = False
    error: bool = False
    captured: bool = False
    irq_test: bool = False
    irq_enable: int = 0

    def step(self, capture_end=None, abort=False, pass_done=False, error=False,
             status_write=None, irq_enable_write=None, irq_test_set=False):
        # The core serves one register write a cycle, so IRQ_TEST never meets its own clear.
        if irq_test_set and (status_write is not None or irq_enable_write is not None):
            raise ValueError("a CTRL write cannot share its cycle with a STATUS or IRQ_ENABLE write")
        captured_set = capture_end == "complete" and not abort
        error_set = error or abort or capture_end == "sample_reset"
        if status_write is not None:
            if status_write & STATUS_DONE and not pass_done:
                self.done = False
            if status_write & STATUS_ERROR and not error_set:
                self.error = False
            if status_write & STATUS_CAPTURED and not captured_set:
                self.captured = False
            if status_write & STATUS_IRQ_TEST:
                self.irq_test = False
        if irq_enable_write is not None:
            self.irq_enable = irq_enable_write & IRQ_ENABLE_BITS
        self.done |= pass_done
        self.error |= error_set
        self.captured |= captured_set
        self.irq_test |= irq_test_set

    def core_reset(self):
        self.done = self.error = self.captured = self.irq_test = False
        self.irq_enable = 0

    def status_bits(self):
        return ((STATUS_DONE * self.done) | (STATUS_ERROR * self.error) | (STATUS_CAPTURED * self.captured)
                | (STATUS_IRQ_TEST * self.irq_test))

    def irq(self):
        return bool((self.done and self.irq_enable & IRQ_DONE)
                    or (self.error and self.irq_enable & IRQ_ERROR)
                    or (self.captured and self.irq_enable & IRQ_CAPTURED)
                    or (self.irq_test and self.irq_enable & IRQ_TEST))
