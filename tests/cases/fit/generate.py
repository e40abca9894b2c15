"""Writes segments.hex, the fit bench vectors, from the fit model."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fit  # noqa: E402

SEED = 20261222
WORDS = 144
MARK = 0xA5A5


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def ringing(rng, noise):
    amplitude = rng.uniform(500, 20000)
    frequency = rng.uniform(0.02, 0.3)
    decay = rng.uniform(0.005, 0.2)
    offset = rng.uniform(-32768, 32767)
    phase = rng.uniform(0, 2 * math.pi)
    return [clip(offset + amplitude * math.exp(-decay * n) * math.cos(2 * math.pi * frequency * n + phase)
                 + rng.gauss(0, noise)) for n in range(128)]


def wide(rng):
    amplitude = rng.uniform(0, 60000)
    frequency = rng.uniform(0, 0.5)
    decay = rng.uniform(-0.02, 1.5)
    offset = rng.uniform(-40000, 40000)
    return [clip(offset + amplitude * math.exp(-decay * n) * math.cos(2 * math.pi * frequency * n))
            for n in range(128)]


def degenerate():
    cases = []
    for level in (0, 1, -1, 32767, -32768, 12345):
        cases.append([level] * 128)
    for period in (2, 4, 6, 8, 16, 32):
        cases.append([32767 if (n * 2 // period) % 2 else -32768 for n in range(128)])
    cases.append([(n % 2) * 2 - 1 for n in range(128)])
    cases.append([n for n in range(128)])
    cases.append([-n for n in range(128)])
    cases.append([n * 512 - 32768 for n in range(128)])
    cases.append([32767 - n * 512 for n in range(128)])
    cases.append([n * n * 4 - 32768 for n in range(128)])
    for position in (0, 1, 2, 64, 125, 126, 127):
        cases.append([32767 if n == position else -32768 for n in range(128)])
        cases.append([1000 if n == position else 0 for n in range(128)])
    cases.append([32767 if n >= 64 else -32768 for n in range(128)])
    cases.append([clip(32767 * math.cos(math.pi * n / 2)) for n in range(128)])
    cases.append([clip(30000 * 1.02 ** n * math.cos(0.4 * n) / 20) for n in range(128)])
    return cases


def rounding_ties():
    # impulses whose offset lands exactly halfway between two integers
    cases = []
    for position in (2, 60):
        for amplitude in range(1, 4000):
            for sign in (-1, 1):
                samples = [0] * 128
                samples[position] = sign * amplitude
                t = fit.fit_trace(samples)
                if t["flags"] != 1 and abs(t["offset_reduced"]) % (126 * 128) == 63 * 128:
                    cases.append(samples)
            if len(cases) >= 2 * (1 + (position == 60)):
                break
    return cases


def directed(rng):
    # segments on the edges of the roundings and of the unit radius, found by a seeded search
    wanted = {
        "a1 tie": lambda t: t["coefficient1"] % 128 == 64,
        "a2 tie": lambda t: t["coefficient2"] % 128 == 64,
        "radius tie": lambda t: t["radius_fine"] % 512 == 256,
        "frequency tie": lambda t: t["angle"] % 256 == 128,
        "decay tie": lambda t: t["log_value"] % 256 == 128,
        "unit radius": lambda t: t["radius_fine"] == 1 << 24,
    }
    found = dict.fromkeys(wanted, 0)
    cases = []
    for _ in range(200000):
        if all(count >= 2 for count in found.values()):
            break
        if rng.random() < 0.5:
            samples = ringing(rng, rng.choice([0, 4]))
        else:
            amplitude = rng.uniform(1000, 20000)
            frequency = rng.uniform(0.02, 0.45)
            phase = rng.uniform(0, 2 * math.pi)
            samples = [clip(amplitude * math.cos(2 * math.pi * frequency * n + phase)) for n in range(128)]
        t = fit.fit_trace(samples)
        if t["flags"] != 0:
            continue
        for name, test in wanted.items():
            if found[name] < 2 and test(t):
                found[name] += 1
                cases.append(samples)
                break
    missing = [name for name, count in found.items() if count < 2]
    if missing:
        raise SystemExit("no directed segment found for " + ", ".join(missing))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED, help="another seed gives random segments only")
    parser.add_argument("--output", default=os.path.join(HERE, "segments.hex"))
    arguments = parser.parse_args()

    for name, value in fit.table_values().items():
        if getattr(fit, name) != value:
            raise SystemExit("the model's %s differs from its double-precision value" % name)

    rng = random.Random(arguments.seed)
    if arguments.seed == SEED:
        segments = degenerate() + rounding_ties() + directed(random.Random(SEED + 1))
        scale = 1
    else:
        segments = []
        scale = 2
    for _ in range(400 * scale):
        segments.append(ringing(rng, rng.choice([0, 1, 4, 16, 64])))
    for _ in range(100 * scale):
        segments.append(wide(rng))
    for _ in range(40 * scale):
        segments.append([rng.randrange(-32768, 32768) for _ in range(128)])
    for _ in range(20 * scale):
        segments.append([rng.choice([-32768, 32767]) for _ in range(128)])

    counts = dict(singular=0, real=0, complex=0, saturated=0, decay_full=0, decay_zero=0, ties=0)
    lines = ["// generated by tests/cases/fit/generate.py from the fit model, do not edit"]
    lines.append("// %d segments, one a line: 128 samples, 8 measurement words, a1 a2 c radius freq decay flags, a5a5" % len(segments))
    for number, samples in enumerate(segments):
        result = fit.fit_segment(samples)
        measure = [number & 0xFFFF, (~number) & 0xFFFF] + [rng.randrange(65536) for _ in range(6)]
        expected = [result[key] for key in ("a1", "a2", "c", "radius", "freq", "decay", "flags")]
        words = [s & 0xFFFF for s in samples] + measure + expected + [MARK]
        assert len(words) == WORDS
        lines.append(" ".join("%04x" % w for w in words))
        if result["flags"] == 1:
            counts["singular"] += 1
        elif result["flags"] == 2:
            counts["real"] += 1
        else:
            counts["complex"] += 1
        if result["a1"] in (0x7FFF, 0x8000) or result["a2"] in (0x7FFF, 0x8000) or result["c"] in (0x7FFF, 0x8000):
            counts["saturated"] += 1
        if result["flags"] == 0 and result["decay"] == 0xFFFF:
            counts["decay_full"] += 1
        if result["flags"] == 0 and result["decay"] == 0:
            counts["decay_zero"] += 1
        trace = fit.fit_trace(samples)
        if trace["flags"] != 1 and abs(trace["offset_reduced"]) % (126 * 128) == 63 * 128:
            counts["ties"] += 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("segments %d" % len(segments))
    print(" ".join("%s %d" % item for item in counts.items()))


if __name__ == "__main__":
    main()
