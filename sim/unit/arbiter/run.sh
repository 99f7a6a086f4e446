#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/arbiter
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_arbiter \
  -Mdir "$out" -o tb_arbiter \
  "$root/rtl/mdf_pkg.sv" "$root/rtl/arb/mdf_arb_copy.sv" "$root/rtl/arb/mdf_arbiter.sv" \
  "$root/rtl/repack/mdf_dual_clock_ram.sv" \
  "$root/sim/unit/arbiter/tb_arbiter.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/tb_arbiter" "$@"
