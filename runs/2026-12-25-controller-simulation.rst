Controller simulation on run final-6
====================================

The controller simulation was run on the RTL and on the routed controllers
of run final-6 with the delays of the slow and fast corners
(``make clock_control`` and ``make clock_control_netlist`` on the frozen
database). The netlist form cut 139 cells out of the database at ss and 141
at ff: the three controllers with their repair buffers, the legs from the
clock pins, the buffers from the test pins, and the tree path to the register
with the largest duty-cycle distortion in each domain. Each pattern was
checked at that register's clock pin.

=====================================  ===========  ===========  ===========
figure                                 RTL          ss           ff
=====================================  ===========  ===========  ===========
capture patterns (clk_smp, clk_sys,    525, 561,    525, 561,    525, 561,
clk_reg)                               404          404          404
errors                                 0            0            0
clk_smp capture pulse, high and low    6.009,       5.234,       5.874,
(ns)                                   6.009        6.785        6.145
clk_sys capture pulse, high and low    7.812,       7.532,       7.865,
(ns)                                   7.812        8.093        7.760
largest high-phase deviation against   0 of 0.80    0.776 of     0.135 of
tolerance, clk_smp (ns)                             0.80         0.80
same, clk_sys (ns)                     0 of 0.35    0.328 of     0.052 of
                                                    0.35         0.35
same, clk_reg (ns)                     0 of 0.25    0.215 of     0.069 of
                                                    0.25         0.25
latency, pin to register, functional   0            6.61, 4.05,  2.29, 1.51,
rise (clk_smp, clk_sys, clk_reg, ns)                2.78         1.00
second capture pulse after scan_en     148.3        154.7        150.5
fell, at most (ns)
patterns with one more shift pulse     0            75           27
=====================================  ===========  ===========  ===========

The tightest margin is 24 ps, on the clk_smp high phase at ss. It comes from
the tree and not from the controller: the capture pulses have the same width
as the functional pulses at the same register, and the simulated distortion
agrees with the static figure of 0.775 ns within 2 ps.

In the first netlist runs 75 patterns at ss and 27 at ff gave one more shift
pulse after ``scan_en`` fell. Each was a whole pulse from the rising
``clk_shift`` edge that followed the fall by at most 2.45 ns at ss and
0.85 ns at ff, because ``scan_en`` reaches the gate enables through the
buffers of its net and the reset of ``shift_open`` later than ``clk_shift``
reaches the gates. The RTL form cannot show this. The test protocol now states
the window, which lies outside the 20 ns input budget of the test pins, and
the testbench allows one whole late pulse only for a fall outside that budget.

At ss one ``clk_smp`` edge that resumed shifting came 64 ps after a
``clk_shift`` edge, so both latencies explained it, and the testbench took it
for the functional clock and reported a mixed high phase. The fall that ends
such a pulse now decides its clock.

The controller with its latch gate replaced by an AND gate
(``make clock_control_self_test``) fails with 1,722 errors, each a high phase
cut short where a gate enable fell while the clock was high.

Not checked: Icarus applies no SDF timing checks, so setup, hold and width at
the controllers' flops rest on static timing. Only one register per domain is
simulated, the one with the largest distortion, and the other leaves are
covered by the static distortion figure alone. The netlist form has no fault
self-test of its own.
