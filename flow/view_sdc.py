import re
import sys

# The partition's timing views are written from the flow constraints without
# their driving cells, uncertainty and derates, which the top's own constraints
# apply again to every arc of the view. Files that the constraints source from
# the repository are read in place of the source line.
#
# The host-side inputs have no clock in the flow constraints, only a maximum
# delay and no hold check, and would get no check arcs in the view. In shift
# they are paths on test_clk like any other, so the view times them against
# the clock pins that their registers use, and the top's constraints decide
# per mode which of those checks apply.

HOST_INPUTS = re.compile(r"\s*set_(max_delay|false_path)\b.*get_ports \{?(cfg_|rd_req)")

HOST_CLOCKS = """
# host-side inputs, timed for the view's check arcs
set_input_delay 0.0 -clock clk_smp [get_ports {cfg_* rd_req rd_addr*}]
set_input_delay 0.0 -clock clk_half -add_delay [get_ports {cfg_* rd_req rd_addr*}]
"""


def flatten(path, out):
    for line in open(path):
        source = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        if source:
            flatten(source.group(1), out)
        elif re.match(r"\s*(set_driving_cell|set_clock_uncertainty|set_timing_derate)\b", line):
            continue
        elif HOST_INPUTS.match(line):
            host_inputs.append(line)
        else:
            out.write(line)


host_inputs = []
flatten(sys.argv[1], sys.stdout)
if host_inputs:
    sys.stdout.write(HOST_CLOCKS)
