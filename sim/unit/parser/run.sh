#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/parser
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  --top-module tb_parser -Mdir "$out/obj" -o tb_parser \
  "$root/rtl/mdf_pkg.sv" "$root"/rtl/parse/*.sv \
  "$root/sim/unit/parser/tb_parser.sv" > "$out/build.log"

"$out/obj/tb_parser" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^1 passed, 0 failed' "$out/run.log"
