#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
threads=${SCAN_THREADS:-2}
time_limit=${SCAN_TIME_LIMIT:-3600}

# --self-test breaks three chains on purpose and passes only if the check
# fails on exactly those
self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
build_dir=${BUILD_DIR:-build/cpi}
[[ $build_dir == /* ]] || build_dir=$root/$build_dir
database=${1:-$build_dir/6_final.odb}
out=${SCAN_OUT:-$root/build/scan_dev}
if ((self_test)); then
  out=$out/self_test
fi

fail() {
  echo "scan_shift: $*"
  echo "SCAN FAIL"
  exit 1
}

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f $database ]] || fail "no database at $database"
[[ -f $cells/sky130_fd_sc_hd.v && -f $cells/primitives.v ]] || fail "no cell models in $cells"

mkdir -p "$out"
rm -f "$out/cpi.v" "$out/chains.txt" "$out/chain_order.txt" "$out/sim" "$out/sim.log"

# netlist and chain trace
start=$SECONDS
SCAN_DB=$database SCAN_OUT=$out SCAN_SELF_TEST=$self_test \
  openroad -exit -no_init -threads "$threads" "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "netlist writer failed"; }
grep -E '^(chain|self-test)' "$out/netlist.log" || true
[[ -s $out/cpi.v && -s $out/chains.txt ]] || fail "netlist writer left no netlist or chain list"
echo "netlist written in $((SECONDS - start)) s"

# UNIT_DELAY gives every flop 1 ns from clock to output, so the zero-delay
# clock tree in front of it never races the data.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/sim" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$here/sram_stub.v" \
  "$out/cpi.v" "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "compile failed"; }
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
status=0
timeout "$time_limit" vvp -n "$out/sim" "+chains=$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep -Ev '^(VCD|WARNING: )' "$out/sim.log" || true
echo "simulated in $((SECONDS - start)) s"
((status != 124)) || fail "simulation ran past $time_limit s"
((status == 0)) || fail "simulator exited with $status"

if ((self_test)); then
  # chain 5 fails its length and chain 7 on unknowns, while chain 2 passes
  # but upsets the balance
  if grep -qx "SCAN FAIL" "$out/sim.log" \
    && grep -Eq '^chain 5 .* FAIL$' "$out/sim.log" \
    && grep -Eq '^chain 7 .* FAIL .*unknown' "$out/sim.log" \
    && grep -Eq '^chain 2 .* pass$' "$out/sim.log" \
    && grep -Eq '^lengths .* FAIL$' "$out/sim.log" \
    && [[ $(grep -c '^chain .* FAIL' "$out/sim.log") -eq 2 ]]; then
    echo "self-test: the check failed on the broken chains as it should"
    exit 0
  fi
  echo "self-test: the check did not fail as it should"
  exit 1
fi

grep -qx "SCAN PASS" "$out/sim.log"
