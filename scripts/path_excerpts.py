#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
FIELDS = ("fanout", "cap", "slew", "delay", "time")
ROW = re.compile(r"(.{6})(.{10})(.{10})(.{10})(.{10}) ([ ^v]) (\S.*)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)$")
CLOCK = re.compile(r"(?:clocked by|clock) (\S+)\)$")
MESSAGE = re.compile(r"\[(WARNING|ERROR|INFO) [A-Z]+-\d+\] ")
LARGEST = 3
GAP = " " * 49 + "..."


class Unreadable(Exception):
    pass


def parse_row(path, lines, number):
    if number >= len(lines):
        raise Unreadable(f"{path}: ends inside a path, after line {number}")
    line = lines[number].rstrip()
    match = ROW.match(line)
    if not match:
        raise Unreadable(f"{path}:{number + 1}: unparsed path line '{line}'")
    row = {"line": line, "edge": match.group(6).strip(), "text": match.group(7)}
    for name, field in zip(FIELDS, match.groups()[:5]):
        field = field.strip()
        if field and not NUMBER.match(field):
            raise Unreadable(f"{path}:{number + 1}: unparsed {name} '{field}'")
        row[name] = float(field) if field else None
    if row["time"] is None:
        raise Unreadable(f"{path}:{number + 1}: no time in '{line}'")
    return row


def header(path, lines, number, label):
    if number >= len(lines) or not lines[number].startswith(label + ": "):
        raise Unreadable(f"{path}:{number + 1}: no '{label}:' line")
    text = lines[number][len(label) + 2:].strip()
    number += 1
    # the report puts a long name's description on a line of its own
    if number < len(lines) and lines[number].startswith(" ") and lines[number].strip().startswith("("):
        text += " " + lines[number].strip()
        number += 1
    return text, number


def expect(path, lines, number, test, what):
    if number >= len(lines) or not test(lines[number].strip()):
        raise Unreadable(f"{path}:{number + 1}: no {what}")
    return number + 1


def read_path(path, lines, number, path_type):
    first = number
    start, number = header(path, lines, number, "Startpoint")
    end, number = header(path, lines, number, "Endpoint")
    group, number = header(path, lines, number, "Path Group")
    kind, number = header(path, lines, number, "Path Type")
    if kind != path_type:
        raise Unreadable(f"{path}:{number}: path type {kind}, not {path_type}")
    number = expect(path, lines, number, lambda text: text == "", "blank line after the path header")
    number = expect(path, lines, number, lambda text: text.split() == COLUMNS, "column header")
    number = expect(path, lines, number, lambda text: text and set(text) == {"-"}, "rule under the column header")

    # launch side
    launch = []
    while not launch or launch[-1]["text"] != "data arrival time":
        launch.append(parse_row(path, lines, number))
        number += 1
    number = expect(path, lines, number, lambda text: text == "", "blank line after the data arrival time")

    # capture side
    capture = []
    while not capture or capture[-1]["text"] != "data required time":
        capture.append(parse_row(path, lines, number))
        number += 1

    # summary
    rule = lambda text: text and set(text) == {"-"}
    number = expect(path, lines, number, rule, "rule before the summary")
    required = parse_row(path, lines, number)
    arrival = parse_row(path, lines, number + 1)
    number = expect(path, lines, number + 2, rule, "rule before the slack")
    slack = parse_row(path, lines, number)
    if required["text"] != "data required time" or arrival["text"] != "data arrival time" or not SLACK.match(slack["text"]):
        raise Unreadable(f"{path}:{number + 1}: no required, arrival and slack lines in the summary")
    if abs(required["time"] - capture[-1]["time"]) > 1e-4 or abs(abs(arrival["time"]) - launch[-1]["time"]) > 1e-4:
        raise Unreadable(f"{path}:{number + 1}: the summary does not repeat the arrival and required times")
    difference = launch[-1]["time"] - capture[-1]["time"]
    if path_type == "max":
        difference = -difference
    if abs(difference - slack["time"]) > 2e-4:
        raise Unreadable(f"{path}:{number + 1}: slack {slack['time']} is not the difference of {launch[-1]['time']} and {capture[-1]['time']}")
    return {"start": start, "end": end, "group": group, "launch": launch, "capture": capture, "slack": slack,
            "where": f"{path}:{first + 1}"}, number + 1


def read_report(path, path_type):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    paths = []
    messages = []
    number = 0
    while number < len(lines):
        if not lines[number].strip():
            number += 1
            continue
        message = MESSAGE.match(lines[number])
        if message and message.group(1) == "ERROR":
            raise Unreadable(f"{path}:{number + 1}: {lines[number].strip()}")
        if message:
            messages.append(lines[number].strip())
            number += 1
            continue
        if not lines[number].startswith("Startpoint: "):
            raise Unreadable(f"{path}:{number + 1}: unparsed line '{lines[number].rstrip()}'")
        timing_path, number = read_path(path, lines, number, path_type)
        paths.append(timing_path)
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths, messages


def name_of(description):
    return description.split(" (")[0]


def clock_of(description):
    match = CLOCK.search(description)
    return match.group(1) if match else "none"


def excerpt(timing_path):
    launch = timing_path["launch"]
    start = name_of(timing_path["start"])
    first = next((index for index, row in enumerate(launch)
                  if row["edge"] and (row["text"].startswith(start + "/") or row["text"] == start + " (in)")), None)
    if first is None:
        raise Unreadable(f"{timing_path['where']}: no line for the startpoint {start}")
    if first > 0 and launch[first - 1]["text"] == "input external delay":
        first -= 1
    last = len(launch) - 2
    if last <= first:
        raise Unreadable(f"{timing_path['where']}: no data path after the startpoint {start}")
    inner = [index for index in range(first + 1, last) if launch[index]["delay"] is not None]
    largest = sorted(sorted(inner, key=lambda index: -launch[index]["delay"])[:LARGEST])
    chosen = [first] + largest + [last, last + 1]
    lines = []
    previous = -1
    for index in chosen:
        if index > previous + 1:
            lines.append(GAP)
        lines.append(launch[index]["line"])
        previous = index

    # capture clock pin, then the margins down to the required time
    capture = timing_path["capture"]
    pins = [index for index, row in enumerate(capture) if row["edge"]]
    begin = pins[-1] if pins else 0
    lines.append("")
    if begin > 0:
        lines.append(GAP)
    lines += [row["line"] for row in capture[begin:]]
    lines.append(GAP)
    lines.append(timing_path["slack"]["line"])
    return lines


def table(header_row, rows):
    widths = [max(len(str(row[column])) for row in [header_row] + rows) for column in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    format_row = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, format_row(header_row), rule] + [format_row(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("signoff_out")
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.signoff_out)

    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"missing {report_path}")
    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("name") != arguments.level:
        raise Unreadable(f"{report_path} is the run of {report.get('name')}, not of {arguments.level}")
    figures = report.get("figures", {})
    layouts = sorted((name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".def"))
    if not layouts:
        raise Unreadable(f"{report_path}: no layout among the inputs")
    notes = report.get("checks", {}).get("slack", {}).get("notes")
    if notes is None:
        raise Unreadable(f"{report_path}: no slack check")

    # corners as the run names them, in its figures and in its timing folder
    corners = {}
    for mode in MODES:
        named = sorted(key[len(f"setup_slack_{mode}_"):-3] for key in figures
                       if key.startswith(f"setup_slack_{mode}_") and key.endswith("_ns"))
        timing_folder = os.path.join(folder, "timing", mode)
        found = sorted(os.listdir(timing_folder)) if os.path.isdir(timing_folder) else []
        corners[mode] = []
        for corner in CORNERS:
            in_figures = [name for name in named if name.startswith(corner + "_")]
            in_folder = [name for name in found if name.startswith(corner + "_")]
            if not in_figures:
                raise Unreadable(f"{report_path}: no {corner} corner among the setup slacks of mode {mode}")
            if in_figures != in_folder:
                raise Unreadable(f"{timing_folder}: {corner} corners {in_folder or 'none'}, "
                                 f"{report_path} has figures for {in_figures}")
            corners[mode] += in_figures

    summary = []
    sections = []
    messages = []
    warned = 0
    for mode in MODES:
        for corner in corners[mode]:
            for check, file_name, path_type in CHECKS:
                report_file = os.path.join(folder, "timing", mode, corner, file_name)
                paths, printed = read_report(report_file, path_type)
                worst = min(paths, key=lambda timing_path: timing_path["slack"]["time"])
                warned += bool(printed)
                messages += [message for message in printed if message not in messages]
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    raise Unreadable(f"{report_path}: no figure {figure}")
                if abs(figures[figure] - worst["slack"]["time"]) > 6e-5:
                    raise Unreadable(f"{report_file}: worst slack {worst['slack']['time']:.4f} ns, "
                                     f"{report_path} gives {figure} {figures[figure]}")
                slack = worst["slack"]["line"].split()[0]
                clocks = f"{clock_of(worst['start'])} to {clock_of(worst['end'])}"
                summary.append([mode, corner, check, slack, worst["group"], clocks])
                sections += heading(f"{mode}, {corner}, {check}", "-")
                sections.append(f"The worst {check} path starts at ``{name_of(worst['start'])}`` "
                                f"{worst['start'][len(name_of(worst['start'])):].strip() or '(no description)'} and ends at "
                                f"``{name_of(worst['end'])}`` {worst['end'][len(name_of(worst['end'])):].strip() or '(no description)'}. "
                                f"It is in path group {worst['group']} and has a slack of {slack} ns.")
                sections.append("")
                sections.append("::")
                sections.append("")
                sections += [f"   {line}".rstrip() for line in excerpt(worst)]
                sections.append("")

    lines = [f".. generated by scripts/path_excerpts.py from {folder}", ""]
    lines += heading(f"Worst timing paths of {arguments.level}", "=")
    lines.append(f"These are the worst setup and hold paths of {arguments.level} in each mode at the slow and fast corners, "
                 "as the sign-off timing reports print them. A report lists up to five of the worst paths in every path group, "
                 "and the worst of them all is given here. Its slack equals the setup or hold slack figure that the run "
                 "records for the mode and corner.")
    lines.append("")
    lines.append("The run timed " + ", ".join(f"{name} (sha256 {digest[:16]})" for name, digest in layouts) + ".")
    for note in notes:
        lines.append(f"Its slack check carries the note \"{note}\".")
    lines.append("")
    if messages:
        lines.append(f"The timer printed the messages below at the head of {warned} of the {len(summary)} reports read.")
        lines += ["", "::", ""] + [f"   {message}" for message in messages] + [""]
    lines += table(["Mode", "Corner", "Check", "Slack (ns)", "Path group", "Clocks"], summary)
    lines.append("Each excerpt keeps the report's lines for the startpoint, the three largest increments of the data path, "
                 "the endpoint and the capture side from the clock pin to the slack. An ellipsis marks omitted lines.")
    lines.append("")
    lines += sections
    sys.stdout.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"path_excerpts: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
