#!/bin/bash
# usage: tests/scripts/metal_change_bad_inputs.sh RELEASE_BUILD VARIANT_BUILD, from the repository root
# with the top's settings in the environment (make metal-bad-inputs). The names
# below are cells and nets of the release 2.0 top, and the variant is the one
# that tests/metal_change/release_2_0 makes from it.
set -u -o pipefail

release=$1
variant=$2
folder=build/scripts/metal_change_bad
rm -rf $folder
mkdir -p $folder/reports
status=0

expect_fail() {
  local name=$1 log=$2
  shift 2
  if [ "${code:-0}" -eq 0 ]; then
    echo "metal change bad input $name: FAIL (the check passed)"
    status=1
    return
  fi
  for text in "$@"; do
    if ! grep -qF -- "$text" $log; then
      echo "metal change bad input $name: FAIL (no '$text' in $log)"
      status=1
      return
    fi
  done
  echo "metal change bad input $name: seen to fail ($(grep -m1 -E 'FAIL|refused|Error' $log))"
}

change() {
  local name=$1
  code=0
  BUILD=$folder REPORTS=$folder/reports INPUT_DB=$release/6_final.odb CLOCK_TREE_BUILT=1 METAL_PATCH=$folder/$name.change \
    $ROUTER_RUN flow/metal_change.tcl > $folder/$name.log 2>&1 || code=$?
}

# a change with a line that does not parse and names that the layout lacks
cat > $folder/names.change <<'EOF'
connect load_slew8190/A to load_slew8187/X
conect load_slew8188/A net8175
connect no_such_cell/A net8175
connect load_slew8188/Q net8175
connect load_slew8188/A no_such_net
retire rebuffer1569 load_slew8187/X
EOF
change names
expect_fail "unparsed line and unknown names" $folder/names.log "line 2: unparsed: conect" "line 3: no instance no_such_cell" \
  "line 4: sg13g2_buf_1 load_slew8188 has no pin Q" "line 5: no net no_such_net" "line 6: load_slew8187/X is not the output of a tie cell" \
  "refused, 5 faults"

# an input left open, and a net with two drivers
echo "disconnect load_slew8188/A" > $folder/open.change
change open
expect_fail "open input" $folder/open.log "input load_slew8188/A is open"
echo "connect load_slew9442/X net8175" > $folder/drivers.change
change drivers
expect_fail "two drivers" $folder/drivers.log "net net8175 has 2 drivers"

# the variant's DEF with the wiring of one more net changed, and with a cell moved
python3 - $variant/6_final.def $variant/6_metal_changed_nets.txt $folder <<'PY' || { echo "metal change bad inputs: FAIL (test DEFs not written)"; exit 1; }
import re
import sys
path, listed, folder = sys.argv[1:]
names = {line.strip() for line in open(listed) if line.strip()}
lines = open(path).readlines()
wired = list(lines)
net = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["-"] and len(words) > 1:
        net = words[1]
    match = re.match(r"^(\s+NEW (Metal\d) \( )(\d+) (\d+)( \) \( \d+ \* \).*)$", line)
    if net and net not in names and match and line.startswith("      NEW Metal"):
        wired[index] = f"{match.group(1)}{match.group(3)} {int(match.group(4)) + 420}{match.group(5)}\n"
        print(f"wiring of {net} moved by one track: {line.strip()}")
        break
open(f"{folder}/wired.def", "w").writelines(wired)
moved = list(lines)
for index, line in enumerate(lines):
    match = re.match(r"^(\s+- \S+ sg13g2_fill_1 \+ SOURCE DIST \+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", line)
    if match:
        moved[index] = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}\n"
        print(f"fill cell moved by one site: {line.strip()}")
        break
open(f"{folder}/moved.def", "w").writelines(moved)
PY
code=0
python3 scripts/changed_nets.py $release/6_final.def $folder/wired.def $variant/6_metal_changed_nets.txt > $folder/wired.log 2>&1 || code=$?
expect_fail "one more net rewired" $folder/wired.log "not in the change" "1 changed nets not in"
code=0
python3 scripts/changed_nets.py $release/6_final.def $folder/moved.def $variant/6_metal_changed_nets.txt > $folder/moved.log 2>&1 || code=$?
expect_fail "a fill cell moved" $folder/moved.log "COMPONENTS differ"

# the same two DEFs as routing results to splice: the moved cell is refused,
# and the rewired net is not taken
code=0
python3 flow/splice_def.py $variant/6_metal_patched.def $folder/moved.def $variant/6_metal_changed_nets.txt $folder/spliced.def > $folder/splice.log 2>&1 || code=$?
expect_fail "splice of a routing result with a cell moved" $folder/splice.log "COMPONENTS of"

# a short: a wire of a held neighbour copied into a routed net of the variant
python3 - $variant/6_metal.def $variant/6_metal_changed_nets.txt $folder/short.def <<'PY' || { echo "metal change bad inputs: FAIL (short DEF not written)"; exit 1; }
import re
import sys
path, listed, output = sys.argv[1:]
names = {line.strip() for line in open(listed) if line.strip()}
lines = open(path).readlines()
net = None
segment = None
for line in lines:
    words = line.split()
    if words[:1] == ["-"] and len(words) > 1:
        net = words[1]
    if net and net not in names and re.match(r"^\s+NEW Metal3 \( \d+ \d+ \) \( \d+ \* \)\s*$", line):
        segment = line.rstrip("\n")
        break
target = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["-"] and len(words) > 1:
        net = words[1]
    if net in names and line.lstrip().startswith("+ ROUTED"):
        target = index
        break
if segment is None or target is None:
    sys.exit(1)
lines.insert(target + 1, segment + "\n")
open(output, "w").writelines(lines)
print(f"{segment.strip()} of a held net copied into {net}")
PY
cp $folder/short.def $folder/6_metal.def
code=0
BUILD=$folder REPORTS=$folder/reports $ROUTER_RUN flow/metal_db.tcl > $folder/short.log 2>&1 || code=$?
expect_fail "a short against a held net" $folder/short.log "routing violations in"

# the variant's GDS with one shape on Activ, and one on GatPoly
$PYTHON_EXE - $variant/6_final.gds $folder <<'PY' || { echo "metal change bad inputs: FAIL (test GDS not written)"; exit 1; }
import sys
import klayout.db as db
path, folder = sys.argv[1:]
for name, layer in (("activ", 1), ("gatpoly", 5)):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.bbox()
    top.shapes(layout.layer(layer, 0)).insert(db.Box(box.center().x, box.center().y, box.center().x + 1000, box.center().y + 1000))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(f"{folder}/{name}.gds", options)
PY
for name in activ gatpoly; do
  code=0
  $PYTHON_EXE scripts/gds_layers.py $release/6_final.gds $folder/$name.gds --layers $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $folder/$name.log 2>&1 || code=$?
  case $name in activ) layer="Activ.drawing (1/0)";; gatpoly) layer="GatPoly.drawing (5/0)";; esac
  expect_fail "a shape on $name" $folder/$name.log "differs from $release/6_final.gds on $layer"
done

exit $status
