#!/bin/bash
# a trial variant of the controller can be given as CONTROLLER=path/to/file.sv
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/clock_control
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
controller=${CONTROLLER:-$root/rtl/cpi_clock_control.sv}
mkdir -p "$out"

rm -f "$out/sim"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s clock_control_tb -o "$out/sim" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/cpi_clock_gate.sv" "$controller" "$root/rtl/cpi_test_control.sv" \
  "$root/tests/clock_control/clock_control_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

vvp -n "$out/sim" | tee "$out/sim.log"
grep -qx "CLOCK CONTROL PASS" "$out/sim.log"
