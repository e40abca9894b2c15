#!/bin/bash
# usage: tests/scripts/reset_crossing_bad_input.sh, from the repository root
# The reset crossing check must fail on a netlist whose view of a foreign
# reset feeds a register through logic, and pass once a synchronizer
# stands between them.
set -u -o pipefail

cases=tests/cases/reset_crossing
status=0
output=$(python3 scripts/reset_data_crossing.py $cases/bad.v wce_top rtl/wce_position.sv 2>&1)
result=$?
echo "$output" | tail -3
if [ $result -eq 0 ] || ! echo "$output" | grep -q "u_acquisition_view_sync.stage2: .*1 data loads outside a synchronizer"; then
  echo "reset crossing bad input: FAIL (bad.v was not reported)"
  status=1
fi
output=$(python3 scripts/reset_data_crossing.py $cases/good.v wce_top rtl/wce_position.sv 2>&1)
result=$?
echo "$output" | tail -1
if [ $result -ne 0 ]; then
  echo "reset crossing bad input: FAIL (good.v was reported)"
  status=1
fi
[ $status -eq 0 ] && echo "reset crossing bad input: PASS (bad.v failed, good.v passed)"
exit $status
