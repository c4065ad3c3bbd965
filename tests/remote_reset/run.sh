#!/bin/bash
# usage: run.sh [--self-test]
# RTL=path/to/rtl takes the design from another folder
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/remote_reset
rtl=${RTL:-$root/rtl}
out=$root/build/verif/remote_reset
jobs=${JOBS:-3}
bound_watch=$here/clk_reg_ends.sv
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram_lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
cell_lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

self_test=0
case ${1:-} in
  --self-test) self_test=1 ;;
  "") ;;
  *) echo "remote_reset: unknown option $1"; exit 1 ;;
esac

fail() {
  echo "remote_reset: $*"
  echo "REMOTE RESET FAIL"
  exit 1
}

for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$sram" "$sram_lib" "$cell_lib"; do
  [[ -f $file ]] || fail "no $file"
done

# watch list against the RTL
# The design is flattened with every flop kept, also those that nothing
# reads, since the simulation still has them. Memory ports are collected
# first, because opt_clean crashes on a kept write port that nothing reads.
write_design() {
  local design=$1
  local json=$2
  local sources
  sources="$design/cpi_pkg.sv $(ls "$design"/*.sv | grep -v cpi_pkg.sv | tr '\n' ' ')"
  yosys -q -l "${json%.json}.log" -p "read_liberty -lib $cell_lib $sram_lib; \
    read_slang --ignore-assertions --top cpi $sources; hierarchy -check -top cpi; proc; flatten; memory_collect; \
    setattr -set keep 1 t:\$*ff* t:\$*latch* t:\$mem*; opt_clean; write_json $json" > /dev/null 2>&1 \
    || { tail -n 20 "${json%.json}.log"; echo "remote_reset: yosys could not read $design"; return 1; }
}

check_list() {
  python3 "$here/check_watch.py" --design "$1" --watch "$2" --left-out "$3" ${4:+--write-watch "$4"}
}

check_design() {
  write_design "$1" "$2" && check_list "$2" "$3" "$4" "${5:-}"
}

# A watched flop that was 0 at every assertion of a pin could not show a
# clear by that pin, so each must have held a 1 at one of each, summed over
# the logs given.
check_assertions() {
  local watch=$1
  shift
  awk -v watch_file="$watch" '
    FNR == 1 && FILENAME == watch_file { reading_watch = 1 }
    FNR == 1 && FILENAME != watch_file { reading_watch = 0 }
    reading_watch {
      if (match($0, /`WATCH\( *[A-Za-z0-9_]+/)) {
        name = substr($0, RSTART, RLENGTH)
        sub(/`WATCH\( */, "", name)
        names[++count] = name
      }
      next
    }
    /^clk_reg end [A-Za-z0-9_]+: set at [0-9]+ of [0-9]+ assertions of rst_sys_n and [0-9]+ of [0-9]+ assertions of rst_smp_n$/ {
      name = $3
      sub(/:$/, "", name)
      logged[name] = 1
      sys_set[name] += $6
      smp_set[name] += $13
    }
    END {
      missed = 0
      if (count == 0) {
        print "remote_reset: no WATCH line found in " watch_file
        missed++
      }
      for (i = 1; i <= count; i++) {
        name = names[i]
        if (!(name in logged)) {
          print "remote_reset: " name " has no count of pin assertions in the logs"
          missed++
          continue
        }
        if (sys_set[name] == 0) {
          print "remote_reset: " name " was never 1 at an assertion of rst_sys_n"
          missed++
        }
        if (smp_set[name] == 0) {
          print "remote_reset: " name " was never 1 at an assertion of rst_smp_n"
          missed++
        }
      }
      if (missed > 0)
        exit 1
      print "remote_reset: each of the " count " watches held a 1 at an assertion of rst_sys_n and at one of rst_smp_n"
    }' "$watch" "$@"
}

build_bench() {
  local folder=$1
  shift
  mkdir -p "$folder"
  rm -rf "$folder/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module cpi_tb --Mdir "$folder/obj" -o bench -j "$jobs" --build-jobs "$jobs" \
    "$out/sram.v" "$here/cells.sv" "$rtl/cpi_pkg.sv" $(ls "$rtl"/*.sv | grep -v cpi_pkg.sv) \
    "$root/tb/cpi_tb.sv" "$bound_watch" "$@" > "$folder/build.log" 2>&1 \
    || { tail -n 40 "$folder/build.log"; fail "the build in $folder failed"; }
}

run_one() {
  local bench=$1
  local log=$2
  shift 2
  "$bench" +verilator+seed+1 "$@" +period_ns=12.0192 > "$log" 2>&1 || true
}

mkdir -p "$out"

# the kit's SRAM model prints every access unless VERBOSE is cleared
sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$out/sram.v"

# Each bad input must fail its check with exactly the lines given, and the
# real RTL and lists must pass, or the self-test fails.
if [[ $self_test -eq 1 ]]; then
  test_out=$out/self_test
  rm -rf "$test_out"
  mkdir -p "$test_out"
  missed=0

  expect() {
    local name=$1
    local patterns=()
    local pattern
    local matched=1
    shift
    while [[ $1 != -- ]]; do
      patterns+=("$1")
      shift
    done
    shift
    if "$@" > "$test_out/$name.out" 2>&1; then
      cat "$test_out/$name.out"
      echo "self-test: $name passed the check"
      missed=$((missed + 1))
      return
    fi
    for pattern in "${patterns[@]}"; do
      grep -q -- "$pattern" "$test_out/$name.out" || matched=0
    done
    if [[ $matched -eq 1 && $(grep -c "^remote_reset: " "$test_out/$name.out") -eq ${#patterns[@]} ]]; then
      grep "^remote_reset: " "$test_out/$name.out"
      echo "self-test: $name failed as it should"
    else
      cat "$test_out/$name.out"
      echo "self-test: $name failed for another reason"
      missed=$((missed + 1))
    fi
  }

  # list check, real RTL and lists
  if check_design "$rtl" "$test_out/design.json" "$here/clk_reg_ends.sv" "$here/left_out.txt"; then
    echo "self-test: the real RTL and lists pass the list check"
  else
    echo "self-test: the real RTL and lists fail the list check"
    missed=$((missed + 1))
  fi

  # list check, an extra clk_reg register in a copy of the RTL
  mkdir -p "$test_out/rtl_register" "$test_out/rtl_array"
  cp "$rtl"/*.sv "$test_out/rtl_register/"
  cp "$rtl"/*.sv "$test_out/rtl_array/"
  python3 - "$test_out/rtl_register/cpi_registers.sv" "$test_out/rtl_array/cpi_registers.sv" << 'EOF'
import sys

extra = {
    sys.argv[1]: """  logic gap_toggle_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_toggle_extra <= 1'b0;
    end else begin
      gap_toggle_extra <= gap_toggle_seen;
    end
  end

""",
    sys.argv[2]: """  logic [15:0] request_words [4];

  always_ff @(posedge clk) begin
    if (local_write) begin
      request_words[request_addr[1:0]] <= request_data;
    end
  end

""",
}
for path, text in extra.items():
    source = open(path).read()
    end = source.rindex("endmodule")
    open(path, "w").write(source[:end] + text + source[end:])
EOF
  expect rtl_register "clk_reg register u_registers.gap_toggle_extra (1 bits) is neither watched nor left out" "check failed, 1 problems" -- \
    check_design "$test_out/rtl_register" "$test_out/rtl_register.json" "$here/clk_reg_ends.sv" "$here/left_out.txt"
  expect rtl_array "u_registers.request_words is a clk_reg array kept as a memory" "check failed, 1 problems" -- \
    check_design "$test_out/rtl_array" "$test_out/rtl_array.json" "$here/clk_reg_ends.sv" "$here/left_out.txt"

  # list check, bad lists
  grep -v "WATCH(gap_toggle_last," "$here/clk_reg_ends.sv" > "$test_out/ends_dropped.sv"
  sed -e 's/^\(reg_smp_reset_flag\) .*/\1/' "$here/left_out.txt" > "$test_out/left_out_reason.txt"
  { cat "$here/left_out.txt"; echo "u_registers.gap  a watched register left out as well"; } > "$test_out/left_out_watched.txt"
  { cat "$here/left_out.txt"; echo "u_registers.gap_flag  a register that the RTL does not have"; } > "$test_out/left_out_stale.txt"
  expect watch_dropped "clk_reg register u_registers.gap_toggle_last (1 bits) is neither watched" "check failed, 1 problems" -- \
    check_list "$test_out/design.json" "$test_out/ends_dropped.sv" "$here/left_out.txt"
  expect left_out_reason "left-out line 2: reg_smp_reset_flag has no reason" "clk_reg register reg_smp_reset_flag (1 bits) is neither watched" "check failed, 2 problems" -- \
    check_list "$test_out/design.json" "$here/clk_reg_ends.sv" "$test_out/left_out_reason.txt"
  expect left_out_watched "u_registers.gap is also watched by gap" "check failed, 1 problems" -- \
    check_list "$test_out/design.json" "$here/clk_reg_ends.sv" "$test_out/left_out_watched.txt"
  expect left_out_stale "u_registers.gap_flag names no clk_reg register" "check failed, 1 problems" -- \
    check_list "$test_out/design.json" "$here/clk_reg_ends.sv" "$test_out/left_out_stale.txt"

  # assertion guard, with the counts split over two logs, then one flop never 1 at an
  # assertion of rst_sys_n and one flop with no count
  sed -n 's/^ *`WATCH(\([A-Za-z0-9_]*\),.*/\1/p' "$here/clk_reg_ends.sv" > "$test_out/watched.txt"
  while read -r name; do
    echo "clk_reg end $name: set at 3 of 9 assertions of rst_sys_n and 0 of 7 assertions of rst_smp_n"
  done < "$test_out/watched.txt" > "$test_out/assertions_sys.log"
  while read -r name; do
    echo "clk_reg end $name: set at 0 of 9 assertions of rst_sys_n and 2 of 7 assertions of rst_smp_n"
  done < "$test_out/watched.txt" > "$test_out/assertions_smp.log"
  sed -e 's/^\(clk_reg end readback_sent\): set at 3/\1: set at 0/' "$test_out/assertions_sys.log" > "$test_out/assertions_unset.log"
  grep -v "^clk_reg end result_load:" "$test_out/assertions_sys.log" > "$test_out/assertions_missing_sys.log"
  grep -v "^clk_reg end result_load:" "$test_out/assertions_smp.log" > "$test_out/assertions_missing_smp.log"
  if check_assertions "$here/clk_reg_ends.sv" "$test_out/assertions_sys.log" "$test_out/assertions_smp.log" > /dev/null; then
    echo "self-test: logs with every watched flop set at an assertion of each pin pass the assertion guard ($(wc -l < "$test_out/watched.txt") watches)"
  else
    echo "self-test: logs with every watched flop set at an assertion of each pin fail the assertion guard"
    missed=$((missed + 1))
  fi
  expect assertions_unset "readback_sent was never 1 at an assertion of rst_sys_n" -- \
    check_assertions "$here/clk_reg_ends.sv" "$test_out/assertions_unset.log" "$test_out/assertions_smp.log"
  expect assertions_missing "result_load has no count of pin assertions in the logs" -- \
    check_assertions "$here/clk_reg_ends.sv" "$test_out/assertions_missing_sys.log" "$test_out/assertions_missing_smp.log"

  # watch, with rst_smp_n clearing gap_toggle_last and rst_sys_n clearing result_load at once
  # two short parts need no optimized model, and -O0 builds it in a third of the time
  build_bench "$test_out/watch" "$here/fault.sv" -CFLAGS -O0
  faults=(
    "gap_toggle_last smp_reset_gap"
    "result_load remote_reset_results"
  )
  for fault in "${faults[@]}"; do
    read -r flop part <<< "$fault"
    run_one "$test_out/watch/obj/bench" "$test_out/watch_$part.log" +test=crossings +seed=12 +part="$part"
    if grep -q "ERROR $flop changed from 0x1 to 0x0 [0-9.]* ns after a clk_reg edge, 0.000 ns after a change of rst_sys_n" "$test_out/watch_$part.log" \
      && grep -q "^BENCH FAIL" "$test_out/watch_$part.log"; then
      grep -m 3 "ERROR" "$test_out/watch_$part.log"
      echo "self-test: the forced clear of $flop failed the watch in part $part as it should"
    else
      grep -m 10 "ERROR\|BENCH" "$test_out/watch_$part.log" || true
      echo "self-test: the forced clear of $flop was not caught by the watch in part $part, log in $test_out/watch_$part.log"
      missed=$((missed + 1))
    fi
  done

  [[ $missed -eq 0 ]] || fail "self-test: $missed bad inputs were not caught or the real inputs failed"
  echo "REMOTE RESET SELF-TEST PASS"
  exit 0
fi

failed=0

# The bench is built with the watches whose registers the design has, which
# are all of them unless the list check fails.
cp "$here/clk_reg_ends.sv" "$out/clk_reg_ends.sv"
if ! check_design "$rtl" "$out/design.json" "$here/clk_reg_ends.sv" "$here/left_out.txt" "$out/clk_reg_ends.sv"; then
  failed=$((failed + 1))
fi
bound_watch=$out/clk_reg_ends.sv

build_bench "$out"

# The watched flops are checked in the whole of test=crossings, whose last
# parts drive rst_sys_n and rst_smp_n against a running clk_reg, in its part
# remote_reset_results, which steps clk_reg through a result's crossing, and
# in test=resets. The two single cases then run again with the acknowledge
# and last-seen flops cleared 0.2 ns after the pin.
runs=(
  "+test=crossings +seed=12"
  "+test=resets +seed=5 +verilator+rand+reset+2"
  "+test=crossings +seed=12 +part=remote_reset_results"
  "+test=crossings +seed=12 +part=sys_reset_read +reset_skew_ns=0.2"
  "+test=crossings +seed=12 +part=smp_reset_gap +reset_skew_ns=0.2"
)

cd "$root"
for index in "${!runs[@]}"; do
  while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  # shellcheck disable=SC2086
  run_one "$out/obj/bench" "$out/run$index.log" ${runs[$index]} &
done
wait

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

# the two runs of test=crossings that cover every pin assertion
if ! check_assertions "$bound_watch" "$out/run0.log" "$out/run2.log" > "$out/assertions.txt"; then
  missed=$(grep -c "^remote_reset: " "$out/assertions.txt" || true)
  failed=$((failed + (missed > 0 ? missed : 1)))
fi
cat "$out/assertions.txt"

[[ $failed -eq 0 ]] || fail "$failed checks failed"
echo "REMOTE RESET PASS"
