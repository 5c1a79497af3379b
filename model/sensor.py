# Synthetic sensor with known leakage

import numpy

import xtc_model as model

# Leakage into channel c from the regressors N0+S0, E0+W0, N1+S1, E1+W1
LEAKAGE = numpy.array([[0.030, 0.020, 0.010, 0.006],
                       [0.012, 0.008, 0.025, 0.015]])

# Bleed from the well's own other channel, which no regressor models
BLEED = 0.04

NOISE = 3.0


def leakage_in_lsb():
    """Return the leakage in LSB of the Q-1.13 coefficient."""
    return LEAKAGE * (1 << model.COEFFICIENT_FRACTION)


def leakage_coefficients():
    """Return the leakage as Q-1.13 coefficients, rounded to the nearest LSB."""
    return [[int(round(value)) for value in row] for row in leakage_in_lsb()]


def clip_samples(values):
    return numpy.clip(numpy.rint(values), -2048, 2047).astype(int)


def steady_signals(generator, rows, columns, levels):
    """Return true signals that hold a level of a few hundred to 1500 counts and fluctuate."""
    return levels + generator.normal(0.0, 60.0, size=(rows, columns, 2))


def steady_levels(generator, rows, columns):
    return generator.uniform(200.0, 1500.0, size=(rows, columns, 2))


def pulse_signals(generator, rows, columns, probability):
    """Return true signals that are dark except for pulses of 1100 to 1900 counts in one channel."""
    signals = numpy.zeros((rows, columns, 2))
    pulses = generator.random((rows, columns)) < probability
    channels = generator.integers(0, 2, size=(rows, columns))
    amplitudes = generator.uniform(1100.0, 1900.0, size=(rows, columns))
    for channel in range(2):
        mask = pulses & (channels == channel)
        signals[:, :, channel][mask] = amplitudes[mask]
    return signals


def observe(generator, signals):
    """Add neighbor leakage, channel bleed and noise, and quantize to 12 bits."""
    rows, columns, _ = signals.shape
    padded = numpy.zeros((rows + 2, columns + 2, 2))
    padded[1:-1, 1:-1] = signals
    vertical = padded[:-2, 1:-1] + padded[2:, 1:-1]
    horizontal = padded[1:-1, :-2] + padded[1:-1, 2:]
    regressors = [vertical[:, :, 0], horizontal[:, :, 0], vertical[:, :, 1], horizontal[:, :, 1]]

    observed = numpy.array(signals)
    for channel in range(2):
        observed[:, :, channel] += BLEED * signals[:, :, 1 - channel]
        for i in range(4):
            observed[:, :, channel] += LEAKAGE[channel, i] * regressors[i]
    observed += generator.normal(0.0, NOISE, size=observed.shape)
    return clip_samples(observed)


def realistic_record(generator):
    """Return a record with P near 2.0 times the identity and w within 12 LSB of the leakage."""
    entries = []
    for i, j in model.ENTRY_INDEX:
        if i == j:
            entries.append(16384 + int(generator.integers(-2000, 2001)))
        else:
            entries.append(int(generator.integers(-1500, 1501)))
    coefficients = [[value + int(generator.integers(-12, 13)) for value in row]
                    for row in leakage_coefficients()]
    return model.pack_record(entries, coefficients)


def randomized_record(generator):
    """Return a record that drives one corner of the arithmetic."""
    kind = int(generator.integers(0, 5))
    record = realistic_record(generator)
    entries, coefficients = model.unpack_record(record)

    # Draw every field at random
    if kind == 0:
        return int.from_bytes(generator.bytes(32), "little")

    # Replace one field with a random value
    if kind == 1:
        slot = int(generator.integers(0, 18))
        if slot < 10:
            entries[slot] = int(generator.integers(-32768, 32768))
        else:
            coefficients[(slot - 10) // 4][(slot - 10) % 4] = int(generator.integers(-2048, 2048))

    # Push a diagonal entry to the top of its range
    if kind == 2:
        slot = model.DIAGONAL_SLOTS[int(generator.integers(0, 4))]
        entries[slot] = int(generator.integers(30000, 32768))

    # Put every coefficient at a range limit
    if kind == 3:
        coefficients = [[int(generator.choice([-2048, 2047])) for _ in range(4)] for _ in range(2)]

    # Clear P, so alpha sits at its floor
    if kind == 4:
        entries = [0] * 10
    return model.pack_record(entries, coefficients)


def records(generator, rows, columns, randomized_fraction):
    grid = []
    for _ in range(rows):
        row = []
        for _ in range(columns):
            if generator.random() < randomized_fraction:
                row.append(randomized_record(generator))
            else:
                row.append(realistic_record(generator))
        grid.append(row)
    return grid
