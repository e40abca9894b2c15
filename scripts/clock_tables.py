import argparse
import csv
import os
import re
import subprocess
import sys

TITLE = re.compile(r"Clock arrival at inter-domain registers, mode (\w+), corner (\S+)$")
SOURCE = re.compile(r"  (wce_top|wce_position): (\S+) \((.+), sha256 ([0-9a-f]{16,64})\), (.+)$")
LIMIT = re.compile(r"held to ([0-9.]+) ns")
HEADER = ["register", "clock", "arrival", "other", "clock", "arrival", "difference", "result", "partner"]
ROW = re.compile(r"(\S+) +(\S+) +(-?\d+\.\d{3})  (\S+) +(-?\d+\.\d{3}) +([+-]\d+\.\d{3})  (pass|FAIL|root|async|listed) +(\S+)$")
HELD = ("pass", "FAIL", "root")
COLUMNS = ["register", "clock", "arrival_ns", "other_clock", "partner", "partner_arrival_ns", "difference_ns", "result"]


class Unreadable(Exception):
    pass


def read_report(path):
    lines = open(path).read().splitlines()
    where = lambda number: f"{path}:{number + 1}"
    if not lines:
        raise Unreadable(f"{path}: empty")

    # title and the layouts
    title = TITLE.match(lines[0])
    if not title:
        raise Unreadable(f"{where(0)}: no title line")
    mode, corner = title.groups()
    number = 1
    if number >= len(lines) or lines[number] != "":
        raise Unreadable(f"{where(number)}: no blank line after the title")
    number += 1
    layouts = {}
    while number < len(lines) and lines[number] != "":
        source = SOURCE.match(lines[number])
        if not source:
            raise Unreadable(f"{where(number)}: unparsed layout line '{lines[number]}'")
        level, database, date, digest, parasitics = source.groups()
        layouts[level] = {"database": database, "date": date, "sha256": digest, "parasitics": parasitics}
        number += 1
    for level in ("wce_top", "wce_position"):
        if level not in layouts:
            raise Unreadable(f"{path}: no layout line for {level}")

    # explanation, with the limit
    number += 1
    explanation = []
    while number < len(lines) and lines[number] != "":
        explanation.append(lines[number])
        number += 1
    limit = LIMIT.search(" ".join(explanation))
    if not limit:
        raise Unreadable(f"{path}: no explanation with the limit before line {number + 1}")
    number += 1

    # rows
    if number >= len(lines) or lines[number].split() != HEADER:
        raise Unreadable(f"{where(number)}: no column header")
    rows = []
    for index in range(number + 1, len(lines)):
        row = ROW.match(lines[index])
        if not row:
            raise Unreadable(f"{where(index)}: unparsed row '{lines[index]}'")
        register, clock, arrival, other, other_arrival, difference, result, partner = row.groups()
        if abs(float(arrival) - float(other_arrival) - float(difference)) > 0.0015:
            raise Unreadable(f"{where(index)}: difference {difference} is not {arrival} - {other_arrival}")
        rows.append([register, clock, arrival, other, partner, other_arrival, difference if result in HELD else "", result])
    if not rows:
        raise Unreadable(f"{path}: no rows after the column header")

    # the row count that the clock report gives for this table
    summary = os.path.join(os.path.dirname(path), os.path.basename(path).replace("clock_arrival_", "clock_"))
    counts = re.findall(r"^Inter-domain registers: (\d+) rows in (\S+)$", open(summary).read(), re.M)
    if len(counts) != 1 or counts[0][1] != os.path.basename(path):
        raise Unreadable(f"{summary}: no row count for {os.path.basename(path)}")
    if int(counts[0][0]) != len(rows):
        raise Unreadable(f"{path}: {len(rows)} rows, the clock report counts {counts[0][0]}")
    return {"mode": mode, "corner": corner, "layouts": layouts, "limit": float(limit.group(1)), "rows": rows}


def widest(report):
    pairs = {}
    for row in report["rows"]:
        key = tuple(sorted((row[1], row[3])))
        entry = pairs.setdefault(key, {"rows": 0, "widest": None})
        entry["rows"] += 1
        # the divider's registers at the root are listed apart, as the clock report lists them
        if row[7] == "root":
            continue
        if row[6] and (entry["widest"] is None or abs(float(row[6])) > abs(float(entry["widest"][6]))):
            entry["widest"] = row
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    try:
        reports = [(path, read_report(path)) for path in arguments.reports]
    except (OSError, Unreadable) as error:
        sys.exit(f"clock_tables: FAIL ({error})")
    first = reports[0][1]["layouts"]
    for path, report in reports:
        if {level: layout["sha256"] for level, layout in report["layouts"].items()} != \
                {level: layout["sha256"] for level, layout in first.items()}:
            sys.exit(f"clock_tables: FAIL ({path} was made on other layouts than {reports[0][0]})")
        expected = f"clock_arrival_{report['mode']}_{report['corner'].split('_')[0]}.rpt"
        if os.path.basename(path) != expected:
            sys.exit(f"clock_tables: FAIL ({path} holds mode {report['mode']}, corner {report['corner']})")

    def heading(stream, source, layouts):
        stream.write(f"# generated by scripts/clock_tables.py from {source}\n")
        stream.write(f"# layout commit {arguments.commit}\n")
        stream.write("# " + ", ".join(f"{level} {layouts[level]['database']} sha256 {layouts[level]['sha256']}"
                                      for level in ("wce_top", "wce_position")) + "\n")

    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    for path, report in reports:
        name = f"{arguments.out}/clock_arrival_{report['mode']}_{report['corner'].split('_')[0]}.csv"
        with open(name, "w", newline="") as stream:
            heading(stream, f"{path}, mode {report['mode']}, corner {report['corner']}", report["layouts"])
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(report["rows"])
        for (clock, other), entry in sorted(widest(report).items()):
            row = entry["widest"]
            if row is None:
                kind = "asynchronous" if report["mode"] == "func" else "hclk tree in shift"
                summary.append([report["mode"], report["corner"], clock, other, entry["rows"], "", "", "", f"no limit ({kind})"])
            else:
                verdict = "within" if abs(float(row[6])) <= report["limit"] else "over"
                summary.append([report["mode"], report["corner"], clock, other, entry["rows"], f"{abs(float(row[6])):.3f}",
                                row[0], row[4], f"{verdict} {report['limit']} ns"])
        print(f"clock_tables: {name}, {len(report['rows'])} rows")

    with open(f"{arguments.out}/summary.csv", "w", newline="") as stream:
        heading(stream, ", ".join(path for path, _ in reports), first)
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["mode", "corner", "clock", "other_clock", "rows", "widest_ns", "register", "partner", "limit"])
        writer.writerows(summary)
    print(f"clock_tables: {arguments.out}/summary.csv, {len(summary)} clock pairs")


if __name__ == "__main__":
    main()
