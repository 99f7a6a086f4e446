#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/host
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

run tb_host rtl/mdf_pkg.sv rtl/lookup/mdf_lookup.sv rtl/lookup/mdf_stats.sv \
  rtl/host/mdf_qspi_slave.sv rtl/host/mdf_mdio.sv rtl/host/mdf_host_regs.sv rtl/host/mdf_host.sv \
  sim/unit/host/tb_host.sv

exit $failed
