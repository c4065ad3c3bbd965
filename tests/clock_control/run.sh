#!/bin/bash
# usage: run.sh [--self-test | --netlist [DATABASE] | --netlist-self-test [DATABASE]]
# a trial variant of the controller can be given as CONTROLLER=path/to/file.sv
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_control
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build_dir=${BUILD_DIR:-build/cpi}
[[ $build_dir == /* ]] || build_dir=$root/$build_dir

form=rtl
case ${1:-} in
  --self-test) form=self_test ;;
  --netlist) form=netlist ;;
  --netlist-self-test) form=netlist_self_test ;;
  "") ;;
  *) echo "clock_control: unknown option $1"; exit 1 ;;
esac

fail() {
  echo "clock_control: $*"
  echo "CLOCK CONTROL FAIL"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f $cells/sky130_fd_sc_hd.v && -f $cells/primitives.v ]] || fail "no cell models in $cells"

# rtl form, zero delay
run_rtl() {
  local out=$1
  local controller=$2
  mkdir -p "$out"
  rm -f "$out/sim" "$out/sim.log"
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s clock_control_tb -o "$out/sim" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/rtl/cpi_clock_gate.sv" "$controller" "$root/rtl/cpi_test_control.sv" \
    "$here/clock_control_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "compile failed"; }
  vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
}

if [[ $form == rtl ]]; then
  out=$root/build/verif/clock_control
  run_rtl "$out" "${CONTROLLER:-$root/rtl/cpi_clock_control.sv}"
  cat "$out/sim.log"
  grep -qx "CLOCK CONTROL PASS" "$out/sim.log"
  exit
fi

# The fault replaces the latch gate with a plain AND, so a gate enable that
# falls while the clock is high cuts the pulse. Both fast controllers must
# then fail with runts, or the check proves nothing.
if [[ $form == self_test ]]; then
  out=$root/build/verif/clock_control/self_test
  mkdir -p "$out"
  command -v patch > /dev/null || fail "patch is not installed"
  cp "$root/rtl/cpi_clock_control.sv" "$out/cpi_clock_control.sv"
  patch --quiet "$out/cpi_clock_control.sv" "$here/fault.patch" || fail "the fault does not apply"
  run_rtl "$out" "$out/cpi_clock_control.sv"
  grep -m 6 "ERROR" "$out/sim.log" || true
  grep "CLOCK CONTROL" "$out/sim.log" || true
  if grep -q "^CLOCK CONTROL FAIL: [0-9]* errors" "$out/sim.log" \
    && grep -q "ERROR clk_smp controller: .*high phase cut" "$out/sim.log" \
    && grep -q "ERROR clk_sys controller: .*high phase cut" "$out/sim.log"; then
    echo "self-test: the faulty controller failed as it should"
    exit 0
  fi
  echo "self-test: the faulty controller was not caught"
  exit 1
fi

# netlist form: the controllers, their legs and one tree path per domain,
# taken from the routed database with each corner's delays
database=${2:-$build_dir/6_final.odb}
out=${CLOCK_CONTROL_OUT:-$build_dir/clock_control}
[[ $form == netlist_self_test ]] && out=$out/self_test
command -v openroad > /dev/null || fail "openroad is not installed"
[[ -f $database ]] || fail "no database at $database"
sram_lib=${SRAM_LIB:-$build_dir/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib}
[[ -f $sram_lib ]] || fail "no SRAM Liberty at $sram_lib"
mkdir -p "$out"
rm -f "$out/tolerance.vh"

for corner in slow fast; do
  spef=$(dirname "$database")/6_final_$corner.spef
  [[ -f $spef ]] || fail "no parasitics at $spef"
  rm -f "$out/slice_$corner".* "$out/sim_$corner" "$out/sim_$corner.log"

  SLICE_DB=$database SLICE_SPEF=$spef SLICE_CORNER=$corner SLICE_OUT=$out SRAM_LIB=$sram_lib \
    openroad -exit -no_init -threads 2 "$here/write_slice.tcl" > "$out/slice_$corner.log" 2>&1 || true
  grep -E '^(slice|distortion)' "$out/slice_$corner.log" || true
  if [[ $(tail -n 1 "$out/slice_$corner.log") != "SLICE PASS" ]]; then
    tail -n 20 "$out/slice_$corner.log"
    fail "slice of $corner not written"
  fi

  # a net that the SPEF names but the database lacks is timed without wire
  if grep -q "STA-1650\|STA-1652" "$out/slice_$corner.log"; then
    grep -m 3 "STA-1650\|STA-1652" "$out/slice_$corner.log"
    fail "the $corner parasitics do not match the database"
  fi
done

# tolerances of this database
# Figures are taken in tenths of a picosecond, so the step to 50 ps is exact.
awk '
  /^`define SLICE_CORNER/ { corner = $3 == "\"slow\"" ? "ss" : "ff" }
  /^`define (SMP|SYS|REG)_(FUNC|SHIFT)_DISTORTION / {
    split($2, part, "_")
    value = $3 < 0 ? -$3 : $3
    tenths = int(value * 10000 + 0.5)
    if (!(part[1] in largest) || tenths > largest[part[1]]) {
      largest[part[1]] = tenths
      where[part[1]] = corner " " (part[2] == "SHIFT" ? "clk_shift" : "clk_" tolower(part[1]))
    }
  }
  /^`define (SMP|SYS|REG)_ARCS / {
    split($2, part, "_")
    if ($3 > delays[part[1]])
      delays[part[1]] = $3
  }
  END {
    split("SMP SYS REG", domains, " ")
    for (i = 1; i <= 3; i++) {
      domain = domains[i]
      if (!(domain in largest) || !(domain in delays))
        exit 1
      tolerance = int((largest[domain] + 10 * delays[domain] + 499) / 500) * 500
      printf "`define %s_DERIVED_TOLERANCE %.2f\n", domain, tolerance / 10000
      printf "tolerance clk_%s: distortion %.4f ns (%s), %d delays, %.2f ns\n", tolower(domain),
        largest[domain] / 10000, where[domain], delays[domain], tolerance / 10000 > "/dev/stderr"
    }
  }
' "$out/slice_slow.vh" "$out/slice_fast.vh" > "$out/tolerance.vh" || fail "no distortion figures in the slices"

# The timing models carry the specify blocks that the SDF annotates.
# Interconnect delays need their own switch.
simulate() {
  local corner=$1
  iverilog -g2012 -gspecify -ginterconnect -DNETLIST \
    -s clock_control_tb -o "$out/sim_$corner" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/slice_$corner.v" "$out/slice_$corner.vh" "$out/tolerance.vh" \
    "$here/clock_control_tb.sv" > "$out/build_$corner.log" 2>&1 || { tail -n 20 "$out/build_$corner.log"; fail "compile of $corner failed"; }
  vvp -n "$out/sim_$corner" "+sdf=$out/slice_$corner.sdf" > "$out/sim_$corner.log" 2>&1 || true
}

# The planted fault delays the rise at the clk_smp leaf's clock pin, so its
# high phase is cut to the tolerance plus 0.1 ns below half the period.
# The run must then fail on those high phases.
if [[ $form == netlist_self_test ]]; then
  sdf=$out/slice_slow.sdf
  leaf=$(sed -n 's/^`define SMP_LEAF dut\.\(.*\)$/\1/p' "$out/slice_slow.vh" | tr . /)
  driver=$(sed -n "s|^ *(INTERCONNECT \([^ ]*\) $leaf .*|\1|p" "$sdf")
  [[ -n $leaf && $(wc -w <<< "$driver") == 1 ]] || fail "no single driver of $leaf in the slow SDF"
  distortion=$(sed -n 's/^`define SMP_FUNC_DISTORTION //p' "$out/slice_slow.vh")
  tolerance=$(sed -n 's/^`define SMP_DERIVED_TOLERANCE //p' "$out/tolerance.vh")
  clip=$(awk -v d="$distortion" -v t="$tolerance" 'BEGIN { printf "%.4f", d + t + 0.1 }')
  awk -v cell="${driver%/*}" -v pin="${driver##*/}" -v clip="$clip" '
    /\(INSTANCE / { inside = $0 ~ "\\(INSTANCE " cell "\\)" }
    inside && $0 ~ "\\(IOPATH [^ ]+ " pin " \\(" {
      match($0, /\([0-9.:]+\)/)
      split(substr($0, RSTART + 1, RLENGTH - 2), rise, ":")
      delay = sprintf("(%.4f:%.4f:%.4f)", rise[1] + clip, rise[2] + clip, rise[3] + clip)
      $0 = substr($0, 1, RSTART - 1) delay substr($0, RSTART + RLENGTH)
      planted++
    }
    { print }
    END { if (planted == 0) exit 1 }
  ' "$sdf" > "$out/planted.sdf" || fail "no arc to $driver in the slow SDF"
  mv "$out/planted.sdf" "$sdf"
  echo "self-test: rise at $driver delayed by $clip ns"

  simulate slow
  grep -m 6 "ERROR" "$out/sim_slow.log" || true
  grep "CLOCK CONTROL\|largest high-phase" "$out/sim_slow.log" || true
  if grep -q "^CLOCK CONTROL FAIL: [0-9]* errors" "$out/sim_slow.log" \
    && grep -q "ERROR clk_smp controller: high phase of [0-9.]* ns on the functional clock" "$out/sim_slow.log"; then
    echo "self-test: the clipped clk_smp pulses failed as they should"
    exit 0
  fi
  echo "self-test: the clipped clk_smp pulses were not caught"
  exit 1
fi

failed=0
for corner in slow fast; do
  simulate "$corner"

  # every delay must land, so an annotation error fails the run
  if grep -q "SDF ERROR\|VPI error" "$out/sim_$corner.log"; then
    grep "SDF ERROR\|VPI error" "$out/sim_$corner.log" | head -n 10
    echo "$corner: SDF not annotated in full"
    failed=1
  fi
  grep -v "^SDF \(WARNING\|INFO\)" "$out/sim_$corner.log"
  if grep -qx "CLOCK CONTROL PASS" "$out/sim_$corner.log"; then
    echo "$corner: pass"
  else
    echo "$corner: failed (log $out/sim_$corner.log)"
    failed=1
  fi
done

if ((failed)); then
  echo "CLOCK CONTROL FAIL"
  exit 1
fi
echo "CLOCK CONTROL PASS"
