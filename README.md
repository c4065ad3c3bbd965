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

![final database of run final-14, cells coloured by unit: front end green, fold orange, back end blue, registers violet](runs/2026-12-26-final-14.png)

The design is **not signed off**, and release 1.0 is not declared. The
second full pass (RTL frozen at cd0190c) reached the final stage, its views
and a whole recorded sign-off in run final-14 (`runs/2026-12-26-final-14.rst`,
row in `runs/signoff.csv`), at commit c7b6d0a (the commits after it change documents, the pending list
and the order of the crossing entries); the verdict was
SIGNOFF FAIL (20 groups passed; crossings, routing, antenna, DRC, LVS, parasitics and record failed; slack, clocks and electrical open under their pending rows). The first full pass is run final-6
(`runs/2026-12-25-first-pass.rst`). Every miss stands in `signoff/pending`
with its figure. Every figure that involves an SRAM rests on its
typical-only Liberty, so it is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 16 bench items pass on the RTL of cd0190c; 20 gate-level items pass on the final netlist | sign-off bench and gatesim, final-14 |
| loop gain over the signal level | within a factor of two | 0.340 at full scale, 0.387 at 1/8 (ratio 0.88) | testbench `test=level` |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | testbench `test=workload` |
| loop latency | at most 16 cycles | 15, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | 1,490 patterns pass on the RTL and on final-14's routed controllers at ff; **at ss the clk_sys controller's high phase is 7.358 ns, 0.455 ns short against a tolerance of 0.350 ns (18,750 errors)** | `make clock_control`, `make clock_control_netlist`, final-14 |
| coverage | 90% lines and branches | passes | sign-off, final-14 |
| mutants | 85% of 30, 70% of 20 | pass (27 of 30 and 18 of 20 killed) | sign-off, final-14 |
| cells | 76,000 allowed | 74,850 after synthesis | place-8 |
| utilization | 45% starting | 47% of the core in final-14 | final-14 |
| outline | at most 7,000,000 um2, about 1.3:1 | core 2,300 x 2,989 um, die 6.99 mm2 | final-14 |
| setup, every mode | 0 ns | **-2.38 ns at ss in func and capture** (238 and 231 endpoints, TNS -125.3 ns); shift meets | sign-off, final-14 |
| hold, every mode | 0 ns | **-0.18 ns (ss), -0.20 ns (tt), -0.12 ns (ff)** at 5, 22 and 32 endpoints in each mode; removal -0.02 ns at tt at 2 | sign-off, final-14 |
| insertion delay, slow corner | 3.5 ns | **clk_smp 5.92 ns, clk_sys 5.61 ns**; clk_reg 3.14 ns and clk_shift in capture 3.27 ns pass | `make check_clock_final`, final-14 |
| skew per fast domain | 0.6 ns | **clk_smp 1.83 ns, clk_sys 1.95 ns** | `make check_clock_final`, final-14 |
| controller legs | 0.3 ns apart | 0.29 ns and 0.12 ns | `make check_clock_final`, final-14 |
| port skew | 0.5 ns | **clk_sys 0.52 ns** (20 of 244 port registers) | sign-off, final-14 |
| clock-pin slew, typical | 150 ps | **up to 770 ps at 338 of 8,504 pins** | sign-off, final-14 |
| clock-network slew | 0.75 ns | **1.74 ns at 66 pins**, the taps' first pads at the far ends of the branch nets | `make check_clock_final`, final-14 |
| signal slew and capacitance | library and SDC limits | **slew over at 1,479 pins at ss (worst 5.17 ns), capacitance at 15 (worst 345 fF against 181 fF)**, on nets that the ECO's own buffers drive | sign-off, final-14 |
| scan chains | eight, within 10%, shift through each | eight of 1,059 to 1,060, each shifts exactly | `make scan_shift`, final-14 |
| static IR drop | 3% per rail | passes, fed at the 218 and 220 points of the met5 straps' ends | sign-off, final-14 |
| antennas | none | none | sign-off, final-14 |
| routing, DRC, LVS | clean | **48 open nets** (routing and LVS), 23 met3 and met4 minimum-area spots on clk_reg trunk nets; the same 23 spots in DRC (m3.6, m4.4a) | sign-off, final-14 |
| crossings | every crossing listed and of its scheme | in final-14's run 2 of 20 items failed: the path from the last flop of chain 2, a held configuration word, to `scan_out[2]` was taken by that word's qualified entry; with the chain-output entries first, the crossings group alone passes on final-14 | sign-off, final-14; `signoff run --only crossings` after it |
| hand-off views | each view checked | Liberty at ss, tt and ff against flat timing, standalone SDCs, LEF pins and pin order pass | `make check_views`, final-14 |

## Status

The RTL is frozen at commit cd0190c. A later change to the RTL needs a reason
from a report, a review or a failing test, and its commit gives that reason.
The first freeze was at 9854c15. The review of the first full pass then
called for the prompt correlator and the normalized discriminator (finding
1), the reset of ``ofs_ready`` (finding 4) and the registered ``streaming``
decode (finding 5), and the clock budget for the stronger clock switch.
From the freeze on, CI also runs coverage.

Every stage from synthesis to the hand-off views is built by `make`, with
the ECO stages on the routed database between routing and the final stage,
and `make signoff` runs the whole sign-off and, beside it, the project's own
scripts. What the second pass has changed, and what is still open:

- Clock trees are built by the flow in four levels for every domain, with
  the module gates copied at the leaves and the taps padded to balance on
  placement parasitics. Routed, the branch and tap nets carry about 0.5 pF
  each and take 1.1 to 1.4 ns of wire at ss, which that estimate misses by
  up to 2 ns, so final-14 misses insertion (clk_smp 5.92 ns, clk_sys
  5.61 ns) and skew (1.83 and 1.95 ns); clk_reg (3.14 ns) and the legs
  (0.29 and 0.12 ns) pass. Four structures have now missed the insertion
  limit. Keeping clock nets on met3 and met4 overflowed global routing
  (route-12), and pads set from the extracted routed database did not route
  in the ECO (eco-12, kept behind `ECO_BALANCE=1`).
- Until this pass the clock nets were named after their cells, and OpenSTA
  read their SPEF nodes as missing pins and timed every hand-built tree
  without wire (review W1). The README's earlier routed clock figures of
  route-10 (4.31 and 3.97 ns) and the ECO repair of eco-10 were read that
  way. The ECO's extraction and the final stage now rename those nets.
- The ECO repairs setup, hold, slew and capacitance on the extracted routed
  database, one mode per session, and routes its changes in a session of
  its own. On final-14 its repair estimate (setup -0.84 ns at ss in func,
  new nets without wire) came out at -2.38 ns once extracted, with slew up
  to 5.17 ns on nets that its own buffers drive: a second repair round on
  the final extraction is the next step.
- The ECO's routing stops at pins without an access point (DRT-1231) and
  `make eco` routes again with their nets rerouted; an antenna round whose
  routing does not converge in 12 passes leaves the database before the
  rounds. Eco-14 is the second attempt, with one pin's net rerouted from
  the start; its antenna rounds converged, and sign-off finds no antenna
  net.
- Sign-off finds 48 open nets in final-14 (new nets of the ECO's repair
  buffers and some clock trunk nets), although the ECO's router reported no
  violation; the routing check passes on route-11's database, so the ECO's
  routing session made them. Their cause is the first thing to find next.
- Hold in shift is repaired at placement in a stage of its own and by the
  ECO in every mode.
- SRAM inputs whose drivers lie more than 100 um away get a buffer beside
  the pin before global routing (311 in route-11).
- The review of the changes after the first freeze found that
  ``ofs_ready`` falls untimed on an assertion of ``rst_smp_n`` (the
  interface now says so) and that fast LOOP settings lose lock on weak noisy
  preambles (the specification says so, and a model self-check covers the
  reset setting).
- The cell count is 74,850 against the 38,000 of the first estimate; the six
  interpolators and derotators alone take about 30,000.
- Release 1.0 waits for the second repair round: final-14's setup is worse
  than final-6's, and the integration notes still give final-6's figures.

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
  their figures are optimistic until the final stage extracts the rerouted
  database: on final-14 by 1.5 ns of setup.
- The tap balance on the routed database (6_eco_clock) leaves its routing
  at 541 violations, for a reason not found (eco-12).
- One pin, ``u_registers/code[243]``'s RESET_B, has no access point for the
  ECO's router on route-11 although routing reached it; its net is rerouted
  from the start.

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
| `make signoff` | every stage from the committed files, then the whole sign-off and, beside it, the clock script, the scan shift simulation, the floorplan check, the controller simulations on the RTL and the final netlist, the four-state simulation and the view checks; `SIGNOFF_THREADS=8` gives sign-off eight cores, `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make` | every stage and view |

The flow runs at 8 threads (`THREADS`) up to the shift hold stage and at 14
(`ROUTE_THREADS`) from routing to the final stage. Its results depend on
these counts, and a run at other counts rebuilds from the first stage that
they change. `build/` holds every result and is not committed.
