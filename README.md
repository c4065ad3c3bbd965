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

![final database of run cpi-24, cells coloured by unit: front end green, fold orange, back end blue, registers violet](runs/2026-12-28-final-24.png)

**Release 2.0** is the database of run cpi-24, built on the fourth freeze
of the RTL by one `make signoff SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`
from a clean clone of main (run record Closure-24; the ECO's two fixes of
04ed406 and 7e17505 were taken into the clone before its ECO stages ran,
and every earlier stage was up to date by its content hash, so the build
is that of 7e17505). The design is **not signed off**: sign-off's verdict
was SIGNOFF FAIL, with 27 groups passed and **rtl failed**. That check
compares the final netlist with the RTL and found 15 registers and 2 SRAM
address inputs whose next state differs, 1,373 registers it could not
match and 266 it left undecided, in the timing loop, the lane tags, lane
0's fold and the back end, which the fourth freeze did not change. Equiv
(the final netlist against the synthesized one), sign-off's gate-level
simulation of the final netlist (20 of 20 items) and the bench pass, and
on final-22r (third freeze) the rtl check passed with no open point. A
probe simulation of the RTL beside the final netlist (Verilator, zero
delay, the kit's cell models and the project's SRAM model, the bench's
workload, seed_edges, readback and resets cases from an all-zero start;
its scripts are not in the repository) found **the netlist's tap stream
different from frame 0's first tap**: in workload the netlist's tap i
held the RTL's tap i+5. Every front-end and fold register that it
compared agreed up to that point, so the difference arises in the back
end. Which of the two gate-level simulations models the design wrongly
has not been found. Until it is, the final netlist's function is in
doubt and release 2.0 is not fit for a hand-off. Every setup and hold item passes in
func, shift and capture at ss, tt and ff, as do the clock, electrical,
routing, DRC, LVS, antenna, IR, crossings, coverage and mutation groups,
so the pending list no longer holds slack, clocks or electrical.

Beside sign-off, clk_smp's insertion delay at ss misses the limit, 4.47 ns
against 3.5 ns, in the project's clock script. Three attempts at the
causes that the review of release 1.3 names have missed that limit, so it
stays in `signoff/pending` with its cause, the clock's reach of about 3.9
mm from the west pin through the controller that the leg rule places
(review C1). The clock script passes every other figure, and the scan
shift simulation, the floorplan check, the controller simulations on the
RTL and on the routed netlist, the four-state simulation and the view
checks pass. Release 2.0 is better than release 1.3 (run final-19, commit
b6f03f0) on every sign-off figure but the rtl check, which release 1.3
passed. Release 1.2 was run final-18 (commit 8eef8e9), release 1.1 run
final-17 (commit b5bb71c), release 1.0 run final-16 (commit 8d27f47).
Figures that involve an SRAM rest on its typical-only Liberty and are
estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| function against the reference model | every tap bit-exact | 16 bench items pass on the RTL of the fourth freeze; 20 gate-level items pass on the final netlist | sign-off bench and gatesim, cpi-24 |
| final netlist against the RTL | every register and output | **15 registers and 2 SRAM inputs differ, 1,373 registers unmatched, 266 undecided (rtl check fails)**; the final netlist equals the synthesized one (equiv) | sign-off rtl and equiv, cpi-24 |
| loop gain over the signal level | within a factor of two | 0.345 at full scale, 0.393 at 1/8 (ratio 0.88) | testbench `test=level` on the fifth freeze |
| fold throughput | 6 samples every `clk_smp` cycle | 21,705 to 21,717 cycles for 256 symbols against 21,675 planned, including status polling | testbench `test=workload` |
| response time, scaled to 16 accumulators | at most 4,200 cycles | 8,141 at `TAPS` = 8, 4,070 scaled | sign-off bench, cpi-24 |
| loop latency | at most 16 cycles | 15, asserted in the RTL | every testbench run |
| capture pulses, controller | exactly two, no runt | pass on the RTL and on cpi-24's routed netlist at ss and ff; largest high-phase deviation at ss 0.217 ns against 0.350 ns (clk_sys), 0.275 against 0.800 (clk_smp), 0.111 against 0.250 (clk_reg) | `make clock_control`, `make clock_control_netlist`, cpi-24 |
| coverage | 90% lines and branches | 3 of 3 items pass; 98.17% of lines and 98.09% of branches on the fourth freeze (run record Closure-23) | sign-off, cpi-24 |
| mutants | 85% of 30, 70% of 20 | 27 of 30 and 18 of 20 caught | sign-off, cpi-24 |
| cells | 76,000 allowed | 75,392 after synthesis | sign-off, cpi-24 |
| utilization | 45% starting | 48.5% of the core | `make check_floorplan_final`, cpi-24 |
| outline | at most 7,000,000 um2, about 1.3:1 | core 2,300 x 2,989 um, die 6.99 mm2 | cpi-24 |
| setup, every mode | 0 ns | meets in func, shift and capture at ss, tt and ff; worst +0.067 ns | sign-off, cpi-24 |
| hold, every mode | 0 ns | meets in every mode and corner; worst +0.050 ns; removal meets | sign-off, cpi-24 |
| insertion delay, slow corner | 3.5 ns | **clk_smp 4.47 ns**; clk_sys 3.32 ns, clk_reg 2.75 ns and clk_shift in capture 2.81 ns pass | `make check_clock_final`, cpi-24 |
| skew per fast domain | 0.6 ns | clk_smp 0.545 ns, clk_sys 0.554 ns at ss; 0.222 and 0.203 ns at ff | `make check_clock_final`, cpi-24 |
| controller legs | 0.3 ns apart | 0.014 ns and 0.063 ns | `make check_clock_final`, cpi-24 |
| port skew and clock-pin slew at tt | 0.5 ns, 150 ps | pass, 27 of 27 clock items | sign-off, cpi-24 |
| clock-network slew | 0.75 ns | 0.594 ns | `make check_clock_final`, cpi-24 |
| signal slew and capacitance | library and SDC limits | pass, 28 of 28 items | sign-off, cpi-24 |
| scan chains | eight, within 10%, shift through each | eight of 1,276 to 1,277, each shifts exactly | `make scan_shift`, cpi-24 |
| static IR drop | 3% per rail | 0.29% on VDD and on VSS | sign-off, cpi-24 |
| antennas | none | none | sign-off, cpi-24 |
| routing, DRC, LVS | clean | clean (the SRAMs as black boxes) | sign-off, cpi-24 |
| crossings | every crossing listed and of its scheme | 20 of 20 items pass | sign-off, cpi-24 |
| hand-off views | each view checked | Liberty at ss, tt and ff against flat timing, standalone SDCs, LEF pins and pin order pass | `make check_views`, cpi-24 |

## Status

The RTL is frozen at the commit that formed the derotator's and Farrow
interpolator's products from digits (run record Closure-23), the fourth
freeze. A later change to the RTL needs a reason from a report, a review or
a failing test, and its commit gives that reason. The first three freezes
were at 9854c15, cd0190c and 1328677. The fourth answers finding 4 of the
review of release 1.3 for the paths that global routing and sign-off left:
the derotator's product stage adds three rows per product (radix-8 digits
of the table magnitude, with one, three, five and seven times the sample
registered in stage 1) and the Farrow's four and six (radix-4 digits of mu
with 3b, Booth digits of a). Every output is unchanged on every cycle:
`make equivalence` proves it by k-induction against 337f0c2 (the derotator
at lanes 0 and 5; the Farrow in three stage tasks, its product tasks split
into 64 cases of mu). On the fourth freeze the bench passes 16 of 16 items,
coverage is 98.17% of lines and 98.09% of branches, 27 of 30 and 18 of 20
mutants are caught, and the four-state simulation and the model's check
pass. On zero-wire synthesis timing at ss the derotator's products gain 2.5
to 2.9 ns and the Farrow's 0.3 to 1.0 ns, for 550 more cells (75,400). Run
cpi-24 is the first flow run on it (75,392 cells after synthesis), and
the gate-level simulation passes 20 of 20 items on its final netlist.

Main's flow is no longer the flow of release 1.3. Since b6f03f0 it has
changed at the causes that the review of release 1.3 names (design review,
rows V1 to V8):

- The clock-tree stage builds the whole clock structure: both legs of each
  controller repeated alike, the inverting root and taps, branches with the
  same number of stages, gate copies and leaves sized to the clock-pin slew
  limit at tt, a clkbuf_8 at every SRAM clock pin fed from a macro tap, and
  pads only ahead of early taps (specification, Clock structure).
- The routing stage sets no trunk rule and holds the clock nets that reach
  no register clock pin to met3 and met4 (review W9 fixed at its cause).
- The stages that built the clock on the routed database (`eco_trunk`, the
  second repair round `eco2`, `eco_duty`, `eco_balance`, `eco_hold`) left
  the Makefile. The chain after routing is `eco_parasitics`, the repair
  sessions `eco_func`, `eco_shift` and `eco_capture`, their routing `eco`,
  `eco_antenna` and `final`. The ECO keeps one copy of the routing
  procedures, and every router call is given a report file.
- The placement stage sets every SRAM read-capture register beside its
  `dout1` pin.
- Every stage reads the flow's own wire values, fitted to final-19's
  extraction, and the clock-tree stage repairs with the margins derived
  there (run record Correlation-1).

Since then (run record Closure-22, design review section Review of global
routing, runs 21 and 22):

- The macro columns stand 100.28 um further east (x 720.36 and 1,545.60
  um), and the front end's region reaches x 700 um (1.19 mm2). The old
  region was too small for the front end at the placement density (the
  placer raised it to 0.58) and global routing overflowed there. met2 keeps
  a fifth of its tracks back in global routing, not 35%.
- The routing stage is split: `make route_global` writes
  `5_route_global.odb`, and `make route` routes in detail from it.
- The routing stage times every register tap again on the global routes
  and pads or trims it by the clock-tree stage's rule (`balance_global.tcl`).
- The floorplan check asks 140 um between macros and 60 um to the core edge
  (the east column stands 71.30 um from it).
- Timing-driven placement keeps none of its repair rounds' changes, which
  shortened the wiring by a quarter and the clock with it (run place-22e).

Since then (run record Closure-23, review rows G4, G6, G8 and G9):

- Placement blockages close the corners of the front end's stepped boxes
  during global placement, since the placer holds a group only to the
  bounding box of its boxes. The steps are redrawn within 2,000 um of the
  clk_smp controller (1.33 mm2, placement density 0.52).
- The routing stage repairs slew, capacitance and setup on the global
  routes' parasitics after the tap balance, in one incremental routing
  session, without buffer removal.
- The balance at global route takes no tap as its target that is more than
  0.25 ns later than every other tap without pads, and it times and pads
  or trims the macro taps with the register taps.

On that flow (runs place-23a, cts-23a and route-23b, in trial build
folders) global routing ends without overflow, and setup at ss on the
global routes goes from -1.89 ns to -0.19 ns (TNS -0.74 ns) with the
repair; hold at ff is -0.03 ns. The remaining paths are the product stages
of the derotators and Farrow interpolators. The clock script on the global
routes passes clk_sys (3.33 ns, skew 0.46 ns), clk_reg (2.83 ns),
clk_shift in capture (2.91 ns), the legs (within 0.12 ns), the
clock-network slew (0.63 ns) and clk_smp's skew (0.51 ns), and fails
clk_smp's insertion: 4.56 ns against 3.5 ns (review C1). Routed in
detail and taken through the ECO and the final stage (final-23b, stage
scripts called in the trial folder), it meets setup at ss (+0.004 ns) and
hold at ff (+0.051 ns) with two pins at 0.79 ns of slew, and the clock
script reads clk_smp 4.44 ns with 0.48 ns of skew, clk_sys 3.30 ns with
0.45 ns and clk_reg 2.68 ns. Sign-off's timing group there passes every
setup and hold item in every mode and leaves open only those two slew
pins. Detailed
routing of route-22j's global routes after the same repair, with the ECO
and the final stage (route-22r, a trial that make does not rebuild), read
-0.18 ns of setup extracted before the ECO, 0.28 ns better than its
global routes. A sign-off run on its final database without the function
and project groups left open only setup at ss (-0.063 ns at 3 endpoints,
lane 2's derotator products), one pin at 0.7549 ns of slew and one SRAM
`dout1` pin at 31.17 fF; every clock item passed, and the clock script
there read clk_smp 4.32 ns with 0.53 ns of skew, clk_sys 3.34 ns, clk_reg
2.67 ns and clk_shift in capture 2.78 ns (run record Closure-23).

Since then (run record Closure-24, review rows G10 and G11):

- The ECO repairs setup by sizing alone. On cpi-24's routed database, the
  first with setup misses left after routing, the setup repair's first pin
  swap and its first rebuffering each crashed the session (signal 11 in
  the global router, which has no routes there).
- Every net still over the slew limit after the ECO's repair_design gets
  a buf_8 halfway between its driver and the middle of its loads, since
  repair_design left such nets unchanged (final-23b, cpi-24).

Run cpi-24, the first database built by make on this flow and on the
fourth freeze, is release 2.0 (see above and the table). Release 1.3 is
rebuilt from its own commit b6f03f0.

Release 1.3 was built as follows:

- Clock trees are built by the flow in four levels for every domain, with
  the module gates copied at the leaves and the taps padded to balance on
  placement parasitics. The routing stage's trunk rule, doubled on met3 and
  met4 only, sent the branch and tap nets to met1 and met2, where they took
  1.1 to 1.4 ns of wire each (review W9). A stage on the routed database
  (`6_eco_trunk`) now routes the 225 clock nets whose pins span more than
  150 um anew on met3 and met4, which took final-17 to clk_smp 5.06 ns and
  0.76 ns of skew and clk_sys 4.88 and 1.03 ns (final-16: 5.95, 1.46, 5.54
  and 1.72 ns), clock-network slew from 1.99 to 0.91 ns, and cleared port
  skew. The root (leg, switch and gate) still takes about 2.0 ns at ss, so
  five structures have now missed the insertion limit. Holding every clock
  net to met3 and met4 in the routing stage overflowed global routing
  (route-12), and pads set from the extracted routed database did not route
  in the ECO (eco-12, kept behind `ECO_BALANCE=1`).
- On final-17 every stage on the worst clk_sys path passed the rising edge later
  than the falling one, and the controller simulation on the netlist failed
  at ss with high phases 0.615 ns short (review W5). The ECO stage
  `6_eco_duty` puts a clkinv_16 behind each fast controller's gate and makes
  every tap a clkinv_16, so the gate drives one input and the branches and
  pads carry the inverted clock. On final-18 the simulation passes at ss
  and ff (clk_sys 0.292 ns against 0.350 ns), and the insertion fell to
  4.52 ns (clk_smp) and 4.16 ns (clk_sys). The stage routed its 259 nets in
  one pass, which put two long branches partly on met1 and met2 (review
  W12), and the pads no longer balanced the inverting taps (W13); one scan
  hop then missed hold at ff, which the hold stage `6_eco_hold` repaired
  with 5 buffers (run record Duty-18).
- The same stage now also takes the clock drivers that break the clock
  slew limits (run record Clock-19): the branches that run from the die's
  centre to a far group of taps get a repeater, the macro clock buffers
  and an inverter of the clk_smp controller are upsized, and gate copies
  with ten registers, leaves and the clk_reg tap with fourteen leaves are
  split. It routes the long clock nets first (W12) and sets the tap pads
  again on global-route parasitics (W13), and a stage on its extraction
  (`6_eco_balance`) balances the taps once more with a corrected rule
  (W14). On that extraction the clock script gives clk_smp 4.66 ns with
  0.457 ns of skew, clk_sys 3.93 ns with 0.423 ns, clk_shift in capture
  3.42 ns, and clock-network slew over 0.75 ns at 8 pins (76 on final-18):
  skew and clk_shift now pass. Setup at ss went from -0.77 to -1.00 ns,
  since the balance moved taps under the worst paths (W18).
- The hand-built trees' nets were named after their cells, and OpenSTA
  timed them without wire until the ECO's extraction and the final stage
  renamed them (review W1).
- The ECO repairs setup, hold, slew and capacitance on the extracted routed
  database, one mode per session, and routes its changes in a session of
  its own. Its sessions now estimate every net from placement under the
  extraction, so that the nets that the repair makes are timed with wire,
  and the setup repair clones no gate (review W6 and W7): setup at ss went
  from -2.38 ns (final-14) to -1.35 ns, and the 5.17 ns slew of the ECO's
  own nets is gone. A second round (`6_eco2_timing.tcl`) repairs on the
  extraction of the database with the clock nets routed anew, at ss, tt and
  ff: setup at ss went to -0.76 ns (final-17) and hold passes at every
  corner (run record ECO-17).
- The 48 open nets of final-14 had two causes (review W4): 36 new nets got
  no guide from the incremental global route, and the router left 12 clock
  trunk nets open with dangling vias. The ECO now checks every rerouted
  net's guide, takes dangling vias out and reroutes their nets; routing,
  DRC and LVS come out clean. The trunk nets so rerouted lose their rule
  but keep their old guides (review W10); clk_shift reached the clk_reg
  registers in capture after 3.52 ns in final-18, and after 3.42 ns in
  final-19 once the clk_reg tap with fourteen leaves was split.
- Two more antenna rounds run in a stage of their own on the ECO's
  database (review W8); sign-off finds no antenna net.
- The remaining setup paths ran from the aligner's window registers into
  lane 3's interpolator in final-18 (-0.77 ns at 77 endpoints); in
  final-19 the worst runs from the offset seed synchronizer into lane 0's
  derotator across two taps that the balance set 0.6 ns apart (-1.00 ns at
  63 endpoints, review W18).
- Hold in shift is repaired at placement in a stage of its own and by both
  ECO rounds in every mode; the second round repairs at tt as well, and
  final-17 to final-19 meet hold at ss, tt and ff (final-16 missed by 68
  and 54 ps at tt and ff).
- SRAM inputs whose drivers lie more than 100 um away get a buffer beside
  the pin before global routing (311 in route-11).
- The cell count is 74,850 against the 38,000 of the first estimate; the six
  interpolators and derotators alone take about 30,000.

Weaknesses found so far and not yet answered by a test:

- Zero-delay simulation cannot show metastability at the remote reset
  clears or at the new ``ofs_ready`` clear. The crossings check passes
  their structure.
- No testbench run covers a weak noisy preamble; the bench reads the timing
  error only as a frame average, which does not separate lock from loss of
  lock. The model's self-check covers it.
- On the fourth freeze the mutants' draw changed with the RTL. Four of its
  five survivors are the third freeze's (the lane-valid clear, the front
  end's clock gate, the configuration load in the seed cycle and the tap
  output's search), described below. The fifth, `threshold_step` in
  `cpi_tap_output` never reset, changes no port. The register is read only
  while the threshold is formed, and that phase is entered from idle alone,
  which loads the register with zero, so a value that a clk_sys reset
  leaves in it is never used. The mutant was simulated beside the
  unmutated design in two forms (held through the reset, and clocked
  through it), with every port compared 1 ns after each edge of every
  clock. The runs were the bench's ten from a start of zeros, four runs
  that assert `rst_sys_n` or all resets in each of the eight threshold
  cycles and the two cycles after them and then replay the frame, and
  seven random starts, in which data ports were compared only with their
  valid. No port differed in 14.3 million comparisons per form, while a
  control mutant that loads four instead of zero differed in every run.
  The mutation check's proof of this mutant is cut off by its time limit
  in some runs (it was proved equivalent in one CI rehearsal and left a
  survivor in another), so the draw's figure can change between runs.
- The RTL's assertions are not gated by reset. From a random start
  (`+verilator+rand+reset+2`) the `resets` case stopped within 18 ns on
  the frame control's "seed arrived in frame state 3" for 3 of 20
  Verilator seeds, before the power-on reset. The bench's one random-start
  run passes for the seed that sign-off draws. Neither the bench's
  power-on sequence nor the assertions have been changed.
- Surviving mutants on the RTL of 1328677 (27 of 30 and 18 of 20 caught):
  a lane-valid clear that the 512-cycle lane clear makes harmless
  (`cpi_lane_tags`), the front end's clock gate held open, a power saving
  only (`cpi_clock_gate`), a configuration load in the seed cycle, which
  the interface allows (`cpi.sv`), extra response reads in the tap
  output's search, which after a clk_sys reset can end the search up to
  five cycles early with the same result, which the documents allow
  because they bound the results' latest time only (`cpi_tap_output`), and
  a remote clear of the `seed_ready` synchronizer that the reset makes
  redundant (`cpi_sync`). Each was simulated beside the unmutated design
  with every port compared at every cycle, over the bench, more seeds,
  frames cut short and configuration writes racing a seed, and none
  differed where the documents fix the behaviour (run record Closure-21).
  The draws of the first RTL of that pass also left the frame control's
  branch for unused state codes, which no reset or transition reaches.
- The crossings check takes the controllers' gate enables, test_domain and
  the tester-held pins in capture on their written reasons; the controller
  simulation covers the gate enables.
- The Liberty views leave out the 5% OCV, which the integration notes give
  as a margin per interface.
- The ECO's shift and capture sessions read route-11's extraction over the
  functional session's database, so a net that the functional session split
  keeps its old parasitics there and reads pessimistic; their report lines
  still say "new nets without wire", which is no longer true.
- The incremental global router can write its congestion report under a
  name of random bytes in the working folder even when it is given a
  report file, when it runs several times in one session (seen in eco-17
  and in probes of clock-19). Every router call of the ECO now passes a
  file; such files are deleted and never committed.
- The controller simulation's tolerance for clk_sys (0.350 ns) was derived
  from final-6's tree and is kept; final-19's tree stays 45 ps inside it
  (0.286 ns of distortion plus 1 ps for each of 19 delays), so a change of
  the tree's routing can take it over again.
- On main's new flow clk_smp cannot reach its 3.5 ns insertion limit at
  ss with the new clock structure on this floorplan: the 0.3 ns leg limit
  fixes the controller's place, and the clock then travels about 3.9 mm to
  the far corners of the front end, which runs the full height of the west
  strip. The budget plans 3.95 ns, and run cts-21 gave 4.58 ns on
  placement estimates (review C1). clk_reg and `clk_shift` in capture were
  3.88 and 3.86 ns there, and 3.61 and 3.59 ns with the shallower clk_reg
  tree now in the stage, not yet routed.
- The pad balance of the clock-tree stage can still overshoot by a pad's
  own delay, the legs keep 0.1 ns of the 0.3 ns limit for routing where
  final-19's routing took 0.13 ns, a branch's last stage does not count its
  taps' load, and the high phase of the new tree has not been simulated
  (review C3, C4, C6 and C9).
- The repair at global route left the product stages of the derotators
  and Farrow interpolators up to 0.19 ns short at ss on route-23a, on the
  third freeze's RTL. The fourth freeze shortens those stages, but no flow
  run has been made on it.
- The Farrow proof splits each product task into 64 cases of the upper
  six bits of mu. That the cases together cover every state is argued (a
  product register depends only on the stage-1 registers one cycle
  before), not proven by the tool. The derotator's proof runs at depth 2,
  so its base case does not reach the output checks and its self-test
  plants a stage-1 fault only.
- The sample pins south of the front end's lowest step send their nets
  north along the west edge, where the last overflow of route-22f lay
  (review G5).
- The router's region adjustment gave met2 a derated resource of 15.4
  million tracks for 1.26 million (GRT-0053), so one met2 reserve serves
  the whole core (review G7).
- On route-22d the clock-network slew at global route failed at the two
  taps of branch 2's last stage (0.788 ns at ss against 0.75 ns). Global
  routing gave that net 2,221 um of guides for about 670 um between its
  pins: it detours clock nets in the front end's strip (review G8); on
  route-22j, with the shorter wiring, the slew passes (0.591 ns). In a trial one
  such net made a tap 1.3 ns late, and the balance at global route padded
  the whole domain up to it. The balance now takes no such tap as its
  target, but the detours remain.
- The flow's wire values were fitted on final-19's netlist; how closely the
  clock-tree stage now predicts routed slack and slew has not been measured
  on a routed run of the new flow.
- The ECO chain after routing (eco_parasitics to eco, with the merged
  routing procedures) was run only on release 1.3's routed database (build
  folder eco-test), not on the new structure. There its routing ended
  clean, its first antenna round left 66 routing violations, and it kept
  the database before that round with 37 antenna nets for `eco_antenna`,
  which was not run (run record Closure-22).
- In release 1.3 the functional leg of each fast controller runs from one clkbuf_16
  beside its clock pin to the die's centre; u_smp_clock's leg has 0.957 ns
  of slew at ss at five pins and 0.61 ns at tt at three registers. A
  repeater adds about 0.3 ns and parts the controller's legs, so the legs
  are left (review W16). Three leaves of the split clk_reg tap still see
  0.76 to 0.81 ns (W17).
- In release 1.3 the tap balance judges each domain's skew and not the paths that cross
  taps: final-19's worst setup path launches 0.6 ns after it captures, and
  a clk_sys input misses setup by 0.197 ns (review W18).
- Run final-19's stages up to `eco2_antenna` were taken as built (`make
  -o`), since the routing stage's database had been deleted in this build
  folder by a stage started at another thread count. It was routed again
  beside the run and came out byte for byte the same (run record Clock-19,
  "How the run was built").
- Slew and capacitance misses remain on nets whose routed wire is far
  longer than the placement estimate that the repair reads, above all
  nets with antenna diodes and lane 2's ``dout1[19]``, routed 630 um around
  its macro's edge (review W11).
- The ECO's routing session meets a pin without an access point in its
  first attempt of eco-17 (``u_registers/request_data[10]``'s RESET_B), as
  it did in eco-12 and eco-13; the Makefile's second attempt reroutes that
  pin's net and routes clean, so a rebuild takes about ten minutes more.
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
| `make equivalence`, `make equivalence_self_test` | the product-stage proofs (about half an hour, not in CI), and the same on copies with one wrong digit bit, which must all fail |
| `make clock_control_netlist`, `make clock_control_self_test` | the controller simulation on the routed controllers with slow and fast delays, and on a copy with a known fault, which must fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make hold`, `make route`, `make eco`, `make eco_antenna`, `make final` | the flow stages; each reruns only when the content of its inputs changes (`eco` routes the changes of the repair sessions `eco_func`, `eco_shift` and `eco_capture`, which repair on the routed extraction `eco_parasitics`) |
| `make route_global`, `make check_clock_global` | global routing alone, and the clock script on its parasitics at ss and ff, to judge a run before detailed routing |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/cpi/views`: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and a standalone SDC per mode |
| `make check_views`, `make pin_table` | the views against the final database, and the pin table of the integration notes written from it |
| `make check_clock`, `make scan_shift` | the clock script on the clock-tree database, and the scan shift simulation on the final one |
| `make signoff` | every stage from the committed files, then the whole sign-off and, beside it, the clock script, the scan shift simulation, the floorplan check, the controller simulations on the RTL and the final netlist, the four-state simulation and the view checks; `SIGNOFF_THREADS=8` gives sign-off eight cores, `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make` | every stage and view |

The flow runs at 8 threads (`THREADS`) up to the shift hold stage and at 14
(`ROUTE_THREADS`) from routing to the final stage. Its results depend on
these counts, and a run at other counts rebuilds from the first stage that
they change. `build/` holds every result and is not committed.
