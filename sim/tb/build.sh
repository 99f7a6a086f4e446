#!/usr/bin/env bash
# Usage: sim/tb/build.sh OUTPUT_DIR [RTL_DIR] [--coverage]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?output directory}
rtl=${2:-$root/rtl}
coverage=${3:-}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=$(cd "$rtl" && pwd)

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }
[ -f "$rtl/mdf_top.sv" ] || { echo "no $rtl/mdf_top.sv" >&2; exit 1; }
[ -d "$root/sim/primitives" ] || { echo "no sim/primitives" >&2; exit 1; }

sources=("$rtl/mdf_pkg.sv")
while IFS= read -r file; do sources+=("$file"); done < <(find "$rtl" -name '*.sv' ! -name mdf_pkg.sv | sort)

"$root/sim/tb/package_values.sh" "$rtl" "$out/include"

flags=()
cflags="-std=c++17 -O2 -I$root/sim/model -I$root/sim/tb -I$out/include"
if [ "$coverage" = "--coverage" ]; then flags+=(--coverage-line); fi

# A synthesized netlist keeps no name for the line state that the harness reads, and its
# harness has no APPLY probes, so the driver is built without their DPI header.
if grep -q "TRELLIS_FF\|LUT4" "$rtl/mdf_top.sv"; then
  flags+=(+define+TB_NETLIST -Wno-SPECIFYIGN)
  cflags+=" -DTB_NETLIST"
fi

# An RTL without the ports' apply_boundary pulse builds, and a case that writes APPLY then fails.
if grep -qsw apply_boundary "$rtl/repack/mdf_repack.sv"; then flags+=(+define+TB_APPLY_BOUNDARY); fi

# The mask timing probes need the type table port of the lookup, which a netlist and the RTL
# of release 1.0 lack. A case that writes TYPE_PORTS during traffic then fails.
if grep -qsw types_write "$rtl/lookup/mdf_lookup.sv"; then flags+=(+define+TB_MASK_PROBES); fi

# Upsets are flipped into the checked memories only where the lookup reports table errors, so
# the RTL of release 1.2 builds without them and every case that flips a bit fails there.
if grep -qsw rsp_table_error "$rtl/lookup/mdf_lookup.sv"; then
  flags+=(+define+TB_INTEGRITY)
  cflags+=" -DTB_INTEGRITY"
fi

export TMPDIR=${TMPDIR:-/tmp}
verilator --cc --exe --build --timing -j "${TB_JOBS:-0}" \
  --top-module tb_top --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  "${flags[@]}" \
  -Mdir "$out/obj" -o "$out/tb" \
  -CFLAGS "$cflags" \
  "${sources[@]}" "$root"/sim/primitives/*.sv "$root/sim/tb/tb_top.sv" \
  "$root/sim/tb/tb_main.cpp" "$root/sim/tb/drivers.cpp" "$root/sim/tb/scenario.cpp" \
  "$root/sim/model/mdf_format.cpp" "$root/sim/model/mdf_reference.cpp" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log" >&2
  exit 1
}
echo "built $out/tb"
