First full pass
===============

Trial on the previous netlist
-----------------------------

The clock-tree, routing and final stages were first run on the placed
database of run place-3, the netlist before the lane copies (run route-0).
The stock tree builder gave 7 to 9 ns of insertion, because the clock pins
drove 1.5 mm of unbuffered wire, its balancer added chains of 8 to 15
buffers to match the controllers' own registers, and it pulled the
controllers' gates away from their switches. The clock-tree stage now
places each controller where its two legs are equally long, buffers the legs
by hand with a clkbuf_16 every 800 um, fixes the switches and gates, splits
each root between the module gate and the other loads, builds the trees on
the leaf nets only, and moves each SRAM clock pin to the nearest register
leaf of its tree.

route-0 routed with no global-route overflow and no violation after seven
passes of the detailed router (39 minutes on 6 threads), and 113 nets were
left over the antenna ratio. A sign-off run on it (all groups but function)
passed drc, lvs, routing, grid, macros and placement, and showed the
faults that the next runs took up:

- The scan-enable buffers had the names of their nets, so the written
  netlist was illegal Verilog and equivalence, structure, crossings, power
  and IR could not run. The stitch now names them apart (run place-5 on).
- test_mode, held by case analysis, reached the controllers unbuffered
  (2.46 ns of slew). The clock-tree stage repairs it with the case analysis
  lifted.
- 113 nets broke the antenna rule after detailed routing. The route stage
  repairs antennas after detailed routing too.
- Hold in shift mode failed at 694 endpoints by up to 3.0 ns, because the
  trees of the three domains differ by up to 3.5 ns in insertion and in
  shift all of them carry clk_shift.

The frozen netlist
------------------

The frozen RTL (commit 9854c15) went through the same stages at 8 threads:
place-5, cts-6, route-6 and final-6 (``2026-12-25-final-6.png`` shows the
final placement under its filler). Then ``make signoff`` ran the whole
sign-off and the project's own scripts on it.

=============================  ================  ================================
stage                          time              result
=============================  ================  ================================
3_place                        40 min            -0.42 ns, placement parasitics
4_cts                          5 min             -0.36 ns, hold +0.05 ns
5_route, global                16 min            no overflow after 82 extra passes
5_route, repair and antennas   about 55 min      -1.23 ns at global-route parasitics
5_route, detailed              about 37 min      0 violations after 7 passes
5_route, antenna rounds        3 x 10 min        102, 16, then 8 nets left
6_final                        5.5 min           -0.88 ns at ss, extracted
=============================  ================  ================================

Clock trees, from the clock script (``make check_clock_final``) with the
flow's extracted parasitics, one corner per session:

=======================  ===========  ===========  ========
figure                   slow         fast         limit
=======================  ===========  ===========  ========
clk_smp insertion        8.27 ns      2.88 ns      3.5 ns
clk_smp skew             2.28 ns      0.73 ns      0.6 ns
clk_sys insertion        4.65 ns      1.67 ns      3.5 ns
clk_sys skew             1.04 ns      0.40 ns      0.6 ns
clk_reg insertion        3.16 ns      1.15 ns      3.5 ns
u_smp_clock legs         0.08 ns                   0.3 ns
u_sys_clock legs         0.09 ns                   0.3 ns
clock-network slew       2.19 ns      1.10 ns      0.75 ns
=======================  ===========  ===========  ========

At the tree stage clk_smp had 6.80 ns of insertion. The controller's switch
and gate take 1.05 ns at ss, the front-end module gate another 1.0 ns with
0.81 ns of slew on its output, and the tree has five levels of clkbuf_16 at
0.4 to 0.6 ns each. Routing then disabled the front-end tree's non-default
rule to relieve congestion, and one leaf buffer's input reached 2.19 ns of
slew. The plan's budget of 3.0 ns did not count the module gate and assumed
two levels fewer. Meeting 3.5 ns needs a different structure: the module
gate cloned next to the leaves, or merged into the controller's gate, and a
flatter tree with larger leaf clusters.

The scan shift simulation on the final netlist passed: all eight chains
(1,043 to 1,044 flops, two lockup latches) returned the pattern after
exactly their length.

The whole sign-off on final-6 took 58 minutes at 8 jobs, most of it in DRC.
Its verdict was SIGNOFF FAIL. The failing items were the pending rows under
which nothing failed any more (gatesim, equivalence, structure, placement,
routing, power, IR, DRC, LVS, corners, parasitics and the timing set-up
checks), and the misses now listed in ``signoff/pending``: crossings
(one decoded status bit), antennas (8 nets), electrical (slew at 667 pins,
capacitance at 14), slack and clock-pin slew. A rerun of the logic, timing
and layout groups against the new list gave only those rows open.

=============================  ==========================================
figure                         final-6
=============================  ==========================================
setup, ss, func and capture    -0.89 ns (66 endpoints, TNS -22.45 ns)
hold, ss, func                 -0.23 ns (9 endpoints)
hold, ss, shift                -3.51 ns (698 endpoints)
power, workload                156.5 mW
IR drop                        0.28% (5.1 mV) on VDD and VSS
wire                           3.81 m (met1 1.41, met2 1.62, met3 0.48,
                               met4 0.29)
DRC, LVS, routing              clean
antennas                       8 nets at SRAM din0 pins
mutants                        27 of 30, 18 of 20
=============================  ==========================================

Not checked: the SRAMs inside (black boxes in DRC and LVS), glitch power,
and the Liberty views against the flat timing of a parent, which does not
exist yet.

``make signoff`` ended with ``4 passed, 2 failed``: the sign-off run and
the clock script failed, and the scan shift simulation, the floorplan check
on the final database (8 of 8), the controller simulation and the
four-state simulation passed.
