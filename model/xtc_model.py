# Barisal-XTC reference model

import collections

SAMPLE_BITS = 12
COEFFICIENT_BITS = 12
COEFFICIENT_FRACTION = 13
ENTRY_BITS = 16
RESIDUAL_BITS = 13
PI_BITS = 18
GAIN_BITS = 18
K_MIN = 4
K_MAX = 10

# Added to every stored diagonal entry, above the rounding of the downdate
DIAGONAL_LOAD = 2

# Upper triangle of P in record order
ENTRY_INDEX = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
DIAGONAL_SLOTS = [0, 4, 7, 9]

# Window positions in tile port order
WINDOW_NAMES = ["C0", "C1", "N0", "N1", "S0", "S1", "W0", "W1", "E0", "E1"]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Reciprocal seed table
def seed_entry(index):
    divisor = 129 + 2 * index
    return min(65535, ((1 << 24) + divisor) // (2 * divisor))


SEED = [seed_entry(index) for index in range(64)]


def reciprocal(alpha, seed=SEED):
    """Return (r, n) with 1/alpha close to r * 2^-(16+n), alpha in Q7.16."""
    leading = alpha.bit_length() - 1
    if leading < 15 or leading > 22:
        raise ValueError("alpha %d outside the reciprocal range" % alpha)
    exponent = leading - 16

    # Normalize to a Q1.15 mantissa
    mantissa = (alpha >> (leading - 15)) & 0xFFFF

    # Look up the seed
    first = seed[(mantissa >> 9) & 0x3F]

    # Refine with one Newton step
    product = rnd(mantissa * first, 15)
    correction = (1 << 17) - product
    result = min(65535, rnd(first * correction, 16))
    return result, exponent


# Record fields
def unpack_record(record):
    entries = [to_signed(record >> (16 * slot), 16) for slot in range(10)]
    coefficients = []
    for channel in range(2):
        row = []
        for i in range(4):
            offset = 160 + 12 * (4 * channel + i)
            row.append(to_signed(record >> offset, 12))
        coefficients.append(row)
    return entries, coefficients


def pack_record(entries, coefficients):
    record = 0
    for slot, entry in enumerate(entries):
        record |= to_unsigned(entry, 16) << (16 * slot)
    for channel in range(2):
        for i in range(4):
            offset = 160 + 12 * (4 * channel + i)
            record |= to_unsigned(coefficients[channel][i], 12) << offset
    return record


def full_matrix(entries):
    matrix = [[0] * 4 for _ in range(4)]
    for slot, (i, j) in enumerate(ENTRY_INDEX):
        matrix[i][j] = entries[slot]
        matrix[j][i] = entries[slot]
    return matrix


# Regressors and pulse flag
def regressors(window):
    c0, c1, n0, n1, s0, s1, w0, w1, e0, e1 = window
    return [n0 + s0, e0 + w0, n1 + s1, e1 + w1]


def pulse_flag(center0, center1, threshold0, threshold1):
    return center0 > threshold0 or center1 > threshold1


def predict(window, coefficients):
    x = regressors(window)
    residuals = []
    for channel in range(2):
        accumulator = sum(coefficients[channel][i] * x[i] for i in range(4))
        leakage = rnd(accumulator, COEFFICIENT_FRACTION)
        residuals.append(sat(window[channel] - leakage, RESIDUAL_BITS))
    return residuals


def rls_update(x, residuals, entries, coefficients, k, seed=SEED, trace=None):
    matrix = full_matrix(entries)

    # Step 1, pi = P x
    pi = [sat(rnd(sum(matrix[i][j] * x[j] for j in range(4)), 12), PI_BITS) for i in range(4)]

    # Step 2, alpha = lambda + x'P x, floored at lambda
    quadratic = rnd(sum(x[i] * pi[i] for i in range(4)), 9)
    floor = 65536 - (1 << (16 - k))
    alpha = max(floor + quadratic, floor)

    # Steps 3 and 4, gain
    r, exponent = reciprocal(alpha, seed)
    gain = [sat(rnd(pi[i] * r, 16 + exponent), GAIN_BITS) for i in range(4)]

    # Steps 5 and 6, downdate and division by lambda
    downdated = []
    scaled = []
    for (i, j), entry in zip(ENTRY_INDEX, entries):
        u = entry - rnd(gain[i] * pi[j], 13)
        downdated.append(u)
        scaled.append(u + rnd(u, k) + rnd(u, 2 * k))

    # Step 7, scale the whole matrix or none of it
    overflow = any(scaled[slot] > 32767 for slot in DIAGONAL_SLOTS)
    chosen = downdated if overflow else scaled
    new_entries = [sat(value, ENTRY_BITS) for value in chosen]

    # Clamp and load the diagonal
    for slot in DIAGONAL_SLOTS:
        new_entries[slot] = min(32767, max(0, new_entries[slot]) + DIAGONAL_LOAD)

    # Step 8, coefficients
    new_coefficients = []
    for channel in range(2):
        row = []
        for i in range(4):
            step = rnd(gain[i] * residuals[channel], 12)
            row.append(sat(coefficients[channel][i] + step, COEFFICIENT_BITS))
        new_coefficients.append(row)

    if trace is not None:
        trace.update(pi=pi, quadratic=quadratic, alpha=alpha, r=r, exponent=exponent,
                     gain=gain, downdated=downdated, scaled=scaled, overflow=overflow)
    return new_entries, new_coefficients


def tile_well(window, record, pulse, k, seed=SEED, trace=None):
    """One well through the tile: returns (new_record, e0, e1)."""
    if not K_MIN <= k <= K_MAX:
        raise ValueError("k %d outside %d to %d" % (k, K_MIN, K_MAX))

    # Take plain integers, because numpy integers would wrap in the record shifts
    window = [int(value) for value in window]
    record = int(record)
    k = int(k)
    entries, coefficients = unpack_record(record)
    residuals = predict(window, coefficients)
    if pulse:
        return record, residuals[0], residuals[1]
    new_entries, new_coefficients = rls_update(regressors(window), residuals, entries,
                                               coefficients, k, seed, trace)
    return pack_record(new_entries, new_coefficients), residuals[0], residuals[1]


# Stream beats
def pack_sample_beat(well0, well1):
    beat = 0
    for position, value in enumerate([well0[0], well0[1], well1[0], well1[1]]):
        beat |= to_unsigned(value, 12) << (12 * position)
    return beat


def unpack_sample_beat(beat):
    values = [to_signed(beat >> (12 * position), 12) for position in range(4)]
    return (values[0], values[1]), (values[2], values[3])


def pack_state_beat(record0, record1):
    return record0 | (record1 << 256)


def unpack_state_beat(beat):
    mask = (1 << 256) - 1
    return beat & mask, (beat >> 256) & mask


def pack_compensated_beat(residuals0, residuals1):
    beat = 0
    for position, value in enumerate([residuals0[0], residuals0[1], residuals1[0], residuals1[1]]):
        beat |= to_unsigned(value, 13) << (13 * position)
    return beat


def unpack_compensated_beat(beat):
    values = [to_signed(beat >> (13 * position), 13) for position in range(4)]
    return (values[0], values[1]), (values[2], values[3])


# Frame
def window_of(samples, row, column):
    rows = len(samples)
    columns = len(samples[0])

    def read(r, c, channel):
        if 0 <= r < rows and 0 <= c < columns:
            return samples[r][c][channel]
        return 0

    return [read(row, column, 0), read(row, column, 1),
            read(row - 1, column, 0), read(row - 1, column, 1),
            read(row + 1, column, 0), read(row + 1, column, 1),
            read(row, column - 1, 0), read(row, column - 1, 1),
            read(row, column + 1, 0), read(row, column + 1, 1)]


def run_frame(columns, rows, thresholds, k, samples, records):
    """Return the records, residual pairs and pulse flags of a frame in row-major order."""
    if columns < 16 or columns > 4096 or columns % 8:
        raise ValueError("columns %d not in 16 to 4096 in steps of 8" % columns)
    if rows < 2 or rows > 3072:
        raise ValueError("rows %d not in 2 to 3072" % rows)
    if len(samples) != rows or len(records) != rows:
        raise ValueError("frame does not match its geometry")

    out_records = []
    residuals = []
    pulses = []
    for row in range(rows):
        for column in range(columns):
            window = window_of(samples, row, column)
            pulse = pulse_flag(window[0], window[1], thresholds[0], thresholds[1])
            record, e0, e1 = tile_well(window, records[row][column], pulse, k)
            out_records.append(record)
            residuals.append((e0, e1))
            pulses.append(pulse)
    return out_records, residuals, pulses


def frame_beats(columns, rows, thresholds, k, samples, records):
    """Return the stream beats of a frame: samples, state in, state out, compensated, pulse pairs."""
    out_records, residuals, pulses = run_frame(columns, rows, thresholds, k, samples, records)
    flat_records = [records[row][column] for row in range(rows) for column in range(columns)]
    sample_beats = []
    for row in range(rows):
        for column in range(0, columns, 2):
            sample_beats.append(pack_sample_beat(samples[row][column], samples[row][column + 1]))
    state_in = []
    state_out = []
    compensated = []
    pulse_pairs = []
    for index in range(0, rows * columns, 2):
        state_in.append(pack_state_beat(flat_records[index], flat_records[index + 1]))
        state_out.append(pack_state_beat(out_records[index], out_records[index + 1]))
        compensated.append(pack_compensated_beat(residuals[index], residuals[index + 1]))
        pulse_pairs.append(int(pulses[index]) | (int(pulses[index + 1]) << 1))
    return sample_beats, state_in, state_out, compensated, pulse_pairs


# Framing and pairing
SAMPLE_TUSER = 1
SAMPLE_TLAST = 2
RECORD_TUSER = 4
RECORD_TLAST = 8

RecordBeat = collections.namedtuple("RecordBeat", "processed frame pair error")
SampleBeat = collections.namedtuple("SampleBeat", "frame position error")
Counted = collections.namedtuple("Counted", "frame position error early run")


class SampleFrame:
    """One sample frame: its first beat, window pairs built and issued, and its fate."""

    def __init__(self, number, first, abandoned):
        self.number = number
        self.first = first
        self.built = 0
        self.issued = 0
        self.abandoned = abandoned

    @property
    def status(self):
        if not self.abandoned:
            return "used"
        return "abandoned" if self.issued else "dropped"


class FrameCount:
    """Beat count of one input stream."""

    def __init__(self, number, frame_beats):
        self.frame_beats = frame_beats
        self.frame = None
        self.position = 0
        self.next_number = number
        self.run = []

    def due(self):
        return self.frame is None or self.position == self.frame_beats

    def begin(self):
        self.frame = self.next_number
        self.next_number += 1
        self.position = 0
        self.run = []
        return self.frame


class Framing:
    """Framing and pairing of s_smp and s_st, beat by beat in the order of the handshakes.

    Each beat is given as tuser and tlast. A sample beat and a record beat taken on one
    edge go to edge(), which checks both against the frames abandoned before that edge.
    Frame numbers count on across a core reset, and both streams restart at one number.

    records holds a RecordBeat for every record beat. A processed beat meets window pair
    `pair` of sample frame `frame`. For a beat returned unchanged they give its place in the
    record count, or None for a surplus beat. sample_beats holds the frame and place of
    every sample beat, None where it was dropped outside a frame. sample_frames holds a
    SampleFrame for every sample frame begun. error is the ERROR register.

    Records taken on or before the edge of an offending sample beat are taken as issued,
    as when no hold delays the abandonment. Records still in flight at a core reset are
    lost in the block, which the model leaves to the caller. COLUMNS and ROWS stay fixed.

    An order the block cannot take raises ValueError: a record that is issued before its
    window pair is built, or a record where a start is due before that frame's sample
    frame has begun or been abandoned.
    """

    def __init__(self, columns, rows):
        if columns < 16 or columns > 4096 or columns % 8:
            raise ValueError("columns %d not in 16 to 4096 in steps of 8" % columns)
        if rows < 2 or rows > 3072:
            raise ValueError("rows %d not in 2 to 3072" % rows)
        self.row_beats = columns // 2
        self.frame_beats = rows * columns // 2
        self.records = []
        self.sample_beats = []
        self.sample_frames = []
        self.frames = {}
        self.abandoned = set()
        self.samples = FrameCount(0, self.frame_beats)
        self.state = FrameCount(0, self.frame_beats)
        self.core_reset()

    def core_reset(self):
        number = max(self.samples.next_number, self.state.next_number)
        self.samples = FrameCount(number, self.frame_beats)
        self.state = FrameCount(number, self.frame_beats)
        self.hunting = True
        self.error = 0

    def abandon(self, frame):
        self.abandoned.add(frame)
        if frame in self.frames:
            self.frames[frame].abandoned = True

    def sample_begun(self, frame):
        return frame < self.samples.next_number or frame in self.abandoned

    def count(self, count, index, tuser, tlast, seen, tuser_bit, tlast_bit):
        error = 0
        early = False
        run = []

        # Collect beats without tuser where a start is due
        if count.due() and not tuser:
            count.run.append(index)
            if len(count.run) < self.row_beats:
                return Counted(None, None, tuser_bit, False, [])

            # Take a row-long run as the due frame without its start mark
            run = count.run
            frame = count.begin()
            self.abandon(frame)
            count.position = self.row_beats
            return Counted(frame, self.row_beats - 1, tuser_bit, False, run)

        # Begin a frame, or end the current one early
        if count.due():
            frame = count.begin()
        elif tuser:
            if count.frame not in seen:
                error |= tuser_bit
            self.abandon(count.frame)
            frame = count.begin()
            early = True
        else:
            frame = count.frame

        # Check tlast against the count
        position = count.position
        count.position += 1
        expected = position % self.row_beats == self.row_beats - 1
        if bool(tlast) != expected and frame not in seen:
            error |= tlast_bit
            self.abandon(frame)
        return Counted(frame, position, error, early, run)

    def sample(self, tuser, tlast, seen=None):
        index = len(self.sample_beats)

        # Drop samples until the first start after a core reset
        if self.hunting and not tuser:
            self.sample_beats.append(SampleBeat(None, None, 0))
            return
        self.hunting = False

        counted = self.count(self.samples, index, tuser, tlast,
                             self.abandoned if seen is None else seen, SAMPLE_TUSER, SAMPLE_TLAST)
        self.error |= counted.error
        self.sample_beats.append(SampleBeat(counted.frame, counted.position, counted.error))
        if counted.frame is None:
            return

        # Open the sample frame at its first beat
        frame = self.frames.get(counted.frame)
        if frame is None:
            first = counted.run[0] if counted.run else index
            frame = SampleFrame(counted.frame, first, counted.frame in self.abandoned)
            self.frames[counted.frame] = frame
            self.sample_frames.append(frame)
        for position, run_index in enumerate(counted.run):
            self.sample_beats[run_index] = SampleBeat(counted.frame, position,
                                                      self.sample_beats[run_index].error)

        # Build window pairs, the last row with the flush
        if counted.position == self.frame_beats - 1:
            frame.built = self.frame_beats
        else:
            frame.built = max(frame.built, counted.position - self.row_beats + 1)

    def record(self, tuser, tlast, seen=None):
        index = len(self.records)

        # Hold a record where a start is due until its sample frame has begun
        if self.state.due() and not self.sample_begun(self.state.next_number):
            raise ValueError("record beat %d taken before sample frame %d began"
                             % (index, self.state.next_number))

        counted = self.count(self.state, index, tuser, tlast,
                             self.abandoned if seen is None else seen, RECORD_TUSER, RECORD_TLAST)
        self.error |= counted.error

        # Pass an early start beat, because its window pair may not be built yet
        processed = counted.frame is not None and counted.frame not in self.abandoned
        processed = processed and not counted.early
        if processed:
            frame = self.frames.get(counted.frame)
            if frame is None or frame.built <= counted.position:
                raise ValueError("record beat %d taken before window pair %d of frame %d"
                                 % (index, counted.position, counted.frame))
            frame.issued += 1
        self.records.append(RecordBeat(processed, counted.frame, counted.position, counted.error))

        # Place a row-long run in its frame
        for position, run_index in enumerate(counted.run):
            self.records[run_index] = RecordBeat(False, counted.frame, position,
                                                 self.records[run_index].error)

    def edge(self, sample_beat, record_beat):
        seen = set(self.abandoned)
        self.record(*record_beat, seen=seen)
        self.sample(*sample_beat, seen=seen)


def run_framing(events, columns, rows):
    """Return the Framing after a list of events in handshake order.

    An event is ("sample", tuser, tlast), ("record", tuser, tlast), ("core_reset",), or
    ("edge", (tuser, tlast), (tuser, tlast)) for a sample and a record taken on one edge.
    """
    framing = Framing(columns, rows)
    for event in events:
        if event[0] == "sample":
            framing.sample(event[1], event[2])
        elif event[0] == "record":
            framing.record(event[1], event[2])
        elif event[0] == "edge":
            framing.edge(event[1], event[2])
        elif event[0] == "core_reset":
            framing.core_reset()
        else:
            raise ValueError("unknown event %r" % (event,))
    return framing
