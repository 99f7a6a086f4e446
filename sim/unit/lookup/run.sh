#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/unit/lookup
mkdir -p $out
failed=0

run() {
  name=$1
  shift
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module $name -Mdir $out/$name -o tb "$@" > $out/$name.build.log 2>&1 &&
     $out/$name/tb > $out/$name.log 2>&1 &&
     grep -qx PASS $out/$name.log; then
    echo "$name passed"
  else
    echo "$name FAILED, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

run tb_lookup rtl/mdf_pkg.sv rtl/lookup/mdf_lookup.sv sim/unit/lookup/tb_lookup.sv
run tb_stats rtl/mdf_pkg.sv rtl/lookup/mdf_stats.sv sim/unit/lookup/tb_stats.sv

exit $failed
