#!/bin/bash
# usage: tests/scripts/stage_stop_bad_input.sh, from the repository root
# The partition's floorplan stage is stopped after its database is written,
# in a build folder of its own. make must then run the stage again, and must
# not run it once it has ended.
set -u -o pipefail

folder=build/scripts/stage_stop
build=$folder/wce_position
stage="--no-print-directory LEVEL=wce_position BUILD=$build"
rm -rf $folder
mkdir -p $folder

fail() {
  echo "stage stop bad input: FAIL ($1)"
  exit 1
}

make $stage synth > $folder/synth.log 2>&1 || fail "synthesis, see $folder/synth.log"

# stopped after the write
setsid --wait make $stage STAGE_WRAPPER=tests/scripts/stop_after_stage.sh floorplan > $folder/stopped.log 2>&1
status=$?
[ $status -ne 0 ] || fail "make was not stopped"
[ -s $build/2_floorplan.odb ] || fail "the stopped stage wrote no database"
[ ! -e $build/stamps/floorplan.done ] || fail "the stopped stage is recorded as done"
make $stage floorplan > $folder/after_stop.log 2>&1 || fail "the floorplan stage after the stop, see $folder/after_stop.log"
grep -q 'flow/floorplan.tcl' $folder/after_stop.log || fail "make took the stopped stage as done"
[ -e $build/stamps/floorplan.done ] || fail "the stage that ran again is not recorded as done"
echo "stopped floorplan (make exit $status, database written, no done record): make ran the stage again"

# an ended stage
make $stage floorplan > $folder/after_end.log 2>&1 || fail "make after the end, see $folder/after_end.log"
if grep -q 'flow/floorplan.tcl' $folder/after_end.log; then
  fail "make ran an ended stage again"
fi
echo "ended floorplan: make took the stage as done"
echo "stage stop bad input: PASS (a stage stopped after its database was written was run again)"
