#!/bin/bash
# usage: tests/scripts/eco_bench_bad_input.sh, from the repository root
# SIMULATION_RUN holds the simulator's command, as for the other checks. The
# changed testbench must fail on the released RTL, on its one-cycle trig and
# its old ID, and pass on the changed RTL.
set -u -o pipefail

folder=${ECO_BENCH_FOLDER:-build/scripts/eco_bench_bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
memories=$kit/sg13g2_sram/verilog
cells=($kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $memories/RM_IHPSG13_2P_256x16_c2_bm_bist.v $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

fail() {
  echo "eco bench bad input: FAIL ($1)"
  exit 1
}

if [ -z "${SIMULATION_RUN:-}" ]; then
  fail "SIMULATION_RUN is not set"
fi
for file in designs/wce_top.json eco/bench.patch eco/rtl.patch "${cells[@]}"; do
  [ -s "$file" ] || fail "no $file"
done
rm -rf $folder
mkdir -p $folder

# sources with the testbench patch alone, and with both patches
for copy in release changed; do
  mkdir -p $folder/$copy
  cp -r rtl tb $folder/$copy/
  patch -s -d $folder/$copy -p1 < eco/bench.patch || fail "eco/bench.patch does not apply"
done
patch -s -d $folder/changed -p1 < eco/rtl.patch || fail "eco/rtl.patch does not apply"
cmp -s tb/wce_tb.sv $folder/release/tb/wce_tb.sv && fail "eco/bench.patch changed nothing"
cmp -s rtl/wce_west_ports.sv $folder/changed/rtl/wce_west_ports.sv && fail "eco/rtl.patch changed nothing"

# copy, test, seed, the failure it must report on the released RTL
status=0
run() {
  local copy=$1 test=$2 seed=$3 expected=${4:-}
  local log=$folder/$copy/$test.log
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    designs/wce_top.json $folder/$copy)
  timeout 300 $SIMULATION_RUN "${sources[@]}" "${cells[@]}" $folder/$copy/tb/wce_tb.sv --top-module wce_tb +test=$test +seed=$seed \
    > $log 2>&1
  local result=$?
  local verdict=$(grep '^BENCH ' $log | tail -1)
  echo "$copy RTL, $test: exit $result, ${verdict:-no verdict}"
  if [ $copy = changed ]; then
    if [ $result -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      grep '^ERROR' $log | head -4
      tail -5 $log
      status=1
    fi
    return
  fi
  grep -m 1 "^ERROR .*$expected" $log
  if [ $result -eq 0 ] || [[ "$verdict" != "BENCH FAIL: $test, "* ]] || ! grep -q "^ERROR .*$expected" $log; then
    echo "$copy RTL, $test: expected a failure on '$expected'"
    tail -5 $log
    status=1
  fi
}
run release basic 1 'trig\[[0-3]\] high for one cycle only'
run release ahb 5 'ID reads 57434501'
run changed basic 1
run changed ahb 5

if [ $status -ne 0 ]; then
  echo "eco bench bad input: FAIL"
  exit 1
fi
echo "eco bench bad input: PASS (the released RTL failed on its one-cycle trig and its ID, the changed RTL passed)"
exit 0
