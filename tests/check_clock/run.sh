#!/bin/bash
# the databases come from BUILD_DIR (default build/cpi): 4_cts.odb with its tree and 3_place.odb without one
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/cpi}
out=build/clock_dev/selftest
tree_db=$(realpath -m "$build/4_cts.odb")
placed_db=$(realpath -m "$build/3_place.odb")
SRAM_LIB=$(realpath -m "${SRAM_LIB:-$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib}")
export SRAM_LIB
mkdir -p "$out"
rm -f "$out"/*.log

failed=0

# one session, by default in mode func at the slow corner
run() {
  local name=$1
  shift
  env CLOCK_DB= CLOCK_SPEF= CLOCK_MODE=func CLOCK_CORNER=slow "$@" \
    openroad -exit -no_init -threads 2 scripts/check_clock.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

report() {
  if [ "$2" = pass ]; then
    echo "pass: $1"
  else
    echo "FAIL: $1"
    failed=1
  fi
}

expect_failure() {
  local name=$1
  local pattern=$2
  local log=$out/$name.log
  echo
  echo "== $name"
  grep -E "^(error|fail):|^CLOCK " "$log"
  if [ "$(cat "$out/$name.status")" -ne 0 ] && [ "$(tail -n 1 "$log")" = "CLOCK FAIL" ] && grep -qE "$pattern" "$log"; then
    report "$name fails as it must" pass
  else
    report "$name did not fail with '$pattern'" fail
  fi
}

# inputs that can't be measured
run missing_database CLOCK_DB=$out/missing.odb
expect_failure missing_database "^error: database .* not found"

run missing_spef CLOCK_DB=$tree_db CLOCK_SPEF=$out/missing.spef
expect_failure missing_spef "^error: parasitics .* not found"

run no_tree CLOCK_DB=$placed_db
expect_failure no_tree "^fail: clk_smp has no clock buffer behind"

# a clock-path transition limit in the constraints, on a copy of the script and the constraints
mkdir -p "$out/root/scripts"
rm -rf "$out/root/constraints"
cp -r constraints "$out/root/constraints"
cp scripts/check_clock.tcl "$out/root/scripts/"
echo "set_max_transition 0.01 -clock_path [all_clocks]" >> "$out/root/constraints/cpi_func.sdc"
env CLOCK_DB="$tree_db" CLOCK_SPEF= CLOCK_MODE=func CLOCK_CORNER=slow \
  openroad -exit -no_init -threads 2 "$out/root/scripts/check_clock.tcl" > "$out/clock_path.log" 2>&1
echo $? > "$out/clock_path.status"
expect_failure clock_path "^clock network: .*limit 0.010 ns, FAIL$"
grep "^slew limit:" "$out/clock_path.log"

# Limits set far above the specification's must leave it in force, so the
# table shows the specification's limits. The fast corner is taken here,
# where the most rows pass and can be seen to turn.
run baseline CLOCK_DB=$tree_db CLOCK_CORNER=fast CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=100 CLOCK_LEG_LIMIT=100 CLOCK_SLEW_LIMIT=100
echo
echo "== baseline"
sed -n '/^domain/,$p' "$out/baseline.log"
if grep -q "^error:" "$out/baseline.log" || ! grep -q "^clock network:" "$out/baseline.log"; then
  report "baseline measured every figure" fail
fi
table_limits=$(awk '$1 ~ /^clk_/ && NF == 7 {print $4} $1 ~ /^u_/ && NF == 6 {print $5}' "$out/baseline.log" | sort -u | tr '\n' ' ')
skew_limits=$(awk '$1 ~ /^clk_/ && NF == 7 && $6 != "-" {print $6}' "$out/baseline.log" | sort -u)
slew_limit=$(sed -n 's/^clock network: .*, limit \([0-9.]*\) ns.*/\1/p' "$out/baseline.log")
if [ "$table_limits" = "0.300 3.500 " ] && [ "$skew_limits" = "0.600" ] && [ "$slew_limit" = "0.750" ]; then
  report "limits above the specification's are ignored" pass
else
  report "limits were loosened: '$table_limits' '$skew_limits' '$slew_limit'" fail
fi

# every limit at half the smallest figure of its kind
half_min() {
  sort -g | head -n 1 | awk '{printf "%.4f", $1 / 2}'
}
insertion=$(awk '$1 ~ /^clk_/ && NF == 7 {print $3}' "$out/baseline.log" | half_min)
skew=$(awk '$1 ~ /^clk_/ && NF == 7 && $5 != "-" {print $5}' "$out/baseline.log" | half_min)
legs=$(awk '$1 ~ /^u_/ && NF == 6 {print $4}' "$out/baseline.log" | half_min)
slew=$(sed -n 's/^clock network: .*worst slew \([0-9.]*\) ns.*/\1/p' "$out/baseline.log" | half_min)
run tightened CLOCK_DB=$tree_db CLOCK_CORNER=fast CLOCK_INSERTION_LIMIT=$insertion CLOCK_SKEW_LIMIT=$skew CLOCK_LEG_LIMIT=$legs CLOCK_SLEW_LIMIT=$slew
echo
echo "== tightened: insertion $insertion, skew $skew, legs $legs, slew $slew ns"
sed -n '/^domain/,$p' "$out/tightened.log"
domains_failed=$(awk '$1 ~ /^clk_/ && NF == 7 && $7 == "FAIL"' "$out/tightened.log" | wc -l)
legs_failed=$(awk '$1 ~ /^u_/ && NF == 6 && $6 == "FAIL"' "$out/tightened.log" | wc -l)
skews_failed=$(grep -c "^fail: clk_s.. skew" "$out/tightened.log")
if [ "$domains_failed" -eq 3 ] && [ "$skews_failed" -eq 2 ] && [ "$legs_failed" -eq 2 ] \
  && grep -q "^clock network: .*FAIL$" "$out/tightened.log" \
  && [ "$(cat "$out/tightened.status")" -ne 0 ] && [ "$(tail -n 1 "$out/tightened.log")" = "CLOCK FAIL" ]; then
  report "every check fails below its measured figure" pass
else
  report "tightened: $domains_failed of 3 domains, $skews_failed of 2 skews, $legs_failed of 2 controllers failed" fail
fi

# rows that passed at the specification's limits and fail below their figures
rows() {
  awk -v verdict="$2" '($1 ~ /^clk_/ && NF == 7 && $7 == verdict) || ($1 ~ /^u_/ && NF == 6 && $6 == verdict) {print $1}
    /^clock network:/ && $NF == verdict {print "slew"}' "$1"
}
turned=$(comm -12 <(rows "$out/baseline.log" pass | sort) <(rows "$out/tightened.log" FAIL | sort) | tr '\n' ' ')
if [ -n "$turned" ]; then
  echo "passed at the specification's limits and failed below their figures: $turned"
else
  echo "note: no row passed at the specification's limits on $tree_db, so no row could be seen turning from pass to fail"
fi

echo
if [ $failed -ne 0 ]; then
  echo "CHECK CLOCK TEST FAIL"
  exit 1
fi
echo "CHECK CLOCK TEST PASS"
