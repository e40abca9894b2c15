#!/bin/bash
# usage: tests/scripts/divider_bad_input.sh, from the repository root
# SIMULATION_RUN holds the simulator's command, as for the check itself.
set -u -o pipefail

folder=build/scripts/divider_bad
mkdir -p $folder
DIVIDER_FOLDER=$folder/run scripts/divider_sim tests/scripts/divider_latchless_gate.v > $folder/run.log 2>&1
status=$?
sed -n '/^result/,/^divider:/p' $folder/run.log | head -12
grep '^ERROR' $folder/run.log | head -4
tail -3 $folder/run.log
if [ $status -ne 0 ] && grep -q '^divider_sim: FAIL (simulator passed 0, Verilator passed 0)' $folder/run.log; then
  echo "divider bad input: PASS (both simulators failed the latchless clock gate)"
  exit 0
fi
echo "divider bad input: FAIL (exit $status)"
exit 1
