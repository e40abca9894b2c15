#!/bin/bash
# usage: tests/scripts/antenna_strict_bad_input.sh, from the repository root
# The stricter antenna deck must find the gates that the top's antenna cells
# protect: a copy of the top GDS without those cells must fail.
set -u -o pipefail

folder=${ANTENNA_BAD_FOLDER:-build/scripts/antenna_strict_bad}
gds=${ANTENNA_BAD_GDS:-build/wce_top/6_final.gds}

fail() {
  echo "antenna strict bad input: FAIL ($1)"
  exit 1
}

[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
[ -s "$gds" ] || fail "no $gds"
rm -rf $folder
mkdir -p $folder

$PYTHON_EXE - "$gds" $folder/no_antenna.gds <<'PYTHON' || fail "could not write the copy without antenna cells"
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("wce_top")
antenna = layout.cell_by_name("sg13g2_antennanp")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == antenna:
        instance.delete()
        removed += 1
if removed == 0:
    sys.exit("no antenna cell in the top")
print(f"removed {removed} antenna cells from wce_top")
layout.write(sys.argv[2])
PYTHON

make antenna-strict ANTENNA_GDS=$folder/no_antenna.gds ANTENNA_DIR=$folder/deck > $folder/output.txt 2>&1
result=$?
verdict=$(grep '^antenna_strict: ' $folder/output.txt | tail -1)
echo "without antenna cells: ${verdict:-no verdict}"
if [ $result -eq 0 ] || [[ "$verdict" != "antenna_strict: FAIL ("*" markers: "*"Ant.b_"* ]]; then
  tail -5 $folder/output.txt
  fail "the copy without antenna cells was not caught"
fi
echo "antenna strict bad input: PASS (the top without its antenna cells failed)"
