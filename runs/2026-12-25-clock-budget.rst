Clock budget
============

The insertion and skew budgets of the specification (Clock structure) were
measured on the library cells, because the structure has not been built yet.
``scripts/clock_budget.py`` writes a netlist of the leg, the controller's
switch and gate, the trunk levels and one leaf with its sinks, loads each
wire as capacitance, and times it with OpenSTA at ss and at the typical
corner with the 5% derate. Its ``leg`` command times a chain of clkbuf_16
with distributed wire from a written SPEF.

Calibration on run final-6
--------------------------

The stages of run final-6 were read from ``6_final.odb`` with
``6_final_slow.spef`` and the func constraints (``report_checks -format
full_clock_expanded`` to ``u_front_end/u_lane_tags/lag[2][99]`` and
``u_back_end/u_correlator/code_rotation[65]``). The clk_smp leg took
1.57 ns through three clkbuf_16 over 1,829 um, 0.52 ns a stage, where the
chain gives 0.53 ns at 800 um. The two functional legs carry 0.49 pF over
1,829 um and 0.16 pF over 858 um, 0.24 fF/um together::

     1    0.119    0.204    0.349    0.394 ^ u_smp_clock/smp_functional_leg_buffer_029822/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.267    0.417    0.548    0.954 ^ u_smp_clock/smp_functional_leg_buffer_129823/X (sky130_fd_sc_hd__clkbuf_16)
     5    0.105    0.186    0.472    1.508 ^ u_smp_clock/smp_functional_leg_buffer_229824/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.005    0.083    0.372    1.940 ^ u_smp_clock/switch_cell/X (sky130_fd_sc_hd__a22o_2)
     2    0.157    0.722    0.802    2.742 ^ u_smp_clock/u_gate/gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     1    0.148    0.685    0.961    3.707 ^ u_front_gate/gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Repeater spacing
----------------

``scripts/clock_budget.py leg --lengths 800 1600 4000`` at the flow's met3
figures, and ``--resistance 0.0783`` for the double width:

==========  ==========  ======  ==========  ==================
spacing     stage       ns/mm   far slew    double width
==========  ==========  ======  ==========  ==================
800 um      0.533 ns    0.666   0.290 ns
1,600 um    0.848 ns    0.530   0.545 ns    0.834 ns, 0.539 ns
4,000 um    1.758 ns    0.439   1.382 ns
==========  ==========  ======  ==========  ==================

Stages
------

Each domain was timed with one branch at its longest (first level, second
level, leaf), with the other loads of each level as copies of the next cell::

  $ scripts/clock_budget.py tree --leg 1600 --stages 'clkbuf_16:1400:6 clkbuf_16:250:12 clkbuf_16:0:5'
  ss: leg 0.578 (0.497)  switch_cell 0.525 (0.116)  gate 0.503 (0.271)  s0 0.729 (0.572)  s1 0.544 (0.171)  s2 0.361 (0.157)  | sink 3.240 ns, slew 0.157 ns
  tt: ... | sink 1.814 ns, slew 0.105 ns
  $ scripts/clock_budget.py tree --leg 1600 --stages 'clkbuf_16:1400:6 clkbuf_16:250:12 sdlclkp_4:0:5' --sinks 10 --leaf-wire 120
  ss: ... s1 0.523 (0.146)  s2 0.459 (0.204)  | sink 3.318 ns, slew 0.204 ns
  tt: ... | sink 1.825 ns, slew 0.126 ns
  $ scripts/clock_budget.py tree --leg 900 --stages 'clkbuf_16:1000:4 clkbuf_16:250:9 clkbuf_16:0:5'
  ss: leg 0.427 (0.296)  switch_cell 0.437 (0.116)  gate 0.449 (0.205)  s0 0.587 (0.423)  s1 0.480 (0.169)  s2 0.360 (0.157)  | sink 2.739 ns, slew 0.157 ns
  $ scripts/clock_budget.py tree --leg 900 --stages 'clkbuf_16:1000:4 clkbuf_16:250:9 sdlclkp_4:0:5' --sinks 10 --leaf-wire 120
  ss: ... | sink 2.816 ns, slew 0.204 ns

The same clk_smp command with one setting changed gave the sensitivities:

=====================================  ==========  ======
change                                 clk_smp     change
=====================================  ==========  ======
none                                   3.240 ns
``--switch a22o_4``                    3.156 ns    -0.084
``--wire-cap 0.24``                    3.461 ns    +0.221
first level 1,200 um                   3.172 ns    -0.068
second level 150 um                    3.204 ns    -0.036
second level 350 um                    3.277 ns    +0.037
leaf of 12 sinks on 140 um             3.195 ns    -0.045
=====================================  ==========  ======

Leaf slew at the typical corner, from the same command with ``--sinks`` and
``--leaf-wire`` set to N and 20 + 10 N um: a clkbuf_16 leaf reaches 105 ps at
24 sinks and 158 ps at 40, a sdlclkp_4 126 ps at 10 sinks, 144 ps at 12
and 182 ps at 16.

Not checked
-----------

The wire is a lumped load, except in the chain, so the resistance of a long
net is added by hand from the chain (at most 15 ps). The capacitance of a
net with the double-spacing rule was not measured: 0.20 fF/um is a planning
figure between the flow's estimate and the routed legs of run final-6, and
the first routed SPEF must confirm it. The cluster wire of 10 um per sink is
assumed. The fast corner was not budgeted.
