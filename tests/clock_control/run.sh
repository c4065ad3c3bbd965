#!/bin/bash
# usage: run.sh [--self-test | --netlist [DATABASE]]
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
command -v openroad > /dev/null || fail "openroad is not installed"
[[ -f $database ]] || fail "no database at $database"
sram_lib=${SRAM_LIB:-$build_dir/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib}
[[ -f $sram_lib ]] || fail "no SRAM Liberty at $sram_lib"
mkdir -p "$out"

failed=0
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

  # The timing models carry the specify blocks that the SDF annotates.
  # Interconnect delays need their own switch.
  iverilog -g2012 -gspecify -ginterconnect -DNETLIST \
    -s clock_control_tb -o "$out/sim_$corner" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/slice_$corner.v" "$out/slice_$corner.vh" "$here/clock_control_tb.sv" \
    > "$out/build_$corner.log" 2>&1 || { tail -n 20 "$out/build_$corner.log"; fail "compile of $corner failed"; }
  vvp -n "$out/sim_$corner" "+sdf=$out/slice_$corner.sdf" > "$out/sim_$corner.log" 2>&1 || true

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
