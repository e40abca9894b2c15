#!/bin/bash
# usage: tests/scripts/kit_drc_bad_input.sh KIT_DRC_DIR, from the repository
# root, after make kit-drc
# A copy of the deck's reports with one marker added in the top cell, and a
# copy of the log cut before the end of the run, must each fail the report.
set -u -o pipefail

source=${1:-build/kit_drc}
folder=build/scripts/kit_drc_bad
rm -rf $folder
mkdir -p $folder/marker $folder/cut

fail() {
  echo "kit drc bad input: FAIL ($1)"
  exit 1
}

[ -s $source/drc.log ] && [ -s $source/wce_top.gds ] && ls $source/run/*.lyrdb > /dev/null 2>&1 || fail "no run in $source"
cp $source/run/*.lyrdb $folder/marker/
cp $source/run/*.lyrdb $folder/cut/
first=$(ls $folder/marker/*.lyrdb | head -1)
python3 - $first <<'PYTHON' || fail "no marker could be added"
import sys
from xml.etree import ElementTree

tree = ElementTree.parse(sys.argv[1])
root = tree.getroot()
rule = root.find("categories").find("category").find("name").text
item = ElementTree.SubElement(root.find("items"), "item")
ElementTree.SubElement(item, "category").text = f"'{rule}'"
ElementTree.SubElement(item, "cell").text = "wce_top"
ElementTree.SubElement(item, "multiplicity").text = "1"
values = ElementTree.SubElement(item, "values")
ElementTree.SubElement(values, "value").text = "box: (100,100;100.2,100.2)"
tree.write(sys.argv[1])
print(f"one {rule} marker added in wce_top")
PYTHON
grep -v 'Total DRC Run time' $source/drc.log > $folder/cut/drc.log

$PYTHON_EXE scripts/kit_drc_report.py $folder/marker $source/drc.log $source/wce_top.gds > $folder/marker.log
marker=$?
$PYTHON_EXE scripts/kit_drc_report.py $folder/cut $folder/cut/drc.log $source/wce_top.gds > $folder/cut.log
cut=$?
tail -1 $folder/marker.log
tail -1 $folder/cut.log
[ $marker -ne 0 ] && grep -q 'outside the kit memories' $folder/marker.log || fail "the added marker passed"
[ $cut -ne 0 ] || fail "the cut log passed"
echo "kit drc bad input: PASS (an added marker in the top cell and a cut log both failed)"
