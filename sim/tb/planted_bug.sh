#!/usr/bin/env bash
# Usage: sim/tb/planted_bug.sh WORK_DIR [RTL_DIR]
# Each row plants one fault in a copy of rtl/, rebuilds the testbench and expects the case to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work directory}
rtl=$(cd "${2:-$root/rtl}" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
python=${PYTHON:-python3}

# file | line to change, where blanks match any run of blanks | replacement | case
plants=(
  "repack/mdf_tx_mac.sv|localparam int GAP_BYTES = 12;|localparam int GAP_BYTES = 11;|smoke"
  "repack/mdf_repack.sv|next_seq_after <= next_seq_after + 64'd1;|next_seq_after <= next_seq_after + 64'd2;|smoke"
  "parse/mdf_parser.sv|pn.port_ok = word[31:16] == udp_port;|pn.port_ok = word[31:16] != udp_port;|smoke"
)

caught=0
missed=0
for row in "${plants[@]}"; do
  IFS='|' read -r file before after case <<< "$row"
  name=$(basename "$file" .sv)
  copy="$work/$name/rtl"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$rtl" "$copy"

  if ! "$python" "$root/sim/tb/plant.py" "$copy/$file" "$before" "$after"; then
    missed=$((missed + 1))
    continue
  fi
  if ! "$root/sim/tb/build.sh" "$work/$name/build" "$copy" > "$work/$name/build.txt" 2>&1; then
    echo "FAIL planted fault in $file does not build"
    missed=$((missed + 1))
    continue
  fi

  if "$python" "$root/sim/tb/run_cases.py" --tb "$work/$name/build/tb" --cases "$root/tests/cases" \
       --logs "$work/$name/logs" "$case" > "$work/$name/run.txt"; then
    echo "FAIL planted fault in $file ($after) passed case $case"
    missed=$((missed + 1))
  else
    echo "PASS planted fault in $file caught by $case: $(head -1 "$work/$name/run.txt" | cut -c1-140)"
    caught=$((caught + 1))
  fi
done
echo "$caught passed, $missed failed"
[ "$missed" = 0 ]
