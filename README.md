# Blueschist-CPI

Blueschist-CPI is the coherent preamble integrator of a UWB ranging receiver.
It takes six complex 6-bit samples per 83.2 MHz `clk_smp` cycle, aligns,
interpolates and derotates them onto the transmitter's timing and carrier,
folds up to 256 preamble symbols into 508 complex lags in six lane SRAMs, and
correlates the fold with the ternary preamble code in the 64 MHz `clk_sys`
domain. The 508-tap channel response is streamed to the ranging engine with
its first path marked and can be read by the host. The block is one flat
sky130hd macro, `cpi`, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
memories.

![final layout under its filler, run final-6](runs/2026-12-25-final-6.png)

The design is **not signed off**. The first full pass took the frozen RTL
through placement, clock trees, routing, filler, GDS and the hand-off views,
and ran the whole sign-off on it (run final-6, `runs/2026-12-25-first-pass.rst`).
The verdict was SIGNOFF FAIL. Its failing items are the misses now listed in `signoff/pending`, and pending rows under which nothing failed any more, which are removed. The table gives each target against the
figure measured, and the run that measured it. Every figure that involves an
SRAM rests on its typical-only Liberty, so it is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 9 testbench runs pass, every tap checked; the final netlist passes them too | sign-off bench and gatesim, final-6 |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | testbench `test=workload` |
| loop latency | at most 16 cycles | 14, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | 1,490 patterns pass on the RTL and on the routed controllers at ss and ff; closest high phase 0.024 ns inside its tolerance | `make clock_control`, `make clock_control_netlist`, final-6 |
| coverage | 90% lines and branches | passes | sign-off, final-6 |
| power, workload | none set | 156.5 mW | sign-off, final-6 |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | sign-off, final-6 |
| cells | 38,000 planned, 76,000 allowed | 73,586 after synthesis | final-6 |
| utilization | 45% starting | 43.5% at floorplan, 45.4% placed, 47% final | place-5, final-6 |
| outline | about 1.3:1, long edge west | core 2,300 x 2,989 um, die 6.99 mm2 | final-6 |
| setup, every mode | 0 ns | -0.89 ns at ss in func and capture (66 endpoints); shift meets | final-6 |
| hold, every mode | 0 ns | -0.23 ns at ss in func; -3.51 ns in shift at 698 endpoints | final-6 |
| insertion delay, slow corner | 3.5 ns | clk_smp 8.27 ns, clk_sys 4.65 ns, clk_reg 3.16 ns | `make check_clock_final`, final-6 |
| skew per fast domain | 0.6 ns | clk_smp 2.28 ns, clk_sys 1.04 ns (slow) | `make check_clock_final`, final-6 |
| controller legs | 0.3 ns apart | 0.08 ns and 0.09 ns | `make check_clock_final`, final-6 |
| clock-pin slew, typical | 150 ps | up to 279 ps at 13 of 8,371 pins | sign-off, final-6 |
| scan chains | eight, within 10%, shift through each | eight of 1,043 to 1,044, each shifts exactly | `make scan_shift`, final-6 |
| static IR drop | 3% per rail | 0.28% on VDD and on VSS, fed at both ends of each met5 strap | sign-off, final-6 |
| antennas | none | 8 nets at macro inputs | sign-off, final-6 |
| routing, DRC, LVS | clean | clean (the SRAMs are black boxes in DRC and LVS) | sign-off, final-6 |
| crossings | every crossing listed and of its scheme | all but the tap output's decoded status (2 crossings) | sign-off, final-6 |

## Status

The RTL is frozen at commit cd0190c. A later change to the RTL needs a reason
from a report, a review or a failing test, and its commit gives that reason.
The first freeze was at 9854c15. The review of the first full pass then
called for the prompt correlator and the normalized discriminator (finding
1), the reset of ``ofs_ready`` (finding 4) and the registered ``streaming``
decode (finding 5), and the clock budget for the stronger clock switch.
From the freeze on, CI also runs coverage.

Every stage from synthesis to the hand-off views (LEF, Liberty at ss, tt
and ff, netlists, SPEF per corner, the three SDCs) is built by `make`, and
`make signoff` runs the whole sign-off and the project's own scripts. The
misses of run final-6 stand in `signoff/pending` with their figures:

- Clock trees miss insertion and skew at the slow corner. The controller's
  switch and gate, the front end's module gate and five levels of clkbuf_16
  take clk_smp to 6.8 ns before routing and 8.3 ns after it. Meeting
  3.5 ns needs the module gate cloned at the leaves or merged into the
  controller's gate, and a flatter tree.
- Hold in shift mode fails at 698 endpoints by up to 3.5 ns, because in
  shift every domain carries clk_shift through trees of different insertion.
  The flow repairs hold in the functional mode only.
- Setup misses by 0.89 ns and hold by 0.23 ns at the slow corner in func.
- 8 nets into SRAM data pins break the antenna rule after three rounds of
  repair, and slew and capacitance miss at 667 and 14 pins.
- In final-6 the tap output decoded its phase into the clk_sys status
  synchronizer (`STATUS.streaming`), which the crossings check rejected. The
  decode is now a register, and run floorplan-7 finds no unlisted crossing
  on the floorplan database of the changed RTL. The final layout has not been
  rebuilt since.
- The cell count is 73,586 against the 38,000 of the plan; the six
  interpolators and derotators alone take about 30,000.
- The plan's prompt correlator is not built, because the discriminator uses
  the early and late sums only.

Weaknesses found so far and not yet answered by a test:

- Zero-delay simulation cannot show metastability at the remote reset
  clears. The crossings check passes their structure.
- Surviving mutants of the draws of run final-6 (27 of 30 and 18 of 20
  killed): a
  lane-valid clear that the 512-cycle lane clear makes harmless
  (`cpi_lane_tags`), a configuration load in the seed cycle, which the
  interface allows (`cpi.sv`), the frame control's branch for unused state
  codes, proved equivalent (`cpi_fold_control`), extra response reads in the
  tap output's search, which after a clk_sys reset can end the search up to
  five cycles early with the same result, which the documents allow because
  they bound the results' latest time only (`cpi_tap_output`), and a
  threshold step that is always set before use (`cpi_tap_output`).
- The crossings check takes the controllers' gate enables, test_domain and
  the tester-held pins in capture on their written reasons; the controller
  simulation covers the gate enables.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top module `cpi` |
| `tb/` | the self-checking top-level testbench and the quiet SRAM simulation model |
| `model/` | the bit-accurate reference model and the test case generator |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `tests/clock_control/`, `tests/four_state/` | the clock controller simulation and the four-state simulation |
| `tests/scan_shift/`, `tests/check_clock/` | the scan shift simulation and the clock script's self-test |
| `constraints/` | one SDC per mode (func, shift, capture) and their shared parts |
| `flow/` | synthesis settings for OpenROAD-flow-scripts, and the own Tcl stages from floorplan to the hand-off views |
| `scripts/` | the floorplan and clock checks, the GDS streamer, the layout picture, the IR feed points |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Building and testing

The tools are the ones installed on the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout (`$PYTHON_EXE` with the `klayout` module), Python 3
with NumPy, and the sky130A PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the CI steps, ending with a `N passed, N failed` line |
| `make model` | regenerates every test case and compares it with `tests/cases/`, plus the model's self-checks |
| `make bench`, `make coverage`, `make mutants` | `signoff run signoff/cpi.toml --only` the bench, coverage or mutants |
| `make clock_control`, `make four_state` | the controller simulation and the four-state simulation |
| `make clock_control_netlist`, `make clock_control_self_test` | the controller simulation on the routed controllers with slow and fast delays, and on a copy with a known fault, which must fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make hold`, `make route`, `make eco`, `make final` | the flow stages; each reruns only when the content of its inputs changes |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/cpi/views`: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and a standalone SDC per mode |
| `make check_views`, `make pin_table` | the views against the final database, and the pin table of the integration notes written from it |
| `make check_clock`, `make scan_shift` | the clock script on the clock-tree database, and the scan shift simulation on the final one |
| `make signoff` | every stage from the committed files, the whole sign-off, then the clock script, the scan shift simulation, the floorplan check and the two simulations |
| `make` | every stage and view |

The flow runs at 8 threads (`THREADS`), which its results depend on; a run
at another count rebuilds from the floorplan. `build/` holds every result
and is not committed.
