#!/usr/bin/env python3
"""Reach of an inverted read of bit 23 of a comb delay (delay1 entry 2), and a case that reaches it."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import gen_cases  # noqa: E402
import spd_model as model  # noqa: E402

FLIP = 1 << 23

# The delay ring rotates A im, B im, A re, B re. The entry read inverted holds each stored delay once, and
# after the step's clear it already holds the zero that A re and B re take as their first delay.
FIRST_FLIPPED = (True, False, True, False)  # in the model's channel order: A re, A im, B re, B im


def say(text):
    print(f"comb-delay: {text}", flush=True)


class Comb:
    """The model's decimator, with the delay read through the inverted bit when flipped."""

    def __init__(self, decimation, flipped, first_flipped):
        self.decimation = decimation
        self.shift = model.cic_shift(decimation)
        self.flipped = flipped
        self.integrator1 = self.integrator2 = self.delay1 = self.delay2 = self.count = 0
        self.pending = first_flipped

    def push(self, sample):
        bits = model.CIC_BITS
        self.integrator1 = model.wrap(self.integrator1 + sample, bits)
        self.integrator2 = model.wrap(self.integrator2 + self.integrator1, bits)
        self.count += 1
        if self.count < self.decimation:
            return None
        self.count = 0
        delay = self.delay1
        if self.flipped and self.pending:
            delay = model.wrap(delay ^ FLIP, bits)
        self.pending = True
        comb1 = model.wrap(self.integrator2 - delay, bits)
        self.delay1 = self.integrator2
        comb2 = model.wrap(comb1 - self.delay2, bits)
        self.delay2 = comb1
        return model.wrap(comb2 >> self.shift, 16)


def windowed(pairs, offset, decimation, frames, flipped):
    combs = [Comb(decimation, flipped, first) for first in FIRST_FLIPPED]
    samples = []
    phase = 0
    for a, b in pairs:
        if len(samples) == frames * model.POINTS:
            break
        a_real, a_imag = model.mix(a, phase)
        b_real, b_imag = model.mix(b, phase)
        phase = (phase + offset) & model.MASK32
        outputs = [comb.push(value) for comb, value in zip(combs, (a_real, a_imag, b_real, b_imag))]
        if outputs[0] is None:
            continue
        t = len(samples) % model.POINTS
        samples.append(tuple(model.apply_window(value, t) for value in outputs))
    return samples


def lane_one_average(pairs, settings, table_index):
    """The model's average, with lane 1's comb delay read through the inverted bit."""
    samples = windowed(pairs, settings.offset_table[table_index], settings.decimation, settings.frames,
                       table_index % settings.lanes == 1)
    frames = [samples[start:start + model.POINTS] for start in range(0, len(samples), model.POINTS)]
    bank = [model.EMPTY_BIN] * model.POINTS
    for number, frame in enumerate(frames):
        a, b = model.transform(frame)
        products = [model.cross_product(a[k], b[k]) for k in range(model.POINTS)]
        bank = model.accumulate(bank, products, number == 0)
    return bank


def records_changed(settings, inputs, bands):
    """Records of the sweep that the inverted bit changes, as (expected, mutated) counts and differences."""
    good = model.run_sweep(settings, inputs, bands)
    average = model.average
    model.average = lane_one_average
    try:
        bad = model.run_sweep(settings, inputs, bands)
    finally:
        model.average = average
    flat_good = [record for step in good for record in step]
    flat_bad = [record for step in bad for record in step]
    differing = sum(first != second for first, second in zip(flat_good, flat_bad))
    return len(flat_good), len(flat_bad), differing + abs(len(flat_good) - len(flat_bad))


def lane_one_changes(settings, inputs):
    """Windowed samples of lane 1 that the inverted bit changes, over every step."""
    changed = total = 0
    for step, pairs in enumerate(inputs):
        for index in model.lane_indices(settings, step):
            if index % settings.lanes != 1:
                continue
            offset = settings.offset_table[index]
            good = windowed(pairs, offset, settings.decimation, settings.frames, False)
            bad = windowed(pairs, offset, settings.decimation, settings.frames, True)
            changed += sum(first != second for first, second in zip(good, bad))
            total += len(good)
    return changed, total


def read_words(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def read_case(folder, name):
    words = read_words(folder / f"{name}.cfg.hex")
    steps, offsets, decimation, frames, fraction, threshold, floor = words[:7]
    settings = model.Settings(offsets=offsets, decimation=decimation, frames=frames, fraction=fraction,
                              threshold=threshold, floor=floor)
    settings.offset_table = words[7:23]
    count = settings.pairs_per_step()
    pairs = []
    for word in read_words(folder / f"{name}.in.hex"):
        pairs.append((model.wrap(word & 0xFFFF, 16), model.wrap(word >> 16, 16)))
    return settings, [pairs[step * count:(step + 1) * count] for step in range(steps)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--out", type=Path, help="folder for the new case")
    parser.add_argument("--name", default="decim17_pair")
    parser.add_argument("--decimation", type=int, default=17)
    args = parser.parse_args()

    # Survey the bench's two-lane cases
    reached = []
    for path in sorted(args.cases.glob("*.in.hex")):
        name = path.name.removesuffix(".in.hex")
        if name.startswith("single_"):
            continue
        settings, inputs = read_case(args.cases, name)
        lane_one = any(index % 2 == 1 for step in range(settings.steps())
                       for index in model.lane_indices(settings, step))
        band_file = args.cases / f"{name}.band.hex"
        bands = read_words(band_file) if band_file.is_file() else None
        changed, total = lane_one_changes(settings, inputs) if lane_one else (0, 0)
        records, _, differing = records_changed(settings, inputs, bands) if changed else (0, 0, 0)
        shift = model.cic_shift(settings.decimation)
        say(f"{name}: R = {settings.decimation}, shift {shift}, {settings.offsets} offsets, "
            f"lane 1 {'runs' if lane_one else 'idle'}, {changed} of {total} windowed samples of lane 1 changed, "
            f"{differing} records changed")
        if differing:
            reached.append(name)
    say(f"cases that reach the bit: {', '.join(reached) or 'none'}")

    # Build two offsets at the smallest decimation whose shift keeps bit 24 of the comb output
    if args.out:
        table = [gen_cases.offset_word(21, 128, 0x1F3B5), gen_cases.offset_word(75, 128, 0x2A6C1)]
        case = gen_cases.single_frame(args.name, args.decimation, table, [Fraction(21, 4), 33],
                                      [15000, 12000], 9)
        changed, total = lane_one_changes(case.settings, case.inputs)
        records, mutated, differing = records_changed(case.settings, case.inputs, None)
        say(f"{args.name}: R = {args.decimation}, shift {model.cic_shift(args.decimation)}, "
            f"{changed} of {total} windowed samples of lane 1 changed, {differing} records changed "
            f"({records} expected, {mutated} with the bit inverted)")
        args.out.mkdir(parents=True, exist_ok=True)
        gen_cases.write_case(case, args.out)
        records = sum(len(step) for step in case.records)
        say(f"{args.name}: {records} records written to {args.out}")
        if not differing:
            say(f"FAIL {args.name} does not reach the bit")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
