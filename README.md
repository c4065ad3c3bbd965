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

![placed layout, run place-5](runs/2026-12-25-place-5.png)

The design is **not signed off**. It is placed, not routed, and placed timing
misses by 0.42 ns (3.5% of the clk_smp period) at 14 front-end endpoints. The table gives each target against
what has been measured so far, and the run that measured it. Timing figures
use placement parasitics and ideal clocks, and every figure that involves an
SRAM rests on its typical-only Liberty, so it is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 9 testbench runs pass, every tap checked | `signoff --only bench` |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | testbench `test=workload` |
| loop latency | at most 16 cycles | 14, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | 363 patterns pass | `tests/clock_control/run.sh` |
| coverage | 90% lines and branches | 98.3% lines, 98.4% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, CI rehearsal |
| cells | 38,000 planned, 114,000 allowed | 67,504 at first flow synthesis, 73,594 now | synth-1, place-5 |
| utilization | 45% starting | 43% at floorplan, 45% placed | place-2 |
| outline | about 1.3:1, long edge west | core 2,300 x 2,989 um | place-2 |
| setup, slow corner, func | 0 ns | -0.42 ns (clk_smp, TNS -3.11 ns) | place-5 |
| setup, slow corner, shift | 0 ns | met | place-5 |
| setup, slow corner, capture | 0 ns | -0.42 ns (clk_smp) | place-5 |
| hold, fast corner | 0 ns | +0.05 ns (shift), +0.11 ns (func) | place-5 |
| scan chains | eight, within 10% | eight of 1,022, 2 lockup latches | place-2 |
| insertion delay, skew, controller legs | 3.5 ns, 0.6 ns, 0.3 ns | not measured, no clock tree | |
| static IR drop | 3% per rail | not measured, not routed | |
| DRC, LVS, antennas | clean | not run, not routed | |

## Status

The RTL is frozen at commit 9854c15. A later change to the RTL needs a reason
from a report, a review or a failing test, and its commit gives that reason.
From the freeze on, CI also runs coverage.

The RTL, the reference model, the testbench with its mutants and coverage,
the controller and four-state simulations, the three mode SDCs, synthesis,
the floorplan, scan insertion and placement are in place. CI runs the model
check, the bench and its mutants, the flow through global placement,
`signoff run --early` on the placed database, the macro and grid checks on the
floorplan and the floorplan check.

Open, with their figures in `signoff/pending` and `runs/`:

- Placed timing misses by 0.42 ns at 14 clk_smp endpoints (the seed-rate
  multiply and five derotators, run place-5), within the 5% that placement
  was given. The lanes now take register copies of the timing loop's values,
  which took the worst path from -1.40 ns (run record
  `runs/2026-12-25-place.rst`).
- The clock-tree, routing, final, GDS and view stages and `make signoff` are
  written. A whole sign-off run of the frozen RTL is under way; on the
  previous netlist the stages routed with no overflow and no routing
  violation, and LVS and the router's checks passed.
- The scan shift simulation (`make scan_shift`) and the clock script
  (`make check_clock`) are written. The scan simulation passed on the placed
  database of run place-3 (eight chains of 1,022); the clock script fails
  on the first trial tree at the slow corner (clk_smp insertion 6.55 ns
  against 3.5 ns, skew 1.35 ns against 0.6 ns) and passes at the fast one.
- The cell count is 67,504 against the 38,000 of the plan; the six
  interpolators and derotators alone take about 30,000.
- The plan's prompt correlator is not built, because the discriminator uses
  the early and late sums only.
- `ofs_ready` can stay high for up to three `clk_sys` cycles after `rst_smp_n`
  is asserted, and a seed taken then is dropped.

Weaknesses found so far and not yet answered by a test:

- Zero-delay simulation cannot show metastability at the remote reset
  clears; the crossings check on the routed netlist is the next evidence.
- Surviving mutants of the draws after the lane-copy change (28 of 30 and
  18 of 20 killed): a lane-valid clear that the 512-cycle lane clear makes
  harmless (`cpi_lane_tags`), a configuration load in the seed cycle, which
  the interface allows (`cpi.sv`), the frame control's branch for unused
  state codes, proved equivalent (`cpi_fold_control`), extra response reads
  in the tap output's search, which after a clk_sys reset can end the search
  up to five cycles early with the same result, which the documents allow
  because they bound the results' latest time only (`cpi_tap_output`), and a threshold step that is always set before use
  (`cpi_tap_output`). The configuration resend stuck busy, which survived
  before, is now killed by the readback sweep.
