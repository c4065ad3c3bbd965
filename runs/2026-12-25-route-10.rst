Route-9 and route-10: routing of the second pass
================================================

Both runs route the database of cts-9 (``4_hold.odb``, the netlist frozen at
cd0190c, rebuilt from synthesis on a new machine with the same result as
cts-8). Before global routing the stage buffered 311 SRAM inputs beside
their pins and put 451 clock nets that reach no register or macro on the
``clock_trunk`` rule.

Route-9: repair after global routing
------------------------------------

Global routing took 9 minutes and reached no overflow after 38 extra
iterations. Timing at global-route parasitics, slow corner, func::

    slow setup wns  -1.245 ns tns  -129.401 ns, hold wns  -0.345 ns tns    -2.085 ns
    fast setup wns   3.784 ns tns     0.000 ns, hold wns  -0.435 ns tns    -5.807 ns

``repair_design`` then printed its first line and no other for 45 minutes,
at one core::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     90574

At placement the same command prints a line every 7,000 nets, so fewer than
7,000 had been done. With global-route parasitics the resizer routes each
net that it changes again at once, and the congested trunk nets were
rerouted while it ran (GRT-0273 on four clk_smp branches). Route-8a had
stopped in the same place after 90 minutes with margins, so the margins
were not the cause. The run was stopped.

The fix leaves timing and electrical repair after global routing to the ECO
stages, which repair on the extracted routed database and place and route
their changes in a session of their own (run record ECO on the routed
database). Routing, the ECO and the final stage now run at 14 threads.

Route-10
--------

Route-10 is the same stage without the repair. Global routing gave the same
result, then antenna repair added 7,170 diodes in five iterations at global
route (5,241 in the first) and left 7 nets. Timing after the diodes::

    slow setup wns  -1.390 ns tns  -121.361 ns, hold wns   0.015 ns tns     0.000 ns
    fast setup wns   3.641 ns tns     0.000 ns, hold wns  -0.187 ns tns    -0.630 ns

Detailed routing went from 51,032 violations after the first pass (16,779
met1 shorts) to none in 45 minutes at 14 threads. The antenna check then
found 81 nets, and two rounds of repair and rerouting added 271 and 12
diodes and left none. The stage took 101 minutes.

================================  ===============  ===============
figure                            route-6          route-10
================================  ===============  ===============
overflow after global routing     0 after 82       0 after 38
                                  iterations       iterations
setup at global route, ss         -1.23 ns         -1.39 ns, no
                                  after repair     repair
antenna nets after detailed       102, 16, 8       81, 3, 0
routing, by round
detailed routing                  37 min, 6        45 min, 14
                                  threads          threads
================================  ===============  ===============

The clock script on the routed database with the ECO's extraction
(``scripts/check_clock.sh 5_route.odb 6_eco_routed_CORNER.spef``)::

    domain       sinks insertion     limit      skew     limit  result
    clk_smp       5192     4.313     3.500     1.038     0.600  FAIL
    clk_sys       2223     3.966     3.500     1.154     0.600  FAIL
    clk_reg       1082     2.604     3.500         -         -  pass
    u_smp_clock       0.899     0.716      0.183     0.300  pass
    u_sys_clock       0.600     0.477      0.123     0.300  pass
    clock network: 11615 pins, worst slew 0.890 ns at ANTENNA_4982/DIODE, limit 0.750 ns, FAIL

In capture clk_shift's domain reaches 3.264 ns and passes. At the fast
corner every domain passes (clk_smp 1.49 ns, skew 0.36 ns).

Insertion fell by 0.4 ns against the placement estimate, since the trunk
runs on met3 and met4, but skew doubled. The taps were padded to agree
within 0.2 ns at placement parasitics, and the routed branches differ from
that estimate by more than a pad. Of the 22 pins over the slew limit, the
worst ten (0.890 ns) are the clk_smp switch input and nine diodes that
antenna repair put on the leg's net into it. The script lists no more than
ten, so the other twelve were not read. Both findings point at the next changes: pad the taps after global routing, from the
global-route parasitics, and keep diodes off the clock legs (the leg is
short enough on met4 to need none).

Not judged here: sign-off's own checks, since the ECO stopped before the
final stage.
