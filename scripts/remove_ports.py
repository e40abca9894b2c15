"""Writes a netlist with the named output ports of one module turned into inner wires.

With --tie CELL:PIN:WIDTH, the named input pin of every instance of CELL in
that module is tied to zero, as the RTL ties it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="*")
    parser.add_argument("--tie", action="append", default=[])
    arguments = parser.parse_args()
    path, module, ports = arguments.path, arguments.module, arguments.ports
    text = open(path).read()
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not match:
        sys.exit(f"module {module} not found in {path}")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not found in {module}: {' '.join(missing)}")
    header = "module %s(%s);" % (module, ", ".join(name for name in names if name not in ports))

    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\g<1>%s;" % port, body)
        if count != 1:
            sys.exit(f"declaration of output {port} not found")

    for tie in arguments.tie:
        try:
            cell, pin, width = tie.split(":")
            width = int(width)
        except ValueError:
            sys.exit(f"--tie {tie} is not CELL:PIN:WIDTH")
        instances = list(re.finditer(r"(?m)^\s*\\?%s\s+(\S+)\s*\((.*?)\);" % re.escape(cell), body, re.S))
        if not instances:
            sys.exit(f"no instance of {cell} in {module}")
        pieces = []
        last = 0
        for instance in instances:
            connections, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), ".%s(%d'b%s)" % (pin, width, "0" * width),
                                         instance.group(2))
            if count != 1:
                sys.exit(f"pin {pin} of {cell} {instance.group(1)} not found")
            pieces.append(body[last:instance.start(2)] + connections)
            last = instance.end(2)
        body = "".join(pieces) + body[last:]

    sys.stdout.write(text[:match.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
