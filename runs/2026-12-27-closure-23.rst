Closure-23: the front end held to its steps, and repair at global route
========================================================================

Run record Closure-22 ended with the adopted flow (place-22e, route-22j)
at -2.07 ns of setup at ss on the global routes and with three open rows
of the review of global routing: the placer held the front end to the
bounding box of its stepped boxes (G4), the routing stage repaired nothing
after global routing (G6), and the balance at global route had no guard
against a tap made late by its own wire (G8). This record closes the
first two at their cause and adds the guard. The runs were made in trial
build folders with the stage scripts called directly (``build/t23gp``,
``build/p23a``, ``build/p22r``), each from the database named as its start.
The flow as it stands after them is the commit of this record.

Corner blockages during global placement
----------------------------------------

Global placement keeps a group inside the bounding box of its region's
boxes and does not see the steps between them (place-22e: 7,538 front-end
cells in the corners). The placement stage now closes every part of that
bounding box that no box covers with a placement blockage, for global
placement only, and removes the blockages with the regions. A short
global placement to an overflow of 0.3 on place-22e's floorplan (trial
gp-23) left 81 of 55,472 front-end cells outside the old steps, and 33
outside the redrawn ones.

With the steps honoured, the old boxes (1.19 mm2) gave the placer too
little room, as in place-21::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density 0.5800.

so the steps were redrawn from the place of the clk_smp controller that
the clock-tree stage chose in cts-22e (x 920, y 1,731): every point of the
boxes lies within 2,000 um of it (Manhattan), the south-west steps run
down to y 142 um, and the north-west cut is gone. The boxes give 1.33 mm2,
and the placer raises the density only to 0.52.

=========  ==================================  ========  ===========  ========  =========
run        front end                           region    legalised    WNS (ns)  TNS (ns)
                                               (mm2)     HPWL (m)
=========  ==================================  ========  ===========  ========  =========
place-22e  bounding box of the old steps       1.38      3.21         -1.89     -93.49
           (7,538 cells in the corners)
place-23a  redrawn steps, corners blocked      1.33      3.29         -2.34     -64.05
=========  ==================================  ========  ===========  ========  =========

Slack is at ss with ideal clocks (``reports/3_place/timing.txt``). The
stage took 5,325 s at eight threads, beside a detailed routing at six.
The picture ``runs/2026-12-27-route-23a.png`` (cells by unit, route-23a's
global-route database) shows the front end in its steps.

The clock-tree stage on place-23a (cts-23a) read -1.283 ns of setup at ss
(TNS -19.86 ns) against -1.527 ns on cts-22e, and +0.044 ns of hold at ff.
It set the clk_smp controller 110 um further east than in cts-22e::

    u_smp_clock   27 cells moved to x  1030.1 y  1730.9, legs  1814 and  1410 um, farthest sink  2233 um

(cts-22e: x 920.1, legs 1,704 and 1,520 um, farthest sink 2,343 um).

Repair at global route
----------------------

The routing stage now runs ``repair_design`` with the correlation's
global-route margins and ``repair_timing -setup`` on the global routes'
parasitics after the tap balance, inside one incremental routing session.
A first trial on route-22d (Closure-22) lost 2.1 ns at once because the
repair removed two buffers of a long net and never recovered them::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.056 | ...
      10* |       2 |       7 |        0 |      0 |     0 |    -0.0% |   -4.150 | ...

so buffer removal is skipped. On route-22j's database (trial
gr-repair-22j, four threads) repair_design took 33 s and repair_timing
146 s:

=================  ==============  ==============  ================
database           setup ss (ns)   TNS ss (ns)     hold ff (ns)
=================  ==============  ==============  ================
route-22j          -2.071          -106.49         -0.054
gr-repair-22j      -0.457          -1.25           -0.054
route-23a, before  -1.888          -142.75         -0.034
route-23a, after   -0.171          -0.61           -0.034
route-23a, final   -0.186          -0.74           -0.034
=================  ==============  ==============  ================

Route-23a is place-23a's clock-tree and hold stages routed globally by the
new stage (735 s at eight threads), "final" after antenna repair
(``reports/5_route/timing_global*.txt``). Global routing ended without
overflow. Repair found 291 slew violations (273 cells resized, 45 buffers)
and 252 failing endpoints (150 buffers, 767 cells resized, 153 pin swaps,
one clone). The routing stage's own log of route-23a was overwritten by
the detailed routing started from the same folder; the figures above come
from its reports and from the lines read off the log while it ran.

The 20 worst endpoints left on route-23a's global routes are all in the
product stages of the derotators (lane 2 ``yi_sine_2``, -0.186 ns; lane 5
``yq_sine_2``, -0.098 ns) and the Farrow interpolators (``curve_2`` and
``linear_2``, down to -0.050 ns) and in the configuration copy into the
timing loop (``rate_part``, -0.034 ns).

Clocks at global route
----------------------

The clock script on route-23a's global routes (``check_clock_global.log``),
func at ss, against route-22j:

=============================  ==============  ==============  =======
figure                         route-22j       route-23a       limit
=============================  ==============  ==============  =======
clk_smp insertion / skew       4.466 / 0.531   4.689 / 0.638   3.5 / 0.6
clk_sys insertion / skew       3.393 / 0.418   3.334 / 0.461   3.5 / 0.6
clk_reg insertion              2.795           2.833           3.5
clk_shift insertion, capture   2.874           2.914           3.5
legs, u_smp_clock / sys        0.102 / 0.005   0.034 / 0.117   0.3
clock-network slew             0.591           0.630           0.75
=============================  ==============  ==============  =======

Every figure passes at ff. clk_smp's latest sink is now lane 0's macro
clock pin (``u_fold/lane[0].u_lane/u_ram/macro/clk0``, 4.689 ns), at the
south end of the west column, 150 ps after the latest register tap (4.535
ns): the balance at global route times the register taps and not the
macro clock buffers, and the controller stands further from that macro
than in cts-22e. clk_smp's skew therefore fails at global route (0.638 ns)
where it passed on route-22j. The insertion stays over its limit for the
cause of review row C1.

The balance's first round changed 35 taps, its second none. The new guard
(a tap more than 0.25 ns after every other tap without pads is no target,
FLW-0513) did not act on route-23a.

The clock path to that pin shows the cause. Lane 0's macro tap still
carried the two pads that the clock-tree stage gave it on placement
estimates (0.86 ns), because the balance at global route matched only the
register taps' names::

    smp_clock_branch_8_stage_1/X (sky130_fd_sc_hd__clkbuf_16)     3.448
    smp_clock_macro_tap_11_pad_1/X (sky130_fd_sc_hd__clkbuf_4)    4.009
    smp_clock_macro_tap_11_pad_2/X (sky130_fd_sc_hd__clkbuf_4)    4.304
    smp_clock_macro_tap_11/Y (sky130_fd_sc_hd__clkinv_8)          4.473
    macro_clock_buffer_11/X (sky130_fd_sc_hd__clkbuf_8)           4.739

The balance now times and pads or trims the macro taps with the register
taps. Route-23b is the routing stage so changed on cts-23a's hold
database: the first round took one pad off ``smp_clock_macro_tap_11`` and
off four register taps and padded 35 early taps, and global routing
ended without overflow after 9 extra iterations (demand 583,038 tracks,
939 s at three threads). Setup is as on route-23a (-0.186 ns, TNS -0.739
ns). The clock script on its global routes:

=============================  ==============  ==============  =======
figure, func at ss             route-23a       route-23b       limit
=============================  ==============  ==============  =======
clk_smp insertion / skew       4.689 / 0.638   4.556 / 0.505   3.5 / 0.6
clk_sys insertion / skew       3.334 / 0.461   3.334 / 0.461   3.5 / 0.6
clk_shift insertion, capture   2.914           2.914           3.5
clock-network slew             0.630           0.630           0.75
=============================  ==============  ==============  =======

clk_smp's skew passes again, and its latest sink is lane 0's other macro
clock pin (``clk1``, 4.556 ns). Only clk_smp's insertion fails, for the
cause of review row C1.

Detailed routing on the new stage
---------------------------------

No database meets the issue's condition for detailed routing (clk_smp
insertion at global route), so the detailed routes below are measurements
of routing time and of the global-route estimate, not candidates for a
release. Route-23a's detailed routing was stopped after 40 minutes when
route-23b replaced it.

Route-22r routed gr-repair-22j's database in detail at six threads: 2,748
s to no violations, then three antenna rounds with detailed routing each,
6,584 s in all, with no antenna violation left. Extracted, its functional
setup at ss is -0.176 ns (TNS -0.29 ns) and hold at ff -0.004 ns, where the
global routes read -0.457 ns; the global-route estimate is 0.28 ns
pessimistic at the worst endpoint, as the correlation record expects. The
ECO's timing sessions (``reports/6_eco/timing_*.txt``) left func at -0.077
ns and capture at -0.223 ns (three endpoints) before their changes were
routed, and repaired 84 hold misses in shift. The rest of the chain ran to
its end at six threads: ``6_eco`` 2,627 s (routing clean, one antenna
round), ``6_eco_antenna`` 123 s and ``6_final`` 394 s, and the GDS was
streamed with the flow's script outside make. On the final database
(route-22r's chain, ``reports/6_final/timing.txt`` and the clock script on
its extraction):

=============================  ==============  ==============  =======
figure                         final-19        route-22r,      limit
                               (release 1.3)   final stage
=============================  ==============  ==============  =======
setup at ss, func              -1.00           -0.062          0
hold at ff                     pass            +0.050          0
clk_smp insertion / skew       4.66 / 0.457    4.321 / 0.533   3.5 / 0.6
clk_sys insertion / skew       3.93 / 0.423    3.344 / 0.396   3.5 / 0.6
clk_reg insertion              not read        2.673           3.5
clk_shift insertion, capture   3.42            2.782           3.5
legs, u_smp_clock / sys        not read        0.051 / 0.042   0.3
clock-network slew             0.96 (8 pins)   0.606           0.75
=============================  ==============  ==============  =======

Every clock figure passes at ff. The final stage reports one pin at the
slew limit (``u_fold/lane[2].u_lane/wire35448/A``, 0.75 ns, slack -0.00).
Route-22r's database is not what ``make`` builds from main (its repair ran
after the antenna repair of route-22j, and route-22j's balance did not
time the macro taps), so it is no release candidate.

Sign-off on route-22r's final database
--------------------------------------

``signoff run signoff/cpi.toml -D build=build/p22r -j 6 --only
logic,layout,decks,timing`` (the function group, which judges the RTL and
the bench and not the layout, and the project group were left out, so the
verdict is partial). Against release 1.3's open rows:

===============  =============================  =================================
check            final-19 (release 1.3)         route-22r's final stage
===============  =============================  =================================
slack            setup -0.998 ns at ss, 63 and  setup -0.063 ns at ss in func and
                 48 endpoints in func and       capture, 3 endpoints (TNS -0.125
                 capture                        ns), lane 2's derotator products;
                                                hold passes everywhere
electrical       slew over 0.75 ns at 1,299     slew 0.7549 ns at one pin at ss;
                 pins at ss, capacitance at 6   capacitance 31.17 fF at one SRAM
                 pins, up to 128.3 fF           ``dout1`` pin (limit 27.56 fF)
clocks           open                           every item passes
===============  =============================  =================================

The clocks check's only failure is that its pending row names failures
that no longer occur. Size, structure, equivalence, antenna, placement,
crossings, grid, power, parasitics, macros, corners, IR drop, exceptions,
constrained, sdc, routing, rtl, LVS and DRC pass (DRC took 4,017 s of the
run). The verdict line::

    SIGNOFF FAIL cpi (not signed off): 19 passed; failed: clocks; open: slack, electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Route-23b, the flow of main before the fourth freeze, was routed in
detail at eight threads (``make route``'s stage called directly): 2,075 s
to no violations, then antenna rounds at 49, 5 and 1 nets with detailed
routing each, 5,349 s in all, no antenna net left. Extracted, the ECO's
functional session reads setup at ss +0.004 ns (no failing endpoint) where
the global routes read -0.186 ns, hold at ff -0.011 ns at three endpoints
and seven slew pins; after its repair, hold +0.051 ns and two slew pins
(``reports/6_eco/timing_func.txt``). The rest of the chain ran at eight
threads: ``6_eco`` stopped once at a pin without an access point
(FLW-0615) after 691 s and routed clean in its second attempt (1,087 s),
then ``6_eco_antenna`` (128 s) and ``6_final`` (445 s). On its final
database (final-23b):

=============================  ==============  ==============  =======
figure                         route-22r,      final-23b       limit
                               final stage
=============================  ==============  ==============  =======
setup at ss, func              -0.062          +0.004          0
hold at ff                     +0.050          +0.051          0
slew over the limit (stage)    1 pin           2 pins, 0.79    0.75
clk_smp insertion / skew       4.321 / 0.533   4.440 / 0.478   3.5 / 0.6
clk_sys insertion / skew       3.344 / 0.396   3.300 / 0.452   3.5 / 0.6
clk_reg insertion              2.673           2.677           3.5
legs, u_smp_clock / sys        0.051 / 0.042   0.035 / 0.059   0.3
clock-network slew             0.606           0.616           0.75
=============================  ==============  ==============  =======

The slew pins are a macro input buffer of the copy macro and the diode
on its net (``u_copy_ram/macro_input_u_copy_ram_macro_din0_30_43382/A``).

A part of sign-off on final-23b (``--only timing,antenna,routing``, eight
threads) found every slack item passing in every mode at every corner;
the slack check fails only because its pending row now names nothing that
fails, and the clocks check likewise. Electrical is open at the two slew
pins above (0.7866 ns at ss in every mode); every capacitance item passes.
Parasitics, corners, constrained, exceptions, sdc, antenna and routing
pass. The verdict line::

    SIGNOFF FAIL cpi (not signed off): 7 passed; failed: slack, clocks; open: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

clk_smp's latest sink is lane 4's macro clock pin. The picture
``runs/2026-12-27-final-23b.png`` shows the final database (cells and
fillers).

Product stages in the RTL (trial, then the fourth freeze)
---------------------------------------------------------

The paths left at global route are the ones finding 4 of the issue asks
to fix in the RTL. A trial on branch ``rtl-products-23`` forms the
derotator's products from radix-8 digits of the table magnitude with one,
three, five and seven times the sample registered in stage 1, and the
Farrow's from radix-4 digits. On zero-wire synthesis timing at ss (trial
rtl-h23) the derotator's products moved from +0.99 to +3.89 ns (sine) and
+1.11 to +3.60 ns (cosine), the Farrow's curve from +2.47 to +2.81 ns and
linear from +2.37 to +3.40 ns, for 550 more cells. The derotator is proven
equal to the frozen RTL on every cycle for lanes 0 and 5 by k-induction.
The Farrow's first induction was undecided after 38 minutes; split into a
stage-1 task and two product tasks of 64 cases of mu each, every task
closes, and every proof fails on a copy with one wrong digit bit. Bench
16/16, coverage 98.17/98.09%, mutants 27/30 and 18/20 (a new survivor,
``threshold_step`` never reset in ``cpi_tap_output``, not analysed), the
four-state simulation and the model's check pass. One synthesis of the
same derotator logic written differently moved its slack by about 1 ns,
so the synthesis figures are not robust. The trial became the fourth
freeze on main after the runs of this record, none of which used it.

Attempts at review row C1
-------------------------

Two changes of this record touch clk_smp's insertion and were carried to
global routing: the front end held to steps within 2,000 um of the
controller (route-23a, clk_smp 4.689 ns against 4.466 ns on route-22j,
since the controller moved 110 um east, away from lane 0's macros) and the
macro taps in the balance (route-23b, 4.556 ns). Neither changes the
cause that C1 names (a leg of about 1.8 mm and a reach of about 2.2 mm at
ss through the switch, the gate and three trunk stages), and neither
reached the limit.

Not run
-------

No database of this record was built by make from a commit; the stage
scripts were called directly in trial folders, and route-22r's chain
differs from main's flow as said above. Sign-off's function and project
groups were not run on route-22r, and only a part of sign-off (timing,
antenna, routing) on final-23b. No flow run was made on the fourth
freeze's RTL.
