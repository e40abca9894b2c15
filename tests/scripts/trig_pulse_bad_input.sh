#!/bin/bash
# usage: tests/scripts/trig_pulse_bad_input.sh, from the repository root
# The unit testbench of the trig output register must fail on a copy of the
# RTL whose trig follows the partition's one-cycle decision, as in release
# 1.1, at the single decision, at each spacing and in the random run.
set -u -o pipefail

folder=${TRIG_PULSE_BAD_FOLDER:-build/scripts/trig_pulse_bad}
rm -rf $folder
mkdir -p $folder

sed 's/trig <= trig_in | trig_delayed;/trig <= trig_in;/' rtl/wce_west_ports.sv > $folder/wce_west_ports.sv
if cmp -s rtl/wce_west_ports.sv $folder/wce_west_ports.sv; then
  echo "trig pulse bad input: FAIL (no two-cycle pulse in rtl/wce_west_ports.sv to take out)"
  exit 1
fi
tests/trig_pulse/run.sh $folder/wce_west_ports.sv $folder > $folder/output.txt 2>&1
result=$?
status=0
for expected in 'trig_pulse: FAIL' \
  'ERROR .*trig\[0\], one decision: high 1, expected high 2' \
  'ERROR .*trig\[3\], decisions 2 cycles apart: high 1 low 1 high 1, expected high 4' \
  'ERROR .*trig\[2\] low in cycle 2 of its pulse' \
  'ERROR .*random cycle [0-9]*: trig [01]*, expected'; do
  if ! grep -q "$expected" $folder/output.txt; then
    echo "missing: $expected"
    status=1
  fi
done
if [ $result -eq 0 ] || [ $status -ne 0 ]; then
  tail -5 $folder/output.txt
  echo "trig pulse bad input: FAIL (the one-cycle trig was not caught as expected)"
  exit 1
fi
echo "trig pulse bad input: PASS (the one-cycle trig failed at the single decision, the spacings, the reset and the random run)"
