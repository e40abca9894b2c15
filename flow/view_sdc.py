import re
import sys

# The partition's timing views are written from the flow constraints without
# their driving cells, uncertainty and derates, which the top's own constraints
# apply again to every arc of the view. Files that the constraints source from
# the repository are read in place of the source line.


def flatten(path, out):
    for line in open(path):
        source = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        if source:
            flatten(source.group(1), out)
        elif re.match(r"\s*(set_driving_cell|set_clock_uncertainty|set_timing_derate)\b", line):
            continue
        else:
            out.write(line)


flatten(sys.argv[1], sys.stdout)
