Clock structure, runs cts-6t and cts-8
======================================

Run final-6 reached clk_smp 8.27 ns of insertion and 2.28 ns of skew at ss,
and clk_sys 4.65 ns and 1.04 ns, against 3.5 ns and 0.6 ns. The controller's
switch and gate took 1.05 ns, the front end's module gate 1.0 ns in series,
the tree builder's binary trunk five levels of 0.4 to 0.6 ns, and the leg
three clkbuf_16 over 1,829 um. The specification's Clock structure budget
(3.26 ns for clk_smp) was reviewed before any run (review table, rows C1 to
C7).

Trials on the frozen netlist (cts-6t)
-------------------------------------

The trials took the frozen netlist of final-6 through global placement with
the new regions (without timing drive) and then the clock-tree stage at each
step below. Figures are the summary's insertion at ss, midway between early
and late latency, with placement parasitics.

=========================================================  ================  ================
step                                                       clk_smp           clk_sys
=========================================================  ================  ================
tree builder from the controller's gate, gates cloned      4.31 to 5.70 ns   3.09 to 4.20 ns
hand trunk of 8 branches and 64 taps, builder's leaves     2.90 to 4.60 ns   2.53 to 3.54 ns
four hand levels, 8 branches                               2.66 to 4.28 ns   2.29 to 3.37 ns
16 branches, no padding                                    2.72 to 4.45 ns   2.26 to 3.34 ns
padded taps, leaves within 200 um, macros on leaf nets     3.87 to 4.47 ns   3.07 to 3.48 ns
=========================================================  ================  ================

The tree builder's trunk is binary: seven levels of 0.3 to 0.45 ns from the
gate to a leaf. With eight taps to a branch, one branch drove 0.66 pF (about
3 mm of wire through its taps) and reached its taps with 0.99 ns of slew::

     8    0.655    0.985    0.906   14.582 ^ smp_clock_branch_7/X (sky130_fd_sc_hd__clkbuf_16)
     7    0.282    0.436    0.892   15.473 ^ smp_clock_tap_57/X (sky130_fd_sc_hd__clkbuf_16)
     7    0.062    0.307    0.605   16.079 ^ u_front_gate/leaf_346/GCLK (sky130_fd_sc_hd__sdlclkp_4)

A repeater halfway along each branch added 0.25 to 0.4 ns more than it
saved, and making the hubs of near branches weaker to balance them ran away,
because each weaker hub on a long wire became the latest. Padding the early
taps with clkbuf_4 stages ahead of the tap buffer balanced the leaves
without moving the latest.

Run cts-8
---------

Run cts-8 is the clock-tree stage of the RTL frozen at cd0190c on
place-8 (timing-driven, front end and back end in regions), followed by
the shift hold stage. Three faults showed on the way and were fixed in the
stage before the run that the table gives:

- clk_reg's gate stayed 750 um from its multiplexer when the controller's
  cells were moved as a group, and the mux2_2 took 1.17 ns. Each gate is now
  set beside its switch.
- The tree builder placed clk_reg's root buffer 1,200 um from the gate, and
  the gate's sdlclkp_4 took 1.06 ns into it (4.06 ns). clk_reg's tree is now
  built by hand too.
- Macro clock pins behind the register leaves came up to 0.5 ns after the
  registers, and on buffers at the pin fed from the tap they slowed the
  tap's other leaves by 0.4 ns. Each macro now has a clkbuf_8 beside its
  tap, padded like the taps.

The clock script on the stage's database (``make check_clock``, placement
parasitics, late latency with the 5% derate)::

    domain       sinks insertion     limit      skew     limit  result
    clk_smp       5192     4.724     3.500     0.510     0.600  FAIL
    clk_sys       2223     4.252     3.500     0.449     0.600  FAIL
    clk_reg       1082     3.208     3.500         -         -  pass
    u_smp_clock       0.834     0.872      0.038     0.300  pass
    u_sys_clock       0.572     0.523      0.049     0.300  pass
    clock network: 11201 pins, worst slew 1.008 ns at sys_clock_leaf_0/A, limit 0.750 ns, FAIL

==============================  ===========================  ===========================
figure at ss                    final-6 (routed)             cts-8 (placed)
==============================  ===========================  ===========================
clk_smp insertion, skew         8.27 ns, 2.28 ns             4.72 ns, 0.51 ns
clk_sys insertion, skew         4.65 ns, 1.04 ns             4.25 ns, 0.45 ns
clk_reg insertion               3.16 ns                      3.21 ns
legs apart                      0.08 ns, 0.09 ns             0.04 ns, 0.05 ns
clock-network slew              2.19 ns                      1.01 ns at 20 pins
func setup, hold                -0.89 ns, -0.23 ns           -0.41 ns, +0.05 ns (placed)
shift hold, ss and ff           -3.51 ns, -1.32 ns           +0.07 ns, +0.05 ns (placed)
==============================  ===========================  ===========================

At ff every domain passes (clk_smp 1.91 ns and 0.25 ns of skew). In capture
at ss clk_shift's domain, which is clk_reg's tree behind the shift leg of
1,636 um, reaches 3.77 ns.

The shift hold stage found 939 endpoints (-0.55 ns at ss, -1.45 ns at ff)
and inserted 2,624 hold buffers, after which shift hold passes at both
corners and capture setup at ss stays at -0.46 ns (20 endpoints), the
functional paths of func.

What limits it
--------------

The skew and the legs meet their limits before routing. Insertion misses by
1.2 ns for clk_smp and 0.75 ns for clk_sys. From pin to sink a clk_smp path
has the leg (0.45 ns with its 1,924 um of wire), the switch and gate
(about 1.1 ns), a first-level buffer driving a branch of up to 2,500 um
(0.7 to 0.9 ns), the tap with its padding, and the leaf or gate copy
(0.45 to 0.6 ns). The controller must sit where its legs match, about
1,840 um from each pin, and the sinks reach 2,500 um beyond it, so at least
two stages of long wire stand between the gate and the far leaves. A
further cut needs the controller's pins moved together or the domain's
loads drawn into a smaller area than the macro columns allow.

The 20 pins over 0.75 ns were leaves of one clk_sys tap whose group spanned
the north strip.

Run cts-9
---------

Run cts-9 repeats cts-8 on a rebuilt placement of the same netlist (synthesis
and placement repeat exactly at 8 threads: 74,850 cells, -0.405 ns at the
tree stage as before) with clk_sys given 64 taps on 16 branches in place of
32 on 8, so that no tap group spans the strip. The clock script::

    domain       sinks insertion     limit      skew     limit  result
    clk_smp       5192     4.724     3.500     0.510     0.600  FAIL
    clk_sys       2223     4.204     3.500     0.432     0.600  FAIL
    clk_reg       1082     3.208     3.500         -         -  pass
    clock network: 11455 pins, worst slew 0.932 ns at smp_clock_tap_0/A, limit 0.750 ns, FAIL

The clk_sys leaves now pass the slew limit and its insertion fell by
0.05 ns. Five pins still miss it: the output of smp_clock_branch_0 (0.90 ns)
and its four taps (0.93 ns), which lie 2,199 um from the clk_smp gate. The
shift hold stage then found -0.79 ns at ss and -1.45 ns at ff and left
+0.040 and +0.046 ns.

Not checked here: the routed figures, which come with the route and ECO
stages of this run, and the sign-off's own clock checks.
