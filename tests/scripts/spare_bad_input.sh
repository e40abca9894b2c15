#!/bin/bash
# usage: tests/scripts/spare_bad_input.sh, from the repository root
# A copy of the partition's final DEF without the island nearest the core's
# centre must fail the spare report on its distance, and the DEF as it is
# must pass. SPARE_LEFS lists the LEF files that the report reads.
set -u -o pipefail

folder=build/scripts/spare_bad
def=${SPARE_DEF:-build/wce_position/6_final.def}
rm -rf $folder
mkdir -p $folder

fail() {
  echo "spare bad input: FAIL ($1)"
  exit 1
}

[ -s "$def" ] || fail "no $def"
[ -n "${SPARE_LEFS:-}" ] || fail "SPARE_LEFS is not set"
python3 - "$def" $folder/removed.def <<'PYTHON' || fail "the DEF copy was not written"
import re
import sys

text = open(sys.argv[1]).read()
places = re.findall(r"^\s*- (spare_position_(\d+)_\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
if not places:
    sys.exit("no spare cells")
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
x_mid = (min(int(r[0]) for r in rows) + max(int(r[0]) for r in rows)) / 2
y_mid = (min(int(r[1]) for r in rows) + max(int(r[1]) for r in rows)) / 2
islands = {}
for name, island, x, y in places:
    islands.setdefault(island, []).append((int(x), int(y)))
centre = min(islands, key=lambda i: abs(islands[i][0][0] - x_mid) + abs(islands[i][0][1] - y_mid))
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
lines = text[start:end].split("\n")
kept = [line for line in lines if not re.match(rf"\s*- spare_position_{centre}_\S+ \S+ ", line)]
removed = len(lines) - len(kept)
section = "\n".join(kept)
count = re.search(r"^COMPONENTS (\d+) ;", section, re.M)
section = section[:count.start(1)] + str(int(count.group(1)) - removed) + section[count.end(1):]
text = text[:start] + section + text[end:]
open(sys.argv[2], "w").write(text)
print(f"island {centre} removed, {removed} cells")
PYTHON

python3 scripts/spare_report.py --def $def --level position --lef $SPARE_LEFS > $folder/good.log
good=$?
python3 scripts/spare_report.py --def $folder/removed.def --level position --lef $SPARE_LEFS > $folder/removed.log
removed=$?
cat $folder/removed.log
[ $good -eq 0 ] || fail "the unchanged DEF failed, see $folder/good.log"
[ $removed -ne 0 ] && grep -q 'from the nearest island, over' $folder/removed.log || fail "the DEF without an island passed"
echo "spare bad input: PASS (the DEF without an island failed on its distance, the DEF as it is passed)"
