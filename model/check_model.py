#!/usr/bin/env python3
# Reference model self-test

import argparse
import importlib.util
import math
import os
import random
import sys
from fractions import Fraction

ROWS = 16
COLUMNS = 32


def load_model(path):
    spec = importlib.util.spec_from_file_location("cfar_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL {name}{': ' + detail if detail else ''}")
        return condition

    def section(self, title):
        print(f"{title} ...")


def zeros():
    return [[0] * COLUMNS for _ in range(ROWS)]


def random_spectrum(generator, style):
    if style == "uniform":
        return [[generator.randrange(65536) for _ in range(COLUMNS)] for _ in range(ROWS)]
    if style == "high":
        return [[generator.randrange(60000, 65536) for _ in range(COLUMNS)] for _ in range(ROWS)]
    if style == "noise":
        spectrum = [[generator.randrange(200) for _ in range(COLUMNS)] for _ in range(ROWS)]
        for _ in range(generator.randrange(1, 9)):
            spectrum[generator.randrange(ROWS)][generator.randrange(COLUMNS)] = generator.randrange(1000, 65536)
        return spectrum
    if style == "rounding":
        # Values just below a rounding step push every guard row down
        step = 1 << generator.choice((2, 3, 4))
        return [[min(65535, step * generator.randrange(4096) + step // 2 - 1) for _ in range(COLUMNS)]
                for _ in range(ROWS)]
    if style == "plateau":
        level = generator.randrange(65536)
        return [[level if generator.random() < 0.8 else generator.randrange(65536) for _ in range(COLUMNS)]
                for _ in range(ROWS)]
    raise ValueError(style)


STYLES = ("uniform", "high", "noise", "rounding", "plateau")


# Second implementation on a tiled copy of the spectrum

class TiledReference:
    SHIFT = {1: 2, 2: 3, 3: 3, 4: 4}

    def __init__(self, spectrum, guard, train, scale):
        self.x = spectrum
        self.guard = guard
        self.k = guard + train
        self.s = self.SHIFT[self.k]
        self.scale = scale
        self.tile = [[spectrum[e % ROWS][a % COLUMNS] for a in range(-COLUMNS, 2 * COLUMNS)]
                     for e in range(-ROWS, 2 * ROWS)]

    def at(self, e, a):
        return self.tile[e + ROWS][a + COLUMNS]

    def rounded(self, value):
        return math.floor(Fraction(value, 1 << self.s) + Fraction(1, 2))

    def sliding_row(self, e, half):
        row = [self.at(e, a) for a in range(-half, COLUMNS + half)]
        total = sum(row[:2 * half + 1])
        sums = [total]
        for a in range(1, COLUMNS):
            total += row[a + 2 * half] - row[a - 1]
            sums.append(total)
        return [self.rounded(value) for value in sums]

    def training(self):
        outer_rows = {e: self.sliding_row(e, self.k) for e in range(-self.k, ROWS + self.k)}
        guard_rows = {e: self.sliding_row(e, self.guard) for e in range(-self.guard, ROWS + self.guard)}
        result = []
        for e in range(ROWS):
            line = []
            for a in range(COLUMNS):
                outer = 0
                for f in range(e - self.k, e + self.k + 1):
                    outer += outer_rows[f][a]
                inner = 0
                for f in range(e - self.guard, e + self.guard + 1):
                    inner += guard_rows[f][a]
                line.append(outer - inner)
            result.append(line)
        return result

    def threshold_grid(self):
        return [[math.floor(Fraction(value * self.scale, 1 << (12 - self.s))) for value in line]
                for line in self.training()]

    def peaks(self):
        found = set()
        limits = self.threshold_grid()
        for e in range(ROWS):
            for a in range(COLUMNS):
                around = [self.at(e + f, a + d) for f in (-1, 0, 1) for d in (-1, 0, 1) if (f, d) != (0, 0)]
                centre = self.at(e, a)
                if centre > limits[e][a] and all(centre > value for value in around):
                    found.add((e, a))
        return found

    def records(self, range_index, doppler_index):
        limits = self.threshold_grid()
        ordered = sorted(self.peaks(), key=lambda bin_: (-self.at(*bin_), bin_[1], bin_[0]))[:4]
        result = []
        for e, a in ordered:
            centre = self.at(e, a)
            result.append({
                "range": range_index,
                "doppler": doppler_index,
                "az": a,
                "az_offset": vertex_offset(self.at(e, a - 1), centre, self.at(e, a + 1)),
                "el": e,
                "el_offset": vertex_offset(self.at(e - 1, a), centre, self.at(e + 1, a)),
                "magnitude": centre,
                "margin": (centre - limits[e][a]) // 32,
            })
        return result


def vertex_offset(left, centre, right):
    # Fit y = p x^2 + q x + centre through x = -1, 0, 1 and truncate the vertex in 1/64 bin
    p = (left + right) / 2.0 - centre
    q = (right - left) / 2.0
    return math.trunc(64.0 * (-q / (2.0 * p)))


# Directed cases

def check_review_cases(model, checker):
    checker.section("training sum cases from the design review")

    spectrum = zeros()
    spectrum[7][12] = 263
    training = model.training_sums(spectrum, 2, 2)
    checker.check("single 263 bin: training sum never negative",
                  min(min(line) for line in training) >= 0)
    records = model.process(spectrum, 2, 2, 4096, 300, 50)
    checker.check("single 263 bin: exactly one target", len(records) == 1, f"{len(records)} records")
    if records:
        fields = model.unpack_record(records[0])
        checker.check("single 263 bin: fields",
                      fields == {"range": 300, "doppler": 50, "az": 12, "az_offset": 0, "el": 7,
                                 "el_offset": 0, "magnitude": 263, "margin": 8}, str(fields))
    outer = model.outer_rectangle(model.horizontal_sums(spectrum, 4), 4)
    checker.check("single 263 bin: exact guard would go negative", (outer[7][12] << 4) - 263 == -7)

    spectrum = zeros()
    spectrum[3][20] = 40000
    for f in (-1, 0, 1):
        for d in (-1, 0, 1):
            if f or d:
                spectrum[3 + f][20 + d] = 20001
    training = model.training_sums(spectrum, 1, 1)
    checker.check("40,000 peak: training sum never negative", min(min(line) for line in training) >= 0)
    checker.check("40,000 peak: training sum at peak is 0", training[3][20] == 0, str(training[3][20]))
    for scale in (1, 4096, 65535):
        records = model.process(spectrum, 1, 1, scale, 1, 2)
        checker.check(f"40,000 peak: one target at scale {scale}", len(records) == 1, f"{len(records)} records")
        if records:
            fields = model.unpack_record(records[0])
            checker.check(f"40,000 peak: fields at scale {scale}",
                          (fields["az"], fields["el"], fields["magnitude"], fields["margin"]) == (20, 3, 40000, 1250),
                          str(fields))
    outer = model.outer_rectangle(model.horizontal_sums(spectrum, 2), 2)
    checker.check("40,000 peak: exact guard would go negative",
                  (outer[3][20] << 3) - (40000 + 8 * 20001) < 0)


def check_rounding(model, checker):
    checker.section("rounding shift and stored sums")
    checker.check("shift table", [model.rounding_shift(k) for k in (1, 2, 3, 4)] == [2, 3, 3, 4])
    for bad in (0, 5):
        try:
            model.rounding_shift(bad)
            checker.check(f"shift rejects K = {bad}", False)
        except ValueError:
            checker.check(f"shift rejects K = {bad}", True)
    for shift in (2, 3, 4):
        for value in range(0, 600000, 7):
            expected = math.floor(Fraction(value, 1 << shift) + Fraction(1, 2))
            if model.round_shift(value, shift) != expected:
                checker.check(f"round_shift({value}, {shift})", False)
                break
        else:
            checker.check(f"round_shift at s = {shift}", True)

    full = [[65535] * COLUMNS for _ in range(ROWS)]
    largest = max(max(line) for line in model.horizontal_sums(full, 4))
    checker.check("largest stored sum is 36,863", largest == 36863, str(largest))
    for k in (1, 2, 3, 4):
        largest = max(max(line) for line in model.horizontal_sums(full, k))
        checker.check(f"stored sum fits 16 bits at K = {k}", largest < 65536, str(largest))

    spectrum = zeros()
    spectrum[0][0] = 100
    spectrum[0][31] = 20
    spectrum[0][2] = 9
    stored = model.horizontal_sums(spectrum, 1)
    checker.check("stored sum wraps in azimuth", stored[0][0] == (120 + 2) >> 2 and stored[0][31] == (120 + 2) >> 2,
                  str((stored[0][0], stored[0][31])))
    checker.check("stored sum of column 1", stored[0][1] == (109 + 2) >> 2, str(stored[0][1]))

    spectrum = zeros()
    spectrum[0][5] = 64
    spectrum[15][5] = 32
    outer = model.outer_rectangle(model.horizontal_sums(spectrum, 1), 1)
    checker.check("outer rectangle wraps in elevation", outer[0][5] == 24 and outer[15][5] == 24 and outer[1][5] == 16,
                  str((outer[0][5], outer[15][5], outer[1][5])))
    guard = model.guard_rectangle(spectrum, 0, 1)
    checker.check("guard 0 is the rounded bin", guard[0][5] == 16 and guard[15][5] == 8, str((guard[0][5], guard[15][5])))


def check_training_never_negative(model, checker, count):
    checker.section(f"training sum never negative, {count} random spectra per parameter pair")
    generator = random.Random(1)
    for guard, train in model.legal_parameters():
        lowest = None
        for index in range(count):
            spectrum = random_spectrum(generator, STYLES[index % len(STYLES)])
            value = min(min(line) for line in model.training_sums(spectrum, guard, train))
            lowest = value if lowest is None else min(lowest, value)
        checker.check(f"guard {guard} train {train}: lowest training sum {lowest}", lowest >= 0)


def check_parameters(model, checker):
    checker.section("parameter range")
    checker.check("nine legal pairs", len(model.legal_parameters()) == 9)
    for guard, train in ((3, 1), (0, 0), (0, 5), (2, 3), (1, 4)):
        try:
            model.process(zeros(), guard, train, 4096, 0, 0)
            checker.check(f"rejects guard {guard} train {train}", False)
        except ValueError:
            checker.check(f"rejects guard {guard} train {train}", True)


def expect_single(model, checker, name, spectrum, e, a, guard=1, train=2, scale=4096):
    records = model.process(spectrum, guard, train, scale, 5, 6)
    if not checker.check(f"{name}: one target", len(records) == 1, f"{len(records)} records"):
        return None
    fields = model.unpack_record(records[0])
    checker.check(f"{name}: position", (fields["el"], fields["az"]) == (e, a), str(fields))
    return fields


def check_edges(model, checker):
    checker.section("peaks at the edges, wrapping in both directions")
    for e in (0, 15, 8):
        for a in (0, 1, 30, 31):
            spectrum = zeros()
            spectrum[e][a] = 30000
            spectrum[e][(a - 1) % COLUMNS] = 10000
            spectrum[e][(a + 1) % COLUMNS] = 20000
            spectrum[(e - 1) % ROWS][a] = 25000
            spectrum[(e + 1) % ROWS][a] = 5000
            fields = expect_single(model, checker, f"peak at row {e} column {a}", spectrum, e, a, scale=100)
            if fields:
                checker.check(f"peak at row {e} column {a}: offsets",
                              (fields["az_offset"], fields["el_offset"]) == (10, -21),
                              str((fields["az_offset"], fields["el_offset"])))

            # A larger bin across the wrap must suppress the peak
            for f, d in ((-1, -1), (1, 1), (-1, 1), (1, -1)):
                shadow = [line[:] for line in spectrum]
                shadow[(e + f) % ROWS][(a + d) % COLUMNS] = 30001
                kept = [(model.unpack_record(record)["el"], model.unpack_record(record)["az"])
                        for record in model.process(shadow, 1, 2, 100, 0, 0)]
                checker.check(f"row {e} column {a} suppressed by diagonal ({f},{d})", (e, a) not in kept, str(kept))

    # A training window across both wraps
    spectrum = [[1000] * COLUMNS for _ in range(ROWS)]
    spectrum[0][0] = 9000
    training = model.training_sums(spectrum, 1, 3)
    checker.check("flat training window across the corner", training[0][0] == training[8][16], str(training[0][0]))


def check_ties(model, checker):
    checker.section("ties in magnitude")
    spectrum = zeros()
    for e, a in ((2, 20), (2, 4), (9, 4), (12, 28), (5, 4)):
        spectrum[e][a] = 5000
    records = [model.unpack_record(record) for record in model.process(spectrum, 0, 1, 4096, 0, 0)]
    order = [(fields["el"], fields["az"]) for fields in records]
    checker.check("equal magnitudes: smaller azimuth, then smaller elevation", order == [(2, 4), (5, 4), (9, 4), (2, 20)],
                  str(order))
    checker.check("key layout", model.candidate_key(5000, 2, 4) == (5000 << 9) | (27 << 4) | 13)
    checker.check("key prefers magnitude over position",
                  model.candidate_key(5001, 15, 31) > model.candidate_key(5000, 0, 0))

    # Equal neighbours are not local maxima
    spectrum = zeros()
    spectrum[4][4] = 7000
    spectrum[4][5] = 7000
    checker.check("plateau of two is not a peak", model.process(spectrum, 0, 1, 0, 0, 0) == [])

    spectrum = zeros()
    magnitudes = [900, 800, 1000, 700, 950, 990]
    for index, value in enumerate(magnitudes):
        spectrum[index * 2 % ROWS][index * 5] = value
    records = [model.unpack_record(record)["magnitude"] for record in model.process(spectrum, 0, 1, 0, 0, 0)]
    checker.check("strongest four in falling order", records == [1000, 990, 950, 900], str(records))


def check_threshold_and_margin(model, checker):
    checker.section("threshold, margin and candidate test")
    checker.check("threshold shift", model.threshold(1000, 4096, 4) == (1000 * 4096) >> 8)
    checker.check("threshold K = 1", model.threshold(77, 12345, 1) == (77 * 12345) >> 10)
    checker.check("margin", model.margin(65535, 0) == 2047 and model.margin(100, 99) == 0)

    # Every training cell 1000 at guard 1 train 1: T = 16 cells, threshold = scale times the mean
    spectrum = [[1000] * COLUMNS for _ in range(ROWS)]
    spectrum[6][6] = 4000
    for f in (-1, 0, 1):
        for d in (-1, 0, 1):
            if f or d:
                spectrum[6 + f][6 + d] = 1500
    training = model.training_sums(spectrum, 1, 1)
    checker.check("training sum of 16 cells of 1000", training[6][6] == 2000, str(training[6][6]))
    scale_unit = 4096 // 16
    for alpha, kept in ((3, True), (4, False)):
        records = model.process(spectrum, 1, 1, alpha * scale_unit, 0, 0)
        checker.check(f"alpha {alpha}: peak {'kept' if kept else 'dropped'}", bool(records) == kept, str(len(records)))
    limits = model.thresholds(spectrum, 1, 1, 4 * scale_unit)
    checker.check("threshold equals value is not a candidate",
                  limits[6][6] == 4000 and not model.is_candidate(spectrum, limits, 6, 6), str(limits[6][6]))


def check_offsets(model, checker, count):
    checker.section(f"parabolic offsets against the float vertex, {count} random triples")
    generator = random.Random(2)
    mismatches = 0
    worst = None
    for index in range(count):
        centre = generator.randrange(1, 65536) if index % 3 else generator.randrange(1, 64)
        left = generator.randrange(centre)
        right = generator.randrange(centre)
        offset = model.parabolic_offset(left, centre, right)
        if offset != vertex_offset(left, centre, right) or not -31 <= offset <= 31:
            mismatches += 1
            worst = worst or (left, centre, right, offset)
    checker.check("offset equals truncated vertex", mismatches == 0, f"{mismatches} mismatches, first {worst}")
    checker.check("offset limits", model.parabolic_offset(0, 65535, 65534) == 31
                  and model.parabolic_offset(65534, 65535, 0) == -31)
    checker.check("symmetric offset is 0", model.parabolic_offset(10, 20, 10) == 0)
    try:
        model.parabolic_offset(5, 5, 1)
        checker.check("offset rejects a flat centre", False)
    except ValueError:
        checker.check("offset rejects a flat centre", True)


def check_records(model, checker):
    checker.section("record packing")
    generator = random.Random(3)
    for _ in range(2000):
        fields = {"range": generator.randrange(512), "doppler": generator.randrange(128),
                  "az": generator.randrange(32), "az_offset": generator.randrange(-31, 32),
                  "el": generator.randrange(16), "el_offset": generator.randrange(-31, 32),
                  "magnitude": generator.randrange(65536), "margin": generator.randrange(2048)}
        record = model.pack_record(fields)
        if not (0 <= record < 1 << 64 and model.unpack_record(record) == fields):
            checker.check("record round trip", False, str(fields))
            break
    else:
        checker.check("record round trip", True)
    fields = {"range": 0x1FF, "doppler": 0, "az": 0, "az_offset": -1, "el": 0, "el_offset": 0,
              "magnitude": 0, "margin": 0}
    checker.check("range in bits 63:55, az_offset in 42:37",
                  model.pack_record(fields) == (0x1FF << 55) | (0x3F << 37))
    fields = {"range": 0, "doppler": 0x7F, "az": 31, "az_offset": 0, "el": 15, "el_offset": 1,
              "magnitude": 0xABCD, "margin": 0x7FF}
    expected = (0x7F << 48) | (31 << 43) | (15 << 33) | (1 << 27) | (0xABCD << 11) | 0x7FF
    checker.check("doppler, az, el, el_offset, magnitude, margin positions", model.pack_record(fields) == expected)


def check_words(model, checker):
    checker.section("spectrum memory words")
    spectrum = [[(e << 8) | a for a in range(COLUMNS)] for e in range(ROWS)]
    words = model.spectrum_words(spectrum)
    checker.check("256 words", len(words) == 256)
    checker.check("word 0", words[0] == (1 << 16) | 0, hex(words[0]))
    checker.check("word 16 * 3 + 5", words[53] == (((3 << 8) | 11) << 16) | ((3 << 8) | 10), hex(words[53]))
    checker.check("words round trip", model.spectrum_from_words(words) == spectrum)
    checker.check("row address wraps", model.row_address(0xFFF0, 3, 0x10) == 0x0020)
    checker.check("descriptor layout", model.pack_descriptor(0x1FF, 0x7F, 0x1234) == 0xFFFF1234)


def check_against_reference(model, checker, count):
    checker.section(f"cross-check against a second implementation, {count} random spectra")
    generator = random.Random(4)
    pairs = model.legal_parameters()
    mismatches = []
    total_peaks = 0
    for index in range(count):
        spectrum = random_spectrum(generator, STYLES[index % len(STYLES)])
        guard, train = pairs[index % len(pairs)]
        scale = generator.choice((0, 1, 300, 4096, generator.randrange(65536), 65535))
        reference = TiledReference(spectrum, guard, train, scale)

        model_limits = model.thresholds(spectrum, guard, train, scale)
        if model_limits != reference.threshold_grid():
            mismatches.append(f"threshold, spectrum {index}")
            continue
        found = set(model.candidates(spectrum, model_limits))
        if found != reference.peaks():
            mismatches.append(f"candidates, spectrum {index}")
            continue
        total_peaks += len(found)
        records = [model.unpack_record(record) for record in model.process(spectrum, guard, train, scale, index % 512, index % 128)]
        if records != reference.records(index % 512, index % 128):
            mismatches.append(f"records, spectrum {index}")
    checker.check(f"thresholds, candidates and records agree ({total_peaks} candidates seen)", not mismatches,
                  ", ".join(mismatches[:5]))


def check_cycles(model, checker):
    checker.section("engine schedule")
    for test_bins in (1, 2):
        period = model.cycles_per_detection(test_bins, 4)
        checker.check(f"TEST_BINS = {test_bins} at K = 4: {period} cycles within 1,024", 256 < period <= 1024)
    checker.check("TEST_BINS = 2 at K = 4 uses 16 x (16 + 2K) for the vertical pass",
                  model.detection_schedule(2, 4)["vertical and test pass"] == 384)
    checker.check("period grows with K", all(model.cycles_per_detection(b, k) < model.cycles_per_detection(b, k + 1)
                                             for b in (1, 2) for k in (1, 2, 3)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cfar_model.py"))
    parser.add_argument("--count", type=int, default=300)
    arguments = parser.parse_args()

    print(f"Checking {arguments.model}")
    model = load_model(arguments.model)
    checker = Checker()
    steps = (
        lambda: check_review_cases(model, checker),
        lambda: check_rounding(model, checker),
        lambda: check_parameters(model, checker),
        lambda: check_training_never_negative(model, checker, arguments.count),
        lambda: check_edges(model, checker),
        lambda: check_ties(model, checker),
        lambda: check_threshold_and_margin(model, checker),
        lambda: check_offsets(model, checker, 100 * arguments.count),
        lambda: check_records(model, checker),
        lambda: check_words(model, checker),
        lambda: check_against_reference(model, checker, arguments.count),
        lambda: check_cycles(model, checker),
    )
    for step in steps:
        # Count a crash as a failure and go on with the next group
        try:
            step()
        except Exception as error:
            checker.check("no exception", False, f"{type(error).__name__}: {error}")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
