#!/bin/bash
# usage: tests/scripts/reset_bad_input.sh, from the repository root
# SIMULATION_RUN holds the simulator's command, as for the check itself.
set -u -o pipefail

folder=build/scripts/reset_bad
mkdir -p $folder

# the result stream's res_last loses its reset, so it stays unknown until
# the first record is read
sed '0,/^      res_last <= 1.b0;$/{/^      res_last <= 1.b0;$/d}' rtl/wce_result_stream.sv > $folder/wce_result_stream.sv
if cmp -s rtl/wce_result_stream.sv $folder/wce_result_stream.sv; then
  echo "reset bad input: FAIL (the edit changed nothing)"
  exit 1
fi
python3 - designs/wce_top_160.json $folder <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
design["files"] = [folder + "/wce_result_stream.sv" if name == "rtl/wce_result_stream.sv" else name for name in design["files"]]
json.dump(design, open(folder + "/wce_top.json", "w"), indent=2)
PYTHON

# the acquisition reset is held 16 cycles, so that the lost reset is the
# only fault
RESET_FOLDER=$folder/run scripts/reset_xcheck $folder/wce_top.json +smp_reset_cycles=16 | tee $folder/run.log
if [ ${PIPESTATUS[0]} -ne 0 ] && grep -q '^res_last .* [1-9][0-9]* ' $folder/run.log; then
  echo "reset bad input: PASS (the check failed on res_last)"
  exit 0
fi
echo "reset bad input: FAIL (the check did not fail on res_last)"
exit 1
