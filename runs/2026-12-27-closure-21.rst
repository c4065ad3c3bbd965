Closure-21: the clock built in the clock-tree stage, the setup paths in the RTL and the SRAM outputs at their pins
==================================================================================================================

Release 1.3 (final-19) left setup at ss at -1.00 ns, the fast clocks'
insertion at 4.66 and 3.93 ns, and its clock structure came from ECO
stages on the routed database. This run changed the causes that the review
of release 1.3 names (design review, rows V1 to V8): the RTL of the worst
setup paths, the wire values of the flow (run record Correlation-1), the
place of the SRAM read-capture registers, the clock structure, now built
whole in the clock-tree stage, and the routing stage's clock layers. The
ECO stages that built the clock on the routed database left the Makefile.
The run went from synthesis to global routing (build folder
``build/cpi-21``). Runs place-20 and cts-20t1 to cts-20t9 came before it.

Setup in the RTL
----------------

The 100 worst setup endpoints of final-19 (extracted, ss, func) fall into
these groups, read by a probe that lists them by start and end unit:

======================================================  =========  ===========
start unit, end unit                                    endpoints  worst (ns)
======================================================  =========  ===========
seed synchronizer, lane derotators (phase)              19         -1.002
seed synchronizer, timing loop (rate_part)              11         -0.695
aligner window, lane 3 to 5 interpolators               12         -0.672
interpolators, internal (mu products)                   19         -0.427
derotators, internal (products)                         14         -0.289
timing loop, internal                                   11         -0.017
input ports, tap output                                 13         +0.111
``ofs_valid``, offset input                             1          -0.198
======================================================  =========  ===========

Each lane now registers ``k*f`` and ``6*f`` from the held seed, the timing
loop takes the seed from copies beside it, and each lane registers its own
four window samples in place of the aligner's second stage. Latency and the
reference model are unchanged, and the RTL asserts that no seed is loaded
while a frame waits, folds or drains (specification, Sample bus and chip
count). No change was found for the two internal multiplier groups that
keeps the lane's latency (the operand widths are all needed).

Two mapping faults followed. In the first synthesis lane 1's phase
accumulator alone was mapped by ABC to a chain of 17 maj3_4 cells, -0.95 ns
with ideal clocks, where the same RTL in the other lanes mapped at +0.5 to
+3.2 ns. The accumulator became one module for every lane
(``cpi_phase_accumulator``), and every front-end endpoint then stood above
+0.5 ns with ideal clocks. Placed (place-20, timing-driven, the flow's new
wire values), the worst path was the timing loop's nibble product, a 24 by 4
bit product into a ``sedfxtp_1`` with 0.94 ns of setup, -2.19 ns::

    u_front_end/u_timing_loop/seed_copy[1]$_DFF_P_/Q ->
    u_front_end/u_timing_loop/rate_part[0][53]$_DFFE_PP_/D    -2.194 (VIOLATED)

The loop now keeps the seed and three times the seed in registers beside it
and forms each nibble product as two digit multiples and one adder. The
synthesis of cpi-21 has 74,915 cells (74,850 for final-19) and every
front-end endpoint above +0.5 ns with ideal clocks.

On the RTL of cpi-21 the bench passed 16 of 16 items, coverage was 98.1% of
lines and branches, the four-state simulation passed, and the model's
check passed. The mutants of the first RTL of this run (before the nibble
products) were 26 of 30 and 18 of 20 caught. The six survivors were each
simulated beside the unmutated design with every port compared at every
cycle (60 bench runs, 16 more seeds, 24 frames cut short and 80 steps of a
configuration write racing a seed): four change nothing at the ports (a
lane-valid clear that the lane clear covers, unused state codes, the front
end's clock gate held open, a remote clear that the reset makes redundant),
and two change a choice that the interface leaves free (a configuration in
the seed's cycle, and a first-path search that ends up to five cycles
early). No test was added for them.

Read capture at the SRAM pins
-----------------------------

Every register on a ``dout1`` net is set in the first two rows above its pin
before global placement and held there through it. Measured on the
placement estimate of trial placements of the final-19 netlist (4 threads):

==============================================  ==========  ==========  ==========
placement                                       longest     largest     nets over
                                                dout1 net   estimate    100 um
==============================================  ==========  ==========  ==========
final-19's placement stage, global stop         565.8 um    99.3 fF     108
new stage, global stop                          20.8 um     5.4 fF      0
new stage, timing-driven                        28.0 um     6.6 fF      0
==============================================  ==========  ==========  ==========

The SRAM's limit is 27.56 fF.

Clock-tree trials: cts-20t1 to cts-20t9
---------------------------------------

The trials ran the stage on ``3_place.odb`` of the build that produced
final-19, each with the script as it then stood, followed by the clock
script on the stage's database. The figures are the clock script's at ss on
placement estimates. The clock-pin slew at tt was read in an OpenSTA session at the
typical corner with the clock wire at 1.3 times the placement estimate
(review C5 found that this scaled the trunk and not the leaf nets).

=====  =====================================  ==============  ==============  ========  ========  ========  =========  ============
run    change                                 clk_smp         clk_sys         clk_reg   shift,    legs smp  clock      clock-pin
                                              insertion /     insertion /               capture   / sys     network    slew at tt
                                              skew            skew                                          slew
=====  =====================================  ==============  ==============  ========  ========  ========  =========  ============
.      clock-tree stage of final-19's build   4.724 / 0.510   4.203 / 0.432   3.227     3.419     0.038 /   0.726
                                                                                                  0.050
t1     structure of this section, legs        4.376 / 0.395   3.835 / 0.463   3.248     3.441     0.263 /   0.692      342 ps,
       within 450 um                                                                              0.079                29 pins
t2     buffer at the end of each leg,         4.310 / 0.465   3.813 / 0.449   3.417     3.692     0.388 /   0.760      138 ps
       leaves by net length, balance                                                              0.043
       without overshoot
t3     register buffers in place of the end   4.090 / 0.465   3.588 / 0.449   3.685     3.884     0.360 /   0.760      138 ps
       buffers, test controller placed by                                                         0.065
       the rule
t4     legs by estimated delay, stages        4.254 / 0.464   3.650 / 0.426   3.533     3.518     0.032 /   0.708      138 ps
       counted, 32 clk_reg taps                                                                   0.065
t5     sparse groups halved, branch stages    4.156 / 0.615   3.345 / 0.389   3.220     3.207     0.032 /   0.941      138 ps
       evenly spaced, pads trimmed                                                                0.065
t6     32 branches per fast domain            4.218 / 0.561   3.379 / 0.502   3.220     3.207     0.032 /   0.516      138 ps
                                                                                                  0.065
t7     16 branches, halved above four taps    4.202 / 0.550   3.302 / 0.404   3.333     3.320     0.032 /   0.538      138 ps
       or 600 um                                                                                  0.062
t8     taps timed in a session of their own   4.132 / 0.495   3.269 / 0.427   3.333     3.320     0.032 /   0.538      138 ps
       with the platform's wire                                                                   0.062
t9     taps timed with the flow's fitted      4.249 / 0.549   3.304 / 0.441   3.339     3.340     0.037 /   0.538      138 ps
       wire, leg nets marked as clock nets                                                        0.065
=====  =====================================  ==============  ==============  ========  ========  ========  =========  ============

The first row is the clock-tree stage of the build that produced final-19
(``4_cts.odb``), read by the same script. Its tree had no root inverter and
clkbuf_16 taps, which the ECO stages changed on the routed database. Its
clock-pin slew at tt, read the same way as the trials', was 603 ps at its
worst, with 420 pins over 150 ps, most on gate copies and on the
controllers' registers. Runs cts-20t6 to cts-20t9 read the flow's fitted wire in the
stage itself (cts-20t1 to cts-20t5 the platform's), and the balance of trials 1
to 7 timed the taps in the stage's own session. Every trial passed at ff.
Run cts-20t9 is the script as delivered. Its balance sees the latest clk_smp
leaves at 4.261 ns with the fitted wire, and the clock script 4.249 ns with
the platform's, at another sink.


Review before the first full run
--------------------------------

The structure of cts-20t5 and the draft of its specification section were
worked against the limits before cts-21 (design review, review of the
clock-tree stage's structure, C1 to C11). Its main finding is that clk_smp
cannot reach 3.5 ns with any form of this structure on this floorplan: the
0.3 ns leg limit fixes the controller's place, and the clock then travels
about 3.9 mm from the pin to the far corners of the front end, which the
budget script plans at 3.95 ns (4.13 ns with 32 branches).

Routing: the clock nets on met3 and met4
----------------------------------------

The routing stage sets no trunk rule any more, and holds the clock nets that
reach no register clock pin (the legs, branches, pads and taps) to met3 and
met4. A trial on final-19's clock-tree database (route stage copy, global
routing only, 3 threads):

==============================================  ==========================  ==========================
figure                                          route-11                    trial
==============================================  ==========================  ==========================
trunk guides, met1 / met2 / met3 / met4         34.2 / 25.8 / 2.8 / 0.6 mm  2.0 / 3.2 / 35.5 / 22.9 mm
``smp_clock_branch_6``                          met1 1,720, met2 1,168 um   met1 81, met2 250, met3
                                                                            1,613, met4 997 um
extra iterations to no overflow                 40                          23
clk_smp insertion / skew (clock script, ss)     5.179 / 0.888 ns            4.975 / 0.902 ns
clk_sys insertion / skew                        4.798 / 0.914 ns            4.681 / 0.754 ns
==============================================  ==========================  ==========================

Antenna repair put 158 diodes on 33 trunk nets there (route-11: 4 on 3).

Run cts-21: the clock-tree stage on the new RTL and placement
-------------------------------------------------------------

Placement (place-21, timing-driven, the flow's wire values) ended at
-0.58 ns with ideal clocks, where place-20, on the RTL before the nibble
products, ended at -2.19 ns. The clock-tree stage built::

    [INFO FLW-0406] smp_clock: 5644 sinks on 36 branches of 3 stages, 85 taps, 174 leaves and 737 gate copies
    [INFO FLW-0406] sys_clock: 2219 sinks on 24 branches of 2 stages, 70 taps, 77 leaves and 289 gate copies
    [INFO FLW-0406] reg_clock: 1082 sinks on 15 branches of 2 stages, 37 taps, 75 leaves and 0 gate copies

with the controllers at::

    u_smp_clock   27 cells moved to x   870.1 y  1730.9, legs  1654 and  1570 um, farthest sink  2293 um
    u_sys_clock   26 cells moved to x   970.1 y  2290.9, legs  1089 and   910 um, farthest sink  1272 um
    u_test_clock  26 cells moved to x   780.1 y  2280.9, legs  1399 and  1110 um, farthest sink  1985 um

and its repair left setup at ss at -0.40 ns (TNS -2.10 ns) with propagated
clocks, hold at +0.05 ns at ff, and ten slew misses on the phase
accumulators' load nets. The only group of endpoints below zero is lane 2's
derotator products, where ABC mapped the final adder to slow cells (an
or4_1 of 1.34 ns, an or4bb_1 of 1.28 ns, xor3_1 and maj3_1 near 1 ns each
at ss). The clock script (``make check_clock``, placement estimates with
the flow's wire values):

=============================  ==================  ==================  ==================
figure at ss (clock script)    final-19 (routed,   cts-21              cts-21b (clk_reg
                               extracted)                              tree only)
=============================  ==================  ==================  ==================
clk_smp insertion / skew       4.662 / 0.457 ns    4.575 / 0.463 ns    4.575 / 0.463 ns
clk_sys insertion / skew       3.931 / 0.423 ns    3.403 / 0.512 ns    3.399 / 0.512 ns
clk_reg                        3.258 ns            3.878 ns            3.608 ns
clk_shift in capture           3.416 ns            3.864 ns            3.594 ns
legs, smp / sys                0.172 / 0.139 ns    0.030 / 0.041 ns    0.030 / 0.041 ns
clock-network slew             0.957 ns, 8 pins    0.645 ns            0.490 ns
=============================  ==================  ==================  ==================

Every figure passes at ff. The two columns of this run are placement
estimates and the first is routed and extracted, so they are not alike:
Correlation-1 puts the placement estimate of a clock path within a few
percent of the extraction for trunk nets, but the release's figure also
carries the routed legs, which added 0.13 ns on final-19.

clk_reg's latest path ran through the gate driving all 15 branches
(0.79 ns, 0.65 ns of slew), two branch stages and a tap with one leaf.
Run cts-21b, the same stage with 16 clk_reg groups on four branches, took
clk_reg to 3.61 ns, and the stage now builds that tree. It has not been
routed.

In the picture of cts-21 (``2026-12-27-cts-21.png``, cells by unit, clock
cells white) the front end fills the west strip over its whole height,
which is what sets clk_smp's reach. A front end packed nearer the clk_smp
pin, and the controller with it, is the next cause to work on.

Run route-21: global routing did not converge
---------------------------------------------

The routing stage on cts-21's hold database (14 threads) buffered 320
SRAM inputs beside their pins and started global routing; it was still in
the router's extra iterations after 85 minutes, at iteration 75 of 100,
slowing to about 100 s an iteration, and was stopped there. Route-11 had
needed 40 iterations on release 1.3's path. A probe of the same stage
(route-21p, build folder ``build/route-21p``) stopped the router after 12
extra iterations with ``-allow_congestion`` and without antenna repair,
to see where the overflow lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            736375        206673           28.07%             3 /  1 / 253
    met2            774991        262014           33.81%             0 /  6 / 3902
    met3            826972        188326           22.77%             2 /  1 / 414
    met4            523762        122817           23.45%             0 /  4 / 1605
    Total          2862100        779830           27.25%             5 / 12 / 6174

Nine tenths of the overflow in the router's congestion report is
vertical, and four fifths of it lies within x 0 to 1,000 um and y 750 to
1,250 um of the core, in the west strip, over a third in the 250 um
square at its west edge. Within x 0 to 500 um and y 700 to 1,100 um the
cells are those of the interpolators of lanes 1 to 3 (6,300), the
derotators of lanes 0 to 3 (3,400) and the aligner (790), so the front
end's region is the cause: it now holds the per-lane window copies and 737 clk_smp gate
copies (512 in cts-20t9, 450 in final-19) at the density that the region
was sized for before. The region's boxes, or the placement density in
them, are the next change.

The clock nets that reach no register clock pin were routed on met3 and
met4 as intended (467 nets: met1 0, met2 5 um, met3 82.1 mm, met4 52.8 mm).
The probe's timing at global route, with the overflow still in it, read
-2.36 ns of setup at ss (TNS -266 ns) and -0.40 ns of hold at ff.
Correlation-1 found global-route estimates 0.38 ns pessimistic on average,
and congested regions detour further, so the figure is not a prediction
of routed slack.

The clock script on the probe's global-route parasitics
(``flow/stages/5_route_parasitics.tcl`` at ss and ff, then
``scripts/check_clock.sh``, as ``make check_clock_global`` runs them)::

    clk_smp       5656     5.814     3.500     1.255     0.600  FAIL
    clk_sys       2223     3.934     3.500     0.994     0.600  FAIL
    clk_reg       1082     4.890     3.500         -         -  FAIL
    u_smp_clock       1.336     1.120      0.216     0.300  pass
    u_sys_clock       0.592     0.584      0.008     0.300  pass
    clock network: 12903 pins, worst slew 1.139 ns at smp_clock_tap_7/A, limit 0.750 ns, FAIL

At ff clk_smp's skew fails too (0.678 ns) and the rest passes. Against
cts-21 every domain is 0.5 to 1.3 ns later and clk_smp's skew has nearly
tripled, so the tree that the stage balanced on placement estimates does
not hold on global-route parasitics. Part of that is the estimate itself,
which Correlation-1 found to load short and clock nets 15 to 25% more than
their routes, and part is the overflow: clk_smp's latest sink lies in lane
1's interpolator, inside the congested area, and the worst slew is at a
tap input there. The figures do not count as a routed result, but they
show that the clock structure must be judged again at global route once
the front end routes without overflow, and that the balance may have to
read global-route parasitics.

Not run
-------

Detailed routing, the ECO, the final stage and sign-off were not run on
this flow. The controller simulation was not run on the new tree (review
C9). The ECO chain with the merged routing procedures was run on release
1.3's routed database (build folder ``eco-test``): its parasitics and the
three repair sessions ran, its routing stopped in the first attempt at the
known pin without an access point and was in its second attempt when this
record was written.
