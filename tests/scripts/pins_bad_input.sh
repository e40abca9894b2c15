#!/bin/bash
# usage: tests/scripts/pins_bad_input.sh, from the repository root
# A copy of the top's final DEF with clk_smp moved by one Metal3 track along
# the west edge must fail the pin check, and the unchanged DEF must pass it.
set -u -o pipefail

folder=build/scripts/pins_bad
def=${PINS_DEF:-build/wce_top/6_final.def}
lef=${PINS_LEF:-build/handoff/wce_top/wce_top.lef}
rm -rf $folder
mkdir -p $folder

fail() {
  echo "pins bad input: FAIL ($1)"
  exit 1
}

[ -s "$def" ] && [ -s "$lef" ] || fail "no $def or $lef"
python3 - "$def" $folder/moved.def <<'PYTHON' || fail "the DEF copy was not written"
import re
import sys

text = open(sys.argv[1]).read()
track = re.search(r"^TRACKS Y \S+ DO \S+ STEP (\d+) LAYER Metal3 ;", text, re.M)
pin = re.search(r"(- clk_smp \+ NET clk_smp .*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \) N ;)", text, re.S)
if not track or not pin:
    sys.exit("no Metal3 track or clk_smp pin")
moved = int(pin.group(3)) + int(track.group(1))
text = text[:pin.start(3)] + str(moved) + text[pin.end(3):]
open(sys.argv[2], "w").write(text)
print(f"clk_smp moved from y {pin.group(3)} to {moved} (one track of {track.group(1)})")
PYTHON

python3 scripts/check_pins.py --table flow/wce_top/pin_table.tcl --def $def --lef $lef --macro wce_top > $folder/good.log
good=$?
python3 scripts/check_pins.py --table flow/wce_top/pin_table.tcl --def $folder/moved.def --lef $lef --macro wce_top > $folder/moved.log
moved=$?
cat $folder/moved.log
[ $good -eq 0 ] || fail "the unchanged DEF failed, see $folder/good.log"
[ $moved -ne 0 ] && grep -q '^DEF: clk_smp at' $folder/moved.log || fail "the moved pin passed"
echo "pins bad input: PASS (the pin moved by one track failed the check)"
