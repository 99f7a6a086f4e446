#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/arbiter
mkdir -p "$out"
status=0
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_arbiter \
  -Mdir "$out" -o tb_arbiter \
  "$root/rtl/mdf_pkg.sv" "$root/rtl/arb/mdf_arb_copy.sv" "$root/rtl/arb/mdf_arbiter.sv" \
  "$root/rtl/repack/mdf_dual_clock_ram.sv" \
  "$root/sim/unit/arbiter/tb_arbiter.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/tb_arbiter" "$@" || status=1

# The copy engine's type-read-to-decision time, with the lookup, a bus slice and one port.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_copy \
  -Mdir "$out/copy" -o tb_copy \
  "$root/rtl/mdf_pkg.sv" "$root/rtl/arb/mdf_arb_copy.sv" "$root/rtl/lookup/mdf_lookup.sv" \
  "$root/rtl/common/mdf_sync.sv" "$root/rtl/repack/mdf_dual_clock_ram.sv" "$root/rtl/repack/mdf_tx_mac.sv" \
  "$root/rtl/repack/mdf_repack.sv" "$root/rtl/repack/mdf_bcast_slice.sv" \
  "$root/sim/unit/arbiter/tb_copy.sv" > "$out/copy_build.log" 2>&1 || { cat "$out/copy_build.log"; exit 1; }
"$out/copy/tb_copy" | tee "$out/copy.log"
grep -qx PASS "$out/copy.log" || status=1
exit $status
