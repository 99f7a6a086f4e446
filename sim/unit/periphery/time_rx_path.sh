#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/P/timing
here=$root/sim/unit/periphery
seed=${SEED:-1}
mkdir -p "$out/ooc" "$out/pins"
cd "$root"

rtl=(rtl/mdf_pkg.sv rtl/common/*.sv rtl/io/mdf_rgmii_rx.sv rtl/mac/*.sv)

# OUT OF CONTEXT, MAC AND FIFO
env RTL_FILES="${rtl[*]}" SCRATCH_DIR="$out/ooc" SYNTH_DIR="$out/ooc" TOP=mdf_rx_mac \
  yosys -q -l "$out/ooc/yosys.log" -c syn/synth_ooc.tcl
OOC_CLOCKS="rx_clk=166 clk=133" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --out-of-context --placer static --seed "$seed" --json "$out/ooc/mdf_rx_mac.json" \
  --pre-pack syn/ooc_clocks.py --report "$out/ooc/report.json" -q -l "$out/ooc/nextpnr.log"

# ON PINS, WITH THE RGMII INPUT CELLS
# Only the six RGMII pins are placed, so the other ports of the harness are left to the tool.
env RTL_FILES="${rtl[*]} $here/rx_path_pins.sv" SCRATCH_DIR="$out/pins" SYNTH_DIR="$out/pins" \
  TOP=rx_path_pins yosys -q -l "$out/pins/yosys.log" -c syn/synth_ooc.tcl
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed "$seed" \
  --json "$out/pins/rx_path_pins.json" --lpf "$here/rx_path_pins.lpf" --lpf-allow-unconstrained \
  --report "$out/pins/report.json" -q -l "$out/pins/nextpnr.log"

for run in ooc pins; do
  echo "$run:"
  grep "Max frequency" "$out/$run/nextpnr.log" | tail -n 2
done
