#!/bin/bash
# usage: tests/scripts/fill_bad_inputs.sh, from the repository root
# The fill step refuses a layout whose top cell holds fill already, a block
# name that matches no instance and a clock wire list that it cannot read,
# and fills a plain one clear of its block and clock wire. The fill list of
# the extraction refuses a layout without fill.
set -u -o pipefail

folder=build/scripts/fill_bad
rm -rf $folder
mkdir -p $folder
# a 100 um die with one Metal2 wire and one instance of a 20 um block that
# holds a small Metal2 shape
$PYTHON_EXE - $folder <<'PY' || { echo "fill bad inputs: FAIL (test layouts not written)"; exit 1; }
import sys
import klayout.db as db
folder = sys.argv[1]
for case, filled in (("plain", False), ("filled", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("test_top")
    block = layout.create_cell("test_block")
    block.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 20000, 20000))
    block.shapes(layout.layer(10, 0)).insert(db.Box(9000, 9000, 11000, 11000))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(60000, 60000))))
    top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 100000, 100000))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 10000, 100000, 10500))
    if filled:
        top.shapes(layout.layer(10, 22)).insert(db.Box(5000, 30000, 8000, 33000))
    layout.write(f"{folder}/{case}.gds")
# a clock wire on Metal3 across the die, and lists with faults
with open(f"{folder}/clock_wires.txt", "w") as stream:
    stream.write("dbu 0.001\nMetal3 0 40000 100000 40300\n")
with open(f"{folder}/clock_wires_unit.txt", "w") as stream:
    stream.write("dbu 0.0005\nMetal3 0 40000 100000 40300\n")
with open(f"{folder}/clock_wires_line.txt", "w") as stream:
    stream.write("dbu 0.001\nMetal3 0 40000 100000\n")
PY

status=0
expect_failure() {
  local case=$1 message=$2; shift 2
  $PYTHON_EXE flow/fill_gds.py "$@" > $folder/$case.log 2>&1
  local result=$?
  echo "$case: exit $result, $(tail -1 $folder/$case.log)"
  if [ $result -eq 0 ] || ! grep -q "$message" $folder/$case.log; then
    echo "$case: expected a failure with '$message'"
    status=1
  fi
}
expect_failure filled "already holds fill" $folder/filled.gds $folder/filled_out.gds --blocks 'test_block'
expect_failure no_block "no instance of test_missing" $folder/plain.gds $folder/no_block_out.gds --blocks 'test_block' 'test_missing'
expect_failure clock_unit "does not start with the database unit" $folder/plain.gds $folder/clock_unit_out.gds \
  --clock-wires $folder/clock_wires_unit.txt --blocks 'test_block'
expect_failure clock_line "unparsed line" $folder/plain.gds $folder/clock_line_out.gds \
  --clock-wires $folder/clock_wires_line.txt --blocks 'test_block'

$PYTHON_EXE scripts/fill_shapes.py $folder/plain.gds $folder/plain.fill --cell test_top > $folder/no_fill.log 2>&1
result=$?
echo "no_fill: exit $result, $(tail -1 $folder/no_fill.log)"
if [ $result -eq 0 ] || ! grep -q "no fill" $folder/no_fill.log; then
  echo "no_fill: expected a failure with 'no fill'"
  status=1
fi

# the plain layout is filled, no Metal2 fill lies over the block or within
# 0.42 um of the wire, and no fill of Metal2 to Metal4 within 1 um of the
# clock wire
$PYTHON_EXE flow/fill_gds.py $folder/plain.gds $folder/plain_out.gds --clock-wires $folder/clock_wires.txt \
  --blocks 'test_block' > $folder/plain.log 2>&1 || status=1
$PYTHON_EXE - $folder/plain_out.gds <<'PY' || status=1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
fill = db.Region(top.shapes(layout.find_layer(10, 22)))
wire = db.Region(db.Box(0, 10000, 100000, 10500))
block = db.Region(db.Box(60000, 60000, 80000, 80000))
problems = []
clock = db.Region(db.Box(0, 40000, 100000, 40300))
for layer, name in ((10, "Metal2"), (30, "Metal3"), (50, "Metal4")):
    near = db.Region(top.shapes(layout.find_layer(layer, 22))) & clock.sized(999)
    if not near.is_empty():
        problems.append(f"{name} fill within 1 um of the clock wire")
if fill.is_empty():
    problems.append("no Metal2 fill")
if not (fill & block).is_empty():
    problems.append("fill over the block")
if not fill.separation_check(wire, 420).is_empty() or not (fill & wire).is_empty():
    problems.append("fill within 0.42 um of the wire")
print(f"plain: {fill.count()} Metal2 fill shapes, {'; '.join(problems) or 'clear of the block, the wire and the clock wire'}")
sys.exit(1 if problems else 0)
PY

if [ $status -eq 0 ]; then
  echo "fill bad inputs: PASS"
else
  echo "fill bad inputs: FAIL"
fi
exit $status
