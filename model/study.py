# Number format study

import argparse
import sys
import time

import numpy

import sensor
import xtc_model as model

# A bias of 4 LSB (2^-11) leaves 1 count at a regressor of 2047 counts, one neighbor at full scale
TOLERANCE = 4.0

# Allowance over double precision for a run that the data, not the formats, limits
MARGIN = 1.0

TRUTH = sensor.leakage_in_lsb()
START_ENTRIES = [16384, 0, 0, 0, 16384, 0, 0, 16384, 0, 16384]
DARK_ENTRIES = [20000, 8000, 8000, 0, 20000, -8000, 0, 20000, 0, 20000]


def pulsed_neighbors(generator, updates):
    """Return neighbor samples that are dark except for pulses of 200 to 1500 counts."""
    signals = numpy.zeros((updates, 4, 2))
    pulses = generator.random((updates, 4)) < 0.3
    channels = generator.integers(0, 2, size=(updates, 4))
    amplitudes = generator.uniform(200.0, 1500.0, size=(updates, 4))
    for channel in range(2):
        mask = pulses & (channels == channel)
        signals[:, :, channel][mask] = amplitudes[mask]
    return signals + generator.normal(0.0, sensor.NOISE, size=signals.shape)


def steady_neighbors(generator, updates):
    """Return neighbor samples that hold levels of 200 to 1500 counts with 10% fluctuation."""
    levels = generator.uniform(200.0, 1500.0, size=(1, 4, 2))
    return levels * (1.0 + generator.normal(0.0, 0.1, size=(updates, 4, 2)))


def dark_neighbors(generator, updates):
    return numpy.zeros((updates, 4, 2))


def windows(generator, neighbors, dark=False):
    """Return pulse-free windows whose centers hold only the known leakage and noise."""
    neighbors = sensor.clip_samples(neighbors)
    north, south, west, east = (neighbors[:, index, :] for index in range(4))
    x = numpy.stack([north[:, 0] + south[:, 0], east[:, 0] + west[:, 0],
                     north[:, 1] + south[:, 1], east[:, 1] + west[:, 1]], axis=1)
    centers = x @ sensor.LEAKAGE.T
    if not dark:
        centers = centers + generator.normal(0.0, sensor.NOISE, size=centers.shape)
    centers = sensor.clip_samples(centers)
    stacked = numpy.concatenate([centers, north, south, west, east], axis=1)
    return stacked.tolist()


def run(record, window_list, k):
    """Run one well through many updates and record what the formats do."""
    count = len(window_list)
    coefficients = numpy.zeros((count, 2, 4))
    residuals = numpy.zeros((count, 2))
    lowest = numpy.zeros(count)
    largest = numpy.zeros(count)
    gains = numpy.zeros(count)
    left = numpy.zeros((count, 2))
    overflow = 0
    used = numpy.array(model.unpack_record(record)[1], dtype=float)
    for update, window in enumerate(window_list):
        trace = {}
        record, e0, e1 = model.tile_well(window, record, False, k, trace=trace)

        # Measure the leakage that the prediction missed, in counts
        x = numpy.array(model.regressors(window), dtype=float)
        left[update] = (used - TRUTH) @ x / (1 << model.COEFFICIENT_FRACTION)

        entries, coefficient_rows = model.unpack_record(record)
        used = numpy.array(coefficient_rows, dtype=float)
        matrix = numpy.array(model.full_matrix(entries), dtype=float)
        lowest[update] = numpy.linalg.eigvalsh(matrix)[0]
        largest[update] = max(entries[slot] for slot in model.DIAGONAL_SLOTS)
        coefficients[update] = coefficient_rows
        residuals[update] = (e0, e1)
        gains[update] = max(abs(value) for value in trace["gain"])
        overflow += int(trace["overflow"])
    return record, {"coefficients": coefficients, "residuals": residuals, "lowest": lowest,
                    "largest": largest, "gains": gains, "overflow": overflow, "left": left}


def float_bias(window_list, k, tail):
    """Return the bias of double-precision RLS on the same windows, in LSB of Q-1.13."""
    forgetting = 1.0 - 2.0 ** -k
    matrix = numpy.array(model.full_matrix(START_ENTRIES), dtype=float) / 8192
    coefficients = numpy.zeros((2, 4))
    total = numpy.zeros((2, 4))
    for update, window in enumerate(window_list):
        x = numpy.array(model.regressors(window), dtype=float)
        residual = numpy.array(window[:2], dtype=float) - coefficients @ x
        scaled = x / 4096
        pi = matrix @ scaled
        gain = pi / (forgetting + scaled @ pi)
        matrix = (matrix - numpy.outer(gain, pi)) / forgetting

        # Restore symmetry, because the skew part of the rounding error grows by 1/lambda
        matrix = (matrix + matrix.T) / 2
        coefficients += numpy.outer(residual, gain) / 4096
        if update >= len(window_list) - tail:
            total += coefficients
    return float(numpy.abs(total / tail * (1 << model.COEFFICIENT_FRACTION) - TRUTH).max())


def summary(history, tail):
    coefficients = history["coefficients"][-tail:]
    bias = numpy.abs(coefficients.mean(axis=0) - TRUTH)
    return {
        "bias": float(bias.max()),
        "jitter": float(coefficients.std(axis=0).max()),
        "residual": float(numpy.sqrt(numpy.mean(history["residuals"][-tail:] ** 2))),
        "left": float(numpy.sqrt(numpy.mean(history["left"][-tail:] ** 2))),
        "overflow": history["overflow"],
        "lowest": float(history["lowest"].min()),
        "negative": (int(numpy.argmax(history["lowest"] < 0))
                     if history["lowest"].min() < 0 else None),
        "gain": int(numpy.median(history["gains"][-tail:])),
        "largest": int(history["largest"].max()),
        "final": history["coefficients"][-1].astype(int).tolist(),
    }


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--updates", type=int, default=20000)
    parser.add_argument("--dark", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=0)
    arguments = parser.parse_args()
    updates = arguments.updates
    tail = updates // 4

    start = model.pack_record(START_ENTRIES, [[0] * 4, [0] * 4])
    convergence_rows = []
    dark_rows = []
    failures = []
    print("leakage in LSB of Q-1.13: %s" % numpy.round(TRUTH, 2).tolist())
    print("a run passes with P positive semi-definite and a bias of the mean of the last %d "
          "updates at most %.1f LSB or at most %.1f LSB above double precision"
          % (tail, TOLERANCE, MARGIN), flush=True)

    for profile, neighbors in [("pulsed", pulsed_neighbors), ("steady", steady_neighbors)]:
        for k in range(4, 11):
            began = time.time()
            generator = numpy.random.default_rng(1000 * k + len(profile) + 100000 * arguments.seed)
            window_list = windows(generator, neighbors(generator, updates))
            converged, history = run(start, window_list, k)
            result = summary(history, tail)
            reference = float_bias(window_list, k, tail)
            if result["bias"] <= TOLERANCE:
                rule = "tolerance"
            elif result["bias"] <= reference + MARGIN:
                rule = "double"
            else:
                rule = "no"
            positive = result["lowest"] >= 0
            if rule == "no" or not positive:
                failures.append("%s k=%d" % (profile, k))
            negative = result["negative"] if result["negative"] is not None else "never"
            print("%s k=%d: bias %.2f LSB (floating point %.2f), jitter %.2f, residual rms %.2f, "
                  "leakage left %.2f, median gain %d, step 7 %d, lowest eigenvalue %.2f, "
                  "first negative %s, largest diagonal %d, final w %s (%.0f s)"
                  % (profile, k, result["bias"], reference, result["jitter"], result["residual"],
                     result["left"], result["gain"], result["overflow"], result["lowest"],
                     negative, result["largest"], result["final"], time.time() - began),
                  flush=True)
            convergence_rows.append([profile, k, "%.2f" % result["bias"], "%.2f" % reference,
                                     "%.2f" % result["jitter"], "%.2f" % result["residual"],
                                     "%.2f" % result["left"], result["gain"], result["overflow"],
                                     "%.1f" % result["lowest"], negative, result["largest"], rule,
                                     "yes" if positive else "no"])

            # Dark period after convergence, then signal again
            if profile != "pulsed":
                continue
            dark_windows = windows(generator, dark_neighbors(generator, arguments.dark), dark=True)
            after_dark, dark_history = run(converged, dark_windows, k)
            dark_result = summary(dark_history, arguments.dark)
            drift = int(numpy.abs(dark_history["coefficients"][-1]
                                  - history["coefficients"][-1]).max())
            light = windows(generator, pulsed_neighbors(generator, arguments.dark))
            _, recovery_history = run(after_dark, light, k)
            recovery = summary(recovery_history, arguments.dark // 2)

            # Dark period from a matrix with off-diagonal terms
            off_diagonal = model.pack_record(DARK_ENTRIES, [[0] * 4, [0] * 4])
            _, skew_history = run(off_diagonal, dark_windows, k)
            skew = summary(skew_history, arguments.dark)
            positive = dark_result["lowest"] >= 0 and skew["lowest"] >= 0
            if not positive:
                failures.append("dark k=%d" % k)
            print("dark k=%d: step 7 %d, lowest eigenvalue %.2f, largest diagonal %d, "
                  "coefficient drift %d, bias after %d light updates %.2f; "
                  "off-diagonal start: step 7 %d, lowest eigenvalue %.2f, largest diagonal %d"
                  % (k, dark_result["overflow"], dark_result["lowest"], dark_result["largest"],
                     drift, arguments.dark, recovery["bias"], skew["overflow"], skew["lowest"],
                     skew["largest"]), flush=True)
            dark_rows.append([k, dark_result["overflow"], "%.1f" % dark_result["lowest"],
                              dark_result["largest"], drift, "%.2f" % recovery["bias"],
                              skew["overflow"], "%.1f" % skew["lowest"], skew["largest"],
                              "yes" if positive else "no"])

    print_table("Convergence over %d pulse-free updates" % updates,
                ["Neighbors", "k", "Bias", "Float bias", "Jitter", "Residual", "Left", "Gain",
                 "Step 7",
                 "Lowest", "Negative at", "Largest", "Bias rule", "PSD"],
                convergence_rows)
    print_table("Dark period of %d updates" % arguments.dark,
                ["k", "Step 7", "Lowest", "Largest", "Drift", "Bias after",
                 "Step 7 (skew)", "Lowest (skew)", "Largest (skew)", "PSD"],
                dark_rows)
    print()
    if failures:
        print("failing the bias rule or not positive semi-definite: %s" % ", ".join(failures))
        sys.exit(1)
    print("every run passes the bias rule and keeps P positive semi-definite")


if __name__ == "__main__":
    main()
