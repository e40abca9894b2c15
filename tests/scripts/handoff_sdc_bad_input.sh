#!/bin/bash
# usage: tests/scripts/handoff_sdc_bad_input.sh [MAKE VARIABLES], from the
# repository root, after make handoff with the same variables
set -u -o pipefail

folder=build/scripts/handoff_bad
sdc=build/handoff/wce_position/wce_position_func.sdc
mkdir -p $folder
if [ ! -s $sdc ]; then
  echo "handoff bad input: FAIL (no $sdc, run make handoff first)"
  exit 1
fi

# the trigger output's budget moved by 0.1 ns
sed 's/^\(set_output_delay .* -max \)2\.0\( \[get_ports trig\]\)$/\12.1\2/' $sdc > $folder/moved_budget.sdc
if cmp -s $sdc $folder/moved_budget.sdc; then
  echo "handoff bad input: FAIL (no trig budget to move in $sdc)"
  exit 1
fi

make --no-print-directory LEVEL=wce_position handoff-sdc-check HANDOFF_MODE=func HANDOFF_CHECK_SDC=$folder/moved_budget.sdc "$@" > $folder/run.log 2>&1
status=$?
cat $folder/run.log | grep -v '^INPUT_DB\|^diff\|^ *>' | tail -8
if [ $status -ne 0 ] && grep -q "^handoff: $folder/moved_budget.sdc does not give the constraints" $folder/run.log; then
  echo "handoff bad input: PASS (the read-back found the moved budget)"
  exit 0
fi
echo "handoff bad input: FAIL (exit $status)"
exit 1
