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

![routed database of run route-10, cells coloured by unit: front end green, fold orange, back end blue, registers violet](runs/2026-12-25-route-10.png)

The design is **not signed off**, and release 1.0 is not declared yet. The
last whole sign-off ran on the first full pass (run final-6, RTL of the
first freeze, `runs/2026-12-25-first-pass.rst`) and gave SIGNOFF FAIL. The
second pass (RTL frozen at cd0190c, placement with regions, the hand-built
clock trees, the shift hold stage) has been routed clean (run route-10: no
overflow, no DRC violation, no antenna net) and repaired by the ECO on its
extracted database (run eco-10), but the ECO's antenna round did not route
clean, so it has no final database and no sign-off yet
(`runs/2026-12-25-route-10.rst`, `runs/2026-12-25-eco.rst`). Where the table
gives a figure of final-6, nothing newer is measured. Every miss stands in
`signoff/pending` with its figure. Every figure that involves an SRAM rests
on its typical-only Liberty, so it is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 10 testbench runs pass on the RTL of cd0190c, every tap checked; the final netlist of final-6 passed the 9 runs of its time | sign-off bench, gatesim of final-6 |
| loop gain over the signal level | within a factor of two | 0.340 at full scale, 0.387 at 1/8 (ratio 0.88) | testbench `test=level` |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | testbench `test=workload` |
| loop latency | at most 16 cycles | 15, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | 1,490 patterns pass on the RTL and on the routed controllers of final-6 at ss and ff; closest high phase 0.024 ns inside its tolerance | `make clock_control`, `make clock_control_netlist` |
| coverage | 90% lines and branches | passes | sign-off, CI |
| mutants | 85% of 30, 70% of 20 | pass (27 of 30, 18 of 20 in final-6) | sign-off, CI |
| cells | 76,000 allowed | 74,850 after synthesis | place-8 |
| utilization | 45% starting | 46% placed, 47% after the trees and the shift hold buffers | place-8, cts-9 |
| outline | at most 7,000,000 um2, about 1.3:1 | core 2,300 x 2,989 um, die 6.99 mm2 | final-6, place-8 |
| setup, every mode | 0 ns | routed and extracted: -1.74 ns at ss in func before the ECO, -0.65 ns in func and -0.66 ns in capture after its repair (new nets without wire); shift meets; final-6 signed off -0.89 ns | eco-10, final-6 |
| hold, every mode | 0 ns | routed and extracted, after the ECO's repair: func +0.27 and +0.06 ns, shift +0.37 and +0.06 ns, capture +0.30 and +0.05 ns at ss and ff; final-6 signed off -0.23 ns in func and -3.51 ns in shift | eco-10, final-6 |
| insertion delay, slow corner | 3.5 ns | routed: clk_smp 4.31 ns, clk_sys 3.97 ns, clk_reg 2.60 ns, clk_shift in capture 3.26 ns | `scripts/check_clock.sh` on route-10 with the ECO's extraction |
| skew per fast domain | 0.6 ns | routed: clk_smp 1.04 ns, clk_sys 1.15 ns (placed: 0.51 and 0.43 ns) | route-10, cts-9 |
| controller legs | 0.3 ns apart | routed: 0.18 ns and 0.12 ns | route-10 |
| clock-pin slew, typical | 150 ps | up to 279 ps at 13 of 8,371 pins | sign-off, final-6 |
| clock-network slew | 0.75 ns | routed: 0.89 ns at 22 pins, the worst on the clk_smp leg into the switch, which carries nine diodes | route-10 |
| scan chains | eight, within 10%, shift through each | eight of 1,043 to 1,044, each shifts exactly | `make scan_shift`, final-6 |
| static IR drop | 3% per rail | 0.28% on VDD and on VSS, fed at both ends of each met5 strap | sign-off, final-6 |
| antennas | none | routed: none after two rounds (81, then 3 nets); final-6 signed off 8 nets at macro inputs | route-10, final-6 |
| routing, DRC, LVS | clean | route-10 routed without a DRC violation; the ECO's antenna round stopped at 67. Final-6 signed off clean (the SRAMs are black boxes in DRC and LVS) | route-10, eco-10, final-6 |
| crossings | every crossing listed and of its scheme | none unlisted on the floorplan database of cd0190c; the routed database is not checked yet | floorplan-7 |
| hand-off views | each view checked | Liberty within 5.4 ps of flat timing at every corner, standalone SDCs, LEF pins and pin order pass | `make check_views`, final-6 |

## Status

The RTL is frozen at commit cd0190c. A later change to the RTL needs a reason
from a report, a review or a failing test, and its commit gives that reason.
The first freeze was at 9854c15. The review of the first full pass then
called for the prompt correlator and the normalized discriminator (finding
1), the reset of ``ofs_ready`` (finding 4) and the registered ``streaming``
decode (finding 5), and the clock budget for the stronger clock switch.
From the freeze on, CI also runs coverage.

Every stage from synthesis to the hand-off views is built by `make`, with
the ECO stage on the routed database between routing and the final stage,
and `make signoff` runs the whole sign-off and the project's own scripts.
What the second pass has changed, and what is still open:

- Clock trees are built by the flow in four levels for every domain, with
  the module gates copied at the leaves and the taps padded to balance.
  Routed (route-10), they miss insertion by 0.8 ns (clk_smp) and 0.5 ns
  (clk_sys) and skew by 0.44 and 0.55 ns, because the taps are balanced on
  placement parasitics. Three structures have now missed insertion, and the
  run record Clock structure gives what limits it. clk_reg and clk_shift's
  capture domain pass after routing.
- Two changes of the clock-tree stage that a trial at placement supports
  (run record Clock tree trials on run cts-9) are committed but not yet
  routed: the taps of a branch longer than 2,000 um sit together near the
  gate, and the test controller's cells sit beside its multiplexer. At
  placement they bring
  every clock-network pin within 0.75 ns and clk_shift's capture domain to
  3.42 ns, for 0.11 ns of setup.
- Hold in shift is repaired at placement in a stage of its own and by the
  ECO in every mode, and meets in every mode after the ECO's repair on the
  extracted routed database (eco-10, not yet signed off).
- Repair after global routing did not finish on 90,574 nets (route-8a and
  route-9), so the routing stage now routes without it and leaves setup,
  hold, slew and capacitance to the ECO on the extracted database.
- SRAM inputs whose drivers lie more than 100 um away get a buffer beside
  the pin before global routing (311 in route-10). Route-10 ended with no
  antenna net, and no SRAM input needed the ECO's buffer.
- The ECO (eco-10) took setup from -1.74 to -0.65 ns and routed its 936
  changed cells clean, but the routing of its first antenna round stalled
  at 67 violations in two crowded spots of the front end, so there is no
  final database of the second pass yet.
- The review of the changes after the first freeze found that
  ``ofs_ready`` falls untimed on an assertion of ``rst_smp_n`` (the
  interface now says so) and that fast LOOP settings lose lock on weak noisy
  preambles (the specification says so, and a model self-check covers the
  reset setting).
- The cell count is 74,850 against the 38,000 of the first estimate; the six
  interpolators and derotators alone take about 30,000.

Weaknesses found so far and not yet answered by a test:

- Zero-delay simulation cannot show metastability at the remote reset
  clears or at the new ``ofs_ready`` clear. The crossings check passes
  their structure.
- No testbench run covers a weak noisy preamble; the bench reads the timing
  error only as a frame average, which does not separate lock from loss of
  lock. The model's self-check covers it.
- Surviving mutants of the draws of run final-6 (27 of 30 and 18 of 20
  killed): a lane-valid clear that the 512-cycle lane clear makes harmless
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
- The Liberty views leave out the 5% OCV, which the integration notes give
  as a margin per interface.
- The ECO's repair sessions time the nets that they add without wire, so
  their figures (eco-10) are optimistic until the final stage extracts the
  rerouted database.
- The tap padding balances the trees on placement parasitics, which the
  routed skew of route-10 (1.04 and 1.15 ns) shows to be too coarse.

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
| `make signoff` | every stage from the committed files, the whole sign-off, then the clock script, the scan shift simulation, the floorplan check and the two simulations; `SIGNOFF_THREADS=8` gives sign-off eight cores, `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make` | every stage and view |

The flow runs at 8 threads (`THREADS`) up to the shift hold stage and at 14
(`ROUTE_THREADS`) from routing to the final stage. Its results depend on
these counts, and a run at other counts rebuilds from the first stage that
they change. `build/` holds every result and is not committed.
