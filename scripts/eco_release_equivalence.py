#!/usr/bin/env python3
"""Verdicts of the equivalence checker for an ECO netlist against the RTL
that the ECO changed.

usage: eco_release_equivalence.py --differs PORTS REPORT.json ... --equal REPORT.json

Each --differs comparison must find the designs different, with every
difference that it proves at one of the comma-separated PORTS (a port or one
of its bits). The --equal comparison, with the changed ports taken off both
designs, must prove them equal.
"""
import argparse
import json
import re
import sys


def fail(message):
    print(f"eco_release_equivalence: FAIL ({message})")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--differs", nargs=2, action="append", default=[], metavar=("PORTS", "REPORT"))
    parser.add_argument("--equal", required=True)
    arguments = parser.parse_args()
    if not arguments.differs:
        fail("no --differs comparison given")

    for ports, path in arguments.differs:
        ports = ports.split(",")
        report = read(path)
        if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
            fail(f"{path}: {report.get('verdict')} (exit {report.get('exit_code')}), a difference at {' '.join(ports)} was expected")
        differences = report.get("comparison", {}).get("differences")
        if not differences:
            fail(f"{path}: no difference listed")
        for difference in differences:
            point = difference.get("golden", "")
            if not any(re.fullmatch(re.escape(port) + r"(\[\d+\])?", point) for port in ports):
                fail(f"{path}: difference at {point}, outside {' '.join(ports)}")
            print(f"differs at {point} in frame {difference.get('frames')} ({path}, compared: {' '.join(ports)} and the rest)")

    report = read(arguments.equal)
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        fail(f"{arguments.equal}: {report.get('verdict')} (exit {report.get('exit_code')}), equal designs were expected")
    points = report.get("comparison", {}).get("compare_points_compared")
    print(f"equal at {points} compare points ({arguments.equal})")
    print("eco_release_equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
