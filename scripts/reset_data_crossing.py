#!/usr/bin/env python3
"""usage: scripts/reset_data_crossing.py NETLIST TOP PARTITION_RTL [PARTITION_RTL ...]

A register whose clock is one domain and whose asynchronous clear comes from
another changes at a time set by that other domain. Its output may clear
other registers, may feed registers that the same reset clears, or may enter
a two-stage synchronizer; any other data path from it is reported, since the
sign-off command's crossing check does not judge reset crossings.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_THROUGH = {"A", "A0", "A1", "CLK"}
QUIET_PORTS = {"test_mode", "scan_en"}
FLOP = re.compile(r"^sg13g2_s?dfrbp")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|or2|nor2)_")


def fail(message):
    print(f"reset_data_crossing: FAIL ({message})")
    sys.exit(1)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",") if bit.strip()]
    return [text]


def main():
    if len(sys.argv) < 4:
        fail("usage: NETLIST TOP PARTITION_RTL ...")
    netlist, top, partition_sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        text = open(netlist).read()
        partition_text = "\n".join(open(path).read() for path in partition_sources)
    except OSError as error:
        fail(str(error))

    # partition and top port directions
    block_outputs = defaultdict(set)
    for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", partition_text, re.S | re.M):
        for name in re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
            block_outputs[module].add(name)
    body = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {top} in {netlist}")
    body = body.group(1)
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    if "hclk" not in inputs:
        fail("no input hclk in the netlist")

    # instances: driver of every net and loads of every net
    driver = {}
    loads = defaultdict(list)
    cells = {}
    unparsed = 0
    for index, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if index == 0 and statement.startswith("("):
            continue
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement) or statement.startswith("//"):
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+ |[\w\[\]]+)\s*=\s*(\\\S+ |[\w\[\]']+)$", statement)
                if not match:
                    unparsed += 1
                    continue
                name = "assign:" + match.group(1).strip()
                cells[name] = ("assign", {"A": [match.group(2).strip()], "X": [match.group(1).strip()]})
            continue
        match = re.match(r"^(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unparsed += 1
            continue
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+ |\{[^}]*\}|[\w\[\]']+)?)\s*\)", connections):
            pins[pin] = split_bits(net) if net else []
        cells[name] = (master, pins)
    if unparsed:
        fail(f"{unparsed} statements of {top} not parsed")

    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if master.startswith("sg13g2_") or master == "assign":
                output = pin in OUTPUT_PINS
            elif master.startswith("RM_"):
                output = pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
            elif master in block_outputs:
                output = pin in block_outputs[master]
            else:
                fail(f"cell {name} of unknown master {master}")
            for net in nets:
                if output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    flops = {name for name, (master, pins) in cells.items() if FLOP.match(master)}
    if not flops:
        fail("no register in the netlist")

    def register(name):
        return name.lstrip("\\").split("$")[0].strip()

    def inputs_of(name, through):
        master, pins = cells[name]
        return [net for pin, nets in pins.items() if pin in through for net in nets]

    # clock roots: ports reached backward from a clock pin
    root_cache = {}

    def clock_roots(net, seen=None):
        if net in root_cache:
            return root_cache[net]
        seen = seen or set()
        if net in seen:
            return frozenset()
        seen.add(net)
        if net in inputs:
            roots = frozenset([net]) - {"test_clk"}
        elif net not in driver:
            roots = frozenset()
        else:
            name, pin = driver[net]
            master = cells[name][0]
            if name in flops or not (master.startswith("sg13g2_") or master == "assign"):
                roots = frozenset(["register " + register(name)])
            else:
                roots = frozenset()
                for source in inputs_of(name, CLOCK_THROUGH):
                    roots |= clock_roots(source, seen)
        root_cache[net] = roots
        return roots

    # reset sources: registers and ports reached backward from a clear pin
    def sources(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        if net in inputs:
            return set() if net in QUIET_PORTS else {net}
        if net not in driver:
            return set()
        name, pin = driver[net]
        master = cells[name][0]
        if name in flops or not (master.startswith("sg13g2_") or master == "assign"):
            return {name}
        found = set()
        for pin_name, nets in cells[name][1].items():
            if pin_name not in OUTPUT_PINS:
                for source in nets:
                    found |= sources(source, seen)
        return found

    clear = {}
    clock = {}
    for name in flops:
        pins = cells[name][1]
        clock[name] = clock_roots(pins["CLK"][0])
        clear[name] = frozenset(sources(pins["RESET_B"][0], set())) if pins.get("RESET_B") else frozenset()

    # a register whose clear comes from another register is also cleared by
    # whatever clears that one, since the clear passes through asynchronously
    closure_cache = {}

    def closure(name, seen=frozenset()):
        if name in closure_cache:
            return closure_cache[name]
        found = set(clear[name])
        for source in clear[name]:
            if source in flops and source not in seen:
                found |= closure(source, seen | {name})
        closure_cache[name] = frozenset(found)
        return closure_cache[name]

    def domain(source):
        if source in inputs:
            return frozenset([source])
        if source in flops:
            return clock[source]
        return frozenset(["block " + source])

    foreign = sorted(name for name in flops if clock[name] and any(domain(source) != clock[name] for source in clear[name]))
    if not foreign:
        fail("no register is cleared from another domain, so nothing was judged")

    # data loads reached forward from a net through logic
    def data_loads(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master = cells[name][0]
                if name in flops:
                    if pin == "D":
                        found.append((name, pin))
                elif master.startswith("sg13g2_") or master == "assign":
                    for output, nets in cells[name][1].items():
                        if output in OUTPUT_PINS:
                            stack.extend(nets)
                else:
                    found.append((name, pin))
        return found

    def only_through_pass_cells(net, target):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                if name == target:
                    continue
                master = cells[name][0]
                if name in flops:
                    if pin == "D":
                        return False
                elif PASS_CELL.match(master) or master == "assign":
                    for output, nets in cells[name][1].items():
                        if output in OUTPUT_PINS:
                            stack.extend(nets)
                elif master.startswith("sg13g2_"):
                    return False
        return True

    def first_stage(source, stage):
        if clock[stage] != clock[source]:
            return False
        if not only_through_pass_cells(cells[source][1]["Q"][0], stage):
            return False
        followers = data_loads(cells[stage][1]["Q"][0])
        if len(followers) != 1 or followers[0][0] not in flops or clock[followers[0][0]] != clock[stage]:
            return False
        return only_through_pass_cells(cells[stage][1]["Q"][0], followers[0][0])

    violations = 0
    for name in foreign:
        reset = ", ".join(sorted(register(source) for source in clear[name]))
        bad = []
        for load, pin in data_loads(cells[name][1]["Q"][0]):
            if load not in flops:
                bad.append(f"{register(load)} pin {pin}")
            elif clear[name] <= closure(load):
                continue
            elif not first_stage(name, load):
                bad.append(register(load))
        state = "ok" if not bad else f"{len(bad)} data loads outside a synchronizer"
        print(f"{register(name)}: cleared by {reset}: {state}")
        for load in sorted(set(bad))[:12]:
            print(f"    {load}")
        violations += len(bad)

    if violations:
        print(f"reset_data_crossing: FAIL ({violations} data loads of {len(foreign)} registers cleared from another domain)")
        sys.exit(1)
    print(f"reset_data_crossing: PASS ({len(foreign)} registers cleared from another domain, every data load synchronized or cleared with them)")


main()
