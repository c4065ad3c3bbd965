ECO-15: the open nets of final-14 found and fixed, and the repair timed with wire
===============================================================================

Runs eco-15a, eco-15, final-15, eco-16 and final-16 start from the routed
database of route-11 (cts-10, the netlist frozen at cd0190c). They answer
review row W4 (48 open nets after the ECO, cause not found) and the next
step that final-14 named, the repair of nets that the ECO's own buffers
drive. Every stage came from ``make`` in ``build/cpi`` at 14 threads for
routing.

The 48 open nets of final-14
----------------------------

The ECO's database after its main routing (``6_eco_droute.odb`` of eco-14)
was read net by net. 36 signal nets had no wire and no route guide at all,
while 90,535 of the 90,571 nets had guides. All 36 were among the 93 nets
that the repair had created (``net34168`` to ``net34257``, load_slew, wire
and hold buffers' nets); the other 57 new nets were routed. A replay of the
stage's start on eco-14's input, stopped after
``global_route -end_incremental``, gave the same 36 nets without a guide.
Marking them again by taking a pin off and putting it back, or by moving a
cell on them, did not help (``GRT-0009 rerouting 0 nets``); creating each
net anew under the same name, with its pins moved over, did
(``rerouting 36 nets``, every net then had guides).

The other 12 open nets were clock trunk nets on the trunk's non-default
rule, which the ECO had not touched and the router reworked: their wires
held paths of one point on met3 or met4 (a segment written without its
second point; for ``reg_clock_branch_2_n`` the raw opcodes show ``X 530150``,
``Y 2275620``, extension 300 and then the next path) and vias at the other
ends that touched nothing of their net on one layer. Those are the 23
minimum-area spots that routing and DRC reported (a lone via pad of
0.33 x 0.33 um against 0.24 um2), and each left its net in pieces. All 23
vias lie on exactly those 12 nets.

Fixes in the ECO's routing (``flow/stages/6_eco.tcl``):

- After the incremental global route, every rerouted net with two pins or
  more must have a guide. Those without one are created anew and routed
  again (FLW-0618), and a net still without a guide stops the stage
  (FLW-0619).
- After each detailed routing, ``remove_dangling_vias``
  (``flow/stages/dangling_vias.tcl``) takes out every via whose pad touches
  no other shape of its net and no pin on one of its layers, repeating until
  none is left, and drops the one-point paths left bare. The nets that had
  one are rerouted from the start off their rule, like every rerouted net,
  and the routing is checked again (FLW-0620 to FLW-0623).

On eco-14's database the via removal took out 23 vias on 12 nets, the 23
spots and 12 nets above; the routing check (``signoff run --only routing``
on that database) then passed its minimum-area rules and still found the 36
unrouted nets and the 12 trunk nets open, as expected before the reroute.

The repair timed with wire
--------------------------

The repair sessions read the extraction of the routed database. A net that
the repair created or changed had no parasitics at all (EST-0027), so
eco-14's buffers drove nets of up to 550 um that its timing did not see.
Each session now estimates every net from placement first and reads the
extraction over it: the slack before repair is unchanged (-1.488 ns at ss in
func, both ways), and the placement estimate is the source for every net
that the repair touches.

Run eco-15a, the first functional session so timed, showed a second cause of
final-14's worst path: at iteration 165 of ``repair_timing`` a gate clone
took the worst slack from -0.875 to -1.954 ns at
``u_front_end/lane[3].u_farrow/curve_2[0][48]`` and was kept. It is the path
that failed by 2.38 ns in final-14, where the cloned ``_7049_`` (xor2_4)
drove 0.23 pF at a slew of 2.42 ns. The session was stopped and the setup
repair now runs with ``-skip_gate_cloning``.

Run eco-15, repair sessions (ss, new and changed nets estimated from
placement)::

    func before repair     setup -1.488 ns, TNS -165.06 ns, hold -0.346 ns
    func after repair      setup -0.875 ns, TNS  -15.49 ns, hold +0.052 ns
                           (eco-14: -0.838 ns, TNS -20.46 ns, new nets without wire)
    shift after repair     hold +0.052 ns at ff
    capture after repair   setup -1.006 ns, TNS -27.44 ns, hold +0.052 ns

The shift and capture sessions read route-11's extraction over the
functional session's database, so a net that the functional session split
keeps its old parasitics there (STA-1651) and reads pessimistic. The
sessions' report lines still say "new nets without wire", which is no longer
true.

Run eco-15, routing: 1,034 cells and 1,437 nets changed. The new guide check
found 33 rerouted nets without a guide and created them anew (FLW-0618).
The main routing ended at 0 violations in 9 passes; the via check then took
out 23 dangling vias on the same 12 trunk nets as in eco-14 (FLW-0622), which
were rerouted off their rule in 3 passes to 0 violations with no dangling via
left. Two antenna rounds inserted 105 and 4 diodes and left 2 nets. The
stage took 3,868 s.

Final-15 and the last antenna nets
----------------------------------

The final stage's own extraction of eco-15 (``make views``)::

    slow setup wns  -1.300 ns tns  -42.540 ns, hold wns  -0.102 ns tns -0.238 ns
    fast setup wns   4.187 ns tns    0.000 ns, hold wns  -0.097 ns tns -0.326 ns

(final-14: -2.381 ns, TNS -124.70 ns, hold -0.183 and -0.124 ns). The worst
path now runs from ``u_front_end/u_aligner/window[62]`` to
``lane[3].u_farrow/b_1[0][9]``: 12.3 ns of data, most of it the wire and
buffers between the aligner and lane 3, against a capture clock 0.66 ns
earlier than the launch clock.

Sign-off's routing, antenna and parasitics checks on final-15
(``signoff run --only routing,antenna,parasitics``, its own folder):

- routing: no open net and no minimum-area spot; 7 markers of met3 spacing
  within ``reg_clock_tap_12_n`` at (565.04, 2411.26) to (565.64, 2411.47) um,
  a notch of 0.06 um between two of its own met3 shapes, on one of the 12
  trunk nets that the reroute put off its rule;
- parasitics: every net complete at every corner;
- antenna: the 2 nets that the ECO's rounds left, in
  ``u_fold/lane[2].u_lane`` (met1 side ratio 409.82 against 400, met3
  3081.27 against 2778.20).

A stage of its own, ``6_eco_antenna`` (run eco-16), now runs up to two more
antenna rounds on the ECO's database, each routed with the same guide and
dangling-via checks (``flow/stages/eco_route.tcl``). Its first attempt
inserted 11 diodes, routed to 0 violations in 5 passes, and then stopped at
the dangling-via check: the round's routing had left
``smp_clock_branch_1_n`` with two dangling vias on met4, as the ECO's own
routing had done to the twelve trunk nets. The second attempt reroutes such
nets as the ECO does.

Its second attempt (run eco-16) inserted the same 11 diodes, routed to 0
violations, took out the two dangling vias of ``smp_clock_branch_1_n``,
rerouted that net to 0 violations with no dangling via left, and found no
antenna net (1,567 s).

Final-16
--------

The final stage, the GDS and the views of eco-16, then ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` at commit 2b9e0d1 (the sign-off
run and, beside it, the project's own scripts). The final stage's own
extraction, func::

    slow setup wns  -1.352 ns tns  -41.757 ns, hold wns   0.007 ns tns  0.000 ns
    fast setup wns   4.187 ns tns    0.000 ns, hold wns  -0.051 ns tns -0.155 ns

Clock script (``make check_clock_final``, ss, func)::

    domain       sinks insertion     limit      skew     limit  result
    clk_smp       5192     5.948     3.500     1.455     0.600  FAIL
    clk_sys       2223     5.536     3.500     1.722     0.600  FAIL
    clk_reg       1082     3.417     3.500         -         -  pass

    controller   functional     shift difference     limit  result
    u_smp_clock       1.011     0.711      0.300     0.300  pass
    u_sys_clock       0.599     0.479      0.120     0.300  pass

    clock network: 11575 pins, worst slew 1.987 ns at smp_clock_tap_9_pad_1/A, limit 0.750 ns, FAIL

In capture at ss ``clk_shift`` reaches the clk_reg registers after 3.541 ns
(final-14: 3.267 ns) and clk_sys's skew at ff is 0.666 ns. The four
clk_reg trunk nets that the ECO rerouted off their rule (W4) put 0.27 ns on
clk_reg's insertion. The slowest clock pins are the first pads of clk_smp's
taps 8 to 11, at the end of a branch net that also carries antenna diodes.

Scan shift: eight chains of 1,059 to 1,060 flops, each shifts exactly. The
floorplan check passes 9 of 9. The controller simulation passes on the RTL
and on the netlist at ff, and fails at ss with clk_sys high phases of
7.361 ns (0.451 ns against 0.350 ns; the slice measures 0.450 ns of
duty-cycle distortion from the pins to the watched register, W5). The
four-state simulation and the view checks pass (Liberty within 6.5 ps of
the flat timing at ss).

Sign-off of final-16
--------------------

The first sign-off run, at 2b9e0d1 with eight jobs, judged the database
with pending rows written before it from final-15's routing check. Groups
(seconds from the start)::

    PASS  lock, design, size, coverage, bench, structure, equiv       0 to 252 s
    PASS  crossings    20 of 20 items passed, 511 s
    PASS  placement    4 of 4 items passed, 608 s
    PASS  grid         7 of 7 items passed, 749 s
    PASS  antenna      1 of 1 items passed, 1352 s
    PASS  macros, power, gatesim, parasitics                      1413 to 1619 s
    OPEN  electrical   10 of 28 items passed, 1620 s
    OPEN  slack        58 of 66 items passed, 1622 s
    PASS  corners, mutants, rtl, constrained                      1624 to 2117 s
    OPEN  clocks       23 of 27 items passed, 2118 s
    PASS  sdc, exceptions, ir                                     2118 to 2334 s
    FAIL  routing      5 of 6 items passed, 2346 s
    PASS  lvs          10 of 10 items passed, 2608 s
    FAIL  drc          3 of 4 items passed, 3954 s
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL cpi (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical

Routing and DRC failed only on their pending rows: every check of both
groups passed, so the met3 notch inside ``reg_clock_tap_12_n`` that
final-15's routing check had found is gone (eco-16's routing reworked that
spot), and the rows were stale. They are removed. The open items:

- slack: setup -1.3516 ns at ss in func (112 endpoints, TNS -42.06 ns) and
  capture (110, -41.92 ns), ``u_front_end/u_aligner/window[62]`` to
  ``u_front_end/lane[3].u_farrow/b_1[0][9]``; hold -0.06831 ns at tt and
  -0.053532 ns at ff at 5 endpoints each in every mode; ss hold and
  removal pass.
- clocks: clock-pin slew at tt 775.15 ps at 338 of 8,504 pins (worst
  ``u_smp_clock/capture_open``'s clock pin); clk_smp port skew 0.5274 ns at
  15 of 73 port registers.
- electrical: slew over 0.75 ns at 1,564 pins at ss, 193 at tt and 19 at ff
  (worst the first pads of clk_smp taps 8 to 11, 1.987 ns); of the 1,707
  lines of the ss report, 834 are diode pins, 59 clock pins, 193 SRAM pins
  and 621 other pins, the worst of those the fold's copy-read nets at
  1.73 ns. Capacitance at 6 pins at ss, SRAM ``dout1`` up to 129.6 fF
  against 27.56 fF.

Power on the workload at tt 156.9 mW; IR drop 0.28% on VDD and 0.27% on VSS.
The project's own scripts beside it: the clock script and the controller
simulation on the netlist failed as above, and the scan shift simulation,
the floorplan check, the controller simulation on the RTL, the four-state
simulation and the view checks passed (``5 passed, 3 failed`` with the
sign-off run).

The release run
---------------

With the stale rows removed and the documents written, the same command ran
again at the release commit 8d27f47, on the same database (every stage up to
date)::

    PASS  routing      5 of 5 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 3444 s
    SIGNOFF OPEN cpi (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    6 passed, 2 failed

Every figure equals the first run's (``runs/signoff.csv`` unchanged: setup
-1.3516 ns, hold -0.06831 ns, power 156.93 mW), and the open items are the
ones listed above. The two failed steps beside it are the clock script and
the controller simulation on the netlist.
