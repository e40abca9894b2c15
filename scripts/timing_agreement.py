#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SIDES = {"max": "setup", "min": "hold"}
COUNT = 20


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")


def plain(name):
    return name.replace("\\", "")


# flow side, as scripts/timing_agreement.tcl writes it
def read_flow(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    worst = {check: [] for check in CHECKS}
    slacks = {check: {} for check in CHECKS}
    counts = {}
    source = None
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable(f"{where}: line after the end")
            if fields[0] == "source" and len(fields) == 4 and source is None:
                source = fields[1:]
            elif fields[0] == "section" and len(fields) == 3 and fields[1] in CHECKS and fields[2].isdigit():
                counts[fields[1]] = int(fields[2])
            elif fields[0] == "worst" and len(fields) == 6 and fields[1] in counts and fields[2].isdigit():
                rows = worst[fields[1]]
                if int(fields[2]) != len(rows) + 1:
                    raise Unreadable(f"{where}: rank {fields[2]} out of order")
                rows.append((plain(fields[4]), number(fields[3], where), plain(fields[5])))
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in counts:
                slacks[fields[1]][plain(fields[3])] = (number(fields[2], where), plain(fields[4]))
            elif fields == ["end"]:
                ended = True
            else:
                raise Unreadable(f"{where}: unparsed line {line.rstrip()!r}")
    if source is None:
        raise Unreadable(f"{path}: no source line")
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    for check in CHECKS:
        if check not in counts:
            raise Unreadable(f"{path}: no {check} section")
        if len(slacks[check]) != counts[check]:
            raise Unreadable(f"{path}: {check} lists {len(slacks[check])} endpoints of {counts[check]}")
        if len(worst[check]) != min(COUNT, counts[check]) or not worst[check]:
            raise Unreadable(f"{path}: {check} has {len(worst[check])} worst endpoints")
    return source, worst, slacks


# sign-off side, the per-endpoint slack rows of the timer's facts
def read_signoff(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    slacks = {check: {} for check in CHECKS}
    reported = {}
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable(f"{where}: line after the end")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                    raise Unreadable(f"{where}: unparsed slack line {line.rstrip()!r}")
                check = SIDES[fields[1]]
                endpoint = plain(fields[5])
                slack = number(fields[4], where)
                if endpoint not in slacks[check] or slack < slacks[check][endpoint][0]:
                    slacks[check][endpoint] = (slack, plain(fields[6]))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise Unreadable(f"{where}: unparsed worst line {line.rstrip()!r}")
                reported[SIDES[fields[1]]] = number(fields[2], where)
            elif fields == ["end"]:
                ended = True
            elif not re.fullmatch(r"[a-z_]+", fields[0]) or len(fields) < 2:
                raise Unreadable(f"{where}: unparsed line {line.rstrip()!r}")
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    for check in CHECKS:
        if not slacks[check] or check not in reported:
            raise Unreadable(f"{path}: no {check} slack")
        least = min(slack for slack, _ in slacks[check].values())
        if abs(least - reported[check]) > 0.0005:
            raise Unreadable(f"{path}: worst {check} slack {reported[check]} but the endpoints give {least}")
    worst = {check: [(endpoint, slack, start) for endpoint, (slack, start) in
                     sorted(slacks[check].items(), key=lambda item: item[1][0])[:COUNT]] for check in CHECKS}
    return worst, slacks


def signoff_folder(folder, mode, corner):
    found = glob.glob(os.path.join(folder, "timing", mode, f"{corner}_*", "sta.tsv"))
    if len(found) != 1:
        raise Unreadable(f"no single {mode} {corner} timing report under {folder}/timing")
    return found[0], os.path.basename(os.path.dirname(found[0]))


def read_sources(path):
    sums = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise Unreadable(f"{path}: unparsed line {line.rstrip()!r}")
            sums[match.group(2)] = match.group(1)
    return sums


# a path from or to a port, whose budget counts from a reference register
def port_path(endpoint, starts):
    return "/" not in endpoint or any(start is not None and "/" not in start for start in starts)


def compare(flow_worst, flow_slacks, signoff_worst, signoff_slacks):
    listed = {}
    for endpoint, _, _ in flow_worst:
        listed[endpoint] = "flow"
    for endpoint, _, _ in signoff_worst:
        listed[endpoint] = "both" if endpoint in listed else "sign-off"
    rows = []
    for endpoint, lists in listed.items():
        flow, flow_start = flow_slacks.get(endpoint, (None, None))
        signoff, signoff_start = signoff_slacks.get(endpoint, (None, None))
        difference = None if flow is None or signoff is None else flow - signoff
        rows.append((endpoint, lists, flow, signoff, difference, port_path(endpoint, (flow_start, signoff_start))))
    rows.sort(key=lambda row: min(value for value in row[2:4] if value is not None))
    return rows


def largest(rows):
    known = [row for row in rows if row[4] is not None]
    if not rows:
        return ["none", ""]
    if not known:
        return ["missing", ""]
    row = max(known, key=lambda row: abs(row[4]))
    return [cell(row[4]), f"``{row[0]}``"]


def cell(value):
    return "missing" if value is None else f"{value:+.3f}"


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            text = str(value)
            lines.append(f"   {'*' if index == 0 else ' '} - {text}" if text else f"   {'*' if index == 0 else ' '} -")
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--notes")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FLOW", "SIGNOFF"))
    arguments = parser.parse_args()

    sums = read_sources(arguments.sources)
    summary = []
    sections = []
    for level, flow_folder, signoff_out in arguments.level:
        report = os.path.join(signoff_out, "report.json")
        if not os.path.isfile(report):
            raise Unreadable(f"missing {report}")
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        def_path = f"build/{level}/6_final.def"
        if def_path not in sums or inputs.get(def_path) != sums[def_path]:
            raise Unreadable(f"the sign-off run in {signoff_out} did not read the {def_path} that the flow timed")
        for mode in MODES:
            for corner in CORNERS:
                flow_path = os.path.join(flow_folder, f"{level}_{mode}_{corner}.tsv")
                source, flow_worst, flow_slacks = read_flow(flow_path)
                signoff_path, corner_name = signoff_folder(signoff_out, mode, corner)
                signoff_worst, signoff_slacks = read_signoff(signoff_path)
                sections += heading(f"{level}, {mode}, {corner_name}", "-")
                for check in CHECKS:
                    rows = compare(flow_worst[check], flow_slacks[check], signoff_worst[check], signoff_slacks[check])
                    missing = sum(1 for row in rows if row[4] is None)
                    summary.append([level, mode, corner_name, check, f"{flow_worst[check][0][1]:+.3f}",
                                    f"{signoff_worst[check][0][1]:+.3f}"] + largest(rows)
                                   + largest([row for row in rows if not row[5]])
                                   + [f"{len(flow_slacks[check])}, {len(signoff_slacks[check])}", str(missing)])
                    sections.append(f"{check.capitalize()}: the worst {COUNT} endpoints of each side, {len(rows)} in all, "
                                    f"slack in ns. The flow read {source[0]} with {source[1]}.")
                    sections.append("")
                    sections += table(["endpoint", "port path", "worst of", "flow", "sign-off", "flow minus sign-off"],
                                      [[f"``{row[0]}``", "yes" if row[5] else "", row[1], cell(row[2]), cell(row[3]),
                                        cell(row[4])] for row in rows],
                                      [46, 6, 8, 10, 10, 10])

    lines = heading("Flow timing against the sign-off command", "=")
    lines.append(f"Generated by scripts/timing_agreement.py at commit {arguments.commit}, from the layouts and views below. "
                 "The flow's slack comes from its own extraction with the platform's rules, one corner a session, and the "
                 "sign-off command's from its timing reports of the same layouts. An endpoint that is among the worst of only "
                 "one side has its slack looked up on the other, where that side times it.")
    lines.append("")
    lines.append(".. code-block:: text")
    lines.append("")
    lines += [f"   {value}  {path}" for path, value in sums.items()]
    lines.append("")
    lines.append("A port path starts or ends at a port, and its budget counts from the register that the constraints "
                 "choose near the mean clock arrival. The largest difference between registers leaves those paths out.")
    lines.append("")
    lines += heading("Summary", "-")
    lines += table(["level", "mode", "corner", "check", "flow worst", "sign-off worst", "largest difference", "at",
                    "largest between registers", "at", "endpoints, flow and sign-off", "missing on a side"],
                   summary, [10, 6, 12, 6, 7, 7, 7, 18, 7, 18, 8, 5])
    if arguments.notes:
        with open(arguments.notes) as stream:
            lines += stream.read().rstrip().split("\n") + [""]
    lines += sections
    with open(arguments.out + ".new", "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"timing_agreement: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"timing_agreement: FAIL ({error})")
        sys.exit(1)
