# Reference model self-checks

import math
import random
from fractions import Fraction

import numpy
import pytest

import spd_model as model


def tone_pairs(count, word, amplitude_a, amplitude_b, phase_b=0):
    pairs = []
    phase = 0
    for _ in range(count):
        a = (amplitude_a * model.cos32(phase) + (1 << 14)) >> 15
        b = (amplitude_b * model.cos32((phase + phase_b) & model.MASK32) + (1 << 14)) >> 15
        pairs.append((a, b))
        phase = (phase + word) & model.MASK32
    return pairs


# Rounding helpers

@pytest.mark.parametrize("shift", [1, 2, 12, 16])
def test_rhe_halves(shift):
    half = 1 << (shift - 1)
    for quotient in range(-6, 6):
        base = quotient << shift
        expected = quotient + 1 if quotient & 1 else quotient
        assert model.rhe(base + half, shift) == expected
        assert model.rhe(base + half - 1, shift) == quotient
        assert model.rhe(base + half + 1, shift) == quotient + 1
        assert model.rhe(base, shift) == quotient


def test_rhe_against_exact_rounding():
    generator = random.Random(11)
    for _ in range(20000):
        shift = generator.choice([1, 12, 16])
        value = generator.randint(-(1 << 34), 1 << 34)
        assert model.rhe(value, shift) == round(Fraction(value, 1 << shift))


def test_rhe_examples():
    assert [model.rhe(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]
    assert [model.rhe(v, 12) for v in (-6144, -2049, -2048, 2048, 2049, 6144)] == [-2, -1, 0, 0, 1, 2]


def test_wrap_and_saturate():
    assert model.wrap(1 << 27, 28) == -(1 << 27)
    assert model.wrap((1 << 27) - 1, 28) == (1 << 27) - 1
    assert model.wrap(-1, 28) == -1
    assert model.wrap(1 << 28, 28) == 0
    model.saturations.clear()
    assert model.saturate(32767, 16, "check") == 32767
    assert model.saturate(-32768, 16, "check") == -32768
    assert model.saturations["check"] == 0
    assert model.saturate(32768, 16, "check") == 32767
    assert model.saturate(-32769, 16, "check") == -32768
    assert model.saturate(1 << 19, 20, "check") == (1 << 19) - 1
    assert model.saturate_unsigned(1 << 32, 32, "check") == (1 << 32) - 1
    assert model.saturations["check"] == 4


# Sine table and interpolation

def test_sine_table_entries():
    assert len(model.SINE_TABLE) == 65
    assert model.SINE_TABLE[0] == 0 and model.SINE_TABLE[64] == 32767
    for k, entry in enumerate(model.SINE_TABLE):
        exact = 32767 * math.sin(math.pi * k / 128)
        assert abs(entry - exact) <= 0.5
        # Keep every entry clear of a rounding tie, so that the table does not depend on the library's sine.
        assert k in (0, 64) or abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6


# Linear interpolation over a segment of pi/128 is off by at most 32767 (pi/128)^2 / 8, the table
# and the interpolation each round once, and dropping p[13:0] plus the complement in odd quadrants
# moves the angle by at most two steps of 2 pi / 2^18.
SINE_BOUND = 32767 * (math.pi / 128) ** 2 / 8 + 1.0 + 32767 * 2 * (2 * math.pi / (1 << 18))


def test_sine_interpolation_bound():
    worst = 0.0
    for step in range(1 << 18):
        phase = (step << 14) | (step * 7919 & 0x3FFF)
        angle = 2 * math.pi * phase / (1 << 32)
        sine = model.sin32(phase)
        cosine = model.cos32(phase)
        assert -32767 <= sine <= 32767 and -32767 <= cosine <= 32767
        worst = max(worst, abs(sine - 32767 * math.sin(angle)), abs(cosine - 32767 * math.cos(angle)))
    print(f"sine error {worst:.3f} LSB, bound {SINE_BOUND:.3f}")
    assert worst <= SINE_BOUND


def test_sine_interpolation_rounds_to_nearest():
    for x in range(1 << 16):
        index, fraction = divmod(x, 1024)
        low = model.SINE_TABLE[index]
        exact = low + Fraction((model.SINE_TABLE[index + 1] - low) * fraction, 1024)
        assert model.sin32(x << 14) == math.floor(exact + Fraction(1, 2))


def test_window_table():
    for t in range(256):
        exact = 32767 * math.cos(2 * math.pi * t / 256)
        assert abs(model.cosine_at(t) - exact) <= 0.5
        assert 0 <= model.window_weight(t) <= 32767
    for k in range(128):
        assert abs(model.sine_at(k) - 32767 * math.sin(2 * math.pi * k / 256)) <= 0.5
    assert model.window_weight(0) == 0 and model.window_weight(128) == 32767


def test_mixer_range():
    for sample in (-32768, -32767, 32767):
        for step in range(4096):
            real, imag = model.mix(sample, step << 20)
            assert -32768 <= real <= 32767 and -32768 <= imag <= 32767


# CIC decimator

SHIFT_TABLE = [(8, 8, 6), (9, 11, 7), (12, 16, 8), (17, 22, 9), (23, 32, 10), (33, 45, 11), (46, 64, 12)]


@pytest.mark.parametrize("decimation", range(8, 65))
def test_cic_shift_table(decimation):
    expected = [shift for low, high, shift in SHIFT_TABLE if low <= decimation <= high]
    shift = model.cic_shift(decimation)
    assert [shift] == expected
    gain = Fraction(decimation * decimation, 1 << shift)
    assert Fraction(1, 2) < gain <= 1
    # Keep the largest comb output inside the 28-bit register.
    assert decimation * decimation * 32767 < 1 << (model.CIC_BITS - 1)


@pytest.mark.parametrize("decimation", [8, 13, 64])
def test_cic_against_convolution(decimation):
    generator = random.Random(decimation)
    samples = [generator.choice([-32767, 32767]) if generator.random() < 0.3 else generator.randint(-32767, 32767)
               for _ in range(decimation * 40)]
    unit = model.Decimator(decimation)
    outputs = [unit.push(value) for value in samples]
    weights = numpy.convolve(numpy.ones(decimation, dtype=numpy.int64), numpy.ones(decimation, dtype=numpy.int64))
    filtered = numpy.convolve(numpy.array(samples, dtype=numpy.int64), weights)
    shift = model.cic_shift(decimation)
    for n, value in enumerate(outputs):
        if (n + 1) % decimation:
            assert value is None
        else:
            assert value == int(filtered[n]) >> shift
            assert -32768 <= value <= 32767


# FFT

def twiddle_error():
    worst = 0.0
    for k in range(128):
        quantized = complex(model.cosine_at(k), -model.sine_at(k)) / 32768
        worst = max(worst, abs(quantized - numpy.exp(-2j * numpy.pi * k / 256)))
    return worst


def fft_bound(peak):
    # Each stage adds at most half a step of rounding on both parts and the twiddle error on a
    # difference of at most twice the peak, and later stages carry earlier errors without growth.
    return 8 * (math.sqrt(2) / 2 + peak * twiddle_error())


def random_frame(generator, peak):
    frame = []
    for _ in range(256):
        radius = peak * math.sqrt(generator.random())
        angle = 2 * math.pi * generator.random()
        frame.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    return frame


@pytest.mark.parametrize("peak", [32767, 4000, 300])
def test_fft_against_numpy(peak):
    generator = random.Random(peak)
    for trial in range(6):
        if trial < 4:
            frame = random_frame(generator, peak)
        else:
            bin_index = generator.randrange(256)
            frame = [(int(peak * math.cos(2 * math.pi * bin_index * t / 256) * 0.999),
                      int(peak * math.sin(2 * math.pi * bin_index * t / 256) * 0.999)) for t in range(256)]
        memory = model.fft_in_place(list(frame))
        result = numpy.array([complex(*memory[model.bitrev8(k)]) for k in range(256)])
        reference = numpy.fft.fft(numpy.array([complex(*value) for value in frame])) / 256
        error = numpy.max(numpy.abs(result - reference))
        assert error <= fft_bound(peak), f"error {error:.2f} above {fft_bound(peak):.2f}"


def test_fft_bit_reversed_output():
    frame = [(0, 0)] * 256
    frame[1] = (25600, 0)
    memory = model.fft_in_place(list(frame))
    natural = [memory[model.bitrev8(k)] for k in range(256)]
    for k, (real, imag) in enumerate(natural):
        angle = -2 * math.pi * k / 256
        assert abs(real - 100 * math.cos(angle)) <= 2 and abs(imag - 100 * math.sin(angle)) <= 2


# Cross product, magnitude and saturation

def test_smallest_product_level():
    assert model.cross_product((46, 0), (46, 0)) == (1, 0)
    assert model.cross_product((45, 0), (45, 0)) == (0, 0)
    assert model.cross_product((0, 46), (46, 0)) == (0, 1)
    assert model.cross_product((46, 0), (0, 46)) == (0, -1)


def test_magnitude():
    assert model.magnitude(0, 0) == 0
    assert model.magnitude(1, 1) == 1
    assert model.magnitude(-7, 3) == 8
    assert model.magnitude(3, -7) == 8
    assert model.magnitude(-(1 << 31), -(1 << 31)) == 3 << 30


def test_product_bound_at_full_scale():
    model.saturations.clear()
    for a in ((-32768, 0), (0, -32768), (23170, 23170), (-23170, 23170)):
        for b in ((-32768, 0), (23170, -23170), (0, 32767)):
            real, imag = model.cross_product(a, b)
            assert abs(real) <= 1 << 18 and abs(imag) <= 1 << 18
    assert not model.saturations


def test_fft_full_scale_never_saturates():
    model.saturations.clear()
    generator = random.Random(5)
    for _ in range(8):
        model.fft_in_place(random_frame(generator, 32767))
    for bin_index in (0, 1, 32, 64, 127, 128, 200):
        for rotation in (0, 0.25, 0.125):
            frame = [(round(32767 * math.cos(2 * math.pi * (bin_index * t / 256 + rotation))),
                      round(32767 * math.sin(2 * math.pi * (bin_index * t / 256 + rotation)))) for t in range(256)]
            model.fft_in_place(frame)
    assert not model.saturations, dict(model.saturations)


def test_full_scale_average_never_saturates():
    model.saturations.clear()
    settings = model.Settings(offsets=1, decimation=8, frames=3, fraction=0x8000)
    settings.offset_table[0] = 0x30000000
    word = 0x30000000 + 40 * (1 << 21)
    pairs = tone_pairs(settings.pairs_per_step(), word, 32767, -32768)
    edge = [(32767, -32768) if (n // 8) % 2 else (-32768, 32767) for n in range(settings.pairs_per_step())]
    for block in (pairs, edge):
        bank = model.average(block, settings, 0)
        assert max(entry[2] for entry in bank) > 0
    assert not model.saturations, dict(model.saturations)


def test_bound_of_sums_after_full_average():
    peak = 1 << 18
    largest = 1.5 * peak
    assert 4096 * peak <= (1 << 31) - 1
    assert 4096 * largest <= (1 << 32) - 1
    assert model.magnitude(4096 * peak, 4096 * peak) <= (1 << 32) - 1
    assert 4096 < 1 << 13


# Octant rule

OCTANT_POINTS = [
    ((0, 0), 0),
    ((1, 0), 0), ((2, 1), 0), ((5, 4), 0),
    ((1, 1), 1), ((4, 5), 1), ((1, 2), 1), ((1, 1000), 1),
    ((0, 1), 2), ((-1, 2), 2), ((-4, 5), 2),
    ((-1, 1), 3), ((-2, 1), 3), ((-5, 4), 3), ((-1000, 1), 3),
    ((-1, 0), 4), ((-2, -1), 4), ((-5, -4), 4),
    ((-1, -1), 5), ((-1, -2), 5), ((-4, -5), 5), ((-1, -1000), 5),
    ((0, -1), 6), ((1, -2), 6), ((4, -5), 6),
    ((1, -1), 7), ((2, -1), 7), ((5, -4), 7), ((1000, -1), 7),
    (((1 << 31) - 1, (1 << 31) - 1), 1), ((-(1 << 31), -(1 << 31)), 5), ((-(1 << 31), 0), 4),
]


@pytest.mark.parametrize("point,expected", OCTANT_POINTS)
def test_octant_boundaries(point, expected):
    assert model.octant(*point) == expected


def test_octant_against_angle():
    generator = random.Random(8)
    for _ in range(20000):
        x = generator.randint(-1000, 1000)
        y = generator.randint(-1000, 1000)
        if x == 0 or y == 0 or abs(x) == abs(y):
            continue
        angle = math.atan2(y, x) % (2 * math.pi)
        assert model.octant(x, y) == int(angle // (math.pi / 4))


def test_adjacent_octants():
    for first in range(8):
        for second in range(8):
            expected = (first - second) % 8 in (0, 1, 7)
            assert model.adjacent(first, second) == expected
    assert model.adjacent(0, 7) and model.adjacent(7, 0) and not model.adjacent(0, 2)


# Accumulate unit

def test_first_frame_write_ignores_bank():
    stale = (123456, -98765, 4000000, 4095)
    assert model.accumulate_bin(stale, (3, -4), True) == (3, -4, 5, 1)
    assert model.accumulate_bin(stale, (0, 0), True) == (0, 0, 0, 0)
    stale_bank = [stale] * 4
    clean_bank = [model.EMPTY_BIN] * 4
    products = [(1, 0), (0, 0), (-7, 2), (0, -1)]
    assert model.accumulate(stale_bank, products, True) == model.accumulate(clean_bank, products, True)


def test_later_frame_update():
    entry = (100, 10, 120, 1)
    assert model.accumulate_bin(entry, (50, 20), False) == (150, 30, 180, 2)
    assert model.accumulate_bin(entry, (-50, -20), False) == (50, -10, 180, 1)
    assert model.accumulate_bin(entry, (0, 0), False) == (100, 10, 120, 1)
    # A sum of zero is octant 0, so a product in octant 7 counts and one in octant 2 does not.
    assert model.accumulate_bin((0, 0, 0, 0), (5, -1), False)[3] == 1
    assert model.accumulate_bin((0, 0, 0, 0), (-1, 5), False)[3] == 0


def test_threshold_equal_to_frame_count():
    settings = model.Settings(offsets=1, decimation=8, frames=4, fraction=0x8000, threshold=4)
    settings.offset_table[0] = 0x50000000
    pairs = tone_pairs(settings.pairs_per_step(), 0x50000000 + 17 * (1 << 21), 12000, 9000, 0x30000000)
    records = [model.parse_record(beats) for beats in model.coherence_pass(model.average(pairs, settings, 0), settings, 0)]
    assert 17 in [entry["bin"] for entry in records]
    assert all(entry["count"] == 4 for entry in records)


# Coherence test

@pytest.mark.parametrize("fraction,msum,amag,expected", [
    (0x7FFF, 1 << 17, 65535, True),
    (0x8000, 1 << 17, 65535, False),
    (0x8000, 1 << 17, 65536, True),
    (0xC000, 4000, 3000, True),
    (0xC000, 4000, 2999, False),
    (0xC000, 4000, 0, False),
    (0xFFFF, 4000, 4000, True),
    (0xFFFF, 4000, 3999, False),
    (0xFFFF, 1 << 20, (1 << 20) - 16, True),
    (0xFFFF, 1 << 20, (1 << 20) - 17, False),
    (0xFFFF, (1 << 32) - 1, (1 << 32) - 1, True),
])
def test_coherence_fractions(fraction, msum, amag, expected):
    entry = (amag, 0, msum, 0)
    passed, measured = model.coherence(entry, fraction, 0, 0)
    assert measured == amag
    assert passed == expected


def test_coherence_floor_and_threshold():
    assert not model.coherence((0, 0, 0, 0), 0, 0, 0)[0]
    assert model.coherence((5, 0, 5, 1), 0, 1, 4)[0]
    assert not model.coherence((5, 0, 5, 1), 0, 1, 5)[0]
    assert not model.coherence((5, 0, 5, 1), 0, 2, 0)[0]


# Records, registers and sweeps

def test_record_fields():
    beat0, beat1 = model.record(255, 15, 4096, 4096, 0xFFFFFFFF, 0x12345678)
    assert beat0 == 0x0000100010000FFF
    assert beat1 == 0x12345678FFFFFFFF
    assert model.parse_record((beat0, beat1)) == {
        "bin": 255, "index": 15, "count": 4096, "frames": 4096, "amag": 0xFFFFFFFF, "msum": 0x12345678}
    with pytest.raises(ValueError):
        model.record(256, 0, 0, 1, 0, 0)


def test_register_limits():
    settings = model.Settings()
    for address, value, name, stored in [
        (0x04, 0, "offsets", 1), (0x04, 17, "offsets", 16), (0x04, 0x25, "offsets", 16),
        (0x05, 3, "decimation", 8), (0x05, 100, "decimation", 64), (0x05, 0x8D, "decimation", 64),
        (0x06, 0, "frames", 1), (0x06, 5000, "frames", 4096), (0x06, 0x2003, "frames", 4096),
        (0x07, 0x1C000, "fraction", 0xC000), (0x08, 0xFFFF, "threshold", 0x1FFF), (0x09, -1, "floor", 0xFFFFFFFF),
    ]:
        model.write_register(settings, address, value)
        assert getattr(settings, name) == stored
    model.write_register(settings, 0x1F, 0xDEADBEEF)
    assert settings.offset_table[15] == 0xDEADBEEF


# The limit compares the whole written word, so bits above the field never wrap a large value into range
@pytest.mark.parametrize("address,value,name,stored", [
    (0x04, 0x25, "offsets", 16),
    (0x04, 0x20, "offsets", 16),
    (0x04, 0x80000003, "offsets", 16),
    (0x04, 0xFFFFFFFF, "offsets", 16),
    (0x04, 16, "offsets", 16),
    (0x04, 9, "offsets", 9),
    (0x05, 0x100, "decimation", 64),
    (0x05, 0x88, "decimation", 64),
    (0x05, 65, "decimation", 64),
    (0x05, 0x80000010, "decimation", 64),
    (0x05, 64, "decimation", 64),
    (0x05, 13, "decimation", 13),
    (0x06, 0x2001, "frames", 4096),
    (0x06, 4097, "frames", 4096),
    (0x06, 0x10000, "frames", 4096),
    (0x06, 0x80000002, "frames", 4096),
    (0x06, 4096, "frames", 4096),
    (0x06, 1000, "frames", 1000),
])
def test_register_limit_compares_whole_word(address, value, name, stored):
    settings = model.Settings(offsets=5, decimation=20, frames=7)
    model.write_register(settings, address, value)
    assert getattr(settings, name) == stored


def test_register_write_keeps_32_bits():
    settings = model.Settings()
    for address, name, low in [(0x04, "offsets", 1), (0x05, "decimation", 8), (0x06, "frames", 1)]:
        model.write_register(settings, address, 1 << 32)
        assert getattr(settings, name) == low
        model.write_register(settings, address, (1 << 32) + 2 * low)
        assert getattr(settings, name) == 2 * low


def test_sweep_lane_assignment():
    settings = model.Settings(offsets=3, decimation=8, frames=1)
    settings.offset_table[:3] = [0x30000000, 0x50000000, 0x70000000]
    assert settings.steps() == 2
    assert model.lane_indices(settings, 0) == [0, 1] and model.lane_indices(settings, 1) == [2]
    block = tone_pairs(settings.pairs_per_step(), 0x70000000 + 9 * (1 << 21), 20000, 20000)
    records = model.run_sweep(settings, [[(0, 0)] * settings.pairs_per_step(), block])
    assert records[0] == []
    parsed = [model.parse_record(beats) for beats in records[1]]
    assert parsed and all(entry["index"] == 2 and entry["frames"] == 1 for entry in parsed)
    assert max(parsed, key=lambda entry: entry["msum"])["bin"] == 9


# Band mask

def test_band_distance():
    assert [model.distance(k) for k in (0, 1, 127, 128, 129, 255)] == [0, 1, 127, 128, 127, 1]


@pytest.mark.parametrize("band,dropped", [
    (0, set(range(1, 256))),
    (1, set(range(2, 255))),
    (90, set(range(91, 166))),
    (127, {128}),
    (128, set()),
    (255, set()),
])
def test_band_keeps_bins_near_the_centre(band, dropped):
    kept = {k for k in range(model.POINTS) if model.in_band(k, band)}
    assert kept == set(range(model.POINTS)) - dropped


def test_band_register():
    settings = model.Settings()
    assert settings.band == 128
    for value, stored in [(0x1FF, 0xFF), (0x100, 0), (0xA5A5A55A, 0x5A), (127, 127)]:
        model.write_register(settings, 0x0A, value)
        assert settings.band == stored


def test_band_drops_records_only():
    bank = [(5, 0, 5, 1)] * model.POINTS
    settings = model.Settings(band=2)
    records = model.coherence_pass(bank, settings, 3)
    assert [model.parse_record(beats)["bin"] for beats in records] == [0, 1, 2, 254, 255]
    assert records == [beats for beats in model.coherence_pass(bank, model.Settings(), 3)
                       if model.distance(model.parse_record(beats)["bin"]) <= 2]


def test_band_latched_per_step():
    settings = model.Settings(offsets=3, decimation=8, frames=1)
    settings.offset_table[:3] = [0x30000000, 0x50000000, 0x70000000]
    block = tone_pairs(settings.pairs_per_step(), 0x70000000 + 9 * (1 << 21), 20000, 20000)
    steps = [[(0, 0)] * settings.pairs_per_step(), block]
    bins = {model.parse_record(beats)["bin"] for beats in model.run_sweep(settings, steps, [128, 9])[1]}
    assert 9 in bins and bins <= set(range(10)) | set(range(247, 256))
    narrow = model.run_sweep(settings, steps, [9, 8])[1]
    assert 9 not in {model.parse_record(beats)["bin"] for beats in narrow}
    assert model.run_sweep(settings, steps, [128, 128]) == model.run_sweep(settings, steps)
    with pytest.raises(ValueError):
        model.run_sweep(settings, steps, [128])


# One lane

@pytest.mark.parametrize("offsets", [1, 2, 3, 15, 16])
def test_steps_by_lane_count(offsets):
    assert model.Settings(offsets=offsets, lanes=1).steps() == offsets
    assert model.Settings(offsets=offsets, lanes=2).steps() == (offsets + 1) // 2
    assert model.Settings(offsets=offsets).steps() == (offsets + 1) // 2


def test_one_lane_takes_one_entry_per_step():
    settings = model.Settings(offsets=5, lanes=1)
    assert [model.lane_indices(settings, step) for step in range(5)] == [[0], [1], [2], [3], [4]]
    assert model.lane_indices(settings, 5) == []


def test_one_lane_records_match_two_lanes():
    table = [0x30000000, 0x50000000, 0x70000000]
    blocks = []
    for word, position in zip(table, (9, -20, 41)):
        blocks.append(tone_pairs(2048, (word + position * (1 << 21)) & model.MASK32, 20000, 18000, 0x20000000))
    mixed = [(a0 + a1 >> 1, b0 + b1 >> 1) for (a0, b0), (a1, b1) in zip(blocks[0], blocks[1])]
    two = model.Settings(offsets=3, decimation=8, frames=1, fraction=0x4000, lanes=2)
    one = model.Settings(offsets=3, decimation=8, frames=1, fraction=0x4000, lanes=1)
    two.offset_table[:3] = one.offset_table[:3] = table
    two_records = model.run_sweep(two, [mixed, blocks[2]])
    one_records = model.run_sweep(one, [mixed, mixed, blocks[2]])
    assert len(one_records) == 3 and len(two_records) == 2
    assert one_records[0] + one_records[1] == two_records[0]
    assert one_records[2] == two_records[1]
    indices = [model.parse_record(beats)["index"] for step in one_records for beats in step]
    assert indices == sorted(indices) and set(indices) == {0, 1, 2}
    with pytest.raises(ValueError):
        model.run_sweep(one, [mixed, blocks[2]])


def test_one_lane_band_latched_per_step():
    settings = model.Settings(offsets=2, decimation=8, frames=1, lanes=1)
    settings.offset_table[:2] = [0x70000000, 0x70000000]
    block = tone_pairs(settings.pairs_per_step(), 0x70000000 + 9 * (1 << 21), 20000, 20000)
    wide, narrow = model.run_sweep(settings, [block, block], [128, 8])
    assert 9 in {model.parse_record(beats)["bin"] for beats in wide}
    assert {model.parse_record(beats)["bin"] for beats in narrow} <= set(range(9)) | set(range(248, 256))
    assert [beats[1] for beats in narrow] == [beats[1] for beats in wide
                                             if model.distance(model.parse_record(beats)["bin"]) <= 8]
