#!/bin/bash
# usage: tests/scripts/bench_id_bad_input.sh, from the repository root
# SIMULATION_RUN holds the simulator's command, as for the other checks. The
# testbench must fail on a copy of the RTL that reads the ID of release 2.0,
# and pass on the RTL as it is.
set -u -o pipefail

folder=${BENCH_ID_FOLDER:-build/scripts/bench_id_bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
memories=$kit/sg13g2_sram/verilog
cells=($kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $memories/RM_IHPSG13_2P_256x16_c2_bm_bist.v $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

fail() {
  echo "bench ID bad input: FAIL ($1)"
  exit 1
}

if [ -z "${SIMULATION_RUN:-}" ]; then
  fail "SIMULATION_RUN is not set"
fi
for file in designs/wce_top_160.json "${cells[@]}"; do
  [ -s "$file" ] || fail "no $file"
done
rm -rf $folder
mkdir -p $folder

# the sources as they are, and with the ID of release 2.0
for copy in release current; do
  mkdir -p $folder/$copy
  cp -r rtl tb $folder/$copy/
done
sed -i "s/REVISION = 8'h04;/REVISION = 8'h03;/" $folder/release/rtl/wce_regs.sv
cmp -s rtl/wce_regs.sv $folder/release/rtl/wce_regs.sv && fail "the revision of rtl/wce_regs.sv is not 0x04"

# copy, test, seed, the failure it must report on the released RTL
status=0
run() {
  local copy=$1 test=$2 seed=$3 expected=${4:-}
  local log=$folder/$copy/$test.log
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    designs/wce_top_160.json $folder/$copy)
  timeout 300 $SIMULATION_RUN "${sources[@]}" "${cells[@]}" $folder/$copy/tb/wce_tb.sv --top-module wce_tb +test=$test +seed=$seed \
    > $log 2>&1
  local result=$?
  local verdict=$(grep '^BENCH ' $log | tail -1)
  echo "$copy RTL, $test: exit $result, ${verdict:-no verdict}"
  if [ $copy = current ]; then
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
run release ahb 5 'ID reads 57434503'
run current ahb 5

if [ $status -ne 0 ]; then
  echo "bench ID bad input: FAIL"
  exit 1
fi
echo "bench ID bad input: PASS (the RTL with the ID of release 2.0 failed on it, the current RTL passed)"
exit 0
