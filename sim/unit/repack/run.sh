#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/repack
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-BLKSEQ \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PROCASSINIT -Wno-SYNCASYNCNET --top-module tb_repack -Mdir "$out/obj" -o tb_repack \
  "$root/rtl/mdf_pkg.sv" "$root/rtl/common/mdf_sync.sv" "$root"/rtl/repack/mdf_dual_clock_ram.sv \
  "$root/rtl/repack/mdf_tx_mac.sv" "$root/rtl/repack/mdf_repack.sv" \
  "$root/sim/unit/repack/tb_repack.sv" > "$out/build.log"

"$out/obj/tb_repack" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^1 passed, 0 failed' "$out/run.log"

# The ring check must catch a completing message whose beats arrive too slowly.
"$out/obj/tb_repack" +verilator+seed+${SEED:-1} +plant_slow_copy > "$out/plant.log" || true
if grep -q 'read before it was written\|ns after it was written' "$out/plant.log" &&
   grep -q '^0 passed, 1 failed' "$out/plant.log"; then
  echo "planted slow copy caught: $(grep -m1 'ERROR' "$out/plant.log")"
else
  echo "planted slow copy not caught, see $out/plant.log"
  exit 1
fi

# The message sum check in the RTL must stop on a sum that does not match the beats.
"$out/obj/tb_repack" +verilator+seed+${SEED:-1} +plant_bad_sum > "$out/plant_sum.log" 2>&1 || true
if grep -q 'message sum 0x.* on the bus' "$out/plant_sum.log"; then
  echo "planted bad sum caught: $(grep -m1 'message sum' "$out/plant_sum.log" | sed 's/^.*message sum/message sum/')"
else
  echo "planted bad sum not caught, see $out/plant_sum.log"
  exit 1
fi

# The TX reset check must catch a held message that reaches the port while TX is still in reset.
"$out/obj/tb_repack" +verilator+seed+${SEED:-1} +plant_held_in_reset > "$out/plant_reset.log" || true
if grep -q 'the message taken in the first cycle was not sent' "$out/plant_reset.log" &&
   grep -q '^0 passed, 1 failed' "$out/plant_reset.log"; then
  echo "planted early message caught: $(grep -m1 'ERROR TX reset' "$out/plant_reset.log")"
else
  echo "planted early message not caught, see $out/plant_reset.log"
  exit 1
fi

# The heartbeat check must catch a heartbeat whose pad differs from the octets it expects.
"$out/obj/tb_repack" +verilator+seed+${SEED:-1} +plant_heartbeat_pad > "$out/plant_pad.log" || true
if grep -q 'ERROR heartbeat of cycle .* octet 66 is 00, expected 01' "$out/plant_pad.log" &&
   grep -q '^0 passed, 1 failed' "$out/plant_pad.log"; then
  echo "planted heartbeat pad caught: $(grep -m1 'octet 66' "$out/plant_pad.log" | sed 's/^.*ERROR //')"
else
  echo "planted heartbeat pad not caught, see $out/plant_pad.log"
  exit 1
fi
