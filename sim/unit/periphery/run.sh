#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/periphery
mkdir -p "$out"
passed=0
failed=0

tally() {
  if grep -q '^1 passed, 0 failed' "$1"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# RX PATH, VERILATOR
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
  -Wno-PROCASSINIT -Wno-ZERODLY --top-module tb_rx_path -Mdir "$out/rx_path" -o tb_rx_path \
  "$root/rtl/mdf_pkg.sv" "$root"/rtl/common/*.sv "$root/rtl/io/mdf_rgmii_rx.sv" \
  "$root/rtl/io/mdf_rx_delay_control.sv" \
  "$root"/rtl/mac/*.sv "$root/rtl/clock/mdf_link_monitor.sv" \
  "$root"/sim/primitives/*.sv "$root/sim/unit/periphery/tb_rx_path.sv" > "$out/rx_path_build.log"
"$out/rx_path/tb_rx_path" | tee "$out/rx_path.log"
tally "$out/rx_path.log"

# CLOCKS, VERILATOR AND ICARUS
clock_sources=("$root/rtl/common/mdf_sync.sv" "$root/rtl/common/mdf_reset_sync.sv"
               "$root/rtl/clock/mdf_clocks.sv" "$root"/sim/primitives/*.sv
               "$root/sim/unit/periphery/tb_clocks.sv")

# The bench checks the resets inside its own clocked processes, which the mixed-reset lint
# takes for flops, so that lint is off here.
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-PROCASSINIT \
  -Wno-SYNCASYNCNET --top-module tb_clocks -Mdir "$out/clocks" -o tb_clocks "${clock_sources[@]}" > "$out/clocks_build.log"
"$out/clocks/tb_clocks" | tee "$out/clocks_verilator.log"
tally "$out/clocks_verilator.log"

iverilog -g2012 -o "$out/tb_clocks.vvp" "${clock_sources[@]}"
vvp -n "$out/tb_clocks.vvp" | tee "$out/clocks_icarus.log"
tally "$out/clocks_icarus.log"

echo "periphery: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
