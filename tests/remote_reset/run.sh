#!/bin/bash
# usage: run.sh
# RTL=path/to/rtl takes the design from another folder
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/remote_reset
rtl=${RTL:-$root/rtl}
out=$root/build/verif/remote_reset
jobs=${JOBS:-3}
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "remote_reset: $*"
  echo "REMOTE RESET FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[[ -f $sram ]] || fail "no SRAM model at $sram"
mkdir -p "$out"

# the kit's SRAM model prints every access unless VERBOSE is cleared
sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$out/sram.v"

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module cpi_tb --Mdir "$out/obj" -o bench -j "$jobs" --build-jobs "$jobs" \
  "$out/sram.v" "$here/cells.sv" "$rtl/cpi_pkg.sv" $(ls "$rtl"/*.sv | grep -v cpi_pkg.sv) \
  "$root/tb/cpi_tb.sv" "$here/clk_reg_ends.sv" > "$out/build.log" 2>&1 \
  || { tail -n 40 "$out/build.log"; fail "the build failed"; }

# The watched flops are checked in the whole of test=crossings, whose last
# parts drive rst_sys_n and rst_smp_n against a running clk_reg, and in
# test=resets. The two single cases then run again with the acknowledge and
# last-seen flops cleared 0.2 ns after the pin.
runs=(
  "+test=crossings +seed=12"
  "+test=resets +seed=5 +verilator+rand+reset+2"
  "+test=crossings +seed=12 +part=sys_reset_read +reset_skew_ns=0.2"
  "+test=crossings +seed=12 +part=smp_reset_gap +reset_skew_ns=0.2"
)

# a toggle that no pin change met at 1 would hide its clear
toggles="sys_config_request readback_request result_request_seen result_acknowledge reply_request_seen reply_acknowledge gap_toggle_seen gap_toggle_last"

run_one() {
  local log=$1
  shift
  "$out/obj/bench" +verilator+seed+1 "$@" +period_ns=12.0192 > "$log" 2>&1 || true
}

cd "$root"
for index in "${!runs[@]}"; do
  while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  # shellcheck disable=SC2086
  run_one "$out/run$index.log" ${runs[$index]} &
done
wait

failed=0
for index in "${!runs[@]}"; do
  log=$out/run$index.log
  if grep -qx "BENCH PASS" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    echo "remote_reset: ${runs[$index]} passed"
  else
    grep "ERROR\|%Error\|BENCH FAIL" "$log" | head -n 20 || true
    echo "remote_reset: ${runs[$index]} failed, log in $log"
    failed=$((failed + 1))
  fi
done

for toggle in $toggles; do
  grep -q "^clk_reg end $toggle: set at [1-9]" "$out/run0.log" || { echo "remote_reset: $toggle was never 1 at a change of rst_sys_n or rst_smp_n"; failed=$((failed + 1)); }
done

[[ $failed -eq 0 ]] || fail "$failed checks failed"
echo "REMOTE RESET PASS"
