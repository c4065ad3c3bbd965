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

![final database of run cpi-28, cells coloured by unit: front end green, fold orange, back end blue, registers violet](runs/2026-12-29-final-28.png)

The RTL on main is the **seventh freeze** (dad4216), which repairs the
seven defects of release 2.0's RTL and the three found since (design review
rows D1 to D10). Run cpi-28 laid it out from a clean clone with one `make
signoff` (commit 63e6dbe for its build, run record Closure-26). Sign-off's verdict
on it is **SIGNOFF PASS** (28 groups passed, lock, frozen, rebuilt, levels,
faults and the figure record not applicable in the build clone; `signoff
lock` passes on main). clk_smp's insertion delay in the project's own clock
script still misses its 3.5 ns limit and stays in `signoff/pending`.
Figures that involve an SRAM rest on its typical-only Liberty and are
estimates. **Release 2.0** is the database of run cpi-24 on the fourth
freeze (commit 7e17505, run record Closure-24), which failed sign-off's rtl
check and has the seven defects. Earlier releases were run final-19 (1.3,
commit b6f03f0), final-18 (1.2, 8eef8e9), final-17 (1.1, b5bb71c) and
final-16 (1.0, 8d27f47).

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 18 bench items pass (twelve runs); 24 gate-level items pass on the synthesized and final netlists | sign-off bench and gatesim, cpi-28 |
| final netlist against the RTL | every register and output | passes; 15 of 31,853 compare points rest on 20,000 random cycles | sign-off rtl, cpi-28 |
| loop gain over the signal level | within a factor of two | 0.345 at full scale, 0.393 at 1/8 (ratio 0.88) | testbench `test=level`, fifth freeze |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | sign-off bench, cpi-28 |
| loop latency | at most 16 cycles | 15, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | pass on the RTL and on cpi-28's routed netlist at ss and ff; largest high-phase deviation at ss 0.238 ns against 0.30 ns (clk_smp), 0.215 against 0.25 (clk_sys), 0.136 against 0.15 (clk_reg), the tolerances derived from cpi-28 | `make clock_control`, `make clock_control_netlist`, cpi-28 |
| coverage | 90% lines and branches | 98.39% of lines and 98.34% of branches | sign-off coverage, cpi-28 |
| mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 caught | sign-off mutants, cpi-28 |
| cells | 76,000 allowed | 74,839 after synthesis | sign-off size, cpi-28 |
| utilization | 45% starting | 48.3% of the core | `make check_floorplan_final`, cpi-28 |
| outline | at most 7,000,000 um2, about 1.3:1 | core 2,300 x 2,989 um, die 6.99 mm2 | cpi-28 |
| setup, every mode | 0 ns | meets in func, shift and capture at ss, tt and ff; worst +0.029 ns | sign-off, cpi-28 |
| hold, every mode | 0 ns | meets in every mode and corner; worst +0.056 ns; removal meets | sign-off, cpi-28 |
| insertion delay, slow corner | 3.5 ns | **clk_smp 4.43 ns** (release 2.0: 4.47); clk_sys 3.37 ns, clk_reg 2.67 ns and clk_shift in capture 2.73 ns pass | `make check_clock_final`, cpi-28 |
| skew per fast domain | 0.6 ns | clk_smp 0.489 ns, clk_sys 0.439 ns at ss; 0.188 and 0.157 ns at ff | `make check_clock_final`, cpi-28 |
| controller legs | 0.3 ns apart | 0.038 ns and 0.015 ns | `make check_clock_final`, cpi-28 |
| port skew and clock-pin slew at tt | 0.5 ns, 150 ps | pass, 27 of 27 clock items | sign-off, cpi-28 |
| clock-network slew | 0.75 ns | 0.653 ns | `make check_clock_final`, cpi-28 |
| signal slew and capacitance | library and SDC limits | pass, 28 of 28 items | sign-off, cpi-28 |
| scan chains | eight, within 10%, shift through each | eight of 1,257 to 1,258, each shifts exactly | `make scan_shift`, cpi-28 |
| static IR drop | 3% per rail | 0.28% on VDD, 0.29% on VSS | sign-off, cpi-28 |
| antennas | none | none | sign-off, cpi-28 |
| routing, DRC, LVS | clean | clean (the SRAMs as black boxes) | sign-off, cpi-28 |
| crossings | every crossing listed and of its scheme | 20 of 20 items pass | sign-off, cpi-28 |
| hand-off views | each view checked | Liberty at ss, tt and ff against flat timing, standalone SDCs, LEF pins and pin order pass | `make check_views`, cpi-28 |

## Status

### RTL

The fifth freeze repairs seven defects of the fourth freeze's RTL that
simulation reproduced. Each has a testbench check that fails on
60d77ed and passes now, in the bench runs `test=config`, `test=crossings`
and `test=ppm` (design review rows D1 to D7):

- Each frame uses the whole configuration in force at its seed, from its
  wait for the first chip to its last tap. The configuration crosses to
  `clk_sys` as one word, taken only while no frame is between its seed and
  its correlation start; the front end's part crosses to `clk_smp` with the
  seed, and the correlator takes its settings when it starts. A write holds
  `ofs_ready` low until it has arrived, so it can wait for the frames in
  flight to start their correlations.
- `rst_reg_n` takes `ofs_ready` low within a crossing delay, and no seed is
  taken until `CTRL.enable` is written again; a frame in flight completes
  with its seed's configuration.
- A toggle handshake's held word changes only with its request toggle, never
  in the sender's reset; an assertion checks it in simulation.
- After `rst_smp_n` or `rst_sys_n` with `clk_reg` stopped, `ofs_ready` rises
  again without a register write: the front end takes its configuration
  with each seed, and every assertion of `rst_sys_n` marks the
  configuration unsent in `clk_reg`, so it is sent again after any number
  of resets, however close together.
- `FRAME_COUNT` counts every response, also those that complete while an
  earlier result crosses or `clk_reg` is stopped.
- `STATUS.smp_reset` reads 1 from the assertion of `rst_smp_n` to the end of
  the lane clear.
- The timing loop's seed rate is `(-ofs_freq * CHIP_RATIO) >>> 16`, since a
  positive `ofs_freq` is a fast transmitter whose chips arrive early; the
  model and the case generator changed with it, and every case was
  regenerated.

The sixth freeze repairs two defects of the fifth freeze, each with a
`test=crossings` part that fails on 084255b and passes now. Two resets of
`clk_sys` close together no longer lose the configuration
(`sys_reset_pairs`), and a reset of `clk_sys` or `clk_smp` with `clk_reg`
stopped no longer replays the last transfer (`stopped_sys_reset`,
`stopped_smp_reset`).

The seventh freeze (dad4216) keeps that repair, and another domain's reset
pin now changes no `clk_reg` flop but the input of a synchronizer. The
`clk_reg` ends of the handshakes with `clk_sys` and `clk_smp` (result,
readback, configuration and gap toggles) take `rst_reg_n` alone and clear
synchronously on the remote clear. `clk_reg` sees a reset of `clk_sys` or
`clk_smp` through the synchronized domain reset or through a flag that the
pin sets at once and that only a synchronizer reads, so a reset that no
`clk_reg` edge sees still clears those ends when `clk_reg` runs again.
After its own reset, `clk_sys` keeps its ends of the handshakes with
`clk_reg` clear until it has seen the clear in `clk_reg`, or `rst_reg_n`,
begin and end. The `test=crossings` parts `sys_reset_read`, `smp_reset_gap` and
`remote_reset_phases` check the ports, and `make remote_reset` watches the
`clk_reg` ends for a change between `clk_reg` edges and runs two of the
parts with two flops' clears 0.2 ns apart; the watch and the skewed runs
fail on 201c203 and pass now.

The earlier freezes were at 201c203 (the sixth), 084255b (the fifth),
9854c15, cd0190c, 1328677 and db8c718 (the derotator's and Farrow
interpolator's products formed from digits, proved unchanged on every cycle
by `make equivalence`). A later change to the RTL needs a reason from a
report, a review or a failing test, and its commit gives that reason.

### Flow

Synthesis runs OpenROAD-flow-scripts' Yosys steps from the project's own
script (`flow/synth.tcl`). Written register arrays become flip-flops before
the memory passes, and every flip-flop is named after the net it drives
before cell mapping, so that sign-off's rtl check finds each RTL register
under its own name. On cpi-28's final netlist the check passes: every
output, macro input, clock and reset and all but 15 of 31,853 compare
points are proved, and those 15 (bits of the Farrow interpolators'
`a_one_1` and of the derotators' phase) rest on 20,000 random cycles.

The floorplan places the macros in two columns (x 720.36 and 1,545.60 um)
with a channel on every side. Placement sets every SRAM read-capture
register beside its `dout1` pin and keeps the front end in a stepped region
west of the macros (1.33 mm2, placement density 0.52), whose corners
placement blockages close during global placement; timing-driven placement
keeps none of its repair rounds' changes. The clock-tree stage builds the
whole clock structure of the specification: both legs of each controller
repeated alike, the inverting root and taps, branches with the same number
of stages set along a way that clears the macros by 30 um, gate copies and
leaves sized to the clock-pin slew limit at tt, a clkinv_4 for each
controller's falling-edge registers, a clkbuf_8 at every SRAM clock pin fed
from a macro tap, and pads only ahead of early taps. Global routing (`make
route_global`) keeps a fifth of met2's tracks back, times every register
and macro tap on the global routes and pads or trims it, times the padded
taps again after the antenna repair and trims those that it made late, and
repairs slew, capacitance and setup on the global routes' parasitics; detailed routing (`make route`) starts from its
database. After routing, the ECO extracts the routed database, repairs
each mode in a session of its own (setup by sizing alone, hold with
buffers, and a buf_8 on every net still over the slew limit), routes the
changes, and runs two more antenna rounds. Where the chain stitch of
placement left a synchronizer's first stage feeding a lockup latch, the
stage `6_eco_scan` swaps the pair in its chain and routes the three changed
nets before the final stage (cpi-28: `u_reg_reset` in chain 0).

### Open items

- clk_smp's insertion delay at ss misses the limit, 4.43 ns against 3.5 ns,
  in the project's clock script (cpi-28; release 2.0 had 4.47 ns). The
  attempts at the causes that the review of release 1.3 names missed it, so
  it stays in `signoff/pending` with its cause: the clock's reach of about
  3.9 mm from the west pin through the controller that the leg rule places
  (review C1).
- Review rows G5, G7 and G8 (the sample pins' nets along the west edge, one
  met2 reserve for the whole core, clock-net detours in the front end's
  strip) and C3, C4, C6 and C10 are open.
- No scripts or patches of earlier ECOs or metal changes are left outside
  the flow: the stages after routing, including the scan-chain swap of
  `6_eco_scan`, are the flow's own and run on every new layout.

### Weaknesses

- `clk_smp` and `clk_sys` must run through every reset (integration notes,
  Resets). A review simulation of the sixth freeze's change with one of
  them stopped through the other's reset found a copy left misaligned for
  good, `ofs_ready` held low for good after a seed, frames that complete
  although the specification abandons them, and, with `clk_sys` stopped
  through `rst_reg_n`, `ofs_ready` high for five `clk_sys` cycles after the
  restart. These cases were present on 084255b too. The design learns of a
  reset of those domains only through the other's clock edges.
- Three mutants survive on the seventh freeze (`make mutants` on 606c45b,
  28 of 30 and 19 of 20 caught): a lane-valid clear in `cpi_lane_tags` that
  the 512-cycle lane clear makes harmless (mutant 13), the front end's clock
  gate held open in `cpi_clock_gate` (mutant 20), and the remote clear of the
  `seed_ready` synchronizer in clk_sys in `cpi_offset_in` (mutant 109). No
  testbench check catches them, because none changes what the specification
  or the interface description promises. The documents do not say when the
  front end's gate is closed, and the testbench may not look inside the
  design. `make lockstep` on 7255d10 simulated each beside the unmutated
  design, with every output port compared 1 ps after each clock edge, in the
  twelve bench runs and in each again with its seed raised by 100. None of
  the 10,550,311 samples differed for any of the three. The same runs assert
  in a bound checker that the `seed_ready` synchronizer and its input are 0
  at every clk_sys edge with its remote clear high (4,534 edges, no
  violation). A third synchronizer stage planted in a copy
  differs at `ofs_ready` in all 24 runs, and a copy whose `seed_ready` is
  high during the lane clear fails the assertion in 10. The argument needs
  `clk_sys` running through the reset and the lane clear, as the integration
  notes ask. With `clk_sys` stopped from 200 ns into a `rst_smp_n` pulse
  until 10 us after its release, the assertion fails on the design and
  mutant 109 raises `ofs_ready` two `clk_sys` cycles early.
- The twelve bench runs take 64 to 71 s together in `make bench` on
  606c45b (sign-off notes each time that over 40 s slows gatesim and
  mutants). `test=crossings` alone takes 17 s.
- Mutant 92 of the sixth freeze's draw (extra response reads in the tap
  output's search, which can end the first search after a clk_sys reset up
  to five cycles early with the same result) is caught only because the
  `test=crossings` part `reg_release_response` cannot place its response:
  the first tap came 78 ns later than in the part's measuring pass, and the
  part fails when it cannot judge. The documents allow that difference,
  since they bound the results' latest time only.
- A reset of `clk_sys` drops the responses whose count has not reached
  `clk_reg`, so with `clk_reg` stopped `FRAME_COUNT` can miss responses
  that completed before the reset (specification, Response and tap
  output).
- Zero-delay simulation cannot show metastability at the remote reset
  clears or at the `ofs_ready` clear. The crossings check passes their
  structure.
- No testbench run covers a weak noisy preamble; the bench reads the timing
  error only as a frame average, which does not separate lock from loss of
  lock. The model's self-check covers it.
- The RTL's assertions are not all gated by reset. From random starts
  (`+verilator+rand+reset+2`) the frame control's "seed arrived in frame
  state 3" fires before the power-on reset for some Verilator seeds (3 and
  12 among those tried); the bench's one random-start run passes for the
  seed that sign-off draws. The held-word assertion in `cpi_config_sync`
  is not gated either and has been run from random starts only in that
  run.
- The config test `idle_writes` fails on 60d77ed only at some clock phases,
  and `stopped_clock` meets the old defect only when the request toggle is
  1, so it repeats each reset after one more write.
- The crossings check takes the controllers' gate enables, test_domain and
  the tester-held pins in capture on their written reasons; the controller
  simulation covers the gate enables.
- The Liberty views leave out the 5% OCV, which the integration notes give
  as a margin per interface.
- The incremental global router can write its congestion report under a
  name of random bytes in the working folder even when it is given a
  report file. Every router call of the ECO passes a file; such files are
  deleted and never committed.
- The pad balance of the clock-tree stage can still overshoot by a pad's
  own delay, the legs keep 0.1 ns of the 0.3 ns limit for routing, and a
  branch's last stage does not count its taps' load (review C3, C4 and C6).
- The Farrow proof splits each product task into 64 cases of the upper six
  bits of mu. That the cases together cover every state is argued, not
  proven by the tool. The derotator's proof runs at depth 2, so its base
  case does not reach the output checks and its self-test plants a stage-1
  fault only.
- The flow's wire values were fitted on final-19's netlist and have not
  been fitted again on a routed run of the current flow.
- The chain stitch of placement can still order a synchronizer's two
  stages last to first. `6_eco_scan` repairs the order only where the
  first stage then feeds a lockup latch, which is the case that sign-off's
  crossings check fails; a first stage that shifts into another domain's
  flop directly would not be found by it.
- `make remote_reset` watches every `clk_reg` flop of the RTL except the
  two remote reset flags and the `rst_reg_n` synchronizer (80 of 83
  registers, 849 bits, in 39 watches), and fails when a `clk_reg` register
  is neither watched nor left out with a reason in the test's list. The
  registers are read from the design that Yosys flattens, so the check
  relies on `read_slang` naming each flop after its variable, and a
  `clk_reg` array kept as a memory fails it instead of being listed. Every
  watch must have held a 1 at an assertion of `rst_sys_n` and at one of
  `rst_smp_n` in `test=crossings` (seed 12) or its part
  `remote_reset_results`, which steps a stopped `clk_reg` through a
  result's crossing. On 8d8004f all 39 do, but `result_load` and
  `reply_load` only at one or two assertions of each pin, a watch of
  several bits counts as set when any bit is 1, and releases are not
  counted. `remote_reset_results` runs only when named, so the bench's own
  runs do not include it. The skew of two clears is modelled by forcing
  flops. On the sixth freeze (201c203) the list check fails with six
  problems and all five runs fail (281, 38, 20, 12 and 4 errors), with
  `readback_sent` now among the flops that `rst_sys_n` clears at once.
  `make remote_reset_self_test` shows the list check, the assertion guard
  and the watch failing on bad inputs.
- The ECO's routing session can meet a pin without an access point; the
  Makefile's second attempt reroutes that pin's net and routes clean, which
  takes about ten minutes more.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top module `cpi` |
| `tb/` | the self-checking top-level testbench and the quiet SRAM simulation model |
| `model/` | the bit-accurate reference model and the test case generator |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `tests/clock_control/`, `tests/four_state/` | the clock controller simulation and the four-state simulation |
| `tests/lockstep/` | the surviving mutants as patches, simulated beside the design, and the `seed_ready` clear assertion |
| `tests/remote_reset/` | the watch on the clk_reg registers, bound into the testbench for RTL simulation, the registers left out of it with their reasons, and the check of both lists against the RTL |
| `tests/equivalence/` | proofs that the derotator's and Farrow interpolator's product stages give the outputs of the third freeze's RTL |
| `tests/scan_shift/`, `tests/check_clock/` | the scan shift simulation and the clock script's self-test |
| `constraints/` | one SDC per mode (func, shift, capture) and their shared parts |
| `flow/` | synthesis settings and script for OpenROAD-flow-scripts, the own Tcl stages from floorplan to the hand-off views with their wire values, and the stage wrapper that they use |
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
| `make remote_reset`, `make remote_reset_self_test` | the watch list checked against every clk_reg flop of the RTL, test=crossings, its part remote_reset_results and test=resets on the RTL with no watched flop allowed to change between clk_reg edges on rst_sys_n or rst_smp_n and every watched flop 1 at an assertion of each pin, and the single TAP_I and STATUS.gap cases with the clears of two flops 0.2 ns apart; and the list check, the assertion guard and the watch on bad inputs (an RTL copy with an extra clk_reg register or array, lists with an entry dropped or wrong, logs with a flop never 1 at an assertion or missing, clears forced on rst_smp_n and rst_sys_n), which must all fail |
| `make lockstep` | every bench run and a second seed of each with the surviving mutants beside the design, every output port compared at each clock edge |
| `make equivalence`, `make equivalence_self_test` | the product-stage proofs (about half an hour, not in CI), and the same on copies with one wrong digit bit, which must all fail |
| `make clock_control_netlist`, `make clock_control_self_test`, `make clock_control_netlist_self_test` | the controller simulation on the routed controllers with slow and fast delays and the tolerances derived from that database, on a copy of the controller with a known fault, and on the routed slice with a clipped clk_smp pulse; both copies must fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make hold`, `make route`, `make eco`, `make eco_antenna`, `make eco_scan`, `make final` | the flow stages; each reruns only when the content of its inputs changes (`eco` routes the changes of the repair sessions `eco_func`, `eco_shift` and `eco_capture`, which repair on the routed extraction `eco_parasitics`) |
| `make route_global`, `make check_clock_global` | global routing alone, and the clock script on its parasitics at ss and ff, to judge a run before detailed routing |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/cpi/views`: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and a standalone SDC per mode |
| `make check_views`, `make pin_table` | the views against the final database, and the pin table of the integration notes written from it |
| `make check_clock`, `make scan_shift` | the clock script on the clock-tree database, and the scan shift simulation on the final one |
| `make signoff` | every stage from the committed files, then the whole sign-off and, beside it, the clock script, the scan shift simulation, the floorplan check, the controller simulations on the RTL and the final netlist with the latter's self-test, the four-state simulation and the view checks; `SIGNOFF_THREADS=8` gives sign-off eight cores, `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make` | every stage and view |

The flow runs at 8 threads (`THREADS`) up to the shift hold stage and at 14
(`ROUTE_THREADS`) from routing to the final stage. Its results depend on
these counts, and a run at other counts rebuilds from the first stage that
they change. `build/` holds every result and is not committed.
