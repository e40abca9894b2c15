import argparse
import re
import sys


def module_ports(path, name):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"scan_shift_setup: no module {name} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", body, re.M):
        direction, _, high, low, port = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, port, width))
    if not ports:
        sys.exit(f"scan_shift_setup: no ports read from module {name} in {path}")
    return ports


def report_chains(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "instance", "x_um", "y_um"]:
        sys.exit(f"scan_shift_setup: {path} does not start with the scan report's header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) not in (3, 5) or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan_shift_setup: {path}:{number}: unparsed line '{line}'")
        chain, index, instance = int(fields[0]), int(fields[1]), fields[2]
        members = chains.setdefault(chain, [])
        if index != len(members):
            sys.exit(f"scan_shift_setup: {path}:{number}: index {index} of chain {chain} out of order")
        members.append(instance)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = module_ports(arguments.netlist, arguments.level)
    names = {port for _, port, _ in ports}
    widths = {port: width for _, port, width in ports}
    for required in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if required not in names:
            sys.exit(f"scan_shift_setup: {arguments.level} has no port {required}")
    chains = widths["scan_in"]
    if widths["scan_out"] != chains:
        sys.exit("scan_shift_setup: scan_in and scan_out differ in width")

    # chain lengths, a partition's chain standing for its own length
    listed = report_chains(arguments.report)
    partition = report_chains(arguments.partition_report) if arguments.partition_report else {}
    lengths = []
    spares = 0
    for chain in range(chains):
        if chain not in listed:
            sys.exit(f"scan_shift_setup: chain {chain} is missing from {arguments.report}")
        length = 0
        for instance in listed[chain]:
            inner = re.fullmatch(r"[\w.]+/scan_in\[(\d+)\]", instance)
            if inner:
                if int(inner.group(1)) not in partition:
                    sys.exit(f"scan_shift_setup: {instance} needs the partition's scan report")
                length += len(partition[int(inner.group(1))])
                spares += sum(1 for name in partition[int(inner.group(1))] if name.startswith("spare_"))
            else:
                length += 1
                spares += instance.startswith("spare_")
        lengths.append(length)
    if sorted(listed) != list(range(chains)):
        sys.exit(f"scan_shift_setup: {arguments.report} lists chains {sorted(listed)}, {chains} expected")

    # shift ties: the shift clock on test_clk where the level has it, else on
    # every clock input; resets inactive; test_mode and scan_en high
    shift_clocks = ["test_clk"] if "test_clk" in names else [port for port in names if port.startswith("clk_")]
    connections = []
    for direction, port, width in ports:
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in shift_clocks:
            value = f"{{{width}{{test_clk}}}}" if width > 1 else "test_clk"
        elif port in ("test_mode", "scan_en") or re.fullmatch(r"rst\w*_n|\w*resetn", port):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port} ({value})")

    with open(f"{arguments.out}/scan_shift_setup.sv", "w") as setup:
        setup.write("// written by scripts/scan_shift_setup.py\n")
        setup.write("package scan_shift_setup;\n\n")
        setup.write(f"  localparam string LEVEL = \"{arguments.level}\";\n")
        setup.write(f"  localparam int CHAINS = {chains};\n")
        setup.write(f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        setup.write(f"  localparam int MAX_LENGTH = {max(lengths)};\n\n")
        setup.write("endpackage\n\n")
        setup.write("module scan_shift_dut (\n")
        setup.write("  input  logic test_clk,\n")
        setup.write(f"  input  logic [{chains - 1}:0] scan_in,\n")
        setup.write(f"  output logic [{chains - 1}:0] scan_out\n")
        setup.write(");\n\n")
        setup.write(f"  {arguments.level} u_level (\n")
        setup.write(",\n".join(connections))
        setup.write("\n  );\n\nendmodule\n")
    print(f"{arguments.level}: {chains} chains, lengths {lengths} from {arguments.report}, {spares} spare flops among them, "
          f"shift clock on {', '.join(sorted(shift_clocks))}")


if __name__ == "__main__":
    main()
