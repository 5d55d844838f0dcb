#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/first_slot}
taps=${2:-6}

# tools
for tool in verilator make g++ timeout sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build" || exit 1

# package with the interpolator size under test, the rest compiled in place
sed "s/^\( *localparam int TAPS = \)[0-9]*;/\1$taps;/" "$root/rtl/dcb_pkg.sv" >"$build/dcb_pkg.sv"
if ! grep -q "^ *localparam int TAPS = $taps;" "$build/dcb_pkg.sv"; then
  echo "FAIL: TAPS not set to $taps in $build/dcb_pkg.sv"
  exit 1
fi

# sources
sources="$build/dcb_pkg.sv $root/rtl/dcb_tables_pkg.sv"
for file in "$root"/rtl/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
models="$root/tests/cases/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $root/tests/cases/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv $root/tests/cases/cells/sg13g2_slgcp_1.v"
bench="$root/model/dcb_model_pkg.sv $root/tb/dcb_macro_pkg.sv $root/tb/dcb_tb_pkg.sv $root/tb/dcb_tb.sv"

# build
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
    --x-initial unique --x-assign unique \
    --top-module dcb_tb -o first_slot --Mdir "$build/obj" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    $sources $models $bench >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

# run
# Flops that no reset reaches start at random values, with a fixed seed.
timeout 120 "$build/obj/first_slot" +test=first_slot +verilator+rand+reset+2 +verilator+seed+1 >"$build/run.log" 2>&1
code=$?
grep -v '^- ' "$build/run.log"
if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/run.log"; then
  echo "FAIL: TAPS = $taps, simulation exit code $code, see $build/run.log"
  exit 1
fi
echo "FIRST SLOT PASS with TAPS = $taps"
