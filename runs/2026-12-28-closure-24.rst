Closure-24: the fourth freeze built by make, and sign-off on it
===============================================================

Run record Closure-23 left the fourth freeze of the RTL without a flow
run, and every database of that record came from a trial folder. This run
is the first ``make signoff SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record``
from a clean clone of main on the fourth freeze (build folder of its own,
stage scripts called by make, ``THREADS`` 8 and ``ROUTE_THREADS`` 14 as
the Makefile sets them). It is called cpi-24 below. The ECO's setup
repair crashed twice on its routed database, and the two fixes went to
main (04ed406, 7e17505) and into the clone before the ECO was run again.
The stages before the ECO stayed up to date by their content hashes, so
the build equals one from a clean checkout of 7e17505.

Stages
------

=================  ========  ===============================================
stage              time (s)  result
=================  ========  ===============================================
1_synth            290       2.96 mm2 of cells and macros
3_place            5,806     legalised HPWL 3.38 m; WNS -0.44 ns, TNS -2.60
                             ns at ss with ideal clocks
4_cts              395       setup +0.030 ns at ss, hold +0.050 ns at ff
4_hold             105
5_route_global     428       0 overflow; setup at ss -2.700 ns before the
                             repair, +0.005 after it, -0.005 ns at the end
                             of the stage; hold at ff -0.075 ns
5_route            4,642     0 routing violations after 10 iterations, two
                             antenna rounds (58 and 9 nets), 4.35 m of wire
=================  ========  ===============================================

The ECO's setup repair
----------------------

The extraction of the routed database read -0.074 ns of setup at ss in
func (6 endpoints, TNS -0.33 ns, worst at
``u_back_end/u_tap_output/buffer[94]``'s DE pin), the first run of this
flow in which the ECO's setup repair had work to do. Its first move
crashed the session twice::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(...)

    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(...)
     6# rsz::BufferMove::doMove(...)

The routed database has no global routes in that session, and both moves
ask the global router for them. Setup is now repaired by sizing alone
(``-skip_pin_swap -skip_buffering -skip_buffer_removal``, with gate
cloning off as before), which took the six endpoints to +0.067 ns with 9
cells sized up. Hold repair inserts its buffers by another path and was
not affected (28 buffers in func).

The same session found two nets over the slew limit that repair_design
left: lane 5's phase net ``u_phase/_055_`` (0.87 ns at three loads,
counted by repair_design and not changed) and an input net of the
response macro with a diode (0.83 ns, not counted), the case of the copy
macro's ``din0[30]`` on final-23b. Each net still over the limit after
repair_design now gets a buf_8 halfway between its driver and the middle
of its loads (FLW-0605)::

    [INFO FLW-0605] u_front_end/lane[5].u_derotator/u_phase/_055_: buf_8 slew_buffer_1 inserted for 3 loads
    [INFO FLW-0605] u_response_ram/net42224: buf_8 slew_buffer_2 inserted for 2 loads

=======================================  ==============  ==============
func session, ss / ff                    before repair   after repair
=======================================  ==============  ==============
setup at ss (ns)                         -0.074          +0.067
hold at ff (ns)                          -0.007          +0.053
slew pins over the limit                 6               0
=======================================  ==============  ==============

The final database
------------------

The ECO's routing session rerouted 145 nets of 83 changed cells. Its first
attempt stopped at pins without an access point (FLW-0615) after 456 s and
the second routed clean (805 s), as the Makefile provides. No antenna net
was left for ``eco_antenna``. The final stage's extraction reads::

    slow setup wns   0.067 ns tns     0.000 ns, hold wns   0.212 ns tns     0.000 ns
    fast setup wns   4.862 ns tns     0.000 ns, hold wns   0.050 ns tns     0.000 ns

with no pin over the slew or capacitance limit, at 48% utilization. The
picture ``runs/2026-12-28-final-24.png`` shows the final database, cells
coloured by unit.

The clock script on the final extraction (``make check_clock_final``):

=========================  ==========  ==========  ==========  =========
figure, ss                 final-23b   cpi-24      limit       result
=========================  ==========  ==========  ==========  =========
clk_smp insertion / skew   4.440 /     4.472 /     3.5 / 0.6   fail
                           0.478       0.545                   (insertion)
clk_sys insertion / skew   3.300 /     3.322 /     3.5 / 0.6   pass
                           0.452       0.554
clk_reg insertion          2.677       2.749       3.5         pass
clk_shift in capture       2.758       2.810       3.5         pass
legs, clk_smp / clk_sys    0.035 /     0.014 /     0.3         pass
                           0.059       0.063
clock-network slew         0.616       0.594       0.75        pass
=========================  ==========  ==========  ==========  =========

Every figure passes at ff (clk_smp 1.649 ns with 0.222 ns of skew). The
latest clk_smp sink is ``u_front_end/u_lane_tags/lag[2][58]``.

The project's other checks in ``make signoff`` passed on this database:
the scan shift simulation (eight chains of 1,276 to 1,277 flops, each
shifts exactly), the floorplan check (9 of 9, utilization 48.5%), the
controller simulation on the RTL and on the routed netlist, and the
four-state simulation. On the routed netlist the largest high-phase
deviation is 0.275 ns of 0.800 ns (clk_smp), 0.217 ns of 0.350 ns
(clk_sys) and 0.111 ns of 0.250 ns (clk_reg) at ss, and 0.128, 0.097 and
0.026 ns at ff. This is the first routed database of the structure with
inverting root and taps that the simulation has read, as review row C9
asks.

Sign-off
--------

``make signoff`` ran sign-off beside the project's checks. Its verdict::

    SIGNOFF FAIL cpi (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not compared because the clone has no reference copy of the
limits beside it; ``signoff run signoff/cpi.toml --only lock`` in the
project's own checkout passed (2 of 2 items). Slack (66 items), clocks
(27), electrical (28), corners, antenna, parasitics, routing, DRC, LVS,
IR (0.29% on each rail), power, grid, macros, crossings, bench (16),
gate-level simulation (20), equiv, coverage and mutants (27 of 30 and 18
of 20) passed. The slack, clocks and electrical rows were taken out of
the pending list after the final stage and before sign-off started,
because the final stage's reports showed no miss there.

The rtl check failed::

    fail registers: 1388 of 10265 registers' next states differ from the RTL: u_back_end.u_correlator.bank_base[2], u_back_end.u_response.write_chip[0], u_fold.lane[0].u_lane.fold_lag_d1[0], u_fold.lane[0].u_lane.fold_lag_d1[1], u_front_end.u_lane_tags.lag[3][0] and 1383 more
    fail macros: 54 of 472 macro inputs differ from the RTL: u_fold.lane[0].u_lane.u_ram.macro/addr1[0], ...
    note: 388 registers of the RTL have no partner: u_front_end.u_timing_loop.symbol_count[2], u_front_end.u_timing_loop.central_valid[1], ...

Its list of open points has 15 registers and 2 SRAM inputs that differ,
1,373 registers and 52 SRAM inputs that are not matched and 266 registers
left undecided. The registers that differ are the timing loop's
``central_valid``, lane tags ``lag[3][0]`` to ``lag[3][8]`` and
``valid[24]``, lane 0's ``fold_lag_d1[0]`` and ``[1]``, the correlator's
``bank_base[2]`` and the response's ``write_chip[0]``, none of them in the
units that the fourth freeze changed. Synthesis keeps ``central_valid[0]``
and ``[4]`` of the six RTL copies, as it did on the third freeze, where
the same check passed on final-22r with no open point. The cause has not
been analysed. The final netlist equals the synthesized one (equiv), and
the gate-level simulation of the final netlist passes every bench item.
The failure stands in the pending list as ``cpi:rtl``.

A probe simulated the RTL beside the final netlist under Verilator 5.046
(zero delay, and again with 1 ns clock-to-output on the netlist's flops,
the kit's cell models, the project's SRAM model, scan_en and test_mode at
0, all registers starting at zero). It compared the registers named above
(``central_valid`` bits 1 to 5 against the kept flop), the front end's
window, mu, interpolated and lane-sample registers and every output but
``scan_out`` after every clock edge, and the accepted taps in order. Its
scripts are not in the repository.

==========================  ===========================  ==========================================
bench case                  ran                          first difference
==========================  ===========================  ==========================================
workload                    58,716 clk_smp cycles,       420.75 us, frame 0's stream: the netlist's
                            38.2 million comparisons     tap i is the RTL's tap i+5 (642 of 644)
seed_edges                  70,750 clk_smp cycles,       168.35 us, the same pattern (2,032 of
                            46.1 million comparisons     2,032 taps)
readback                    stopped at 1.2 ms            161.26 us, the same pattern
resets                      stopped at 1.3 ms            272.2 us, the stream after the resets
==========================  ===========================  ==========================================

In workload no compared register differed in the whole run, and with the
front end compared there was no difference through frame 0's fold. In
seed_edges the named registers of the back end, the lane macros and the
lane tags diverge only after the first wrong stream. The difference
therefore arises in the back end, between the fold's RAM and the tap
port, which the probe did not compare. The cell models were checked
against the typical Liberty functions (230 combinational types, no wrong
row, and a corrupted row was caught); eight sequential types passed a
random test that was not shown failing on a bad input. Sign-off's
gate-level simulation of the same netlist passes every bench item, and
which of the two simulations models the design wrongly has not been
found. The next step is to compare the fold RAM's write port and the
copy and response RAMs' ports in frame 0.

Attempts at clk_smp's insertion
-------------------------------

The review of release 1.3 names the causes of clk_smp's insertion in its
findings 1 to 3: the root (legs, switch, gate, the controller's place), a
balance paid by the latest sinks, and a clock built by ECO stages on the
routed database. These runs changed one of those causes and were carried
at least to global routing. Each figure is the clock script's, at ss in
func, on the global routes unless a later stage is named.

==========  ==========================================  ===========================  ============
run         cause changed (finding)                     clk_smp insertion / skew     run record
                                                        (ns)
==========  ==========================================  ===========================  ============
route-21p   whole structure in the clock-tree stage:    5.814 / 1.255 (overflow)     Closure-21
            legs repeated alike, controller placed by
            the leg rule, switch and gate from the
            budget, inverting root and taps (1, 3)
route-22d   balance at global route, early taps         4.978 / 0.619                Closure-22
            delayed only (2)
route-22j   front end packed within reach of the        4.466 / 0.531                Closure-22
            controller (1, the controller's place
            against its loads)
route-23b   macro taps timed by the balance (2)         4.556 / 0.505                Closure-23
final-23b   route-23b after detailed routing and the    4.440 / 0.478                Closure-23
            ECO
cpi-24      fourth freeze built by make                 4.434 / 0.479, final          Closure-24
                                                        4.472 / 0.545
==========  ==========================================  ===========================  ============

Three attempts at named causes have missed the limit of 3.5 ns, so the
target stays in the pending list with the best figure of the release
database and its limit, as the review of release 1.3 asks. The limit is
the reach: from the west pin through the controller to the far side of
the front end and the fold the clock travels about 3.9 mm at ss, and the
plan of this structure (specification, Insertion budget) is 3.95 ns before
wire resistance. No stage of the as-built path is far over its plan.

Not run
-------

The ECO's two fixes were judged on this run alone: the slew buffers and
sizing-only setup repair have not been tried on another routed database.
The mutation check of this record ran on the RTL only, as sign-off does.
No attempt at clk_smp's insertion was made in this run. The rtl failure
and the probe's tap-stream difference are not explained.
