#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/K/unit
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-BLKSEQ \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PROCASSINIT -Wno-SYNCASYNCNET --top-module tb_repack -Mdir "$out/obj" -o tb_repack \
  "$root/rtl/mdf_pkg.sv" "$root/rtl/common/mdf_sync.sv" "$root"/rtl/repack/mdf_dual_clock_ram.sv \
  "$root/rtl/repack/mdf_tx_mac.sv" "$root/rtl/repack/mdf_repack.sv" \
  "$root/sim/unit/repack/tb_repack.sv" > "$out/build.log"

"$out/obj/tb_repack" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^1 passed, 0 failed' "$out/run.log"
