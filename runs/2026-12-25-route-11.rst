Cts-10, route-11 and route-12: the merged tree stage routed, and clock wire
===========================================================================

Cts-10 is the clock-tree stage with the changes of the cts-9 trials (the
taps of a branch that spans more than 2,000 um set together near the gate,
the test controller beside its multiplexer) on the placement of place-8, at
8 threads. Route-11 routes it with the routing stage of route-10 at 14
threads. Route-12 is route-11 with the clock nets kept to met3 and met4.
This record also gives a fault in the parasitics that every routed clock
figure of route-10 and every ECO repair of eco-10 was read with.

Cts-10
------

Timing after the tree stage, func::

    slow setup wns  -0.517 ns tns    -4.623 ns, hold wns   0.070 ns tns     0.000 ns
    fast setup wns   4.442 ns tns     0.000 ns, hold wns   0.048 ns tns     0.000 ns

as in trial cts-9t1. The shift hold stage then took shift hold from -0.760
(ss) and -1.591 ns (ff) to +0.264 and +0.045 ns. The two stages took 290 and
121 s.

Route-11
--------

The stage put 458 clock nets on the ``clock_trunk`` rule and buffered 311
SRAM inputs. Global routing reached no overflow after 40 extra iterations;
antenna repair at global route added 7,194 diodes and 747 jumpers in five
iterations and dropped the rule on ``smp_clock_branch_2`` and ``_5``
(GRT-0273). Timing at global-route parasitics, func::

    before antenna repair
    slow setup wns  -1.547 ns tns  -255.678 ns, hold wns  -0.191 ns tns    -0.568 ns
    fast setup wns   3.536 ns tns     0.000 ns, hold wns  -0.267 ns tns    -9.090 ns
    after
    slow setup wns  -1.528 ns tns  -247.995 ns, hold wns  -0.379 ns tns    -2.802 ns
    fast setup wns   3.810 ns tns     0.000 ns, hold wns  -0.460 ns tns    -6.396 ns

Detailed routing reached no violation; the antenna check then found 81
nets, and two rounds of repair and rerouting left none (283 diodes in the
first). The stage took 98 minutes (5,886 s).

Clock nets without wire
-----------------------

The clock-tree stage names each clock cell's output net after the cell
(``smp_clock_tap_26`` drives the net ``smp_clock_tap_26``). In SPEF an
internal node of that net, ``smp_clock_tap_26:53``, reads as pin 53 of the
instance, so OpenSTA's reader reports ``pin not found`` (STA-1652, more
than 1,000 times, then its message limit) and drops the resistors and
capacitors on the node. On the extraction of route-10, ``report_net`` gave
0.00 pF of wire on ``sys_clock_leaf_46`` (17 loads) and on
``sys_clock_branch_1``, whose four loads lie 1,100 um apart.

So every OpenROAD session that read the project's SPEF of the second pass
timed the clock trees without wire: the ECO's three repair sessions of
eco-10 and the clock script on route-10 (clk_smp 4.31 ns and skew 1.04 ns,
clk_sys 3.97 and 1.15 ns, as the README gave them). Sign-off extracts the
layout itself and is not affected; final-6's trees came from the tree
builder, whose net names differ from its cells'.

The ECO's extraction and the sessions that read it now rename those nets
(suffix ``_n``) before extraction: 1,434 nets on route-10. With the wire,
the taps' sinks at the slow corner spread as follows (taps' latest and
earliest sinks, 6_eco_clock's report)::

    route-10   clk_smp 4.307 to 6.558 ns    clk_sys 3.823 to 5.305 ns
    route-11   clk_smp 4.527 to 5.988 ns    clk_sys 3.816 to 5.211 ns

The latest clk_smp sink of route-10 (under ``smp_clock_tap_26``), slow
corner, delays including the wire into each pin::

    clk_smp (in)                              0.05
    smp_functional_leg_buffer  clkbuf_16      0.53    0.58
    switch_cell                a22o_4         0.88    1.45
    u_gate/gate                sdlclkp_4      0.80    2.25
    smp_clock_branch_6         clkbuf_16      0.71    2.95   0.55 pF, 8 loads
    smp_clock_tap_26_pad_1     clkbuf_4       1.72    4.67
    smp_clock_tap_26           clkbuf_16      0.56    5.23   0.52 pF, 18 loads
    smp_clock_leaf_26          clkbuf_16      1.32    6.56

The pad and the leaf, cells of 0.1 to 0.3 ns, take 1.72 and 1.32 ns: the
rest is the wire of the branch net and of the tap net, each about half a
picofarad. The placement parasitics that the tree stage balances on miss
this by up to 2 ns, which is why the routed taps disagree.

Route-12: clock nets on met3 and met4
-------------------------------------

Route-12 is route-11 with ``set_routing_layers -clock met3-met4`` (was
met1-met4), so that the trunk nets run on the layers with about a fifth of
met1's resistance per micron. Global routing stopped after 33 minutes with
GRT-0230 (overflow could not be lowered) and GRT-0116 (finished with
congestion). A trial that made the 999 clock nets that reach a register or
macro signal nets for global routing only, so that the rule would bind the
trunk alone, changed nothing: the router still found 1,475 clock nets
(GRT-0019), so it does not take them from the nets' signal type. The trial was
stopped there. The routing stage keeps met1 to met4 for clock nets.

What is left for the trunk wire is a layer rule on the trunk nets alone, or
the taps placed so that the tap nets are short; neither was run.
