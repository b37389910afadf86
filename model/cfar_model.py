#!/usr/bin/env python3
# Angle CFAR reference model

import sys

ROWS = 16
COLUMNS = 32
WORDS_PER_ROW = COLUMNS // 2
MAGNITUDE_MAX = 0xFFFF

GUARD_MAX = 2
TRAIN_MIN = 1
TRAIN_MAX = 4
WINDOW_MAX = 4
KEPT_MAX = 4
SCALE_MAX = 0xFFFF
THRESHOLD_SHIFT_BASE = 12
MARGIN_SHIFT = 5
OFFSET_SCALE = 32

ROUNDING_SHIFT = {1: 2, 2: 3, 3: 3, 4: 4}

# Record fields as (name, lowest bit, width)
RECORD_FIELDS = (
    ("range", 55, 9),
    ("doppler", 48, 7),
    ("az", 43, 5),
    ("az_offset", 37, 6),
    ("el", 33, 4),
    ("el_offset", 27, 6),
    ("magnitude", 11, 16),
    ("margin", 0, 11),
)
SIGNED_FIELDS = ("az_offset", "el_offset")

# Engine schedule in core cycles
GATHER_CYCLES_PER_DETECTION = 256
ENGINES = 4
ENGINE_BUDGET_CYCLES = GATHER_CYCLES_PER_DETECTION * ENGINES
HORIZONTAL_PASS_CYCLES = 256
WALKS = 16

# The vertical pass waits for the last stored sums of row 15, which are
# written after the horizontal pass reads the row's last word. The 4 cycles
# cover the bank read, the read register, the row adder and the SRAM write.
HORIZONTAL_TO_VERTICAL_CYCLES = 4

# The next horizontal pass overwrites the stored sums and the captured column
# pairs, so it starts only after the last walk has drained its test pipeline.
VERTICAL_TO_HORIZONTAL_CYCLES = 4

# Refine runs beside the next horizontal pass: two divisions of a 5-bit
# quotient per kept bin on one divider, each with one load cycle.
DIVIDE_CYCLES = 6
REFINE_CYCLES = KEPT_MAX * 2 * DIVIDE_CYCLES


def check_parameters(guard, train):
    if not 0 <= guard <= GUARD_MAX:
        raise ValueError(f"guard {guard} outside 0..{GUARD_MAX}")
    if not TRAIN_MIN <= train <= TRAIN_MAX:
        raise ValueError(f"train {train} outside {TRAIN_MIN}..{TRAIN_MAX}")
    if guard + train > WINDOW_MAX:
        raise ValueError(f"guard + train = {guard + train} above {WINDOW_MAX}")
    return guard + train


def legal_parameters():
    return [(guard, train)
            for guard in range(GUARD_MAX + 1)
            for train in range(TRAIN_MIN, TRAIN_MAX + 1)
            if guard + train <= WINDOW_MAX]


def check_spectrum(spectrum):
    if len(spectrum) != ROWS:
        raise ValueError(f"spectrum has {len(spectrum)} rows, not {ROWS}")
    for elevation, row in enumerate(spectrum):
        if len(row) != COLUMNS:
            raise ValueError(f"row {elevation} has {len(row)} bins, not {COLUMNS}")
        for value in row:
            if not 0 <= value <= MAGNITUDE_MAX:
                raise ValueError(f"bin value {value} in row {elevation} is not 16-bit")


# Rounding shift

def rounding_shift(k):
    if k not in ROUNDING_SHIFT:
        raise ValueError(f"K = {k} outside 1..{WINDOW_MAX}")
    return ROUNDING_SHIFT[k]


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Training sum

def row_sums(spectrum, half_width, shift):
    return [[round_shift(sum(row[(a + d) % COLUMNS] for d in range(-half_width, half_width + 1)), shift)
             for a in range(COLUMNS)]
            for row in spectrum]


def column_sums(grid, half_height):
    return [[sum(grid[(e + f) % ROWS][a] for f in range(-half_height, half_height + 1))
             for a in range(COLUMNS)]
            for e in range(ROWS)]


def horizontal_sums(spectrum, k):
    """Stored sums H[e][a]."""
    return row_sums(spectrum, k, rounding_shift(k))


def outer_rectangle(horizontal, k):
    """O[e][a] from the stored sums."""
    return column_sums(horizontal, k)


def guard_rectangle(spectrum, guard, k):
    """G[e][a], each guard row rounded with the shift of K."""
    return column_sums(row_sums(spectrum, guard, rounding_shift(k)), guard)


def training_sums(spectrum, guard, train):
    k = check_parameters(guard, train)
    outer = outer_rectangle(horizontal_sums(spectrum, k), k)
    inner = guard_rectangle(spectrum, guard, k)
    return [[outer[e][a] - inner[e][a] for a in range(COLUMNS)] for e in range(ROWS)]


# Threshold and test

def threshold(training, scale, k):
    return (training * scale) >> (THRESHOLD_SHIFT_BASE - rounding_shift(k))


def thresholds(spectrum, guard, train, scale):
    k = check_parameters(guard, train)
    training = training_sums(spectrum, guard, train)
    return [[threshold(training[e][a], scale, k) for a in range(COLUMNS)] for e in range(ROWS)]


def is_local_maximum(spectrum, e, a):
    centre = spectrum[e][a]
    for f in (-1, 0, 1):
        for d in (-1, 0, 1):
            if (f or d) and spectrum[(e + f) % ROWS][(a + d) % COLUMNS] >= centre:
                return False
    return True


def is_candidate(spectrum, threshold_grid, e, a):
    return spectrum[e][a] > threshold_grid[e][a] and is_local_maximum(spectrum, e, a)


def candidates(spectrum, threshold_grid):
    return [(e, a)
            for e in range(ROWS)
            for a in range(COLUMNS)
            if is_candidate(spectrum, threshold_grid, e, a)]


# Strongest four

def candidate_key(magnitude, e, a):
    return (magnitude << 9) | ((COLUMNS - 1 - a) << 4) | (ROWS - 1 - e)


def strongest_four(spectrum, candidate_bins):
    ranked = sorted(candidate_bins, key=lambda bin_: candidate_key(spectrum[bin_[0]][bin_[1]], *bin_), reverse=True)
    return ranked[:KEPT_MAX]


# Interpolation

def parabolic_offset(left, centre, right):
    denominator = 2 * centre - left - right
    if denominator <= 0 or centre <= left or centre <= right:
        raise ValueError(f"centre {centre} does not exceed {left} and {right}")
    quotient = (OFFSET_SCALE * abs(right - left)) // denominator
    return quotient if right >= left else -quotient


def azimuth_offset(spectrum, e, a):
    row = spectrum[e]
    return parabolic_offset(row[(a - 1) % COLUMNS], row[a], row[(a + 1) % COLUMNS])


def elevation_offset(spectrum, e, a):
    return parabolic_offset(spectrum[(e - 1) % ROWS][a], spectrum[e][a], spectrum[(e + 1) % ROWS][a])


# Record

def pack_record(fields):
    record = 0
    for name, low, width in RECORD_FIELDS:
        value = fields[name]
        if name in SIGNED_FIELDS:
            limit = 1 << (width - 1)
            if not -limit <= value < limit:
                raise ValueError(f"{name} = {value} does not fit {width} signed bits")
            value &= (1 << width) - 1
        elif not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        record |= value << low
    return record


def unpack_record(record):
    fields = {}
    for name, low, width in RECORD_FIELDS:
        value = (record >> low) & ((1 << width) - 1)
        if name in SIGNED_FIELDS and value >= 1 << (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


def margin(magnitude, threshold_value):
    return (magnitude - threshold_value) >> MARGIN_SHIFT


# Whole detection

def process(spectrum, guard, train, scale, range_index, doppler_index):
    """Target records of one detection in send order."""
    check_spectrum(spectrum)
    check_parameters(guard, train)
    if not 0 <= scale <= SCALE_MAX:
        raise ValueError(f"scale {scale} is not 16-bit")
    if not 0 <= range_index < 512 or not 0 <= doppler_index < 128:
        raise ValueError("range or Doppler index out of its field")

    threshold_grid = thresholds(spectrum, guard, train, scale)
    kept = strongest_four(spectrum, candidates(spectrum, threshold_grid))

    records = []
    for e, a in kept:
        magnitude = spectrum[e][a]
        records.append(pack_record({
            "range": range_index,
            "doppler": doppler_index,
            "az": a,
            "az_offset": azimuth_offset(spectrum, e, a),
            "el": e,
            "el_offset": elevation_offset(spectrum, e, a),
            "magnitude": magnitude,
            "margin": margin(magnitude, threshold_grid[e][a]),
        }))
    return records


# Memory layout

def spectrum_words(spectrum):
    check_spectrum(spectrum)
    return [spectrum[r][2 * w] | (spectrum[r][2 * w + 1] << 16)
            for r in range(ROWS)
            for w in range(WORDS_PER_ROW)]


def spectrum_from_words(words):
    if len(words) != ROWS * WORDS_PER_ROW:
        raise ValueError(f"{len(words)} words, not {ROWS * WORDS_PER_ROW}")
    spectrum = [[0] * COLUMNS for _ in range(ROWS)]
    for address, word in enumerate(words):
        r, w = divmod(address, WORDS_PER_ROW)
        spectrum[r][2 * w] = word & 0xFFFF
        spectrum[r][2 * w + 1] = (word >> 16) & 0xFFFF
    return spectrum


def row_address(base, row, stride):
    return (base + row * stride) & 0xFFFF


def pack_descriptor(range_index, doppler_index, base):
    return ((range_index & 0x1FF) << 23) | ((doppler_index & 0x7F) << 16) | (base & 0xFFFF)


# Engine schedule

def detection_schedule(test_bins, k):
    if test_bins not in (1, 2):
        raise ValueError(f"TEST_BINS = {test_bins}, not 1 or 2")
    rounding_shift(k)

    # Fill 2K rows of the shift register, then test one row a cycle at 2
    # bins. At 1 bin a row takes two test cycles, and every walk refills its
    # register first: the engine does not hide the refill in idle reads.
    if test_bins == 2:
        vertical = WALKS * (ROWS + 2 * k)
    else:
        vertical = WALKS * (2 * ROWS + 2 * k)

    return {
        "horizontal pass": HORIZONTAL_PASS_CYCLES,
        "switch to vertical": HORIZONTAL_TO_VERTICAL_CYCLES,
        "vertical and test pass": vertical,
        "switch to horizontal": VERTICAL_TO_HORIZONTAL_CYCLES,
    }


def cycles_per_detection(test_bins, k):
    return sum(detection_schedule(test_bins, k).values())


def print_cycles(k=WINDOW_MAX):
    print(f"Engine period per detection at K = {k}, in core cycles")
    for test_bins in (2, 1):
        schedule = detection_schedule(test_bins, k)
        period = sum(schedule.values())
        print(f"  TEST_BINS = {test_bins}")
        for step, cycles in schedule.items():
            print(f"    {step:24s} {cycles:5d}")
        print(f"    {'refine (overlapped)':24s} {REFINE_CYCLES:5d}")
        print(f"    {'period':24s} {period:5d}  ({ENGINE_BUDGET_CYCLES - period} spare of {ENGINE_BUDGET_CYCLES})")
    print(f"The gather delivers one detection per {GATHER_CYCLES_PER_DETECTION} cycles, "
          f"so each of the {ENGINES} engines receives one per {ENGINE_BUDGET_CYCLES:,}.")
    worst = max(cycles_per_detection(test_bins, k) for test_bins in (1, 2))
    if worst > ENGINE_BUDGET_CYCLES or REFINE_CYCLES > HORIZONTAL_PASS_CYCLES:
        print("The engines do not keep pace with the gather.")
        return 1
    print("Both values of TEST_BINS keep pace with the gather.")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--cycles"]:
        sys.exit(print_cycles())
    print(f"usage: {sys.argv[0]} --cycles", file=sys.stderr)
    sys.exit(2)
