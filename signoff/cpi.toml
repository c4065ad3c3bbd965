include = "signoff/cpi.limits.toml"
design = "design.json"

# a flat 74,000-cell block with eight macros takes several times the tools' default time
patience = 3

[vars]
build = "build/cpi"
layout = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$layout.odb"
gds = "$build/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cpi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpi_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cpi_capture.sdc"]

# The switches' shift side and the test controller run on clk_shift, so it is
# defined in functional operation too, at its period in test.
[[timing.clock]]
name = ["clk_shift"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# test pins, on clk_shift in every mode
[[timing.port]]
name = ["scan_in", "scan_out", "test_domain"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# functional pins, driven and strobed by the tester on clk_shift in test
[[timing.port]]
name = ["smp_*", "ofs_*", "tap_*", "reg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SRAM, placed from the run-time abstract that carries gate areas on its inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*/macro/addr0*", "*/macro/addr1*", "*/macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the end of its characterization table, which no cell meets; the SDC's design limit of 0.75 ns, the PDK's own flow setting for sky130_fd_sc_hd, holds them instead"

# crossings of the specification's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["u_copy_fifo.write_gray", "u_copy_fifo.read_gray"]
reason = "Gray-coded pointers of the copy FIFO, each through a three-stage synchronizer"

# The output entries come first: a chain can end on a held word of a
# qualified crossing (chain 2 on final-14), and that word's entry would
# otherwise take its path to the chain output.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["tap_valid", "tap_first", "tap_index*", "tap_data*", "ofs_ready", "scan_out*"]
modes = ["capture"]
reason = "in capture the tester strobes the outputs only after the capture pulses, with the clocks stopped, and reads the captured state through the chains in shift"

[[crossing]]
scheme = "qualified"
from = ["u_copy_fifo.storage*"]
reason = "copy FIFO words, read only behind the synchronized write pointer"

# Gray pointers whose top bit synthesis merged with the binary count's
[[crossing]]
scheme = "synchroniser"
from = ["u_copy_fifo.write_binary[3]", "u_copy_fifo.read_binary[3]"]
reason = "the copy FIFO's Gray pointers have the binary count's top bit, and synthesis keeps one register for both; each pointer passes a three-stage synchronizer"

# handshake transfers (seed, configuration, results, replies, readback)
[[crossing]]
scheme = "synchroniser"
from = ["u_offset_in.u_seed_sync.request", "u_offset_in.u_seed_sync.acknowledge",
        "u_registers.u_sys_config_sync.request", "u_registers.u_sys_config_sync.acknowledge",
        "u_registers.u_result_sync.request", "u_registers.u_result_sync.acknowledge",
        "u_registers.u_reply_sync.request", "u_registers.u_reply_sync.acknowledge",
        "u_registers.u_readback_sync.request", "u_registers.u_readback_sync.acknowledge"]
gated_by = ["sys_reg_wait"]
reason = "request and acknowledge toggles of the toggle handshakes, each through a three-stage synchronizer; after its reset clk_sys holds its ends clear until clk_reg has cleared its own"

[[crossing]]
scheme = "qualified"
from = ["u_offset_in.u_seed_sync.held*", "u_registers.u_sys_config_sync.held*",
        "u_registers.u_result_sync.held*", "u_registers.u_reply_sync.held*", "u_registers.u_readback_sync.held*"]
reason = "words that the sender changes only with the request toggle, once the previous word has been acknowledged and never in its own reset, so they are stable whenever the receiver may take them; taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_sys_config_sync.dst_data*"]
to = ["u_offset_in.u_seed_sync.dst_data*"]
reason = "the front end's configuration, sent with each seed straight from clk_sys's copy, which loads only while no frame is between its seed and the start of its correlation and so stays put while a seed crosses; taken only behind the seed's synchronized request"

# status and control levels
[[crossing]]
scheme = "synchroniser"
from = ["u_back_end.st_correlating", "u_back_end.st_hold_granted", "u_back_end.u_tap_output.streaming", "u_offset_in.ofs_ready",
        "u_front_end.u_fold_control.seed_ready", "u_front_end.u_fold_control.st_clearing",
        "u_front_end.u_fold_control.st_copying", "u_front_end.u_fold_control.st_folding",
        "u_registers.ctrl_hold", "u_registers.gap_toggle", "u_registers.sys_unsent", "reg_sys_clearing"]
gated_by = ["sys_reg_wait"]
reason = "status levels, the hold request, the gap toggle, the unsent-configuration flag and clk_reg's clear of its handshake ends with clk_sys, each a register of its own domain through a two-stage synchronizer"

# clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_clock.shift_stage[1]", "u_sys_clock.shift_stage[1]", "u_smp_clock.func_stage[1]", "u_sys_clock.func_stage[1]"]
to = ["u_smp_clock.func_stage*", "u_sys_clock.func_stage*", "u_smp_clock.shift_stage*", "u_sys_clock.shift_stage*"]
reason = "the glitch-free switch's cross-coupled select stages, two flops on each side"

[[crossing]]
scheme = "other"
from = ["u_smp_clock.capture_open", "u_smp_clock.func_stage[1]", "u_smp_clock.mode_stage[1]",
        "u_sys_clock.capture_open", "u_sys_clock.func_stage[1]", "u_sys_clock.mode_stage[1]", "u_test_clock.shift_open"]
to = ["u_smp_clock.u_gate.gate.GATE", "u_sys_clock.u_gate.gate.GATE"]
reason = "enables of the pulse gate behind the switch; they change on the falling edge of the clock that the switch passes, or while the switch passes no clock, so the gate's latch never sees them change while it is open. The controller simulation (tests/clock_control) shows exactly two full-width pulses and no runt for every trigger phase; this entry is not verified by the crossings check"

[[crossing]]
scheme = "static"
from = ["test_domain"]
reason = "test_domain is set by the tester before scan_en falls and held through the capture pulses (integration notes, test protocol); in functional operation it is unused"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_sys_n"]
to = ["u_smp_clock.*", "u_sys_clock.*"]
modes = ["func"]
reason = "the controllers' own registers take the pin reset directly; while test_mode is low each of them has its reset value as its next state (func_stage 11, shift_stage 00, mode_stage 00, pulse_count 3, capture_open 0), so the release cannot change them"

# capture mode
[[crossing]]
scheme = "static"
from = ["smp_valid", "smp_data*", "ofs_valid", "ofs_time*", "ofs_freq*", "tap_ready"]
modes = ["capture"]
reason = "in capture the tester holds the functional inputs steady from the last shift cycle through both capture pulses"

# reset clears between domains
[[crossing]]
scheme = "reset"
from = ["u_smp_reset.stage[1]", "u_sys_reset.stage[1]", "u_reg_reset.stage[1]"]
reason = "a domain's synchronized reset clears the other domains through a two-flop synchronizer in each, synchronized in its assertion and its release and applied synchronously"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n", "rst_reg_n"]
modes = ["func"]
reason = "domain reset pins, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_sys_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in test the reset synchronizers are bypassed, so the tester drives every domain reset straight from its pin"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the placement stage after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sky130_fd_sc_hd__dlxtn) where a scan chain passes from one clock domain to another"

# The chip feeds both ends of every met5 strap. The points are written by
# scripts/power_sources.tcl from the floorplan database (make power_sources).
[power]
sources.VDD = [
  ["met5", 0.800, 38.080], ["met5", 2319.440, 38.080],
  ["met5", 0.800, 65.280], ["met5", 2319.440, 65.280],
  ["met5", 0.800, 92.480], ["met5", 2319.440, 92.480],
  ["met5", 0.800, 119.680], ["met5", 2319.440, 119.680],
  ["met5", 0.800, 146.880], ["met5", 2319.440, 146.880],
  ["met5", 0.800, 174.080], ["met5", 2319.440, 174.080],
  ["met5", 0.800, 201.280], ["met5", 2319.440, 201.280],
  ["met5", 0.800, 228.480], ["met5", 2319.440, 228.480],
  ["met5", 0.800, 255.680], ["met5", 2319.440, 255.680],
  ["met5", 0.800, 282.880], ["met5", 2319.440, 282.880],
  ["met5", 0.800, 310.080], ["met5", 2319.440, 310.080],
  ["met5", 0.800, 337.280], ["met5", 2319.440, 337.280],
  ["met5", 0.800, 364.480], ["met5", 2319.440, 364.480],
  ["met5", 0.800, 391.680], ["met5", 2319.440, 391.680],
  ["met5", 0.800, 418.880], ["met5", 2319.440, 418.880],
  ["met5", 0.800, 446.080], ["met5", 2319.440, 446.080],
  ["met5", 0.800, 473.280], ["met5", 2319.440, 473.280],
  ["met5", 0.800, 500.480], ["met5", 2319.440, 500.480],
  ["met5", 0.800, 527.680], ["met5", 2319.440, 527.680],
  ["met5", 0.800, 554.880], ["met5", 2319.440, 554.880],
  ["met5", 0.800, 582.080], ["met5", 2319.440, 582.080],
  ["met5", 0.800, 609.280], ["met5", 2319.440, 609.280],
  ["met5", 0.800, 636.480], ["met5", 2319.440, 636.480],
  ["met5", 0.800, 663.680], ["met5", 2319.440, 663.680],
  ["met5", 0.800, 690.880], ["met5", 2319.440, 690.880],
  ["met5", 0.800, 718.080], ["met5", 2319.440, 718.080],
  ["met5", 0.800, 745.280], ["met5", 2319.440, 745.280],
  ["met5", 0.800, 772.480], ["met5", 2319.440, 772.480],
  ["met5", 0.800, 799.680], ["met5", 2319.440, 799.680],
  ["met5", 0.800, 826.880], ["met5", 2319.440, 826.880],
  ["met5", 0.800, 854.080], ["met5", 2319.440, 854.080],
  ["met5", 0.800, 881.280], ["met5", 2319.440, 881.280],
  ["met5", 0.800, 908.480], ["met5", 2319.440, 908.480],
  ["met5", 0.800, 935.680], ["met5", 2319.440, 935.680],
  ["met5", 0.800, 962.880], ["met5", 2319.440, 962.880],
  ["met5", 0.800, 990.080], ["met5", 2319.440, 990.080],
  ["met5", 0.800, 1017.280], ["met5", 2319.440, 1017.280],
  ["met5", 0.800, 1044.480], ["met5", 2319.440, 1044.480],
  ["met5", 0.800, 1071.680], ["met5", 2319.440, 1071.680],
  ["met5", 0.800, 1098.880], ["met5", 2319.440, 1098.880],
  ["met5", 0.800, 1126.080], ["met5", 2319.440, 1126.080],
  ["met5", 0.800, 1153.280], ["met5", 2319.440, 1153.280],
  ["met5", 0.800, 1180.480], ["met5", 2319.440, 1180.480],
  ["met5", 0.800, 1207.680], ["met5", 2319.440, 1207.680],
  ["met5", 0.800, 1234.880], ["met5", 2319.440, 1234.880],
  ["met5", 0.800, 1262.080], ["met5", 2319.440, 1262.080],
  ["met5", 0.800, 1289.280], ["met5", 2319.440, 1289.280],
  ["met5", 0.800, 1316.480], ["met5", 2319.440, 1316.480],
  ["met5", 0.800, 1343.680], ["met5", 2319.440, 1343.680],
  ["met5", 0.800, 1370.880], ["met5", 2319.440, 1370.880],
  ["met5", 0.800, 1398.080], ["met5", 2319.440, 1398.080],
  ["met5", 0.800, 1425.280], ["met5", 2319.440, 1425.280],
  ["met5", 0.800, 1452.480], ["met5", 2319.440, 1452.480],
  ["met5", 0.800, 1479.680], ["met5", 2319.440, 1479.680],
  ["met5", 0.800, 1506.880], ["met5", 2319.440, 1506.880],
  ["met5", 0.800, 1534.080], ["met5", 2319.440, 1534.080],
  ["met5", 0.800, 1561.280], ["met5", 2319.440, 1561.280],
  ["met5", 0.800, 1588.480], ["met5", 2319.440, 1588.480],
  ["met5", 0.800, 1615.680], ["met5", 2319.440, 1615.680],
  ["met5", 0.800, 1642.880], ["met5", 2319.440, 1642.880],
  ["met5", 0.800, 1670.080], ["met5", 2319.440, 1670.080],
  ["met5", 0.800, 1697.280], ["met5", 2319.440, 1697.280],
  ["met5", 0.800, 1724.480], ["met5", 2319.440, 1724.480],
  ["met5", 0.800, 1751.680], ["met5", 2319.440, 1751.680],
  ["met5", 0.800, 1778.880], ["met5", 2319.440, 1778.880],
  ["met5", 0.800, 1806.080], ["met5", 2319.440, 1806.080],
  ["met5", 0.800, 1833.280], ["met5", 2319.440, 1833.280],
  ["met5", 0.800, 1860.480], ["met5", 2319.440, 1860.480],
  ["met5", 0.800, 1887.680], ["met5", 2319.440, 1887.680],
  ["met5", 0.800, 1914.880], ["met5", 2319.440, 1914.880],
  ["met5", 0.800, 1942.080], ["met5", 2319.440, 1942.080],
  ["met5", 0.800, 1969.280], ["met5", 2319.440, 1969.280],
  ["met5", 0.800, 1996.480], ["met5", 2319.440, 1996.480],
  ["met5", 0.800, 2023.680], ["met5", 2319.440, 2023.680],
  ["met5", 0.800, 2050.880], ["met5", 2319.440, 2050.880],
  ["met5", 0.800, 2078.080], ["met5", 2319.440, 2078.080],
  ["met5", 0.800, 2105.280], ["met5", 2319.440, 2105.280],
  ["met5", 0.800, 2132.480], ["met5", 2319.440, 2132.480],
  ["met5", 0.800, 2159.680], ["met5", 2319.440, 2159.680],
  ["met5", 0.800, 2186.880], ["met5", 2319.440, 2186.880],
  ["met5", 0.800, 2214.080], ["met5", 2319.440, 2214.080],
  ["met5", 0.800, 2241.280], ["met5", 2319.440, 2241.280],
  ["met5", 0.800, 2268.480], ["met5", 2319.440, 2268.480],
  ["met5", 0.800, 2295.680], ["met5", 2319.440, 2295.680],
  ["met5", 0.800, 2322.880], ["met5", 2319.440, 2322.880],
  ["met5", 0.800, 2350.080], ["met5", 2319.440, 2350.080],
  ["met5", 0.800, 2377.280], ["met5", 2319.440, 2377.280],
  ["met5", 0.800, 2404.480], ["met5", 2319.440, 2404.480],
  ["met5", 0.800, 2431.680], ["met5", 2319.440, 2431.680],
  ["met5", 0.800, 2458.880], ["met5", 2319.440, 2458.880],
  ["met5", 0.800, 2486.080], ["met5", 2319.440, 2486.080],
  ["met5", 0.800, 2513.280], ["met5", 2319.440, 2513.280],
  ["met5", 0.800, 2540.480], ["met5", 2319.440, 2540.480],
  ["met5", 0.800, 2567.680], ["met5", 2319.440, 2567.680],
  ["met5", 0.800, 2594.880], ["met5", 2319.440, 2594.880],
  ["met5", 0.800, 2622.080], ["met5", 2319.440, 2622.080],
  ["met5", 0.800, 2649.280], ["met5", 2319.440, 2649.280],
  ["met5", 0.800, 2676.480], ["met5", 2319.440, 2676.480],
  ["met5", 0.800, 2703.680], ["met5", 2319.440, 2703.680],
  ["met5", 0.800, 2730.880], ["met5", 2319.440, 2730.880],
  ["met5", 0.800, 2758.080], ["met5", 2319.440, 2758.080],
  ["met5", 0.800, 2785.280], ["met5", 2319.440, 2785.280],
  ["met5", 0.800, 2812.480], ["met5", 2319.440, 2812.480],
  ["met5", 0.800, 2839.680], ["met5", 2319.440, 2839.680],
  ["met5", 0.800, 2866.880], ["met5", 2319.440, 2866.880],
  ["met5", 0.800, 2894.080], ["met5", 2319.440, 2894.080],
  ["met5", 0.800, 2921.280], ["met5", 2319.440, 2921.280],
  ["met5", 0.800, 2948.480], ["met5", 2319.440, 2948.480],
  ["met5", 0.800, 2975.680], ["met5", 2319.440, 2975.680],
]
sources.VSS = [
  ["met5", 0.800, 24.480], ["met5", 2319.440, 24.480],
  ["met5", 0.800, 51.680], ["met5", 2319.440, 51.680],
  ["met5", 0.800, 78.880], ["met5", 2319.440, 78.880],
  ["met5", 0.800, 106.080], ["met5", 2319.440, 106.080],
  ["met5", 0.800, 133.280], ["met5", 2319.440, 133.280],
  ["met5", 0.800, 160.480], ["met5", 2319.440, 160.480],
  ["met5", 0.800, 187.680], ["met5", 2319.440, 187.680],
  ["met5", 0.800, 214.880], ["met5", 2319.440, 214.880],
  ["met5", 0.800, 242.080], ["met5", 2319.440, 242.080],
  ["met5", 0.800, 269.280], ["met5", 2319.440, 269.280],
  ["met5", 0.800, 296.480], ["met5", 2319.440, 296.480],
  ["met5", 0.800, 323.680], ["met5", 2319.440, 323.680],
  ["met5", 0.800, 350.880], ["met5", 2319.440, 350.880],
  ["met5", 0.800, 378.080], ["met5", 2319.440, 378.080],
  ["met5", 0.800, 405.280], ["met5", 2319.440, 405.280],
  ["met5", 0.800, 432.480], ["met5", 2319.440, 432.480],
  ["met5", 0.800, 459.680], ["met5", 2319.440, 459.680],
  ["met5", 0.800, 486.880], ["met5", 2319.440, 486.880],
  ["met5", 0.800, 514.080], ["met5", 2319.440, 514.080],
  ["met5", 0.800, 541.280], ["met5", 2319.440, 541.280],
  ["met5", 0.800, 568.480], ["met5", 2319.440, 568.480],
  ["met5", 0.800, 595.680], ["met5", 2319.440, 595.680],
  ["met5", 0.800, 622.880], ["met5", 2319.440, 622.880],
  ["met5", 0.800, 650.080], ["met5", 2319.440, 650.080],
  ["met5", 0.800, 677.280], ["met5", 2319.440, 677.280],
  ["met5", 0.800, 704.480], ["met5", 2319.440, 704.480],
  ["met5", 0.800, 731.680], ["met5", 2319.440, 731.680],
  ["met5", 0.800, 758.880], ["met5", 2319.440, 758.880],
  ["met5", 0.800, 786.080], ["met5", 2319.440, 786.080],
  ["met5", 0.800, 813.280], ["met5", 2319.440, 813.280],
  ["met5", 0.800, 840.480], ["met5", 2319.440, 840.480],
  ["met5", 0.800, 867.680], ["met5", 2319.440, 867.680],
  ["met5", 0.800, 894.880], ["met5", 2319.440, 894.880],
  ["met5", 0.800, 922.080], ["met5", 2319.440, 922.080],
  ["met5", 0.800, 949.280], ["met5", 2319.440, 949.280],
  ["met5", 0.800, 976.480], ["met5", 2319.440, 976.480],
  ["met5", 0.800, 1003.680], ["met5", 2319.440, 1003.680],
  ["met5", 0.800, 1030.880], ["met5", 2319.440, 1030.880],
  ["met5", 0.800, 1058.080], ["met5", 2319.440, 1058.080],
  ["met5", 0.800, 1085.280], ["met5", 2319.440, 1085.280],
  ["met5", 0.800, 1112.480], ["met5", 2319.440, 1112.480],
  ["met5", 0.800, 1139.680], ["met5", 2319.440, 1139.680],
  ["met5", 0.800, 1166.880], ["met5", 2319.440, 1166.880],
  ["met5", 0.800, 1194.080], ["met5", 2319.440, 1194.080],
  ["met5", 0.800, 1221.280], ["met5", 2319.440, 1221.280],
  ["met5", 0.800, 1248.480], ["met5", 2319.440, 1248.480],
  ["met5", 0.800, 1275.680], ["met5", 2319.440, 1275.680],
  ["met5", 0.800, 1302.880], ["met5", 2319.440, 1302.880],
  ["met5", 0.800, 1330.080], ["met5", 2319.440, 1330.080],
  ["met5", 0.800, 1357.280], ["met5", 2319.440, 1357.280],
  ["met5", 0.800, 1384.480], ["met5", 2319.440, 1384.480],
  ["met5", 0.800, 1411.680], ["met5", 2319.440, 1411.680],
  ["met5", 0.800, 1438.880], ["met5", 2319.440, 1438.880],
  ["met5", 0.800, 1466.080], ["met5", 2319.440, 1466.080],
  ["met5", 0.800, 1493.280], ["met5", 2319.440, 1493.280],
  ["met5", 0.800, 1520.480], ["met5", 2319.440, 1520.480],
  ["met5", 0.800, 1547.680], ["met5", 2319.440, 1547.680],
  ["met5", 0.800, 1574.880], ["met5", 2319.440, 1574.880],
  ["met5", 0.800, 1602.080], ["met5", 2319.440, 1602.080],
  ["met5", 0.800, 1629.280], ["met5", 2319.440, 1629.280],
  ["met5", 0.800, 1656.480], ["met5", 2319.440, 1656.480],
  ["met5", 0.800, 1683.680], ["met5", 2319.440, 1683.680],
  ["met5", 0.800, 1710.880], ["met5", 2319.440, 1710.880],
  ["met5", 0.800, 1738.080], ["met5", 2319.440, 1738.080],
  ["met5", 0.800, 1765.280], ["met5", 2319.440, 1765.280],
  ["met5", 0.800, 1792.480], ["met5", 2319.440, 1792.480],
  ["met5", 0.800, 1819.680], ["met5", 2319.440, 1819.680],
  ["met5", 0.800, 1846.880], ["met5", 2319.440, 1846.880],
  ["met5", 0.800, 1874.080], ["met5", 2319.440, 1874.080],
  ["met5", 0.800, 1901.280], ["met5", 2319.440, 1901.280],
  ["met5", 0.800, 1928.480], ["met5", 2319.440, 1928.480],
  ["met5", 0.800, 1955.680], ["met5", 2319.440, 1955.680],
  ["met5", 0.800, 1982.880], ["met5", 2319.440, 1982.880],
  ["met5", 0.800, 2010.080], ["met5", 2319.440, 2010.080],
  ["met5", 0.800, 2037.280], ["met5", 2319.440, 2037.280],
  ["met5", 0.800, 2064.480], ["met5", 2319.440, 2064.480],
  ["met5", 0.800, 2091.680], ["met5", 2319.440, 2091.680],
  ["met5", 0.800, 2118.880], ["met5", 2319.440, 2118.880],
  ["met5", 0.800, 2146.080], ["met5", 2319.440, 2146.080],
  ["met5", 0.800, 2173.280], ["met5", 2319.440, 2173.280],
  ["met5", 0.800, 2200.480], ["met5", 2319.440, 2200.480],
  ["met5", 0.800, 2227.680], ["met5", 2319.440, 2227.680],
  ["met5", 0.800, 2254.880], ["met5", 2319.440, 2254.880],
  ["met5", 0.800, 2282.080], ["met5", 2319.440, 2282.080],
  ["met5", 0.800, 2309.280], ["met5", 2319.440, 2309.280],
  ["met5", 0.800, 2336.480], ["met5", 2319.440, 2336.480],
  ["met5", 0.800, 2363.680], ["met5", 2319.440, 2363.680],
  ["met5", 0.800, 2390.880], ["met5", 2319.440, 2390.880],
  ["met5", 0.800, 2418.080], ["met5", 2319.440, 2418.080],
  ["met5", 0.800, 2445.280], ["met5", 2319.440, 2445.280],
  ["met5", 0.800, 2472.480], ["met5", 2319.440, 2472.480],
  ["met5", 0.800, 2499.680], ["met5", 2319.440, 2499.680],
  ["met5", 0.800, 2526.880], ["met5", 2319.440, 2526.880],
  ["met5", 0.800, 2554.080], ["met5", 2319.440, 2554.080],
  ["met5", 0.800, 2581.280], ["met5", 2319.440, 2581.280],
  ["met5", 0.800, 2608.480], ["met5", 2319.440, 2608.480],
  ["met5", 0.800, 2635.680], ["met5", 2319.440, 2635.680],
  ["met5", 0.800, 2662.880], ["met5", 2319.440, 2662.880],
  ["met5", 0.800, 2690.080], ["met5", 2319.440, 2690.080],
  ["met5", 0.800, 2717.280], ["met5", 2319.440, 2717.280],
  ["met5", 0.800, 2744.480], ["met5", 2319.440, 2744.480],
  ["met5", 0.800, 2771.680], ["met5", 2319.440, 2771.680],
  ["met5", 0.800, 2798.880], ["met5", 2319.440, 2798.880],
  ["met5", 0.800, 2826.080], ["met5", 2319.440, 2826.080],
  ["met5", 0.800, 2853.280], ["met5", 2319.440, 2853.280],
  ["met5", 0.800, 2880.480], ["met5", 2319.440, 2880.480],
  ["met5", 0.800, 2907.680], ["met5", 2319.440, 2907.680],
  ["met5", 0.800, 2934.880], ["met5", 2319.440, 2934.880],
  ["met5", 0.800, 2962.080], ["met5", 2319.440, 2962.080],
  ["met5", 0.800, 2989.280], ["met5", 2319.440, 2989.280],
]
