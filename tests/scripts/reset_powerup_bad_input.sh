#!/bin/bash
# usage: tests/scripts/reset_powerup_bad_input.sh, from the repository root
# POWERUP_RUN holds the simulator's command, as for the check itself. The
# RTL stands in for the netlists: its registers clear only on the reset's
# falling edge, which a reset that is low from the start never has. The check
# runs its own list of start states on it, and its directed start states
# present records before anything is armed.
set -u -o pipefail

folder=build/scripts/reset_powerup_bad
rm -rf $folder
mkdir -p $folder
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/wce_top_160.json)

POWERUP_FOLDER=$folder/run POWERUP_JOBS=4 scripts/reset_powerup "${sources[@]}" | tee $folder/run.log
if [ ${PIPESTATUS[0]} -ne 0 ] && grep -q 'samples with res_valid high: [1-9]' $folder/run.log; then
  echo "reset powerup bad input: PASS (the check failed on records before any arm)"
  exit 0
fi
echo "reset powerup bad input: FAIL (the check passed the RTL's edge-triggered clears)"
exit 1
