#!/bin/bash
# usage: tests/scripts/floorplan_bad_inputs.sh, from the repository root
set -u -o pipefail

placed=${PLACED_DEF:-build/wce_position/3_place.def}
routed=${ROUTED_DEF:-build/wce_position/6_final.def}
folder=build/scripts/floorplan_bad
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export TECH_LEF=${TECH_LEF:-$platform/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$platform/lef/sg13g2_stdcell.lef}
export MACRO_LEFS=${MACRO_LEFS:-$memories/RM_IHPSG13_2P_256x16_c2_bm_bist.lef}
mkdir -p $folder
for file in $placed $routed; do
  if [ ! -s $file ]; then
    echo "floorplan bad inputs: FAIL (no $file)"
    exit 1
  fi
done

# bad layouts, each with one fault
sed -E '/^    - u_ring1\.u_mem /s/\) N ;$/) FS ;/' $placed > $folder/ring_flipped.def
# the edits read their coordinates from the layout, so that they follow a new floorplan
ring_x() { sed -nE "s/^    - u_ring$1\.u_mem .* \( ([0-9]+) [0-9]+ \) N ;$/\1/p" $placed; }
ring0_x=$(ring_x 0)
ring2_x=$(ring_x 2)
sed -E "/^    - u_ring0\.u_mem /s/\( $ring0_x /( $ring2_x /; t; /^    - u_ring2\.u_mem /s/\( $ring2_x /( $ring0_x /" $placed > $folder/rings_swapped.def
awk '/^DIEAREA/ { top = $8 } /^    - clk_smp \+ NET/ { pin = 1 } pin && /\+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 360 " int(top * 0.77) " )"); pin = 0 } { print }' $placed > $folder/clock_pin_high.def
awk '/^    - seg_valid \+ NET/ { pin = 1 } pin && /\+ PLACED/ { sub(/\( [0-9]+ /, "( 360 "); pin = 0 } { print }' $placed > $folder/seg_valid_west.def
ring_y=$(sed -nE "s/^    - u_ring0\.u_mem .* \( [0-9]+ ([0-9]+) \) N ;$/\1/p" $placed)
cell=$(sed -nE 's/^    - (\S+) sg13g2_nand2_1 \+ PLACED .*/\1/p' $placed | head -1)
sed -E "/^    - $cell sg13g2_nand2_1 /s/\( [0-9]+ [0-9]+ \)/( $((ring0_x - 20000)) $((ring_y + 20000)) )/" $placed > $folder/cell_in_halo.def
sed -E 's/ \( u_extraction2\.scaled\\\[1\\\]\$_DFF_PP0_ SCD \)//' $placed > $folder/chain_cut.def
awk '/^NETS/ { nets = 1 } nets && !done && /NEW Metal5/ { sub(/NEW Metal5/, "NEW TopMetal1"); done = 1 } { print }' $routed > $folder/wire_on_topmetal1.def

# each must fail, with the fault named
status=0
unset ROUTED_DEF ROUTING_LAYERS
for case in ring_flipped rings_swapped clock_pin_high seg_valid_west cell_in_halo chain_cut wire_on_topmetal1 layers_to_topmetal1; do
  layout=$folder/$case.def
  settings=()
  if [ $case = wire_on_topmetal1 ]; then
    layout=$placed
    settings=(ROUTED_DEF=$folder/$case.def)
  elif [ $case = layers_to_topmetal1 ]; then
    layout=$placed
    settings=(ROUTING_LAYERS=Metal2-TopMetal1)
  elif cmp -s $layout $placed; then
    echo "$case: the edit changed nothing"
    status=1
    continue
  fi
  env "${settings[@]}" INPUT_DEF=$layout timeout 300 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $folder/$case.log 2>&1
  result=$?
  verdict=$(grep '^check_floorplan:' $folder/$case.log)
  if [ $result -eq 0 ] || [[ "$verdict" != "check_floorplan: FAIL ("*" checks)" ]]; then
    echo "$case: expected a failing check, got exit $result and '$verdict'"
    status=1
    continue
  fi
  echo "$case: exit $result"
  grep -A2 '^FAIL' $folder/$case.log | sed 's/^/  /'
done

if [ $status -ne 0 ]; then
  echo "floorplan bad inputs: FAIL"
  exit 1
fi
echo "floorplan bad inputs: PASS (each bad layout failed the check)"
