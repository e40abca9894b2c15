#!/bin/sh
# usage: tests/fit/run.sh [lanes ...], from the repository root
set -e
for lanes in ${@:-1 2 3}; do
  folder=build/fit/verilator_lanes$lanes
  mkdir -p $folder
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -GFIT_LANES=$lanes --top-module wce_fit $(grep '^rtl/' tests/fit/files.f)
  verilator --binary --timing -Wno-fatal -GLANES=$lanes --top-module tb_fit -f tests/fit/files.f \
    --Mdir $folder -o tb_fit > $folder/build.log 2>&1
  $folder/tb_fit | tee $folder/run.log | grep -E "FIGURE|PASS|FAIL|ERROR"
  grep -q "^PASS" $folder/run.log
done
