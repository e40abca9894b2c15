#!/bin/bash
# usage: tests/scripts/flat_bad_inputs.sh, from the repository root, after make flat-parasitics
set -u -o pipefail

flat=${FLAT_DIR:-build/flat}
folder=$flat/bad
run=${ROUTER_RUN:?the command line of the router, as the Makefile gives it}
for file in wce_top.v wce_position.v wce_top_slow.spef wce_top_fast.spef wce_position_slow.spef wce_position_fast.spef \
            wce_top.source wce_position.source; do
  if [ ! -s $flat/$file ]; then
    echo "flat bad inputs: FAIL (no $flat/$file)"
    exit 1
  fi
done
rm -rf $folder
mkdir -p $folder

# a copy of the good inputs for each case, with one fault
prepare() {
  mkdir -p $folder/$1
  for file in $flat/wce_*.v $flat/wce_*.spef $flat/wce_*.source; do
    ln -s $(realpath $file) $folder/$1/
  done
}

# u_position2 left without the partition's netlist
prepare partition_unlinked
rm $folder/partition_unlinked/wce_top.v
sed 's/^ wce_position u_position2 (/ wce_position_missing u_position2 (/' $flat/wce_top.v > $folder/partition_unlinked/wce_top.v

# no partition parasitics at the fast corner
prepare spef_missing
rm $folder/spef_missing/wce_position_fast.spef

# partition parasitics cut off after half of their nets
prepare spef_truncated
rm $folder/spef_truncated/wce_position_slow.spef
nets=$(grep -c '^\*D_NET' $flat/wce_position_slow.spef)
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' $flat/wce_position_slow.spef \
  > $folder/spef_truncated/wce_position_slow.spef

# clk_half given 3 ns of source latency in place of the root delay of about half a nanosecond
prepare clock_skewed
cat > $folder/clock_skewed/skewed_func.sdc <<'SDC'
source constraints/wce_top_func.sdc
set_clock_latency -source 3.0 [get_clocks clk_half]
SDC

# no database to extract
mkdir -p $folder/database_missing

# fill rectangles with an unparsed line, and on a layer that the kit lacks
database=${FLAT_POSITION_DB:?the final database of the partition}
mkdir -p $folder/fill_unparsed $folder/fill_layer
printf 'dbu 0.001\nMetal2 0 0 1000\n' > $folder/fill_unparsed/wce_position.fill
printf 'dbu 0.001\nMetal9 0 0 1000 1000\n' > $folder/fill_layer/wce_position.fill

# each must fail, with the fault named
status=0
check() {
  local case=$1 script=$2 verdict=$3
  shift 3
  env FLAT_DIR=$folder/$case "$@" timeout 900 $run $script > $folder/$case.log 2>&1
  local result=$?
  local line=$(grep -E "^$verdict" $folder/$case.log)
  if [ $result -eq 0 ] || [[ "$line" != *": FAIL "* ]]; then
    echo "$case: expected a failing check, got exit $result and '$line'"
    status=1
    return
  fi
  echo "$case: exit $result"
  echo "  $line"
}
check partition_unlinked scripts/flat_timing.tcl "flat_timing " MODE=func CORNER=slow
check spef_missing scripts/flat_timing.tcl "flat_timing " MODE=func CORNER=fast
check spef_truncated scripts/flat_timing.tcl "flat_timing " MODE=func CORNER=slow
check clock_skewed scripts/clock_report.tcl "clock_report " MODE=func CORNER=slow \
  FLAT_SDC=$folder/clock_skewed/skewed_func.sdc
check database_missing scripts/flat_extract.tcl "flat_extract" FLAT_DB=$folder/database_missing/6_final.odb \
  FLAT_NAME=wce_top
check fill_unparsed scripts/flat_extract.tcl "flat_extract" FLAT_DB=$database FLAT_NAME=wce_position \
  FLAT_FILL=$folder/fill_unparsed/wce_position.fill
check fill_layer scripts/flat_extract.tcl "flat_extract" FLAT_DB=$database FLAT_NAME=wce_position \
  FLAT_FILL=$folder/fill_layer/wce_position.fill

if [ $status -ne 0 ]; then
  echo "flat bad inputs: FAIL"
  exit 1
fi
echo "flat bad inputs: PASS (each bad input failed its check)"
