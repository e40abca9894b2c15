#!/bin/bash
# usage: tests/scripts/top_floorplan_bad_input.sh, from the repository root
set -u -o pipefail

placed=${PLACED_DEF:-build/wce_top/3_place.def}
folder=build/scripts/top_floorplan_bad
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export TECH_LEF=${TECH_LEF:-$platform/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$platform/lef/sg13g2_stdcell.lef}
export MACRO_LEFS="$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/wce_position/views/wce_position.lef"
mkdir -p $folder
for file in $placed build/wce_position/views/wce_position.lef; do
  if [ ! -s $file ]; then
    echo "top floorplan bad input: FAIL (no $file)"
    exit 1
  fi
done

# the good layout passes
INPUT_DEF=$placed timeout 300 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $folder/good.log 2>&1
if [ $? -ne 0 ] || ! grep -q '^check_floorplan: PASS' $folder/good.log; then
  echo "top floorplan bad input: FAIL (the layout itself does not pass, see $folder/good.log)"
  exit 1
fi
grep '^channels' $folder/good.log

# the partitions 40.26 um apart, as the floorplan rounded them before
awk '/^    - u_position[0-3] wce_position / {
       match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
       index_ = substr($2, 11) + 0; y = 45360 + (3 - index_) * 818940
       sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " y " )") }
     { print }' $placed > $folder/channels_40_26.def
INPUT_DEF=$folder/channels_40_26.def timeout 300 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $folder/channels_40_26.log 2>&1
result=$?
grep '^channels' $folder/channels_40_26.log
if [ $result -eq 0 ] || ! grep -q 'channel below u_position[0-2] is 40.26 um, over 40 um' $folder/channels_40_26.log; then
  echo "top floorplan bad input: FAIL (channels of 40.26 um not caught, see $folder/channels_40_26.log)"
  exit 1
fi
grep -A4 '^FAIL' $folder/channels_40_26.log | sed 's/^/  /'
echo "top floorplan bad input: PASS (40.26 um channels fail the check, the layout passes)"
