#!/bin/bash
# usage: tests/scripts/reset_powerup_bad_input.sh, from the repository root
# POWERUP_RUN holds the simulator's command, as for the check itself. The
# RTL stands in for the netlists: its registers clear only on the reset's
# falling edge, which a reset that is low from the start never has. The check
# runs its own list of start states on it, and each of its directed start
# states must fail with stale state at a port: a record or trigger before
# anything is armed, or a STATUS bit set during the acquisition reset.
set -u -o pipefail

folder=${POWERUP_BAD_FOLDER:-build/scripts/reset_powerup_bad}
rm -rf $folder
mkdir -p $folder
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/wce_top_160.json)

POWERUP_FOLDER=$folder/run POWERUP_JOBS=${POWERUP_JOBS:-4} scripts/reset_powerup "${sources[@]}" | tee $folder/run.log
status=${PIPESTATUS[0]}

# the directed states as the check lists them
directed=($(sed -n 's/^reset_powerup: [0-9]* runs, directed start states: //p' $folder/run.log))
missed=()
for state in "${directed[@]}"; do
  line=$(grep -m1 "^seed *[0-9]*, $state: " $folder/run.log)
  if [[ "$line" != *"reset: FAIL"* ]] ||
    ! grep -Eq 'res_valid high: [1-9]|trigger high: [1-9]|acquisition reset: done, data 0x0*[1-9a-f]' <<< "$line"; then
    missed+=($state)
  fi
done

if [ $status -ne 0 ] && [ ${#directed[@]} -gt 0 ] && [ ${#missed[@]} -eq 0 ]; then
  echo "reset powerup bad input: PASS (the check failed on stale outputs in each of its ${#directed[@]} directed start states: ${directed[*]})"
  exit 0
fi
if [ ${#directed[@]} -eq 0 ]; then
  echo "reset powerup bad input: FAIL (the check listed no directed start state)"
else
  echo "reset powerup bad input: FAIL (the check passed the RTL's edge-triggered clears in ${missed[*]:-every start state})"
fi
exit 1
