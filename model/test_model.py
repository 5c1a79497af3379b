# Reference model self-checks

import random
import sys
import time

import numpy

import xtc_model as model

LOWEST_ALPHA = 65536 - (1 << 12)
HIGHEST_ALPHA = 65536 - (1 << 6) + ((4 * 4096 * (1 << 17)) >> 9)


def reciprocal_bounds(seed):
    """Return the failures of the seed and Newton bounds over every alpha in range."""
    failures = []
    worst_seed = 0.0
    worst_newton = 0.0
    worst_alpha = 0.0

    # Check every mantissa against 1/m
    # The bounds are 2^-7 for the seed and 1.25 * 2^-14 for r. The midpoint seed of the
    # first interval is 1.98 * 2^-8 off at m = 1.0, so r reaches 1.09 * 2^-14 there.
    for mantissa in range(32768, 65536):
        first = seed[(mantissa >> 9) & 0x3F]
        r, exponent = model.reciprocal(mantissa, seed)
        target = 1 << 31
        seed_error = abs(first * mantissa - target) / mantissa
        newton_error = abs(r * mantissa - target) / mantissa
        worst_seed = max(worst_seed, seed_error)
        worst_newton = max(worst_newton, newton_error)
        if seed_error >= 512:
            failures.append("seed of mantissa %d is %.1f LSB off" % (mantissa, seed_error))
        if newton_error >= 5:
            failures.append("r of mantissa %d is %.2f LSB off" % (mantissa, newton_error))

    # Check every alpha against 1/alpha
    for leading in range(15, 23):
        start = max(LOWEST_ALPHA, 1 << leading)
        stop = min(HIGHEST_ALPHA + 1, 1 << (leading + 1))
        for alpha in range(start, stop):
            r, exponent = model.reciprocal(alpha, seed)
            if exponent != leading - 16:
                failures.append("alpha %d gives exponent %d" % (alpha, exponent))
                continue
            target = 1 << (32 + exponent)
            error = abs(r * alpha - target) / target
            worst_alpha = max(worst_alpha, error)
            if error >= 2.0 ** -13:
                failures.append("alpha %d has relative error %.3g" % (alpha, error))
        print("  alpha %7d to %7d, worst relative error %.3f * 2^-14"
              % (start, stop - 1, worst_alpha * 2 ** 14), flush=True)

    print("  seed error at most %.3f * 2^-8, r error at most %.3f * 2^-14"
          % (worst_seed / 256, worst_newton / 4), flush=True)
    return failures


def check_reciprocal(seed):
    failures = reciprocal_bounds(seed)
    return failures[:5] + (["%d more" % (len(failures) - 5)] if len(failures) > 5 else [])


def check_seed_table():
    failures = []
    for index, entry in enumerate(model.SEED):
        middle = 64 + index + 0.5
        expected = min(65535, int(2 ** 22 / middle + 0.5))
        if entry != expected:
            failures.append("SEED[%d] = %d, expected %d" % (index, entry, expected))
    return failures


def check_record_fields():
    failures = []
    names = ["p00", "p01", "p02", "p03", "p11", "p12", "p13", "p22", "p23", "p33"]

    # Place one field at a time
    for slot, name in enumerate(names):
        entries = [0] * 10
        entries[slot] = -1
        record = model.pack_record(entries, [[0] * 4, [0] * 4])
        if record != 0xFFFF << (16 * slot):
            failures.append("%s lands at 0x%x" % (name, record))
    for channel in range(2):
        for i in range(4):
            coefficients = [[0] * 4, [0] * 4]
            coefficients[channel][i] = -1
            record = model.pack_record([0] * 10, coefficients)
            if record != 0xFFF << (160 + 12 * (4 * channel + i)):
                failures.append("w%d%d lands at 0x%x" % (channel, i, record))

    # Round-trip random records
    generator = random.Random(1)
    for _ in range(2000):
        record = generator.getrandbits(256)
        entries, coefficients = model.unpack_record(record)
        if model.pack_record(entries, coefficients) != record:
            failures.append("record 0x%x does not round-trip" % record)
    return failures


def check_beats():
    failures = []
    generator = random.Random(2)

    # Place the lowest well field
    if model.pack_sample_beat((-1, 0), (0, 0)) != 0xFFF:
        failures.append("sample well 0 channel 0 misplaced")
    if model.pack_sample_beat((0, 0), (0, -2048)) != 0x800 << 36:
        failures.append("sample well 1 channel 1 misplaced")
    if model.pack_compensated_beat((0, 0), (0, -1)) != 0x1FFF << 39:
        failures.append("compensated well 1 channel 1 misplaced")

    # Round-trip random beats
    for _ in range(2000):
        beat = generator.getrandbits(48)
        if model.pack_sample_beat(*model.unpack_sample_beat(beat)) != beat:
            failures.append("sample beat 0x%x does not round-trip" % beat)
        beat = generator.getrandbits(52)
        if model.pack_compensated_beat(*model.unpack_compensated_beat(beat)) != beat:
            failures.append("compensated beat 0x%x does not round-trip" % beat)
        beat = generator.getrandbits(512)
        if model.pack_state_beat(*model.unpack_state_beat(beat)) != beat:
            failures.append("state beat does not round-trip")
    return failures[:5]


def dark_window():
    return [0] * 10


def with_load(entries):
    """Return entries with the diagonal clamped at zero and loaded as in step 7."""
    loaded = list(entries)
    for slot in model.DIAGONAL_SLOTS:
        loaded[slot] = min(32767, max(0, loaded[slot]) + 2)
    return loaded


def check_step7_scaling():
    failures = []
    entries = [20000, 8000, 8000, 0, 20000, -8000, 0, 20000, 0, 20000]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    for k in range(4, 11):
        new_record, e0, e1 = model.tile_well(dark_window(), record, False, k)
        new_entries, _ = model.unpack_record(new_record)
        expected = with_load([u + model.rnd(u, k) + model.rnd(u, 2 * k) for u in entries])
        if new_entries != expected or (e0, e1) != (0, 0):
            failures.append("k=%d scales the dark record to %s" % (k, new_entries))
    return failures


def check_step7_overflow():
    failures = []

    # One diagonal overflows, so no entry is scaled
    entries = [32000, 9000, -7000, 100, 12000, 300, -50, 5000, 20, 7000]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    new_record, _, _ = model.tile_well(dark_window(), record, False, 4)
    new_entries = model.unpack_record(new_record)[0]
    if new_entries != [32002, 9000, -7000, 100, 12002, 300, -50, 5002, 20, 7002]:
        failures.append("overflowing diagonal gives %s, expected the matrix unscaled" % new_entries)

    # Off-diagonal above range saturates to 16 bits
    entries = [1000, 32767, -32768, 0, 1000, 0, 0, 1000, 0, 1000]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    new_record, _, _ = model.tile_well(dark_window(), record, False, 4)
    new_entries = model.unpack_record(new_record)[0]
    if new_entries[1] != 32767 or new_entries[2] != -32768 or new_entries[0] != 1069:
        failures.append("off-diagonal saturation gives %s" % new_entries)
    return failures


def check_diagonal_load():
    failures = []

    # Raise negative entries to zero, then add 2
    entries = [-5, 0, 0, 0, -300, 0, 0, 50, 0, 0]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    new_record, _, _ = model.tile_well(dark_window(), record, False, 6)
    new_entries = model.unpack_record(new_record)[0]
    if new_entries != [2, 0, 0, 0, 2, 0, 0, 53, 0, 2]:
        failures.append("negative and zero diagonal give %s" % new_entries)

    # Stop the load at 32767, with and without the division by lambda
    # At k = 10, 32734 scales to 32766 and 32735 to 32767, and neither overflows.
    entries = [32734, 0, 0, 0, 32735, 0, 0, 32000, 0, 100]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    new_record, _, _ = model.tile_well(dark_window(), record, False, 10)
    new_entries = model.unpack_record(new_record)[0]
    if new_entries != [32767, 0, 0, 0, 32767, 0, 0, 32033, 0, 102]:
        failures.append("diagonal near the top at k=10 gives %s" % new_entries)
    entries = [32767, 0, 0, 0, 32766, 0, 0, 0, 0, -1]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    new_record, _, _ = model.tile_well(dark_window(), record, False, 4)
    new_entries = model.unpack_record(new_record)[0]
    if new_entries != [32767, 0, 0, 0, 32767, 0, 0, 2, 0, 2]:
        failures.append("overflowing diagonal at the top gives %s" % new_entries)

    # Follow the rule after a real downdate
    generator = random.Random(4)
    for _ in range(500):
        k = generator.randint(4, 10)
        entries = [generator.randint(-32768, 32767) for _ in range(10)]
        window = [generator.randint(-2048, 2047) for _ in range(10)]
        record = model.pack_record(entries, [[0] * 4, [0] * 4])
        trace = {}
        new_record, _, _ = model.tile_well(window, record, False, k, trace=trace)
        chosen = trace["downdated"] if trace["overflow"] else trace["scaled"]
        expected = with_load([max(-32768, min(32767, value)) for value in chosen])
        if model.unpack_record(new_record)[0] != expected:
            failures.append("k=%d P %s window %s breaks the diagonal rule" % (k, entries, window))
            break
    return failures


def steady_windows(generator, updates):
    """Return windows with neighbors at steady levels and centers holding their leakage."""
    levels = generator.uniform(200.0, 1500.0, size=(1, 4, 2))
    neighbors = numpy.rint(levels * (1.0 + generator.normal(0.0, 0.1, size=(updates, 4, 2))))
    neighbors = numpy.clip(neighbors, -2048, 2047).astype(int)
    north, south, west, east = (neighbors[:, index, :] for index in range(4))
    x = numpy.stack([north[:, 0] + south[:, 0], east[:, 0] + west[:, 0],
                     north[:, 1] + south[:, 1], east[:, 1] + west[:, 1]], axis=1)
    centers = x @ numpy.array([[0.030, 0.020, 0.010, 0.006], [0.012, 0.008, 0.025, 0.015]]).T
    centers = numpy.rint(centers + generator.normal(0.0, 3.0, size=centers.shape)).astype(int)
    return numpy.concatenate([centers, north, south, west, east], axis=1).tolist()


def first_indefinite(window_list, k):
    record = model.pack_record([16384, 0, 0, 0, 16384, 0, 0, 16384, 0, 16384], [[0] * 4] * 2)
    for update, window in enumerate(window_list):
        record, _, _ = model.tile_well(window, record, False, k)
        matrix = numpy.array(model.full_matrix(model.unpack_record(record)[0]), dtype=float)
        if numpy.linalg.eigvalsh(matrix)[0] < 0:
            return update
    return None


def check_steady_neighbors():
    """Keep P positive semi-definite for steady neighbors at large k."""
    failures = []
    for k in (8, 9, 10):
        window_list = steady_windows(numpy.random.default_rng(50 + k), 8000)
        update = first_indefinite(window_list, k)
        if update is not None:
            failures.append("k=%d turns P indefinite at update %d" % (k, update))

        # Show what the load prevents, as information only
        saved = model.DIAGONAL_LOAD
        model.DIAGONAL_LOAD = 0
        try:
            unloaded = first_indefinite(window_list, k)
        finally:
            model.DIAGONAL_LOAD = saved
        print("  k=%d over %d updates: first indefinite P at update %s, %s without the load"
              % (k, len(window_list), "never" if update is None else update,
                 "never" if unloaded is None else unloaded), flush=True)
    return failures


def check_dark_period():
    failures = []
    entries = [20000, 8000, 8000, 0, 20000, -8000, 0, 20000, 0, 20000]
    record = model.pack_record(entries, [[0] * 4, [0] * 4])
    frozen = None
    for update in range(1000):
        record, _, _ = model.tile_well(dark_window(), record, False, 4)
        entries = model.unpack_record(record)[0]
        lowest = numpy.linalg.eigvalsh(numpy.array(model.full_matrix(entries), dtype=float))[0]
        if lowest < 0:
            failures.append("update %d leaves P with eigenvalue %.3f" % (update, lowest))
            break
        if frozen is None and max(entries[slot] for slot in model.DIAGONAL_SLOTS) > 30000:
            frozen = update
    print("  diagonal passes 30000 after %s updates and then grows by the load alone, "
          "P after %d updates = %s" % (frozen, update + 1, entries), flush=True)
    return failures


def check_prediction():
    failures = []

    # Reach both residual limits on a pulse well
    coefficients = [[2047, -2048, 2047, -2048], [-2048, 2047, -2048, 2047]]
    window = [-2048, 2047, 2047, 2047, 2047, 2047, -2048, -2048, -2048, -2048]
    record = model.pack_record([0] * 10, coefficients)
    new_record, e0, e1 = model.tile_well(window, record, True, 5)
    if model.regressors(window) != [4094, -4096, 4094, -4096]:
        failures.append("regressors %s" % model.regressors(window))
    if (e0, e1) != (-4096, 4095) or new_record != record:
        failures.append("saturating pulse well gives %d %d" % (e0, e1))

    # Drop 13 fraction bits
    coefficients = [[2047, -2048, 100, -1], [246, 164, 82, 49]]
    window = [1500, -700, 2047, 1000, 2047, -3, -2048, 640, -2048, 7]
    record = model.pack_record([0] * 10, coefficients)
    _, e0, e1 = model.tile_well(window, record, True, 5)
    x = [4094, -4096, 997, 647]
    q0 = 2047 * 4094 + 2048 * 4096 + 100 * 997 - 647
    q1 = 246 * 4094 - 164 * 4096 + 82 * 997 + 49 * 647
    expected = (1500 - ((q0 + 4096) >> 13), -700 - ((q1 + 4096) >> 13))
    if model.regressors(window) != x or (e0, e1) != expected:
        failures.append("prediction gives %d %d, expected %d %d" % ((e0, e1) + expected))

    # Round a tie half up, both signs
    # A sum of products of 4096 is half an LSB of the sample.
    coefficients = [[2, 0, 0, 0], [-2, 0, 0, 0]]
    window = [0, 0, 1024, 0, 1024, 0, 0, 0, 0, 0]
    record = model.pack_record([0] * 10, coefficients)
    _, e0, e1 = model.tile_well(window, record, True, 5)
    if (e0, e1) != (-1, 0):
        failures.append("tie rounding gives %d %d" % (e0, e1))
    return failures


def check_coefficient_update():
    """Follow step 8 on one update whose gain is known."""
    failures = []

    # P = 1.0 times the identity and x = (0.5, 0, 0, 0), so g0 = 0.5 / 1.1875
    entries = [8192, 0, 0, 0, 8192, 0, 0, 8192, 0, 8192]
    coefficients = [[0, -5, 7, -2048], [2040, 0, 0, 2047]]
    window = [-2048, 2047, 1024, 0, 1024, 0, 0, 0, 0, 0]
    record = model.pack_record(entries, coefficients)
    trace = {}
    new_record, e0, e1 = model.tile_well(window, record, False, 4, trace=trace)
    gain = trace["gain"]
    if trace["alpha"] != 61440 + 16384 or gain[1:] != [0, 0, 0]:
        failures.append("alpha %d, gain %s" % (trace["alpha"], gain))
        return failures
    if abs(gain[0] - 4096 / 1.1875) > 1:
        failures.append("g0 = %d, expected about %.1f" % (gain[0], 4096 / 1.1875))

    # Channel 0 lands on a tie, because g0 is odd and e0 = -2048
    # Channel 1 runs into the upper limit
    if (e0, e1) != (-2048, 2047 - 510) or gain[0] % 2 != 1:
        failures.append("residuals %d %d or even gain %d" % (e0, e1, gain[0]))
    expected = [[(gain[0] * -2048 + 2048) >> 12, -5, 7, -2048],
                [min(2047, 2040 + ((gain[0] * e1 + 2048) >> 12)), 0, 0, 2047]]
    new_coefficients = model.unpack_record(new_record)[1]
    if new_coefficients != expected:
        failures.append("step 8 gives %s, expected %s" % (new_coefficients, expected))
    print("  g0 = %d, w00 moves by %d, w10 saturates at %d"
          % (gain[0], new_coefficients[0][0], new_coefficients[1][0]), flush=True)
    return failures


def check_against_float():
    """Compare one update with double-precision RLS in the same scales."""
    failures = []
    generator = random.Random(3)
    worst_entry = 0.0
    worst_coefficient = 0.0
    for _ in range(300):
        k = generator.randint(4, 10)
        base = [generator.randint(4000, 12000) for _ in range(4)]
        entries = [base[0], 500, -300, 200, base[1], 400, -100, base[2], 250, base[3]]
        coefficients = [[generator.randint(-800, 800) for _ in range(4)] for _ in range(2)]
        window = [generator.randint(-2048, 2047) for _ in range(10)]
        record = model.pack_record(entries, coefficients)
        new_record, e0, e1 = model.tile_well(window, record, False, k)
        new_entries, new_coefficients = model.unpack_record(new_record)

        # Run the same step in floating point, with the diagonal load
        forgetting = 1.0 - 2.0 ** -k
        matrix = numpy.array(model.full_matrix(entries), dtype=float) / 8192
        x = numpy.array(model.regressors(window), dtype=float) / 4096
        pi = matrix @ x
        gain = pi / (forgetting + x @ pi)
        updated = (matrix - numpy.outer(gain, pi)) / forgetting + numpy.eye(4) * 2 / 8192
        if numpy.max(numpy.diag(updated)) * 8192 > 32767:
            continue
        for slot, (i, j) in enumerate(model.ENTRY_INDEX):
            worst_entry = max(worst_entry, abs(updated[i, j] * 8192 - new_entries[slot]))
        for channel, residual in enumerate([e0, e1]):
            for i in range(4):
                target = coefficients[channel][i] + gain[i] * residual / 4096 * 8192
                if -2048 <= target <= 2047:
                    worst_coefficient = max(worst_coefficient,
                                            abs(target - new_coefficients[channel][i]))
    print("  largest deviation from floating point: P %.2f LSB, w %.2f LSB"
          % (worst_entry, worst_coefficient), flush=True)
    if worst_entry > 4:
        failures.append("P deviates %.2f LSB" % worst_entry)
    if worst_coefficient > 1.5:
        failures.append("w deviates %.2f LSB" % worst_coefficient)
    return failures


def check_frame_borders():
    failures = []
    columns = 16
    rows = 3
    samples = [[(0, 0) for _ in range(columns)] for _ in range(rows)]
    samples[0][0] = (100, -7)
    samples[2][15] = (-3, 9)
    windows = {}
    for row in range(rows):
        for column in range(columns):
            windows[(row, column)] = model.window_of(samples, row, column)
    if windows[(0, 0)] != [100, -7, 0, 0, 0, 0, 0, 0, 0, 0]:
        failures.append("corner window %s" % windows[(0, 0)])
    if windows[(1, 0)][2:4] != [100, -7]:
        failures.append("south neighbor of the corner misses it")
    if windows[(0, 1)][6:8] != [100, -7]:
        failures.append("east neighbor of the corner misses it")
    if windows[(2, 14)][8:10] != [-3, 9] or windows[(1, 15)][4:6] != [-3, 9]:
        failures.append("far corner neighbors miss it")

    # Beat counts and order
    record = model.pack_record([16384, 0, 0, 0, 16384, 0, 0, 16384, 0, 16384], [[0] * 4, [0] * 4])
    records = [[record] * columns for _ in range(rows)]
    beats = model.frame_beats(columns, rows, (2047, 2047), 6, samples, records)
    if any(len(stream) != rows * columns // 2 for stream in beats):
        failures.append("frame gives %s beats" % [len(stream) for stream in beats])
    first = model.unpack_compensated_beat(beats[3][0])
    if first != ((100, -7), (0, 0)):
        failures.append("first compensated beat %s" % (first,))
    return failures



# Framing of 16 columns and 3 rows
COLUMNS = 16
ROWS = 3
ROW_BEATS = COLUMNS // 2
FRAME_BEATS = ROWS * ROW_BEATS


def clean_beats(label):
    """Return one stream's beats of a frame as (tuser, tlast, label, position)."""
    return [(position == 0, position % ROW_BEATS == ROW_BEATS - 1, label, position)
            for position in range(FRAME_BEATS)]


def changed(beats, position, tuser=None, tlast=None):
    beats = list(beats)
    old_tuser, old_tlast, label, place = beats[position]
    beats[position] = (old_tuser if tuser is None else tuser,
                       old_tlast if tlast is None else tlast, label, place)
    return beats


def surplus(count):
    return [(False, False, None, None)] * count


def interleave(samples, records, lead, same_edge=False):
    """Return events with the samples `lead` beats ahead of the records."""
    events = [("sample", beat) for beat in samples[:lead]]
    rest = samples[lead:]
    for index in range(max(len(rest), len(records))):
        if same_edge and index < len(rest) and index < len(records):
            events.append(("edge", rest[index], records[index]))
            continue
        if index < len(rest):
            events.append(("sample", rest[index]))
        if index < len(records):
            events.append(("record", records[index]))
    return events


def frame_events(label, samples=None, records=None):
    """Return a frame's events with the samples one row ahead of the records."""
    samples = clean_beats(label) if samples is None else samples
    records = clean_beats(label) if records is None else records
    return interleave(samples, records, ROW_BEATS)


class Played:
    """The framing model after a list of events, with the label and place of every beat."""

    def __init__(self, framing, sample_tags, record_tags):
        self.framing = framing
        self.sample_tags = sample_tags
        self.record_tags = record_tags

    def records_of(self, label):
        return [(beat, tag[1]) for beat, tag in zip(self.framing.records, self.record_tags)
                if tag[0] == label]

    def window_label(self, number):
        for frame in self.framing.sample_frames:
            if frame.number == number:
                return self.sample_tags[frame.first][0]
        return None

    def sample_frame(self, label):
        for frame in self.framing.sample_frames:
            if self.sample_tags[frame.first][0] == label:
                return frame
        return None

    def describe(self):
        parts = []
        labels = []
        for tag in self.record_tags:
            if tag[0] is not None and tag[0] not in labels:
                labels.append(tag[0])
        for label in labels:
            beats = self.records_of(label)
            processed = sum(beat.processed for beat, _ in beats)
            if processed == len(beats):
                parts.append("%s processed" % label)
            elif processed == 0:
                parts.append("%s unchanged" % label)
            else:
                parts.append("%s %d processed %d unchanged"
                             % (label, processed, len(beats) - processed))
        return "ERROR 0x%x, record frames %s" % (self.framing.error, ", ".join(parts))


def play(events, failures):
    """Run the framing model; on a refused order note a failure and return None."""
    plain = []
    sample_tags = []
    record_tags = []
    for event in events:
        if event[0] == "sample":
            sample_tags.append(event[1][2:])
            plain.append(("sample",) + event[1][:2])
        elif event[0] == "record":
            record_tags.append(event[1][2:])
            plain.append(("record",) + event[1][:2])
        elif event[0] == "edge":
            sample_tags.append(event[1][2:])
            record_tags.append(event[2][2:])
            plain.append(("edge", event[1][:2], event[2][:2]))
        else:
            plain.append(event)
    try:
        framing = model.run_framing(plain, COLUMNS, ROWS)
    except ValueError as error:
        failures.append("model refuses the order: %s" % error)
        return None
    played = Played(framing, sample_tags, record_tags)
    print("  %s" % played.describe(), flush=True)
    return played


def expect_own_windows(played, failures):
    """Every processed record meets the window pair of its own frame and place."""
    for beat, tag in zip(played.framing.records, played.record_tags):
        if not beat.processed:
            continue
        met = (played.window_label(beat.frame), beat.pair)
        if met != tuple(tag):
            failures.append("record %s meets window %s" % (tag, met))
            return


def expect_processed(played, label, failures, start_passed=False):
    beats = played.records_of(label)
    if len(beats) != FRAME_BEATS:
        failures.append("record frame %s has %d beats taken" % (label, len(beats)))
    for beat, position in beats:
        passed = start_passed and position == 0
        met = (played.window_label(beat.frame), beat.pair)
        if passed and beat.processed:
            failures.append("start beat of record frame %s is processed" % label)
        elif not passed and (not beat.processed or met != (label, position)):
            failures.append("record %d of frame %s is %s" % (
                position, label, "met window %s" % (met,) if beat.processed else "unchanged"))
            return


def expect_unchanged(played, label, failures):
    beats = played.records_of(label)
    if len(beats) != FRAME_BEATS:
        failures.append("record frame %s has %d beats taken" % (label, len(beats)))
    for beat, position in beats:
        if beat.processed:
            failures.append("record %d of frame %s is processed" % (position, label))
            return


def expect_split(played, label, taken, failures):
    """Records before `taken` processed with their own windows, the rest unchanged."""
    beats = played.records_of(label)
    processed = [position for beat, position in beats if beat.processed]
    if processed != list(range(taken)):
        failures.append("record frame %s has records %s processed, expected 0 to %d"
                        % (label, processed, taken - 1))
    expect_own_windows(played, failures)


def expect_samples(played, label, status, failures):
    frame = played.sample_frame(label)
    found = None if frame is None else frame.status
    if found != status:
        failures.append("sample frame %s is %s, expected %s" % (label, found, status))


def expect_error(played, value, failures):
    if played.framing.error != value:
        failures.append("ERROR is 0x%x, expected 0x%x" % (played.framing.error, value))


def check_framing_clean():
    failures = []
    played = play(frame_events(1) + frame_events(2) + frame_events(3), failures)
    if played is None:
        return failures
    expect_error(played, 0, failures)
    for label in (1, 2, 3):
        expect_processed(played, label, failures)
        expect_samples(played, label, "used", failures)
    return failures


def check_framing_sample_start_lost():
    failures = []

    # Clear the start mark of frame 2's first sample beat
    samples = changed(clean_beats(2), 0, tuser=False)
    events = frame_events(1) + frame_events(2, samples=samples)
    played = play(events + frame_events(3), failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TUSER, failures)
    expect_samples(played, 2, "dropped", failures)
    expect_unchanged(played, 2, failures)
    expect_processed(played, 1, failures)
    expect_processed(played, 3, failures)

    # Take the passed records when no frame follows
    played = play(events, failures)
    if played is not None:
        expect_unchanged(played, 2, failures)

    # Leave out frame 2's first sample beat
    events = frame_events(1) + frame_events(2, samples=clean_beats(2)[1:]) + frame_events(3)
    played = play(events, failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TUSER, failures)
    expect_samples(played, 2, "dropped", failures)
    expect_unchanged(played, 2, failures)
    expect_processed(played, 3, failures)
    return failures


def check_framing_record_start_lost_after_fault():
    failures = []

    # Fault frame 1's record 5, then clear frame 2's record start mark
    records = changed(clean_beats(1), 5, tlast=True)
    events = frame_events(1, records=records)
    events += frame_events(2, records=changed(clean_beats(2), 0, tuser=False))
    played = play(events + frame_events(3), failures)
    if played is None:
        return failures
    expect_error(played, model.RECORD_TLAST | model.RECORD_TUSER, failures)
    expect_split(played, 1, 5, failures)
    expect_unchanged(played, 2, failures)
    expect_samples(played, 2, "dropped", failures)
    expect_processed(played, 3, failures)
    expect_samples(played, 3, "used", failures)
    return failures


def check_framing_core_reset():
    failures = []

    # Reset in mid-frame, with the sensor going on and the records resuming at a start
    partial = interleave(clean_beats(2)[:12], clean_beats(2)[:4], ROW_BEATS)
    tail = [("sample", beat) for beat in clean_beats(2)[12:]]
    before = frame_events(1) + partial + [("core_reset",)] + tail
    played = play(before + frame_events(3) + frame_events(4), failures)
    if played is None:
        return failures
    expect_error(played, 0, failures)
    dropped = played.framing.sample_beats[FRAME_BEATS + 12:2 * FRAME_BEATS]
    if any(beat.frame is not None or beat.error for beat in dropped):
        failures.append("sample beats after the reset are not dropped quietly")
    expect_processed(played, 3, failures)
    expect_processed(played, 4, failures)

    # Resume the records without their start mark
    records = changed(clean_beats(3), 0, tuser=False)
    played = play(before + frame_events(3, records=records) + frame_events(4), failures)
    if played is None:
        return failures
    expect_error(played, model.RECORD_TUSER, failures)
    expect_unchanged(played, 3, failures)
    expect_samples(played, 3, "dropped", failures)
    expect_processed(played, 4, failures)
    expect_samples(played, 4, "used", failures)
    return failures


def check_framing_surplus_record():
    failures = []

    # Offer one surplus record between frames 2 and 3
    events = frame_events(1) + frame_events(2)
    events += interleave(clean_beats(3), surplus(1) + clean_beats(3), ROW_BEATS)
    played = play(events + frame_events(4), failures)
    if played is None:
        return failures
    expect_error(played, model.RECORD_TUSER, failures)
    extra = [beat for beat, tag in zip(played.framing.records, played.record_tags)
             if tag[0] is None]
    if len(extra) != 1 or extra[0].processed or extra[0].frame is not None:
        failures.append("surplus record gives %s" % extra)
    for label in (2, 3, 4):
        expect_processed(played, label, failures)
        expect_samples(played, label, "used", failures)
    return failures


def check_framing_faults_in_one_frame():
    failures = []

    # Fault sample beat 14 and record 2 of frame 2 on one edge
    samples = changed(clean_beats(2), 14, tlast=True)
    records = changed(clean_beats(2), 2, tlast=True)
    faulty = interleave(samples, records, 12, same_edge=True)
    played = play(frame_events(1) + faulty + frame_events(3), failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TLAST | model.RECORD_TLAST, failures)
    expect_split(played, 2, 2, failures)
    expect_samples(played, 2, "abandoned", failures)
    expect_processed(played, 3, failures)
    expect_samples(played, 3, "used", failures)

    # Take each record just ahead of its sample, so the sample fault lands in an abandoned frame
    faulty = []
    for event in interleave(samples, records, 12, same_edge=True):
        faulty += [("record", event[2]), ("sample", event[1])] if event[0] == "edge" else [event]
    played = play(frame_events(1) + faulty + frame_events(3), failures)
    if played is None:
        return failures
    if not played.framing.error & model.RECORD_TLAST:
        failures.append("ERROR 0x%x misses the record tlast bit" % played.framing.error)
    expect_split(played, 2, 2, failures)
    expect_processed(played, 3, failures)
    return failures


def check_framing_early_starts():
    failures = []

    # Cut frame 2 short on both streams, with both starts of frame 3 on one edge
    samples = clean_beats(3)
    records = clean_beats(3)
    events = frame_events(1)
    events += interleave(clean_beats(2)[:14], clean_beats(2)[:5], ROW_BEATS + 1, same_edge=True)
    events.append(("edge", samples[0], records[0]))
    events += interleave(samples[1:], records[1:], ROW_BEATS)
    played = play(events + frame_events(4), failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TUSER | model.RECORD_TUSER, failures)
    expect_split(played, 2, 5, failures)
    expect_samples(played, 2, "abandoned", failures)

    # Pass frame 3's start beat and drop its first window pair
    expect_processed(played, 3, failures, start_passed=True)
    expect_samples(played, 3, "used", failures)
    expect_processed(played, 4, failures)
    return failures


def check_framing_passed_without_windows():
    failures = []

    # Fault record 7 of the last frame and stop the samples there
    records = changed(clean_beats(2), 7, tlast=False)
    events = frame_events(1) + interleave(clean_beats(2)[:16], records[:8], ROW_BEATS)
    events += [("record", beat) for beat in records[8:]]
    played = play(events, failures)
    if played is None:
        return failures
    expect_error(played, model.RECORD_TLAST, failures)
    expect_split(played, 2, 7, failures)
    expect_samples(played, 2, "abandoned", failures)

    # Fault sample beat 10 of the last frame and stop the samples there
    samples = changed(clean_beats(2), 10, tlast=True)
    events = frame_events(1) + interleave(samples[:11], clean_beats(2)[:2], ROW_BEATS)
    events += [("record", beat) for beat in clean_beats(2)[2:]]
    played = play(events, failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TLAST, failures)
    expect_split(played, 2, 2, failures)
    return failures


def check_framing_surplus_row():
    """A row of surplus beats pairs the stream with the other stream's next frame."""
    failures = []

    # Offer a row of surplus records before frame 3, whose start then passes
    records = clean_beats(3)
    events = frame_events(1) + frame_events(2)
    events += [("sample", beat) for beat in clean_beats(3)[:ROW_BEATS]]
    events += [("record", beat) for beat in surplus(ROW_BEATS) + records[:1]]
    events += [("sample", beat) for beat in clean_beats(3)[ROW_BEATS:]]
    events += interleave(clean_beats(4), records[1:], ROW_BEATS + 1)
    events += frame_events(5, records=clean_beats(4))
    played = play(events, failures)
    if played is None:
        return failures
    expect_error(played, model.RECORD_TUSER, failures)
    expect_samples(played, 3, "dropped", failures)
    shifted = [(played.window_label(beat.frame), beat.pair, tag)
               for beat, tag in zip(played.framing.records, played.record_tags)
               if beat.processed and tag[0] in (3, 4)]
    expected = [(4, position, (3, position)) for position in range(1, FRAME_BEATS)]
    expected += [(5, position, (4, position)) for position in range(FRAME_BEATS)]
    if shifted != expected:
        failures.append("records of frames 3 and 4 meet %s" % shifted[:3])

    # Keep only the last 5 sample beats of frame 3, without its start
    events = frame_events(1) + frame_events(2)
    events += [("sample", beat) for beat in clean_beats(3)[-5:]]
    events += frame_events(4, records=clean_beats(3)) + frame_events(5, records=clean_beats(4))
    played = play(events, failures)
    if played is None:
        return failures
    expect_error(played, model.SAMPLE_TUSER, failures)
    shifted = [(played.window_label(beat.frame), tag[0])
               for beat, tag in zip(played.framing.records, played.record_tags)
               if beat.processed and tag[0] in (3, 4)]
    if shifted != [(4, 3)] * FRAME_BEATS + [(5, 4)] * FRAME_BEATS:
        failures.append("records of frames 3 and 4 meet the windows of %s"
                        % sorted(set(label for label, _ in shifted)))
    return failures


def check_framing_refused_orders():
    failures = []

    # Offer frame 1's records with the samples half a row ahead
    events = interleave(clean_beats(1), clean_beats(1), ROW_BEATS // 2)
    try:
        model.run_framing([(kind,) + beat[:2] for kind, beat in events], COLUMNS, ROWS)
        failures.append("record ahead of its window pair is taken")
    except ValueError as error:
        print("  refused: %s" % error, flush=True)

    # Offer a record before any sample start
    try:
        model.run_framing([("record", True, False)], COLUMNS, ROWS)
        failures.append("record before its sample frame is taken")
    except ValueError as error:
        print("  refused: %s" % error, flush=True)
    return failures

def main():
    bad = "--self-test-bad" in sys.argv[1:]
    seed = list(model.SEED)
    if bad:
        seed[17] -= 900
        print("running with a corrupted seed entry, the reciprocal check must fail", flush=True)

    checks = [
        ("seed table", check_seed_table),
        ("reciprocal over every alpha", lambda: check_reciprocal(seed)),
        ("record fields", check_record_fields),
        ("beat packing", check_beats),
        ("step 7 scaling", check_step7_scaling),
        ("step 7 overflow and saturation", check_step7_overflow),
        ("step 7 diagonal load", check_diagonal_load),
        ("steady neighbors at k 8 to 10", check_steady_neighbors),
        ("dark period", check_dark_period),
        ("prediction", check_prediction),
        ("coefficient update", check_coefficient_update),
        ("update against floating point", check_against_float),
        ("frame borders", check_frame_borders),
        ("framing of clean frames", check_framing_clean),
        ("framing, sample frame without its start", check_framing_sample_start_lost),
        ("framing, record start lost after a fault", check_framing_record_start_lost_after_fault),
        ("framing after a core reset", check_framing_core_reset),
        ("framing, surplus record", check_framing_surplus_record),
        ("framing, faults on both streams in one frame", check_framing_faults_in_one_frame),
        ("framing, early starts on both streams", check_framing_early_starts),
        ("framing, records passed without windows", check_framing_passed_without_windows),
        ("framing, a row of surplus beats shifts the pairing", check_framing_surplus_row),
        ("framing, orders the block cannot take", check_framing_refused_orders),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        print("%s ..." % name, flush=True)
        start = time.time()
        failures = check()
        if failures:
            failed += 1
            for failure in failures:
                print("  FAIL %s" % failure)
        else:
            passed += 1
        print("%s %s (%.1f s)" % (name, "failed" if failures else "ok", time.time() - start),
              flush=True)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
