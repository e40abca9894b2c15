#!/bin/bash
# usage: tests/scripts/eco_release_equivalence_bad_input.sh, from the
# repository root, once make signoff or make eco has built both tops
# The check that the ECO netlist differs from the release's RTL at trig and
# the read data alone fails on the release's own netlist, which equals that
# RTL everywhere.
set -u -o pipefail

folder=build/scripts/eco_release_bad
rm -rf $folder
mkdir -p $folder
for file in build/wce_top/6_final.v build/wce_top_eco/6_final.v; do
  [ -s $file ] || { echo "eco release equivalence bad input: FAIL (no $file)"; exit 1; }
done
make --no-print-directory equivalence-eco-release ECO_RELEASE_NETLIST=build/wce_top/6_final.v ECO_RELEASE_DIR=$folder/run > $folder/make.log 2>&1
status=$?
verdict=$(grep '^eco_release_equivalence:' $folder/make.log | tail -1)
echo "release netlist: exit $status, $verdict"
if [ $status -ne 0 ] && [[ $verdict == "eco_release_equivalence: FAIL ("*"a difference at trig hrdata was expected)" ]]; then
  echo "eco release equivalence bad input: PASS (the release's netlist, equal to its RTL, failed the check)"
  exit 0
fi
echo "eco release equivalence bad input: FAIL"
exit 1
