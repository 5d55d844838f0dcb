#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/rtl_faults}

# tools
for tool in verilator make g++ timeout sed cmp diff grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build" || exit 1

models="$root/tests/cases/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $root/tests/cases/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv $root/tests/cases/cells/sg13g2_slgcp_1.v"
bench="$root/model/dcb_model_pkg.sv $root/tb/dcb_macro_pkg.sv $root/tb/dcb_tb_pkg.sv $root/tb/dcb_tb.sv"

# bench on the RTL of folder $2, in $build/$1
build_bench() {
  sources="$2/dcb_pkg.sv $2/dcb_tables_pkg.sv"
  for file in "$2"/*.sv; do
    case $file in
      *_pkg.sv) ;;
      *) sources="$sources $file" ;;
    esac
  done
  mkdir -p "$build/$1" || return 1
  if ! verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
      --x-initial unique --x-assign unique \
      --top-module dcb_tb -o bench --Mdir "$build/$1/obj" -j 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
      $sources $models $bench >"$build/$1/build.log" 2>&1; then
    tail -n 20 "$build/$1/build.log"
    echo "FAIL: build of $1, see $build/$1/build.log"
    return 1
  fi
}

# Flops that no reset reaches start at random values, with a fixed seed.
run_test() {
  timeout 120 "$build/$1/obj/bench" +test="$2" +verilator+rand+reset+2 +verilator+seed+1 >"$build/$1/$2.log" 2>&1
}

# one fault put into a copy of the RTL, which test $4 must fail with message $5
fault() {
  rm -rf "$build/$1/rtl"
  mkdir -p "$build/$1" || return 1
  cp -r "$root/rtl" "$build/$1/rtl" || return 1
  sed "$3" "$root/rtl/$2" >"$build/$1/rtl/$2"
  if cmp -s "$root/rtl/$2" "$build/$1/rtl/$2"; then
    echo "FAIL: $1, the fault changed nothing in $2"
    return 1
  fi
  changed=$(diff "$root/rtl/$2" "$build/$1/rtl/$2" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL: $1, the fault changed $changed lines of $2"
    return 1
  fi

  build_bench "$1" "$build/$1/rtl" || return 1
  run_test "$1" "$4"
  if ! grep -q "^BENCH FAIL $4:" "$build/$1/$4.log" || ! grep -qF "$5" "$build/$1/$4.log"; then
    grep -E '^(ERROR|BENCH)' "$build/$1/$4.log"
    echo "FAIL: $1, test $4 did not fail with \"$5\", see $build/$1/$4.log"
    return 1
  fi
  echo "$1: $4 fails with $(grep -F "$5" "$build/$1/$4.log" | head -n 1)"
}

# RTL as it is
build_bench unmodified "$root/rtl" || exit 1
status=0
for test in valid_slip bist_stuck; do
  run_test unmodified $test
  code=$?
  if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/unmodified/$test.log"; then
    grep -E '^(ERROR|BENCH)' "$build/unmodified/$test.log"
    echo "FAIL: $test on the unmodified RTL, exit code $code, see $build/unmodified/$test.log"
    status=1
  fi
done

# faults
fault status_clear dcb_regfile.sv \
  's/if (write_status && wstrb\[0\]) begin/if (write_status || wstrb[0]) begin/' \
  valid_slip "STATUS.ERR after a write of ID reads" || status=1
fault bist_hold dcb_bist_ctrl.sv \
  "/^ *IDLE: begin\$/,/^ *end\$/s/wait_count <= 3'd3;/;/" \
  bist_stuck "BISTSTA reads 0x00000002 when accepted 5132 cycles after the start write, expected DONE" || status=1

if [ "$status" -ne 0 ]; then
  exit 1
fi
echo "RTL FAULTS PASS"
