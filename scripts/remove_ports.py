"""Writes a netlist with the named output ports of one module turned into inner wires."""

import re
import sys


def main():
    path, module, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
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

    sys.stdout.write(text[:match.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
