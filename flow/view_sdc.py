import re
import sys

# The partition's timing views are written from the flow constraints without
# their driving cells, which the top's own constraints give again. Files that
# the constraints source from the repository are read in place of the source
# line.


def flatten(path, out):
    for line in open(path):
        source = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        if source:
            flatten(source.group(1), out)
        elif re.match(r"\s*set_driving_cell\b", line):
            continue
        else:
            out.write(line)


flatten(sys.argv[1], sys.stdout)
