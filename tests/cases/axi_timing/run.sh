#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/axi_timing}
bench=${2:-$here/axi_timing_tb.sv}

# tools
for tool in verilator make g++ timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build" || exit 1

# sources
# The SRAM models take their fault hooks from the bench's macro package, which
# is compiled in place and left unchanged.
sources="$root/rtl/dcb_pkg.sv $root/rtl/dcb_tables_pkg.sv"
for file in "$root"/rtl/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
models="$root/tb/dcb_macro_pkg.sv $root/tests/cases/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $root/tests/cases/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv $root/tests/cases/cells/sg13g2_slgcp_1.v"

# build
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
    --x-initial unique --x-assign unique \
    --top-module axi_timing_tb -o axi_timing --Mdir "$build/obj" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -I"$root/rtl" $models $sources "$bench" >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

# run
# Flops that no reset reaches start at random values, with a fixed seed.
timeout 60 "$build/obj/axi_timing" +verilator+rand+reset+2 +verilator+seed+1 >"$build/run.log" 2>&1
code=$?
grep -v '^- ' "$build/run.log"
if [ "$code" -ne 0 ] || ! grep -q '^AXI TIMING PASS$' "$build/run.log"; then
  echo "FAIL: simulation exit code $code, see $build/run.log"
  exit 1
fi
