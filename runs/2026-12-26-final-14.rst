Final-14: the second pass through the final stage and a recorded sign-off
=========================================================================

Run final-14 is the final stage, the GDS, the views and ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` on the database of eco-14
(route-11 of cts-10, the netlist frozen at cd0190c), at commit
c7b6d0a (later commits up to the record change only documents). Every stage came from ``make`` in ``build/cpi``, each rebuilt
where its inputs' content had changed.

Final stage
-----------

Filler took 467,475 instances; the core is 47% used (3,252,218 um2 of
cells). Timing of the final stage on its own extraction, func::

    slow setup wns  -2.381 ns tns  -124.701 ns, hold wns  -0.183 ns tns    -0.532 ns
    fast setup wns   4.169 ns tns     0.000 ns, hold wns  -0.124 ns tns    -1.405 ns

against the ECO's estimate of -0.838 ns and +0.052 ns (eco-13, new nets
without wire). The worst clk_smp path, slow corner::

    launch clock at u_front_end/lane[3].u_farrow/a_1[0][13]     5.51 ns
    ...
    u_front_end/lane[3].u_farrow/_7049_/X  xor2_4  0.23 pF, slew 2.42 ns, 1.97 ns
    place16115/X                            buf_12  40 loads,            1.02 ns
    capture clock at curve_2[0][48]                                     4.82 ns
    slack                                                              -2.38 ns

It loses 0.69 ns to the two taps' skew and about 1.5 ns to one net of
0.23 pF that the repair made (its buffer was timed without wire). The worst
clk_sys path (-0.70 ns) runs from the input ``tap_ready`` (7.8 ns of input
delay) through four hold delay cells that the hold repair put in for the
capture clock's 3.7 ns of latency. 1,471 pins break the 0.75 ns slew limit
at ss; the worst (5.17 ns) are nets driven by the repair's own
``load_slew`` and ``wire`` buffers, with their diodes.

Clock script
------------

``make check_clock_final`` (extracted, the nets renamed)::

    domain       sinks insertion     limit      skew     limit  result
    clk_smp       5192     5.916     3.500     1.826     0.600  FAIL
    clk_sys       2223     5.614     3.500     1.951     0.600  FAIL
    clk_reg       1082     3.143     3.500         -         -  pass

    controller   functional     shift difference     limit  result
    u_smp_clock       1.004     0.713      0.292     0.300  pass
    u_sys_clock       0.599     0.479      0.120     0.300  pass

    clock network: 11576 pins, worst slew 1.738 ns at smp_clock_tap_26_pad_1/A, limit 0.750 ns, FAIL

The slowest clock-network pins are the first pads of the taps, at the far
end of the branch nets.

Sign-off
--------

``make signoff SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` ran the whole
sign-off with ten jobs and, beside it, the project's own scripts. Groups of
the sign-off run (seconds from its start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 264 s
    FAIL  crossings    18 of 20 items passed, 345 s
    FAIL  antenna      1 of 2 items passed, 423 s
    PASS  placement    4 of 4 items passed, 542 s
    PASS  grid         7 of 7 items passed, 1009 s
    PASS  gatesim      20 of 20 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  power        5 of 5 items passed, 1153 s
    PASS  macros       7 of 7 items passed, 1155 s
    FAIL  parasitics   0 of 3 items passed, 1256 s
    OPEN  electrical   10 of 28 items passed, 1257 s
    OPEN  slack        54 of 66 items passed, 1260 s
    PASS  corners      15 of 15 items passed, 1262 s
    PASS  rtl          6 of 6 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 1760 s
    OPEN  clocks       23 of 27 items passed, 1880 s
    PASS  constrained  26 of 26 items passed, 1880 s
    PASS  sdc          32 of 32 items passed, 1881 s
    PASS  exceptions   3 of 3 items passed, 1881 s
    FAIL  lvs          9 of 10 items passed, 2097 s
    FAIL  routing      3 of 6 items passed, 2204 s
    FAIL  drc          3 of 5 items passed, 3541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cpi (not signed off): 20 passed; failed: crossings, routing, antenna, drc, lvs, parasitics, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Failing items, in short (the log gives each in full):

- crossings: the last flop of scan chain 2 is ``u_registers.u_smp_config_sync.held``,
  and its path to ``scan_out[2]`` in func is taken by the qualified entry for
  that held word, which finds no qualifier, so the later entry for the chain
  outputs matches nothing. The entries' order, not the structure, decides
  it; it was not a failure on final-6, whose chains ended elsewhere. With
  the chain-output entries moved ahead of the qualified ones, ``signoff run
  --only crossings --out build/signoff/cpi.crossings`` on the same database
  passed 20 of 21 items in 108 s, the 21st being the pending row, since
  removed.
- antenna and record: nothing failed under their pending rows, which are
  removed; the run wrote 16 figures to ``runs/signoff.csv``.
- drc: minimum area on met3 (m3.6, 21 spots) and met4 (m4.4a, 2 spots),
  the spots that routing finds on the clk_reg trunk nets. Density was not
  checked; the SRAMs are black boxes.
- parasitics, lvs and routing: 48 nets are open, among them new nets of the
  ECO's repair buffers (``net34208``, in 13 pieces, from ``load_slew34225``)
  and clock trunk nets (``smp_clock_tap_29_n``, ``smp_clock_branch_10_n``,
  ``sys_clock_branch_2_n``). The same check on route-11's database
  (``signoff run --only routing -D layout=5_route``, 528 s) passed 5 of 5, so
  the ECO's routing made the opens, while its router reported no violation.
  The check on ``6_eco_droute.odb``, the ECO's database after its main
  routing and before the antenna rounds, found the same 48 open nets and
  22 and 2 minimum-area spots, so the main routing of the changes made
  them, not the antenna rounds.
  Routing also finds minimum-area violations on met3 and met4 at 23 spots
  of ``reg_clock_branch_2_n`` and ``reg_clock_tap_0_n``.
- clocks: clock-pin slew at tt up to 770 ps at 338 of 8,504 pins (the
  controller's ``capture_open`` flop first), port skew of clk_sys 0.52 ns
  at 20 of 244 port registers.
- electrical: slew at 1,479 pins at ss, capacitance at 15.
- slack: setup -2.38 ns at ss in func and capture, hold -0.18, -0.20 and
  -0.12 ns at ss, tt and ff in every mode, removal -0.02 ns at tt.

IR drop, power, gate-level simulation (20 of 20), equivalence, coverage,
mutants (27 of 30 and 18 of 20 killed), placement, the grid, the macros,
the corners and the constraints passed.

The project's own scripts:

=========================  ======  =============================================
step                       result  figure
=========================  ======  =============================================
check_clock_final          fail    insertion and skew, clock-network slew
scan_shift                 pass    eight chains of 1,059 to 1,060, spread 0.1%
check_floorplan_final      pass    9 of 9
clock_control (RTL)        pass    1,490 patterns
clock_control_netlist      fail    at ss, clk_sys high phase 7.358 ns, 0.455 ns
                                   short against a tolerance of 0.350 ns;
                                   ff passes
four_state                 pass
check_views                pass    0 failed
=========================  ======  =============================================

The controller simulation on the netlist passed on final-6. On final-14 the
clk_sys controller's output is high for 7.358 ns of its 15.625 ns period at
ss, 0.455 ns short of half, against the 0.350 ns tolerance that the
integration notes derive; its cause has not been read yet.

