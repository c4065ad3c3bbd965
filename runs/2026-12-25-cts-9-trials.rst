Clock tree trials on run cts-9
==============================

Run cts-9 is the clock-tree stage of the current flow. At ss its clock
check found clk_smp at 4.724 ns of insertion and 0.510 ns of skew, clk_sys at
4.204 ns and 0.432 ns, and clk_reg at 3.208 ns. In capture, clk_shift's
domain reached 3.774 ns against the limit of 3.5 ns, and five pins of the
clk_smp tree were over the slew limit of 0.75 ns::

    clock network: 11451 pins, worst slew 0.932 ns at smp_clock_tap_0/A, limit 0.750 ns, FAIL
        0.932 ns  smp_clock_tap_0/A
        0.902 ns  smp_clock_branch_0/X

Trial cts-9t1 is the same stage on the same placed database, at 4 threads,
with the two changes below. Every figure is at ss with placement parasitics.
Figures marked as estimates were timed on a copy of the cts-9 database with
cells moved by hand and the taps not padded again. They served only to
choose the change.

Branch slew
-----------

The branch that fed the four taps in the south-west corner of the front end
spanned 2,401 um (half-perimeter of its pins) from the gate in the channel
between the macro columns. It carried 0.598 pF, and its clkbuf_16 took
1.07 ns and left 0.93 ns of slew at the taps. Over the 16 branches of cts-9
the slew at the taps grows with the load by about 1.6 ns per pF, so a
clkbuf_16 stays within 0.75 ns up to about 0.48 pF, or about 2,100 um of
branch net. The farthest tap of that branch lies 2,370 um from the gate, so
even a branch to that tap alone would have been at the limit. A clkbuf_16
halfway along the branch gave 0.60 ns at the taps but made their leaves
0.235 ns later (estimate), and they would have become the latest of the
domain at 4.86 ns against 4.65 ns.

The taps of a branch whose net would span more than 2,000 um are now set
together at the corner of their box nearest the gate, and the wire among the
groups moves to the taps' own nets, which drive far lighter loads. In
cts-9t1 this applied to three clk_smp branches::

    smp_clock_branch_0    4 taps, middle x   213.3 y   477.4,  2199 um from the gate, net span  2413 um, taps set at x 315.1 y 613.5
    smp_clock_branch_1    4 taps, middle x   201.6 y   820.7,  1867 um from the gate, net span  2056 um, taps set at x 301.6 y 898.0
    smp_clock_branch_11    4 taps, middle x   245.9 y  2231.6,  1970 um from the gate, net span  2197 um, taps set at x 361.1 y 2168.8

===================  ==============================  ==============================
branch               cts-9                           cts-9t1
===================  ==============================  ==============================
smp_clock_branch_0   0.598 pF, 0.932 ns at its taps  0.437 pF, 0.677 ns at its taps
smp_clock_branch_1   0.463 pF, 0.718 ns              0.371 pF, 0.576 ns
smp_clock_branch_11  0.477 pF, 0.741 ns              0.393 pF, 0.609 ns
===================  ==============================  ==============================

The leaves of the corner branch came 0.135 ns earlier before padding (4.481
against 4.616 ns in the first round of the tap balance), so the latest tap
of clk_smp before padding is now smp_clock_tap_56, and the padding took up
the difference. Insertion and skew did not change, and the worst slew at
the loads of a clk_smp tap stayed 0.578 ns. The worst pin of the clock
network is now the input of the clk_smp switch at the end of its functional
leg, with 0.726 ns as on cts-9. The worst branch is smp_clock_branch_10 at
0.689 ns, whose net spans 1,931 um and which the rule leaves alone.

Capture domain of clk_shift
---------------------------

The latest clk_reg sink is the same in both modes and both runs,
``u_reg_remote_reset/stage[1]``. Its clock path divides as follows.

========================================  ========  ========  ========  ========
stage (ns)                                cts-9     cts-9     cts-9t1   cts-9t1
                                          func      capture   func      capture
========================================  ========  ========  ========  ========
leg, pin to multiplexer input             0.362     0.744     0.360     0.517
multiplexer (mux2_2)                      0.344     0.527     0.360     0.395
gate (sdlclkp_4)                          0.444     0.445     0.447     0.448
tree (branch, tap, leaf)                  2.058     2.058     2.060     2.059
total                                     3.208     3.774     3.227     3.419
========================================  ========  ========  ========  ========

The whole difference between the modes lay in the shift leg and the
multiplexer. The test controller was moved as a group that kept its placed
shape, with the multiplexer beside the north pins and the shift counter
(five dfrtn_1 on the falling edge of clk_shift) 1,220 um further south. The
shift leg's buffer drove both, over 1,636 um of leg, and left 0.571 ns of
slew at the multiplexer's A1 pin, which then took 0.527 ns. The rest of the
test controller is now set beside the multiplexer before legalization. The
shift leg is 620 um long, its slew at A1 is 0.219 ns, and clk_shift's
capture domain is 3.419 ns, with clk_reg at 3.227 ns in func.

Moving the multiplexer, the gate and the branches to the centroid of clk_reg's
sinks instead shortened the tree by about 0.2 ns but lengthened both legs
(estimate at the leaves, 3.19 ns in func and 3.48 ns in capture), so the
controller stays at the north edge. The margin in capture is 0.08 ns. The
tree under the gate takes 2.06 ns in both modes and the gate and multiplexer
another 0.84 ns in capture, which leaves at most 0.60 ns for the shift leg.
It takes 0.52 ns, and the clkbuf_16 at the pin alone takes about 0.3 ns, so
no placement of the controller can add much more than 0.1 ns of margin.
Most of the tree's time is in reg_clock_tap_0, which drives 14 leaves with
0.689 ns of slew, because its group holds the reset synchronizers
``u_reg_reset`` and ``u_reg_remote_reset``. These are placed at y 1,230 to
1,810 um, about 1,200 to 1,770 um south of the gate. In the first round of
the tap balance this tap's leaves came at 3.254 ns and every other tap's by
2.765 ns, and the other 15 taps were padded up to it.

Figures
-------

=================================  ============================  ============================
figure at ss                       cts-9                         cts-9t1
=================================  ============================  ============================
clk_smp insertion, skew            4.724 ns, 0.510 ns            4.724 ns, 0.510 ns
clk_sys insertion, skew            4.204 ns, 0.432 ns            4.203 ns, 0.432 ns
clk_reg insertion (func)           3.208 ns                      3.227 ns
clk_shift insertion (capture)      3.774 ns                      3.419 ns
legs apart, smp and sys            0.038 ns, 0.049 ns            0.038 ns, 0.050 ns
shift leg to the test controller   1,636 um                      620 um
worst clock-network slew           0.932 ns at smp_clock_tap_0   0.726 ns at the clk_smp
                                   (5 pins over 0.75 ns)         switch input (none over)
setup WNS, TNS (func)              -0.405 ns, -2.983 ns          -0.517 ns, -4.623 ns
hold WNS (func)                    +0.064 ns                     +0.070 ns
=================================  ============================  ============================

The clock check of cts-9t1 passes at ff in both modes, and at ss it fails
only on the insertion of clk_smp and clk_sys::

    clk_shift     1082     3.419     3.500         -         -  pass
    clock network: 11465 pins, worst slew 0.726 ns at u_smp_clock/switch_cell/A1, limit 0.750 ns, pass
    fail: clk_smp insertion 4.724 ns at u_fold/lane[3].u_lane/u_ram/macro/clk1
    fail: clk_sys insertion 4.203 ns at u_sys_remote_reset/q[0]$_DFF_PN0_/CLK

What failed or was not checked
------------------------------

Setup at ss is 0.11 ns worse on cts-9t1. The worst path runs from
``u_offset_in/u_seed_sync/dst_data[26]`` to the lane 0 derotator's phase
register. Its launch hangs on smp_clock_tap_45 of smp_clock_branch_11, one
of the moved branches. The tap now got two clkbuf_4 pads where it had one,
and its clock arrives at 4.571 ns against 4.449 ns. The padding rounds to 0.3 ns stages,
so a tap that gets earlier can end up later than before. The worst path
misses by 0.41 ns on cts-9 and 0.52 ns on cts-9t1.

Legalization shifted the clk_reg multiplexer 8 um west, away from its gate,
and the multiplexer took 0.016 ns longer in func. The placement stage's
repair buffers inside the test controller moved with it. The stage's own
repair left no slew, capacitance or fanout violations, but the controller's
outputs to the other two controllers were not examined.

The routed figures were not checked. Routed wire is heavier than the
placement estimate, so the clk_smp leg at 0.726 ns and the branches at up to
0.689 ns have little margin left. The shift hold stage, routing and the
sign-off's own clock checks were not run, and setup in capture is not
reported by the stage. The figures at the SRAM clock pins rest on its
typical view and are estimates. clk_smp and clk_sys still miss the insertion
limit by 1.22 ns and 0.70 ns.
