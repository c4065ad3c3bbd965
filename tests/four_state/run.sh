#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/four_state
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# the kit's SRAM model prints every access unless VERBOSE is cleared, and Icarus needs its array declared before use
sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram.v"

rm -f "$out/sim"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$out/sim" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram.v" \
  "$root/rtl/cpi_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v cpi_pkg.sv) \
  "$root/tests/four_state/four_state_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

cd "$root"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -qx "FOUR STATE PASS" "$out/sim.log"
