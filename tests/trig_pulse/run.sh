#!/bin/bash
# usage: tests/trig_pulse/run.sh WEST_PORTS_SV [FOLDER], from the repository root
# SIMULATION_RUN holds the simulator's command, as for the other checks.
set -u -o pipefail

source=${1:-}
folder=${2:-build/trig_pulse}

fail() {
  echo "trig_pulse: FAIL ($1)"
  exit 1
}

[ -n "${SIMULATION_RUN:-}" ] || fail "SIMULATION_RUN is not set"
[ -s "$source" ] || fail "no west port source '$source'"
[ -s tests/trig_pulse/tb_trig_pulse.sv ] || fail "no tests/trig_pulse/tb_trig_pulse.sv"
mkdir -p $folder

timeout 300 $SIMULATION_RUN "$source" tests/trig_pulse/tb_trig_pulse.sv --top-module tb_trig_pulse > $folder/run.log 2>&1
result=$?
grep -E "^(ERROR|trig\[)" $folder/run.log | head -40
verdict=$(grep '^trig_pulse: ' $folder/run.log | tail -1)
[ -n "$verdict" ] || fail "no verdict in $folder/run.log, simulator exit $result"
if [ $result -ne 0 ] || [[ "$verdict" != "trig_pulse: PASS"* ]]; then
  fail "simulator exit $result, $verdict"
fi
echo "$verdict"
