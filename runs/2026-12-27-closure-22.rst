Closure-22: global routing without overflow, and the tap balance at global route
===================================================================================

Run record Closure-21 ended with global routing that did not converge
(route-21: stopped at extra iteration 75 of 100; route-21p: 6,174 overflow
after 12 iterations, nine tenths vertical, in the front end's strip), and
with the clock balanced on placement estimates but not on the global
routes (clk_smp skew 1.26 ns there). This record finds the cause of the
overflow, removes it, and moves the tap balance to the global routes. The
runs were made in trial build folders with the stage scripts called
directly (``build/p22a`` to ``build/p22e``, ``build/r22e`` to ``build/r22g``),
each from the database of the run named as its start; the flow as it stands
after them is commit 4a42cf6 and later. Detailed routing, the ECO, the
final stage and sign-off were not run on any of them (section Not run).

The cause of route-21's overflow
--------------------------------

The placement of place-21 put the front end's 55,472 cells (0.45 mm2 after
synthesis) into boxes of 0.99 mm2. With the placer's padding of one site on
each side and the buffers of timing-driven placement the front end needs
about 0.66 mm2, or 1.3 mm2 at the placement density of 0.5. The placer said
so and raised the region's density (``3_place.log`` of place-21)::

    [INFO GPL-0033] ---- Initialize Nesterov Region: front_end
    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density 0.5800.

Global placement then stopped at an overflow of 0.19 after a divergence
(``GPL-0999 Revert to iter: 408 overflow: 0.194``), and the legaliser packed
the strip to 48 to 57% in every 100 um square (45 to 50% on final-19).
Final-19 had the same warning and routed after 40 extra iterations; the
new netlist's window copies and gate copies raised the global router's
demand from 681,223 to 779,830 tracks (+14.5%) and the legalised
wirelength from 3.62 to 3.99 m, which tipped it over. Route-21p's guides
put the vertical demand of the strip's south half (y 700 to 1,100 um, the
interpolators of lanes 1 to 3, the derotators of lanes 0 to 3 and the
aligner) about 1.6 times that of its north half, on met2 and met4.

Trials on the front end's region
--------------------------------

=========  ==============================================  ========  ===========  ========  =========
run        change against place-21                         region    legalised    WNS (ns)  TNS (ns)
                                                           (mm2)     HPWL (m)
=========  ==============================================  ========  ===========  ========  =========
place-21   (reference)                                     0.99      3.99         -0.58     -2.66
place-22a  boxes raised to the north core edge, same       1.43      5.70         -3.31     -130.92
           reach from the clk_smp controller
place-22b  as 22a, with routability-driven placement       1.43      5.41         -2.98     -137.30
           (adjustments as in global routing, maximum
           density 0.7)
place-22c  macro columns 100.28 um east, boxes widened     1.19      4.22         -0.61     -3.06
           to x 700 um
=========  ==============================================  ========  ===========  ========  =========

Slack is at ss with ideal clocks and the flow's wire values, read from
``reports/3_place/timing.txt``. A taller region let the timing loop drift
north (its cells up to y 2,768 um) and stretched every lane's derotator to
it (lane 0's derotator spread from y 358 to 2,713 um), so placement
lost 2.4 to 2.7 ns. Routability-driven placement could not reach its
target (``GPL-0089 Routability finished ... could not reach target``) and
its clock-tree stage read -2.41 ns; both were stopped there. A wider strip
at the same height (place-22c) kept place-21's slack and removed the
density warning.

Trials on the global router's reserves
--------------------------------------

The same placement (place-21's clock-tree and hold database) was routed
globally with less of the vertical layers held back:

=========  ==============================================  ==========================
run        reserve (met1 / met2 / met3 / met4)             overflow after 100 extra
                                                           iterations
=========  ==============================================  ==========================
route-21p  0.45 / 0.35 / 0.1 / 0.1                         6,174 after 12
route-22e  0.45 / 0.2 / 0.1 / 0.1                          378
route-22f  0.45 / 0.2 / 0.1 / 0.0                          298
route-22g  as 22f, 250 iterations allowed                  298 (the router stopped
                                                           at iteration 65)
=========  ==============================================  ==========================

Route-22f's last overflow lay at the west edge, x 0 to 200 um and y 700 to
900 um, where the nets of the sample pins south of the region's lowest
step (y 150 to 782 um on the west edge) run north into the strip. Route-22g
then stopped in its parasitics step (``EST-0005 Run global_route before
estimating parasitics``): a routing left with congestion gives no routes to
estimate from. The router's region adjustment, which would have held back
less of met2 in the strip alone, gave met2 a derated resource of 15,400,049
against 1,258,442 tracks (``GRT-0053``, resource reduction -1123.74%), so it
is not used. The flow now holds back a fifth of met2 everywhere (the
router's default), and the rest as before.

Run route-22c: global routing without overflow
----------------------------------------------

Place-22c, its clock-tree stage (cts-22c) and the hold stage, then global
routing with met2 at 0.2. The router converged after 19 extra iterations
in 11 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            733522        215981           29.44%             0 /  0 /  0
    met2            965629        295817           30.63%             0 /  0 /  0
    met3            824832        170465           20.67%             0 /  0 /  0
    met4            523352         97880           18.70%             0 /  0 /  0
    Total          3047335        780143           25.60%             0 /  0 /  0

The clock nets that reach no register took 64.1 mm of met3 and 42.9 mm of
met4 guides, and 2.1 mm of met1 and 4.7 mm of met2 (pin access of the
clock gates' and taps' inputs). Cts-22c placed the clk_smp controller at
(920, 1,731) with legs of 1,704 and 1,520 um and a reach of 2,343 um, and
read -0.733 ns of setup at ss (TNS -5.82 ns) and +0.054 ns of hold at ff on
placement estimates.

The clock script on route-22c's global routes (``5_route_parasitics.tcl``
at ss and ff, ``scripts/check_clock.sh``, as ``make check_clock_global``
runs them), func at ss::

    clk_smp       5656     5.438     3.500     1.193     0.600  FAIL
    clk_sys       2223     3.664     3.500     0.645     0.600  FAIL
    clk_reg       1082     4.314     3.500         -         -  FAIL
    u_smp_clock       1.099     1.242      0.143     0.300  pass
    u_sys_clock       0.591     0.558      0.033     0.300  pass
    clock network: 12941 pins, worst slew 0.788 ns at smp_clock_tap_7/A, limit 0.750 ns, FAIL

clk_smp's latest sink (``u_fold/lane[2].u_lane/read_word[6]``) hung on
``smp_clock_tap_33`` behind two pads that the clock-tree stage had added on
placement estimates (review row C3). At ff everything passed.

Run route-22d: the tap balance at global route
----------------------------------------------

``balance_global.tcl`` times every register tap again on the global
routes and pads or trims by the clock-tree stage's rule, with incremental
routing after each round. On route-22c's hold database (same placement and
tree), ``reports/5_route/tap_balance_global.txt``::

    round 0 smp_clock  taps from 4.400 to 5.464 ns, latest without pads 4.970 ns
    round 0 sys_clock  taps from 3.179 to 3.706 ns, latest without pads 3.535 ns
    round 0 reg_clock  taps from 3.279 to 4.150 ns, latest without pads 4.150 ns
    round 3 smp_clock  taps from 4.708 to 5.008 ns, latest without pads 5.008 ns
    round 3 sys_clock  taps from 3.262 to 3.526 ns, latest without pads 3.526 ns
    round 3 reg_clock  taps from 3.873 to 4.150 ns, latest without pads 4.150 ns

Rounds 0 to 2 added 85, 14 and 8 pads and took off 2, 1 and 0 (counted per
tap); round 3 changed nothing. The stage took 13 minutes with global
routing, and global routing stayed without overflow. The clock script on
route-22d's global routes:

===========================  =========  =========  =========  =========
figure (func, ss)            route-22c  route-22d  limit      result
===========================  =========  =========  =========  =========
clk_smp insertion (ns)       5.438      4.978      3.500      fail
clk_smp skew (ns)            1.193      0.619      0.600      fail
clk_sys insertion (ns)       3.664      3.492      3.500      pass
clk_sys skew (ns)            0.645      0.431      0.600      pass
clk_reg insertion (ns)       4.314      4.234      3.500      fail
clk_shift in capture (ns)    4.272      4.195      3.500      fail
legs, clk_smp / clk_sys      0.143 /    0.119 /    0.300      pass
(ns)                         0.033      0.033
clock-network slew (ns)      0.788      0.788      0.750      fail
===========================  =========  =========  =========  =========

Every figure passes at ff (clk_smp 2.149 ns, skew 0.431 ns). The slew that
fails is at ``smp_clock_tap_7/A`` and ``smp_clock_tap_6/A``, the taps on the
last stage of branch 2, which drives 0.393 pF; this is review row C6, which
stays open. clk_smp's and clk_reg's insertion stay over the limit for the
reason of review row C1.

Run route-22h: branches split by their last stage's load (not kept)
-------------------------------------------------------------------

Review row C6 asks that a branch's last stage count its taps' net and
load. A trial of the clock-tree stage on place-22c's placement halved
every branch whose last stage would drive more than 1,000 um of wire,
counting each tap as 180 um (build ``p22f``). clk_smp then had 60 branches
of 3 stages (36 before), clk_sys 36 and clk_reg 11; the stage read -0.660
ns of setup at ss and clk_smp's latest sink 4.527 ns on placement
estimates (4.470 ns in cts-22c). On the global routes one clk_smp tap
(``smp_clock_tap_8``) came 1.3 ns after every other tap (6.428 ns against
4.527 to 5.139 ns), and the balance at global route padded every other tap
up to it (round 3: 6.139 to 6.428 ns). The net from that branch's last
stage at (424, 1,085) to its tap at (162, 758), 589 um apart, had global
routes of 2,606 um on met3, 1,192 um on met2, 508 um on met1 and 243 um on
met4, and 0.761 pF against 0.155 pF on placement estimates. Route-22d's
failing slew has the same cause: ``smp_clock_branch_2_stage_2``'s net from
(365, 1,071) to its taps at (66, 780) and (58, 707) has 2,221 um of guides
for about 670 um between its pins. So global routing detours clock nets in
the front end's strip, and the balance pads the whole domain up to a
detoured tap. The split was not kept (the script is
``4_cts_c6split.tcl`` in the session's scratch folder, not committed).

Setup at global route
---------------------

Global-route timing (``reports/5_route/timing_global.txt``, the flow's wire
values, propagated clocks):

=========  ==================  ==================
run        setup at ss         hold at ff
=========  ==================  ==================
route-22c  -2.223 (TNS -71.1)  -0.175 (TNS -1.60)
route-22d  -1.962 (TNS -77.8)  -0.068 (TNS -0.18)
=========  ==================  ==================

The worst path of route-22c (lane 2's interpolator, ``a_1[0][4]`` to
``curve_2[0][20]``) launched 0.86 ns later than it captured, which the
balance removed, and its data path ran through two placement buffers that
drive global-route wire with 0.87 and 0.21 ns of slew (0.92 and 0.78 ns of
delay). Correlation-1 put global-route estimates 0.38 ns pessimistic on
average, so neither run is within the correlation's tolerance of zero.

A trial repair on route-22d's global routes (``repair_design`` with the
flow's margins after global routing, ``repair_timing`` with 30
iterations, legalisation, incremental routing; build ``p22d``,
``logs/gr_repair.log``) took under two minutes where route-8a and route-9
had not finished in 45 to 90 minutes. It inserted 395 buffers and resized
450 cells, and took TNS from -77.8 to -42.5 ns, but WNS from -1.96 to
-3.68 ns: the worst path then ran through a lane 5 interpolator gate
(``_4850_``) and its buffer placed at x 18 um, y 305 um, about 1,000 um south
of lane 5, on a net that global routing had given nine antenna diodes.

That gate was one of 8,194 front-end cells that place-22c left outside the
front end's boxes, in the empty corners that the boxes step round (south-west
x 0 to 500 um, y 200 to 782 um, and north-west x 0 to 200 um, y 2,000 to
2,250 um). Only 515 front-end cells, mostly buffers of the repair after
global placement, lay outside the boxes' bounding box (x 0 to 700 um, y
282 to 2,250 um), so the placer held the group to that bounding box and not
to the steps. The steps, which were cut so that every part of the front end
would lie within reach of the clk_smp controller, have bound nothing since
they were introduced. A first guess, that the cells left the region when
timing-driven placement recreated them in its repair rounds, was tried in
place-22e.

Run place-22e
-------------

Place-22c with timing-driven placement keeping none of its repair rounds'
changes (``-keep_resize_below_overflow 0``, so the rounds only steer the net
weights). The global placement ran without divergence, and the legalised
wirelength fell from 4.22 to 3.21 m, but setup with ideal clocks went from
-0.61 to -1.89 ns (TNS -3.06 to -93.49 ns), the stage took 86 minutes
against 47, and 7,538 front-end cells still lay in the corners (162 outside
the bounding box), so the first guess about G4 was wrong.

Its clock-tree stage (cts-22e) read -1.527 ns of setup at ss (TNS -24.43
ns) and latest sinks of 4.244 ns (clk_smp), 3.303 ns (clk_sys) and 2.647
ns (clk_reg) on placement estimates. Its global routing with the balance
(route-22j) converged after 19 extra iterations with 569,710 tracks of
demand (780,143 in route-22c); the balance needed 15, 5, 3 and 1 taps
changed in four rounds, and ended with the taps' leaves at 4.111 to 4.435
ns (clk_smp), 3.104 to 3.397 ns (clk_sys) and 2.574 to 2.734 ns (clk_reg).
The clock script on its global routes, func at ss::

    clk_smp       5656     4.466     3.500     0.531     0.600  FAIL
    clk_sys       2223     3.393     3.500     0.418     0.600  pass
    clk_reg       1082     2.795     3.500         -         -  pass
    u_smp_clock       1.058     1.160      0.102     0.300  pass
    u_sys_clock       0.579     0.583      0.005     0.300  pass
    clock network: 12638 pins, worst slew 0.591 ns at smp_clock_tap_32/A, limit 0.750 ns, pass

In capture, clk_shift reads 2.874 ns (pass), and every figure passes at ff.
Only clk_smp's insertion fails, for the cause of review row C1; its latest
sink is lane 0's SRAM clock pin ``clk1``. Setup at ss on the global routes
is -2.071 ns (TNS -106.49 ns), and hold at ff -0.054 ns (TNS -0.11 ns).

Against route-22d the compact placement took clk_smp's insertion from
4.98 to 4.47 ns and clk_reg's from 4.23 to 2.80 ns, and the clock-network
slew from 0.79 to 0.59 ns, for 0.11 ns more setup at global route (-2.07
against -1.96 ns) and 39 more minutes of placement. The flow takes
place-22e's setting (commit after 5ebfd5f), since the clock figures are
those of the issue's conditions and setup is repaired after routing in
either case.

The picture ``runs/2026-12-27-route-22j.png`` shows route-22j's global-route
database by unit (``scripts/layout_picture.py --units``): the front end
(green) fills the bounding box of its boxes, its
corners included, and ``runs/2026-12-27-route-22d.png`` shows route-22d's.

A trial with the clock nets allowed on met1 to met4 (route-22k, on
route-22c's hold database, build ``p22g``) read clk_smp 5.320 ns with 0.958
ns of skew, clk_sys 3.741 ns with 0.729 ns, clk_reg 4.575 ns and 1.075 ns
of clock-network slew, all worse than route-22d, and
``smp_clock_branch_2_stage_2`` still had 2,641 um of guides. The detours of
review row G8 do not come from the clock layer range, which stays at met3
and met4.

Floorplan check
---------------

The channel rule of ``scripts/check_floorplan.tcl`` was 140 um on every
side of a macro. The east column now stands 71.30 um from the east core
edge, which only its own port-1 pin routes use, so the rule is 140 um
between macros and 60 um to the core edge. On place-22c's database the
check passes; on a copy with the east column moved 20 um further east it
fails::

    FAIL channels: every macro side has at least 140.0 um of channel to the next macro and 60.0 um to the core edge
        u_fold/lane\[1\].u_lane/u_ram/macro east 51.30 um to the edge, limit 60.0 um

The ECO stage on release 1.3
----------------------------

The merged ECO stage (``6_eco.tcl`` with one copy of the routing
procedures) was run to its end on release 1.3's routed database, after its
parasitics and the func, shift and capture repair sessions (build folder
``eco-test``, 6 threads, 8,685 s). Its routing ended with 0 violations
after one reroute of 13 nets with dangling vias; 53 nets without a route
guide were created anew and routed. Its first antenna round left 66
routing violations, so the stage kept the database before the antenna
rounds with 37 antenna nets for ``6_eco_antenna``, which was not run.

Not run
-------

Detailed routing, the ECO, the final stage, the clock script after routing,
the controller simulation on a routed netlist and sign-off were not run on
the new flow. The issue's condition for detailed routing (no overflow, the
clock script at global route meeting insertion and skew, setup at ss within
the correlation's tolerance of zero) is not met: overflow is met, clk_sys
meets its limits. On the flow as committed (route-22j) every clock figure
but clk_smp's insertion passes at global route, and that one is over for
the cause of review row C1; setup at ss is -2.07 ns there, which is not
within the correlation's tolerance of zero. Release 1.3 (final-19) stays
the one database for a hand-off.
