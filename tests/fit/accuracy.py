"""Accuracy of the fit model against its double-precision reference."""

import argparse
import importlib.util
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import fit  # noqa: E402

spec = importlib.util.spec_from_file_location("generate", os.path.join(ROOT, "tests", "cases", "fit", "generate.py"))
generate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generate)

FIELDS = ("a1", "a2", "c", "radius", "freq", "decay")
SCALE = dict(a1=16384, a2=16384, c=1, radius=32768, freq=65536, decay=65536)
SIGNED = ("a1", "a2", "c")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--limit", type=float, default=2.0, help="largest error allowed, in LSB")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    worst = dict.fromkeys(FIELDS, 0.0)
    squares = dict.fromkeys(FIELDS, 0.0)
    compared = 0
    flag_misses = 0
    for _ in range(arguments.count):
        samples = generate.ringing(rng, rng.choice([0, 1, 4, 16, 64]))
        exact = fit.fit_segment(samples)
        reference = fit.fit_segment_float(samples)
        if exact["flags"] != reference["flags"]:
            flag_misses += 1
            continue
        if exact["flags"] != 0:
            continue
        compared += 1
        for field in FIELDS:
            value = fit.to_signed16(exact[field]) if field in SIGNED else exact[field]
            target = reference[field] * SCALE[field]
            if field in SIGNED:
                target = max(-32768.0, min(32767.0, target))
            else:
                target = max(0.0, min(65535.0, target))
            error = value - target
            worst[field] = max(worst[field], abs(error))
            squares[field] += error * error

    print("seed %d, %d segments, %d with complex roots compared, %d flag mismatches"
          % (arguments.seed, arguments.count, compared, flag_misses))
    print("%-7s %10s %10s" % ("field", "max LSB", "rms LSB"))
    for field in FIELDS:
        print("%-7s %10.3f %10.3f" % (field, worst[field], math.sqrt(squares[field] / max(compared, 1))))
    failed = flag_misses != 0 or compared == 0 or any(worst[field] > arguments.limit for field in FIELDS)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
