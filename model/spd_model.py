# Luzonite-SPD reference model

import math
from collections import Counter
from dataclasses import dataclass, field, replace

POINTS = 256
LANES = 2
TABLE_ENTRIES = 16
CIC_BITS = 28
MASK32 = (1 << 32) - 1

# Every clamp that takes effect is counted here under its stage name, so that a test can show
# that no stage reaches its limit.
saturations = Counter()


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits, stage):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high or value < low:
        saturations[stage] += 1
        return high if value > high else low
    return value


def saturate_unsigned(value, bits, stage):
    high = (1 << bits) - 1
    if value > high:
        saturations[stage] += 1
        return high
    return value


def rhe(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def bitrev8(index):
    result = 0
    for _ in range(8):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# Quarter-wave table

SINE_TABLE = tuple(round(32767 * math.sin(math.pi * k / 128)) for k in range(65))


def sin32(phase):
    quadrant = (phase >> 30) & 3
    x = (phase >> 14) & 0xFFFF
    if quadrant & 1:
        x = 65535 - x
    index = x >> 10
    fraction = x & 0x3FF
    low = SINE_TABLE[index]
    value = low + (((SINE_TABLE[index + 1] - low) * fraction + 512) >> 10)
    return -value if quadrant >= 2 else value


def cos32(phase):
    return sin32((phase + (1 << 30)) & MASK32)


def cosine_at(t):
    if t <= 64:
        return SINE_TABLE[64 - t]
    if t <= 128:
        return -SINE_TABLE[t - 64]
    if t <= 192:
        return -SINE_TABLE[192 - t]
    return SINE_TABLE[t - 192]


def sine_at(k):
    return SINE_TABLE[k] if k <= 64 else SINE_TABLE[128 - k]


# Mixer

def mix(sample, phase):
    real = (sample * cos32(phase) + (1 << 14)) >> 15
    imag = (sample * -sin32(phase) + (1 << 14)) >> 15
    return real, imag


# CIC decimator

def cic_shift(decimation):
    return (decimation * decimation - 1).bit_length()


class Decimator:
    def __init__(self, decimation):
        self.decimation = decimation
        self.shift = cic_shift(decimation)
        self.integrator1 = 0
        self.integrator2 = 0
        self.delay1 = 0
        self.delay2 = 0
        self.count = 0

    def push(self, sample):
        self.integrator1 = wrap(self.integrator1 + sample, CIC_BITS)
        self.integrator2 = wrap(self.integrator2 + self.integrator1, CIC_BITS)
        self.count += 1
        if self.count < self.decimation:
            return None
        self.count = 0
        comb1 = wrap(self.integrator2 - self.delay1, CIC_BITS)
        self.delay1 = self.integrator2
        comb2 = wrap(comb1 - self.delay2, CIC_BITS)
        self.delay2 = comb1
        return comb2 >> self.shift


# Hann window

def window_weight(t):
    return (32768 - cosine_at(t)) >> 1


def apply_window(value, t):
    return (value * window_weight(t) + (1 << 14)) >> 15


# Zoom unit

def zoom(pairs, offset_word, decimation, frames):
    """Windowed frames of one lane, each a list of 256 words (A re, A im, B re, B im)."""
    decimators = [Decimator(decimation) for _ in range(4)]
    result = []
    frame = []
    phase = 0
    for a, b in pairs:
        if len(result) == frames:
            break
        a_real, a_imag = mix(a, phase)
        b_real, b_imag = mix(b, phase)
        phase = (phase + offset_word) & MASK32
        outputs = [unit.push(value) for unit, value in zip(decimators, (a_real, a_imag, b_real, b_imag))]
        if outputs[0] is None:
            continue
        t = len(frame)
        frame.append(tuple(apply_window(value, t) for value in outputs))
        if len(frame) == POINTS:
            result.append(frame)
            frame = []
    return result


def frame_word(sample):
    word = 0
    for position, value in enumerate(sample):
        word |= (value & 0xFFFF) << (16 * position)
    return word


# FFT

def butterfly(a, b, k):
    a_real, a_imag = a
    b_real, b_imag = b
    d_real = a_real - b_real
    d_imag = a_imag - b_imag
    w_real = cosine_at(k)
    w_imag = -sine_at(k)
    p_real = d_real * w_real - d_imag * w_imag
    p_imag = d_real * w_imag + d_imag * w_real
    top = (rhe(a_real + b_real, 1), rhe(a_imag + b_imag, 1))
    bottom = (saturate(rhe(p_real, 16), 16, "fft"), saturate(rhe(p_imag, 16), 16, "fft"))
    return top, bottom


def fft_in_place(values):
    for stage in range(8):
        span = 128 >> stage
        for group in range(1 << stage):
            for j in range(span):
                i0 = 2 * span * group + j
                i1 = i0 + span
                values[i0], values[i1] = butterfly(values[i0], values[i1], j << stage)
    return values


def transform(frame):
    """Both channels of a frame in natural bin order."""
    a = fft_in_place([(word[0], word[1]) for word in frame])
    b = fft_in_place([(word[2], word[3]) for word in frame])
    return [a[bitrev8(k)] for k in range(POINTS)], [b[bitrev8(k)] for k in range(POINTS)]


# Cross product and magnitude

def cross_product(a, b):
    a_real, a_imag = a
    b_real, b_imag = b
    real = a_real * b_real + a_imag * b_imag
    imag = a_imag * b_real - a_real * b_imag
    return saturate(rhe(real, 12), 20, "product"), saturate(rhe(imag, 12), 20, "product")


def magnitude(u, v):
    u = abs(u)
    v = abs(v)
    return max(u, v) + (min(u, v) >> 1)


# Octant rule

def octant(x, y):
    # The origin is octant 0, as the specification states, although the first row of its table
    # would give 1 there.
    if x == 0 and y == 0:
        return 0
    if x > 0 and y >= 0:
        return 1 if y >= x else 0
    if x <= 0 and y > 0:
        return 3 if -x >= y else 2
    if x < 0 and y <= 0:
        return 5 if -y >= -x else 4
    return 7 if x >= -y else 6


def adjacent(first, second):
    return (first - second) % 8 in (0, 1, 7)


# Accumulate unit

EMPTY_BIN = (0, 0, 0, 0)


def accumulate_bin(entry, product, first):
    """Bank contents (real sum, imaginary sum, magnitude sum, count) after one product."""
    real, imag = product
    nonzero = product != (0, 0)
    if first:
        return real, imag, magnitude(real, imag), int(nonzero)
    sum_real, sum_imag, msum, count = entry
    consistent = nonzero and adjacent(octant(real, imag), octant(sum_real, sum_imag))
    return (saturate(sum_real + real, 32, "cross"),
            saturate(sum_imag + imag, 32, "cross"),
            saturate_unsigned(msum + magnitude(real, imag), 32, "magnitude"),
            count + int(consistent))


def accumulate(bank, products, first):
    return [accumulate_bin(entry, product, first) for entry, product in zip(bank, products)]


# Coherence test

def coherence(entry, fraction, threshold, floor):
    """Pass flag and amag of one bin."""
    sum_real, sum_imag, msum, count = entry
    amag = min(magnitude(sum_real, sum_imag), MASK32)
    passed = msum > floor and (amag << 16) >= fraction * msum and count >= threshold
    return passed, amag


# Band mask

def distance(bin_index):
    """Bins from the zoom centre; bins 129 to 255 are the negative frequencies, and bin 128 is 128 away."""
    return bin_index if bin_index <= POINTS // 2 else POINTS - bin_index


def in_band(bin_index, band):
    return distance(bin_index) <= band


# Spur record

def record(bin_index, table_index, count, frames, amag, msum):
    fields = ((bin_index, 8), (table_index, 4), (count, 13), (frames, 13), (amag, 32), (msum, 32))
    for value, bits in fields:
        if not 0 <= value < 1 << bits:
            raise ValueError(f"record field {value} does not fit {bits} bits")
    beat0 = bin_index | table_index << 8 | count << 16 | frames << 32
    beat1 = amag | msum << 32
    return beat0, beat1


def parse_record(beats):
    beat0, beat1 = beats
    return {
        "bin": beat0 & 0xFF,
        "index": (beat0 >> 8) & 0xF,
        "count": (beat0 >> 16) & 0x1FFF,
        "frames": (beat0 >> 32) & 0x1FFF,
        "amag": beat1 & MASK32,
        "msum": beat1 >> 32,
    }


# Register settings

@dataclass
class Settings:
    offsets: int = 1
    decimation: int = 8
    frames: int = 1
    fraction: int = 0
    threshold: int = 0
    floor: int = 0
    offset_table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
    band: int = 128
    lanes: int = LANES

    def steps(self):
        return (self.offsets + self.lanes - 1) // self.lanes

    def pairs_per_step(self):
        return self.frames * POINTS * self.decimation


def limit(value, low, high):
    return min(max(value, low), high)


def write_register(settings, address, value):
    """Store a register write the way the register file does; unlisted addresses are ignored."""
    value &= MASK32
    if address == 0x04:
        settings.offsets = limit(value, 1, 16)
    elif address == 0x05:
        settings.decimation = limit(value, 8, 64)
    elif address == 0x06:
        settings.frames = limit(value, 1, 4096)
    elif address == 0x07:
        settings.fraction = value & 0xFFFF
    elif address == 0x08:
        settings.threshold = value & 0x1FFF
    elif address == 0x09:
        settings.floor = value
    elif address == 0x0A:
        settings.band = value & 0xFF
    elif 0x10 <= address <= 0x1F:
        settings.offset_table[address - 0x10] = value


# Lane and sweep

def average(pairs, settings, table_index):
    """Accumulator banks of one lane after its average, in natural bin order."""
    frames = zoom(pairs, settings.offset_table[table_index], settings.decimation, settings.frames)
    if len(frames) < settings.frames:
        raise ValueError(f"the input fills only {len(frames)} of {settings.frames} frames")
    bank = [EMPTY_BIN] * POINTS
    for number, frame in enumerate(frames):
        a, b = transform(frame)
        products = [cross_product(a[k], b[k]) for k in range(POINTS)]
        bank = accumulate(bank, products, number == 0)
    return bank


def coherence_pass(bank, settings, table_index):
    records = []
    for bin_index, entry in enumerate(bank):
        passed, amag = coherence(entry, settings.fraction, settings.threshold, settings.floor)
        if passed and in_band(bin_index, settings.band):
            records.append(record(bin_index, table_index, entry[3], settings.frames, amag, entry[2]))
    return records


def lane_indices(settings, step):
    lanes = settings.lanes
    return [index for index in range(lanes * step, lanes * step + lanes) if index < settings.offsets]


def run_sweep(settings, step_pairs, step_bands=None):
    """Records of every step, lane 0's entry before lane 1's, each in ascending bin order.

    step_bands gives the band limit that each step latched, where BAND was written during the sweep.
    """
    if len(step_pairs) != settings.steps():
        raise ValueError(f"{len(step_pairs)} input blocks for {settings.steps()} steps")
    if step_bands is not None and len(step_bands) != settings.steps():
        raise ValueError(f"{len(step_bands)} band limits for {settings.steps()} steps")
    result = []
    for step, pairs in enumerate(step_pairs):
        latched = settings if step_bands is None else replace(settings, band=step_bands[step])
        records = []
        for index in lane_indices(settings, step):
            records += coherence_pass(average(pairs, settings, index), latched, index)
        result.append(records)
    return result
