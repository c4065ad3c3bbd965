#!/bin/bash
# the views and the final database come from BUILD_DIR (default build/cpi)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export BUILD_DIR=${BUILD_DIR:-build/cpi}
export SRAM_LIB=${SRAM_LIB:-$BUILD_DIR/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib}
export SDC_FILE=${SDC_FILE:-constraints/cpi_func.sdc}
threads=${VIEW_THREADS:-2}
out=$BUILD_DIR/views_self_test
mkdir -p "$out"
rm -f "$out"/*.log

failed=0

expect_failure() {
  local name=$1
  local status=$2
  local pattern=$3
  local log=$out/$name.log
  echo "== $name"
  grep -E "^FAIL|^    " "$log" | head -n 8
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "pass: $name fails as it must"
  else
    echo "FAIL: $name did not fail with '$pattern'"
    failed=1
  fi
}

# one arc of the slow view 10% late
awk '
  /pin\("tap_data\[5\]"\)/ { in_pin = 1 }
  in_pin && /cell_rise/ { in_table = 1 }
  in_pin && in_table && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    text = ""
    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * 1.1)
    sub(/"[^"]*"/, "\"" text "\"")
    in_pin = 0
    in_table = 0
  }
  { print }
' "$BUILD_DIR/views/cpi_slow.lib" > "$out/cpi_slow_scaled.lib"
if cmp -s "$BUILD_DIR/views/cpi_slow.lib" "$out/cpi_slow_scaled.lib"; then
  echo "FAIL: the scaled copy of the slow view equals the view"
  failed=1
fi
VIEW=slow LIBERTY=$out/cpi_slow_scaled.lib openroad -exit -no_init -threads "$threads" scripts/check_liberty.tcl > "$out/liberty.log" 2>&1
expect_failure liberty $? "^    tap_data\[5\] rising_edge cell_rise to clk_sys"

# a hand-off SDC that still reads another file and a variable
cp "$BUILD_DIR/views/cpi_func.sdc" "$out/cpi_func_sourced.sdc"
printf 'source constraints/cpi_common.sdc\nset_load 0.020 $outputs\n' >> "$out/cpi_func_sourced.sdc"
tclsh scripts/check_sdc.tcl "$out/cpi_func_sourced.sdc" > "$out/sdc.log" 2>&1
expect_failure sdc $? "source is not a plain SDC command"
grep -q "a variable is left" "$out/sdc.log" || { echo "FAIL: sdc did not report the variable"; failed=1; }

# the final database with smp_data[10] and smp_data[11] swapped
PLACED_DB=$BUILD_DIR/6_final.odb SWAPPED_DB=$out/swapped.odb openroad -exit -no_init tests/views/swap_pins.tcl > "$out/swap.log" 2>&1
PLACED_DB=$out/swapped.odb openroad -exit -no_init scripts/check_floorplan.tcl > "$out/pin_order.log" 2>&1
expect_failure pin_order $? "^FAIL pin order"
rm -f "$out/swapped.odb"

if [ $failed -ne 0 ]; then
  echo "VIEWS SELF-TEST FAIL"
  exit 1
fi
echo "VIEWS SELF-TEST PASS"
