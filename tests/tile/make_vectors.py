#!/usr/bin/env python3
# Tile unit test vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import xtc_model as model  # noqa: E402

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
DIAGONAL_SLOTS = model.DIAGONAL_SLOTS


def signed_random(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sample(rng, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return rng.randint(low, high)


def record_of(entries, coefficients):
    return model.pack_record(entries, coefficients)


def realistic_record(rng):
    entries = []
    for slot, (i, j) in enumerate(model.ENTRY_INDEX):
        if i == j:
            entries.append(rng.randint(4000, 30000))
        else:
            entries.append(rng.randint(-3000, 3000))
    coefficients = [[rng.randint(-300, 300) for _ in range(4)] for _ in range(2)]
    return record_of(entries, coefficients)


def random_record(rng):
    return rng.getrandbits(256)


def realistic_window(rng):
    return [sample(rng, -1500, 1500) for _ in range(10)]


def random_window(rng):
    return [sample(rng) for _ in range(10)]


def dark_window(rng):
    window = [0] * 10
    window[0] = sample(rng)
    window[1] = sample(rng)
    return window


def extreme_window(rng):
    return [rng.choice([SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MIN + 1, -1, 0, 1]) for _ in range(10)]


def uniform_window(value, center0=0, center1=0):
    window = [value] * 10
    window[0] = center0
    window[1] = center1
    return window


# Fixed corner wells, each with the feature it exercises
def corner_wells(rng):
    wells = []
    full = [32767] * 10
    full_coefficients = [[2047] * 4, [-2048] * 4]

    # Largest alpha: every pi saturated at -2^17 against x = -4096
    for k in (4, 10):
        wells.append((uniform_window(SAMPLE_MIN), record_of(full, full_coefficients), False, k))

    # Saturated pi and gain: P at -2^15 against x = -4096
    lowest = [-32768] * 10
    for k in (4, 10):
        wells.append((uniform_window(SAMPLE_MIN, 100, -100), record_of(lowest, [[5] * 4, [-5] * 4]), False, k))

    # Alpha at lambda for dark wells, every k
    for k in range(4, 11):
        wells.append((dark_window(rng), realistic_record(rng), False, k))

    # Alpha floored at lambda where x'P x is negative
    negative = [-20000, 100, 100, 100, -20000, 100, 100, -20000, 100, -20000]
    for k in (4, 7, 10):
        wells.append((realistic_window(rng), record_of(negative, [[0] * 4, [0] * 4]), False, k))

    # Diagonal near full scale, so that dividing by lambda overflows
    near = [32000, 10, 10, 10, 32000, 10, 10, 32000, 10, 32000]
    for k in (4, 5, 10):
        wells.append((uniform_window(1, 5, -5), record_of(near, [[1] * 4, [-1] * 4]), False, k))
        wells.append((dark_window(rng), record_of(near, [[1] * 4, [-1] * 4]), False, k))

    # A diagonal that scales to exactly 32767 or 32768, on either side of the overflow test
    for k in range(4, 11):
        for target in (32767, 32768):
            for value in range(28000, 32768):
                if value + model.rnd(value, k) + model.rnd(value, 2 * k) == target:
                    entries = [16384, 0, 0, 0, value, 0, 0, 16384, 0, 16384]
                    wells.append((dark_window(rng), record_of(entries, [[0] * 4, [0] * 4]), False, k))
                    break

    # Saturating residuals and coefficients
    wells.append((uniform_window(SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MIN),
                  record_of([16384, 0, 0, 0, 16384, 0, 0, 16384, 0, 16384], full_coefficients), False, 6))
    wells.append((uniform_window(SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MAX),
                  record_of([16384, 0, 0, 0, 16384, 0, 0, 16384, 0, 16384], full_coefficients), False, 6))

    # Pulses on corner records
    wells.append((uniform_window(SAMPLE_MIN), record_of(full, full_coefficients), True, 4))
    wells.append((extreme_window(rng), random_record(rng), True, 10))

    # Every record bit set and cleared
    wells.append((extreme_window(rng), (1 << 256) - 1, False, 8))
    wells.append((extreme_window(rng), 0, False, 9))
    return wells


def random_well(rng):
    kind = rng.random()
    k = rng.randint(4, 10)
    pulse = rng.random() < 0.2
    if kind < 0.3:
        return realistic_window(rng), realistic_record(rng), pulse, k
    if kind < 0.6:
        return random_window(rng), random_record(rng), pulse, k
    if kind < 0.7:
        return dark_window(rng), realistic_record(rng), pulse, k
    if kind < 0.8:
        return extreme_window(rng), random_record(rng), pulse, k
    if kind < 0.9:
        window = realistic_window(rng)
        window[0] = rng.choice([SAMPLE_MIN, SAMPLE_MAX])
        window[1] = rng.choice([SAMPLE_MIN, SAMPLE_MAX])
        return window, random_record(rng), pulse, k
    return [sample(rng, -30, 30) for _ in range(10)], realistic_record(rng), pulse, k


# Wells whose alpha falls in every binade and at both ends of its mantissa
def alpha_bucket(alpha):
    leading = alpha.bit_length() - 1
    mantissa = (alpha >> (leading - 15)) & 0xFFFF
    if mantissa < 0x8400 or (leading == 15 and mantissa < 0xF400):
        return leading, "low"
    if mantissa >= 0xFC00:
        return leading, "high"
    return leading, None


# Alpha never exceeds lambda + 2^22, so binade 22 has no high end
def binade_wells(rng, per_binade):
    wanted = {(leading, end): per_binade for leading in range(15, 23) for end in ("low", "high")}
    del wanted[(22, "high")]

    def target_of(key, lam):
        leading, end = key
        if leading == 15:
            return rng.randint(0, 3000) if end == "low" else rng.randint(65536 - lam - 900, 65535 - lam)
        fraction = rng.uniform(0.0, 0.03) if end == "low" else rng.uniform(0.97, 1.0)
        return int((1 << leading) * (1.0 + fraction)) - lam

    return alpha_search(rng, wanted, alpha_bucket, target_of)


# Wells that read every entry of the seed table
def seed_index(alpha):
    leading = alpha.bit_length() - 1
    return ((alpha >> (leading - 15)) >> 9) & 0x3F


def seed_wells(rng, per_index):
    wanted = {index: per_index for index in range(64)}

    def target_of(index, lam):
        leading = rng.randint(16, 21)
        mantissa = 32768 + 512 * index + rng.randint(0, 511)
        return ((mantissa << leading) >> 15) - lam

    return alpha_search(rng, wanted, seed_index, target_of)


# Wells whose record depends on the last bit of their seed
def refined(mantissa, seed):
    estimate = model.rnd(mantissa * seed, 15)
    return min(65535, model.rnd(seed * ((1 << 17) - estimate), 16))


def seed_bit_wells(rng):
    wells = []
    missing = []
    for index in range(64):
        seed = model.SEED[index]
        for other in (seed + 1, seed - 1):
            mantissas = [m for m in range(32768 + 512 * index, 33280 + 512 * index)
                         if refined(m, seed) != refined(m, other)]
            if not mantissas:
                continue
            changed = list(model.SEED)
            changed[index] = other
            well = exact_alpha_well(rng, mantissas, changed)
            if well is None:
                missing.append((index, other - seed))
            else:
                wells.append(well)
    return wells, missing


# Reach an exact alpha with x = (v0, v1, 0, 0) and P = diag(c0, c1, 16384, 16384)
def exact_alpha_well(rng, mantissas, changed):
    for _ in range(20000):
        mantissa = rng.choice(mantissas)
        k = rng.randint(4, 10)
        lam = 65536 - (1 << (16 - k))
        shift = rng.choice([1, 2])
        low = (mantissa << shift) - lam
        high = ((mantissa + 1) << shift) - lam
        if high <= 0:
            continue
        target = rng.randint(max(low, 0), high - 1)
        v0 = rng.randint(3000, 4094)
        c0 = min(32767, int(target * 2 ** 21 / v0 ** 2))
        rest = target - model.rnd(v0 * model.rnd(c0 * v0, 12), 9)
        v1 = rng.randint(200, 2000)
        c1 = max(-32768, min(32767, int(round(rest * 2 ** 21 / v1 ** 2))))
        window = [sample(rng), sample(rng), v0 // 2, 0, v0 - v0 // 2, 0, v1 // 2, 0, v1 - v1 // 2, 0]
        entries = [c0, 0, 0, 0, c1, 0, 0, 16384, 0, 16384]
        record = record_of(entries, [[rng.randint(-400, 400) for _ in range(4)] for _ in range(2)])
        trace = {}
        model.tile_well(window, record, False, k, trace=trace)
        alpha = trace["alpha"]
        leading = alpha.bit_length() - 1
        if leading - 15 == shift and (alpha >> shift) == mantissa:
            if model.tile_well(window, record, False, k) != model.tile_well(window, record, False, k, changed):
                return window, record, False, k
    return None


def alpha_search(rng, wanted, classify, target_of):
    wells = []
    attempts = 0
    while any(wanted.values()) and attempts < 200000:
        attempts += 1
        key = rng.choice([key for key, left in wanted.items() if left])
        k = rng.randint(4, 10)
        lam = 65536 - (1 << (16 - k))
        target = target_of(key, lam)
        if target < 0:
            continue

        # Use P = c for every entry and equal regressors v, so that x'P x is about 16 c v^2 / 2^21
        c = rng.randint(1024, 32767)
        v = int(round((target * 2 ** 21 / (16.0 * c)) ** 0.5)) + rng.randint(-2, 2)
        v = max(-4096, min(4094, v * rng.choice([1, -1])))
        half = v // 2
        window = [sample(rng), sample(rng), half, half, v - half, v - half, half, half, v - half, v - half]
        record = record_of([c] * 10, [[rng.randint(-400, 400) for _ in range(4)] for _ in range(2)])
        trace = {}
        model.tile_well(window, record, False, k, trace=trace)
        key = classify(trace["alpha"])
        if wanted.get(key, 0):
            wanted[key] -= 1
            wells.append((window, record, False, k))
    missing = [key for key, left in wanted.items() if left]
    return wells, missing


def hex_line(value, digits):
    return "%0*x" % (digits, value)


def main():
    parser = argparse.ArgumentParser(description="Write tile unit test vectors from the reference model.")
    parser.add_argument("--count", type=int, default=6000, help="number of wells")
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tile_unit"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    print("make_vectors: corner wells")
    wells = corner_wells(rng)
    print("make_vectors: searching for alpha in every binade")
    binade, missing = binade_wells(rng, 4)
    if missing:
        print("make_vectors: no alpha found for %s" % missing)
        return 1
    wells += binade
    print("make_vectors: searching for alpha at every seed index")
    seeded, missing = seed_wells(rng, 3)
    if missing:
        print("make_vectors: no alpha found for seed index %s" % missing)
        return 1
    wells += seeded
    print("make_vectors: searching for alpha where r depends on the last bit of the seed")
    seeded, missing = seed_bit_wells(rng)
    if missing:
        print("make_vectors: no alpha found for seed index and change %s" % missing)
        return 1
    wells += seeded
    print("make_vectors: random wells")
    while len(wells) < args.count:
        wells.append(random_well(rng))

    coverage = {
        "pulse": 0, "alpha at lambda": 0, "alpha above 32": 0, "pi saturated": 0,
        "gain saturated": 0, "scaling skipped": 0, "diagonal clamped": 0,
        "residual saturated": 0, "coefficient saturated": 0,
    }
    for k in range(4, 11):
        coverage["k = %d" % k] = 0

    stimulus_path = os.path.join(args.out, "wells.hex")
    expected_path = os.path.join(args.out, "expected.hex")
    with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
        stimulus.write("// generated by tests/tile/make_vectors.py: {k, pulse, window, record}\n")
        expected.write("// generated by tests/tile/make_vectors.py: {residual, record}\n")
        for window, record, pulse, k in wells:
            trace = {}
            new_record, e0, e1 = model.tile_well(window, record, pulse, k, trace=trace)

            window_bits = 0
            for position, value in enumerate(window):
                window_bits |= model.to_unsigned(value, 12) << (12 * position)
            stimulus_bits = (k << 377) | (int(pulse) << 376) | (window_bits << 256) | record
            residual_bits = model.to_unsigned(e0, 13) | (model.to_unsigned(e1, 13) << 13)
            stimulus.write(hex_line(stimulus_bits, 96) + "\n")
            expected.write(hex_line((residual_bits << 256) | new_record, 72) + "\n")

            coverage["k = %d" % k] += 1
            if abs(e0) == 4096 or e0 == 4095 or abs(e1) == 4096 or e1 == 4095:
                coverage["residual saturated"] += 1
            if pulse:
                coverage["pulse"] += 1
                continue
            lam = 65536 - (1 << (16 - k))
            if trace["alpha"] == lam:
                coverage["alpha at lambda"] += 1
            if trace["alpha"] >= 32 << 16:
                coverage["alpha above 32"] += 1
            if any(abs(value) >= 131071 for value in trace["pi"]):
                coverage["pi saturated"] += 1
            if any(abs(value) >= 131071 for value in trace["gain"]):
                coverage["gain saturated"] += 1
            if trace["overflow"]:
                coverage["scaling skipped"] += 1
            chosen = trace["downdated"] if trace["overflow"] else trace["scaled"]
            if any(chosen[slot] < 0 for slot in DIAGONAL_SLOTS):
                coverage["diagonal clamped"] += 1
            _, old = model.unpack_record(record)
            _, new = model.unpack_record(new_record)
            for channel in range(2):
                for i in range(4):
                    step = model.rnd(trace["gain"][i] * (e0, e1)[channel], 14)
                    if old[channel][i] + step != new[channel][i]:
                        coverage["coefficient saturated"] += 1

    with open(os.path.join(args.out, "count.txt"), "w") as count:
        count.write("%d\n" % len(wells))

    for name, hits in coverage.items():
        print("make_vectors: %-22s %6d" % (name, hits))
    uncovered = [name for name, hits in coverage.items() if hits == 0]
    if uncovered:
        print("make_vectors: uncovered %s" % ", ".join(uncovered))
        return 1
    print("make_vectors: wrote %d wells to %s" % (len(wells), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
