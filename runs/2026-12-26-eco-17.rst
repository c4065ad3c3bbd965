ECO-17: the clock nets routed anew on met3 and met4, and a second repair round
==============================================================================

Runs trunk-17, eco-17 and final-17 start from the database of eco-16
(``6_eco_antenna.odb``, the release 1.0 database before filler). They
answer the clock misses of final-16 (insertion, skew and clock slew, review
W2) and its hold misses at tt and ff. Every stage came from ``make`` in
``build/cpi`` at 14 threads.

Cause: the trunk rule sent the trunk to met1 and met2
-----------------------------------------------------

Final-16's DEF was read net by net for every clock net. The 16 branch nets
of clk_smp carry 950 to 2,860 um of wire, nearly all of it on met1 and met2
(``smp_clock_branch_6_n``: 1,687 um of met1, 1,168 um of met2, nothing
above; ``smp_clock_branch_2_n``: 1,364, 1,087 and 121 um of met3), and so
do clk_sys's branches and several taps and leaves (``sys_clock_tap_0_n``:
2,492 um, 1,414 of them on met1). Final-16's slow SPEF gives
``smp_clock_branch_2_n`` 0.457 pF and 4.6 kohm over its 84 resistors. That
is the 1.1 to 1.4 ns of wire per branch and tap that W2 measured, and the
1.99 ns of slew at the pads of taps 8 to 11.

The routing stage gives every trunk net the ``clock_trunk`` rule, double
width and double spacing on met3 and met4 only. The global router then
counts such a net as two or three tracks on met3 and met4 and as one on
met1 and met2, and takes met1 and met2.

A probe on ``6_eco_antenna.odb`` (incremental global route of three branch
nets, with the clock layers set to met3 to met4 and met1 and met2 reserved
at 0.95 or at the flow's 0.45 and 0.35) gave the same guides every time,
the old ones on met1 and met2: the incremental router does not route again
a net that still has its guides, however the net is marked. With their
guides cleared the nets got no route at all (GRT-0241). Created anew under
the same name, as the ECO does for nets without a guide (FLW-0618), they
were given 990 to 1,090 um of met3, 580 to 770 um of met4 and about 200 um
of met2, with the flow's layer adjustments as well as with the reserved
ones. The ECO's reroute of nets with dangling vias (review W4) marks nets
and keeps their guides, so it followed the old paths off the rule.

Trunk-17: 225 clock nets routed anew (``6_eco_trunk``)
------------------------------------------------------

``flow/stages/6_eco_trunk.tcl`` takes every clock net whose pins span more
than 150 um (half-perimeter of their box) off the rule, creates it anew
under its name with clock layers met3 to met4 in that session, routes it,
checks for dangling vias and runs up to two antenna rounds. 225 nets were
selected (118 of clk_smp's tree, 36 of clk_sys's, 29 of clk_reg's, 12
macro clock nets, the six controller legs and 24 leaves of the module
gates' copies), listed in ``reports/6_eco/trunk_nets.txt``.

=========  ==============  =============
layer      routed before   routed after
=========  ==============  =============
met1       51.2 mm         16.1 mm
met2       46.1 mm         23.6 mm
met3       22.1 mm         54.9 mm
met4        7.3 mm         28.5 mm
=========  ==============  =============

Detailed routing went from 2,901 violations to none in six passes, with no
dangling via. The longer met3 and met4 runs broke the antenna rule on 35
nets; the first round inserted 162 diodes (then 4 nets), the second 22,
and one net (``reg_clock_branch_2_n``) was left for the next stage's
rounds. The stage's first attempt stopped at ``check_placement``: the
diodes' own legalization had put one within the conb_1 padding beside
``u_test_clock/u_reg_gate/gate_31`` (DPL-0011). The diodes are now
legalized again alone, with every other cell held. The second attempt
took 2,646 s.

The clock script on the trunk database and its extraction
(``make check_clock_trunk``), func mode:

=======================  =============  =============
figure (ss)              final-16       trunk-17
=======================  =============  =============
clk_smp insertion        5.948 ns       5.066 ns
clk_smp skew             1.455 ns       0.769 ns
clk_sys insertion        5.536 ns       4.887 ns
clk_sys skew             1.722 ns       1.035 ns
clk_reg insertion        3.417 ns       3.305 ns
legs, smp / sys          0.300 / 0.120  0.160 / 0.136
clock-network slew       1.987 ns       0.909 ns
clk_sys skew at ff       0.666 ns       0.401 ns
=======================  =============  =============

What is left of the insertion, read on the trunk database at ss (path to
``u_fold/lane[0].u_lane/u_ram/macro``, clk_smp): port and leg 0.47 ns (the
leg buffer drives 0.43 pF, 0.62 ns of slew at the switch), switch (a22o_4)
0.82 ns, gate (sdlclkp_4, 16 branches, 0.68 ns of slew) 0.72 ns, branch
0.66 ns, tap pad with the branch wire 0.85 ns, tap 0.36 ns, macro pad and
buffer 0.64 ns. The root alone (leg, switch and gate) takes 2.0 ns of the
3.5 ns limit. The taps' outputs spread over 0.57 ns in clk_smp (3.90 to
4.47 ns) and 0.41 ns in clk_sys, and the branches' outputs over 0.26 and
0.29 ns; the rest of the skew lies under the taps, such as the clk_sys leaf
``sys_clock_leaf_0`` whose net spans about 2 mm to the reset synchronizers.

Eco-17: second repair round (``6_eco2_timing.tcl``, ``6_eco2``)
---------------------------------------------------------------

The trunk database is extracted at ss, tt and ff
(``flow/stages/6_eco_extract.tcl``), and a second repair round runs one
mode per session on it at the three corners: repair of slew and
capacitance and of setup in func (no gate cloning), hold in every mode with
a margin of 0.05 ns, the scan flops' D and DE pins left out in shift. The
sessions' own figures (``reports/6_eco/timing2_*.txt``):

===========================  ==================  ==================
figure                       before the round    after the round
===========================  ==================  ==================
setup ss, func               -1.231 ns (-24.2)   -0.461 ns (-7.0)
hold tt, func                +0.091 ns           +0.091 ns
hold ff, func                +0.054 ns           +0.054 ns
hold ff, shift               -0.076 ns at 11     +0.054 ns
setup ss, capture            -0.860 ns           -0.860 ns, not
                                                 repaired (func
                                                 covers its paths)
slew / capacitance, func     1,476 / 6 pins      1,167 / 6 pins
===========================  ==================  ==================

The new routing of the clock alone took setup at ss from -1.352 to
-1.231 ns and removed final-16's hold misses at tt and ff before any
repair. The capture session reads the trunk extraction over the functional
session's database, so the nets that the functional session split keep
their whole old parasitics there and read pessimistic (the weakness the
first round has as well).

The ECO's routing session (``6_eco.tcl`` with ``ECO_INPUT=6_eco2_capture``)
placed and routed 189 changed cells and 420 nets; 2 nets got no guide and
were created anew (FLW-0618). Its first attempt stopped after 579 s at a
pin without an access point (``u_registers/request_data[10]``'s RESET_B,
DRT-1231); the second attempt rerouted that pin's net from the start and
routed clean, with no dangling via, in 2,807 s. Its two antenna rounds
inserted 20 and 10 diodes and left ``u_front_end/u_code_correlator/net24866``
at a met1 side-area ratio of 432.91 against 400, which one round of the
new stage ``6_eco2_antenna`` cleared (1 diode, 780 s).

Slew and capacitance that the repair does not reach
---------------------------------------------------

``repair_design`` judges a net's repair by its placement estimate. Of the
1,476 slew pins over 0.75 ns at ss on the trunk database, 783 are antenna
diodes on long nets, and many nets are routed far longer than their
estimate: ``u_fold/lane[2].u_lane/read_data[19]`` joins the SRAM's
``dout1[19]`` to its capture register 30 um above it, but its route runs
east on met3 along the macro's edge to x 1,323 um, up on met4 and back
west, 630 um in all, with 11 diodes, which is the 129.6 fF on that pin.
The repair found 197 slew nets and resized 36 cells. These misses are not
fixed; the next step is a reroute of such nets from the start (created
anew, as above) before the repair, and buffers placed by the extracted
load.

Final-17
--------

The final stage's own extraction (``reports/6_final/timing.txt``): setup
-0.762 ns at ss (TNS -13.50 ns) against final-16's -1.352 ns (-41.76),
hold +0.054 ns at ff (final-16 -0.051 ns) and +0.282 ns at ss. Sinks'
latencies (``reports/6_final/clocks_insertion.txt``, ss): clk_smp 3.85 to
4.72 ns, clk_sys 3.64 to 4.65 ns, clk_reg 2.72 to 3.21 ns.

Sign-off of final-17
--------------------

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` at commit
253b228 (4,106 s for the DRC group, the longest): SIGNOFF OPEN, not signed
off, 26 groups passed, slack, clocks and electrical open. Beside it the
clock script and the controller simulation on the netlist failed, and the
scan shift simulation, the floorplan check, the controller simulation on
the RTL, the four-state simulation and the view checks passed.

=============================  ============================  ============================
figure                         final-16                      final-17
=============================  ============================  ============================
setup, ss, func                -1.352 ns, 112 endpoints      -0.762 ns, 58 endpoints
hold, tt / ff                  -0.068 / -0.054 ns            +0.087 / +0.052 ns
port skew, clk_smp, ss         0.527 ns                      0.285 ns
clock-pin slew, tt             775 ps at 338 pins            612 ps at 341 pins
signal slew over 0.75 ns       1,564 / 193 / 19 pins         1,267 / 126 / 0 pins
(ss / tt / ff)
capacitance over, ss           6 pins, 129.6 fF              6 pins, 128.1 fF
insertion, clk_smp / clk_sys   5.948 / 5.536 ns              5.057 / 4.884 ns
skew, clk_smp / clk_sys        1.455 / 1.722 ns              0.758 / 1.032 ns
clk_shift in capture           3.541 ns                      3.526 ns
clock-network slew             1.987 ns                      0.907 ns
legs, smp / sys                0.300 / 0.120 ns              0.160 / 0.136 ns
clk_sys distortion, ss         0.450 ns                      0.615 ns
power, tt                      156.9 mW                      157.1 mW
IR drop, VDD / VSS             0.28 / 0.27%                  0.28 / 0.27%
=============================  ============================  ============================

The clk_sys high phase in the controller simulation on the netlist got
worse: 7.197 ns at ss against 7.361 ns on final-16 (tolerance 0.350 ns).
Read stage by stage at ss on final-17, the rising edge passes the
controller's gate copy 0.24 ns later than the falling one, the branch
clkbuf_16 0.23 ns, the tap clkbuf_16 0.19 ns, the leaf 0.08 ns and the leg
buffer 0.05 ns. A likely reading, not checked further: the long resistive
wires of final-16 slowed both edges alike, and on met3 and met4 the cells'
own asymmetry shows. An inverting tree
(inverter pairs in place of the branch and tap buffers) would cancel it;
it is not built.

Clock-pin slew at the typical corner (612 ps against 150 ps at 341 pins
in sign-off) was read again with OpenSTA alone on final-17's database and
typical SPEF: of the 350 register clock pins over 150 ps there, 288 hang on
the front end's gate copies (``u_front_gate/leaf_*``, sdlclkp_4 with up to
10 sinks), 20 on the back end's, 9 on macro clock buffers and 21 on
clkbuf_16 leaves. The gate copies' routed nets are longer than the 120 um
that the specification's figure of 126 ps assumes. Smaller groups per copy,
or a clkbuf after each copy, is the fix not yet tried.

Next steps, in the order of their expected gain: the root of each fast
domain (leg, switch and gate, about 2.0 ns at ss) rebuilt with a stronger
leg and the gate driving one clkbuf_16 in place of 16 branches; the taps
balanced on the new routed parasitics (0.57 ns of spread in clk_smp); an
inverting branch and tap level for the duty cycle; the trunk rule taken off
in the routing stage; and the long nets of W11 created anew before the
repair.

Attempts per open target
------------------------

Issue 8 lets a target stay open once three different, well-founded
attempts have missed it. The attempts so far, from the runs table and the
run records:

================================  ================================================  ========
open target (final-17)            attempts                                          count
================================  ================================================  ========
insertion, clk_smp and clk_sys    tree builder (final-6); four-level structure      five
                                  with gate copies (cts-10, route-11); clock nets
                                  held to met3 and met4 (route-12, overflowed);
                                  taps balanced on the routed database (eco-12,
                                  did not route); long clock nets renewed on met3
                                  and met4 (trunk-17)
skew, clk_smp and clk_sys         taps padded on placement parasitics (cts-10);     three
                                  tap balance on the routed database (eco-12);
                                  long clock nets renewed (trunk-17)
clock-network slew                four-level structure (cts-10); met3 and met4      three
                                  (route-12); long clock nets renewed (trunk-17)
setup at ss                       timing-driven placement and regions (place-4 to   four
                                  place-8); ECO repair (eco-6); repair with
                                  estimated new nets, no clone (eco-15); second
                                  round on the new extraction (eco-17)
signal slew                       repair at global route (route-8a, route-9,        four
                                  stopped); ECO repair on the extraction (eco-6);
                                  ECO repair with estimated new nets (eco-15);
                                  second round (eco-17)
SRAM dout1 capacitance            ECO repair on the extraction (eco-6); ECO repair  three
                                  with estimated new nets (eco-15); second round
                                  (eco-17)
clk_shift in capture (3.53 ns)    clk_reg tree in the four-level structure          two
                                  (cts-10); long clock nets renewed (trunk-17)
clock-pin slew at tt              leaves of at most 24 sinks and gate copies of at  two
                                  most 10 (cts-8, cts-10); long clock nets renewed
                                  (trunk-17)
clk_sys high phase (W5)           none aimed at it; the tolerance is kept           none
================================  ================================================  ========

The last three rows have had fewer than three attempts, so issue 8 stays
open.
