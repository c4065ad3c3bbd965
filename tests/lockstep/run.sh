#!/bin/bash
# usage: run.sh
# SEED_OFFSET=N sets the second seed of each bench run (default 100)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/lockstep
out=$root/build/verif/lockstep
jobs=${JOBS:-3}
offset=${SEED_OFFSET:-100}
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

survivors="mutant13 mutant20 mutant109"
twins="$survivors planted early_ready"

fail() {
  echo "lockstep: $*"
  echo "LOCKSTEP FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[[ -f $sram ]] || fail "no SRAM model at $sram"
rm -rf "$out"
mkdir -p "$out"

# the kit's SRAM model prints every access unless VERBOSE is cleared
sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$out/sram.v"

# each twin is a copy of the RTL with one change and every module renamed
modules=$(grep -h '^module ' "$root"/rtl/*.sv | awk '{print $2}' | tr -d '(;#' | paste -sd '|')
twin_files=()
for twin in $twins; do
  mkdir -p "$out/$twin"
  cp -r "$root/rtl" "$out/$twin/rtl"
  patch -s -d "$out/$twin" -p1 < "$here/$twin.patch" || fail "$twin.patch does not apply"
  for file in "$out/$twin"/rtl/*.sv; do
    [[ $(basename "$file") == cpi_pkg.sv ]] && continue
    sed -E -i "s/\b($modules)\b/${twin}_\1/g" "$file"
    twin_files+=("$file")
  done
  sed "s/TWIN/$twin/g" "$here/twin.sv" > "$out/$twin/lockstep.sv"
  twin_files+=("$out/$twin/lockstep.sv")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  --top-module cpi_tb --Mdir "$out/obj" -o bench -j "$jobs" --build-jobs "$jobs" \
  "$out/sram.v" "$here/cells.sv" "$root/rtl/cpi_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v cpi_pkg.sv) \
  "${twin_files[@]}" "$here/compare.sv" "$here/seed_ready_check.sv" "$here/stop_clock.sv" "$root/tb/cpi_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; fail "the build failed"; }

# every bench run, and each again with another seed
mapfile -t bench_runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/design.json"))["bench"]["plusargs"]))')
runs=("${bench_runs[@]}")
for args in "${bench_runs[@]}"; do
  seed=$(sed -E 's/.*\+seed=([0-9]+).*/\1/' <<< "$args")
  runs+=("$(sed -E "s/\+seed=[0-9]+/+seed=$((seed + offset))/" <<< "$args")")
done

# clk_sys stopped through a rst_smp_n release, outside the integration notes, where the seed_ready
# argument does not hold; this run must show mutant 109 and the check failing on the design
stopped="+test=workload +seed=1 +stop_sys_at_us=100 +limit_us=130"

# the twins' own assertions may fire, so errors do not stop the run and are judged by their place
run_one() {
  local log=$1
  shift
  "$out/obj/bench" +verilator+seed+1 "$@" +period_ns=12.0192 +verilator+error+limit+100000 > "$log" 2>&1 || true
}

cd "$root"
start=$SECONDS
for index in "${!runs[@]}"; do
  while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  # shellcheck disable=SC2086
  run_one "$out/run$index.log" ${runs[$index]} &
done
# shellcheck disable=SC2086
run_one "$out/stopped.log" $stopped &
wait
echo "lockstep: ${#runs[@]} runs in $((SECONDS - start)) s"

failed=0
planted_runs=0
early_runs=0
cleared_total=0
for index in "${!runs[@]}"; do
  log=$out/run$index.log
  name=${runs[$index]}
  if ! grep -qx "BENCH PASS" "$log"; then
    echo "lockstep: $name: the testbench did not pass on the design, log in $log"
    failed=$((failed + 1))
  fi
  if grep "%Error" "$log" | grep -qv -E "u_($(tr ' ' '|' <<< "$twins"))\b"; then
    grep "%Error" "$log" | head -n 5
    echo "lockstep: $name: an error outside the twins"
    failed=$((failed + 1))
  fi
  for twin in $survivors; do
    line=$(grep "^LOCKSTEP $twin: [0-9]* of [0-9]* samples differ" "$log" || true)
    if [[ ! $line =~ :\ 0\ of\ [1-9] ]]; then
      grep "^LOCKSTEP $twin:" "$log" | head -n 6 || true
      echo "lockstep: $name: $twin ${line:-gave no result}"
      failed=$((failed + 1))
    fi
  done
  grep -q "^LOCKSTEP planted: [1-9][0-9]* of" "$log" && planted_runs=$((planted_runs + 1))
  design_check=$(grep "^SEED READY CHECK cpi_tb.dut.u_offset_in.u_seed_ready_check:" "$log" || true)
  if [[ ! $design_check =~ :\ 0\ violations\ in\ ([0-9]+) ]]; then
    grep "^SEED READY CHECK cpi_tb.dut" "$log" | head -n 6 || true
    echo "lockstep: $name: seed_ready check ${design_check:-gave no result}"
    failed=$((failed + 1))
  else
    cleared_total=$((cleared_total + BASH_REMATCH[1]))
  fi
  grep -q "^SEED READY CHECK cpi_tb.u_early_ready.*: [1-9][0-9]* violations" "$log" && early_runs=$((early_runs + 1))
  echo "lockstep: $name: $(grep -c '^LOCKSTEP .*: 0 of' "$log") twins without a difference"
done

for twin in $survivors; do
  echo "lockstep: $twin equal to the design in $(cat "$out"/run*.log | sed -n "s/^LOCKSTEP $twin: 0 of \([0-9]*\) samples differ/\1/p" | paste -sd+ | bc) samples"
done

# the checks must fail on the planted changes
echo "lockstep: planted difference found in $planted_runs of ${#runs[@]} runs"
grep -h "^LOCKSTEP planted: .* differ 1 ps" "$out/run0.log" | head -n 1 || true
[[ $planted_runs -gt 0 ]] || { echo "lockstep: the planted difference was never found"; failed=$((failed + 1)); }
echo "lockstep: early seed_ready violates the seed_ready check in $early_runs of ${#runs[@]} runs"
grep -h "^SEED READY CHECK cpi_tb.u_early_ready.*at [0-9]" "$out"/run*.log | head -n 1 || true
[[ $early_runs -gt 0 ]] || { echo "lockstep: the early seed_ready was never found"; failed=$((failed + 1)); }
echo "lockstep: seed_ready check held on the design in $cleared_total clk_sys edges with the remote clear high"
[[ $cleared_total -gt 0 ]] || { echo "lockstep: the remote clear was never high"; failed=$((failed + 1)); }

grep -h "^STOP CLOCK" "$out/stopped.log" || true
grep -h "^SEED READY CHECK cpi_tb.dut.*at [0-9]" "$out/stopped.log" | head -n 1 || true
grep -h "^LOCKSTEP mutant109: .* differ 1 ps" "$out/stopped.log" | head -n 1 || true
if grep -q "^SEED READY CHECK cpi_tb.dut.*: [1-9][0-9]* violations" "$out/stopped.log" \
    && grep -q "^LOCKSTEP mutant109: [1-9][0-9]* of" "$out/stopped.log"; then
  echo "lockstep: with clk_sys stopped through the rst_smp_n release, the seed_ready check fails and mutant 109 differs"
else
  echo "lockstep: with clk_sys stopped through the rst_smp_n release, the seed_ready check or mutant 109 shows nothing"
  failed=$((failed + 1))
fi

[[ $failed -eq 0 ]] || fail "$failed checks failed"
echo "LOCKSTEP PASS"
