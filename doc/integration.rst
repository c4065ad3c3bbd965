Blueschist-CPI integration notes
================================

The block is delivered as one flat hard macro, ``cpi``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The hand-off views are
GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist,
SPEF for each corner, and the three mode SDCs. Each Liberty view is to be
written in an OpenROAD session of its own, from an SDC without
``set_driving_cell``, so that the fast view does not carry the slow corner's
clock-to-output time. The design has not been routed yet, so no view is built.

Pins
----

Every wide interface is on the west edge, from south to north in the pin order
of the AFE and the ranging engine: the sample bus (``smp_valid`` and
``smp_data[71:0]`` in bit order, ``clk_smp`` in its middle), the offset input
(``ofs_valid``, ``ofs_ready``, ``ofs_time``, ``ofs_freq``), ``clk_sys``, and the
tap output (``tap_valid``, ``tap_ready``, ``tap_data``, ``tap_index``,
``tap_first``). The register port, the three resets and the test pins are on
the north edge, with ``clk_shift`` in the middle of the edge.
``flow/pins.tcl`` is the pin order as built.

Signals use met1 to met4. The supply is on met5 horizontal straps, which are
the block's supply pins and align with the chip's straps. The static IR drop
is judged with the chip feeding both ends of every met5 strap.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other and enter through
the block's own clock controllers, so the chip provides them as plain clocks.
Each domain reset is asynchronous and must be held for at least 250 ns.
``smp_valid`` must stay low until four ``clk_smp`` cycles after ``rst_smp_n``
has been released, because the chip count starts at the first valid cycle.
``clk_smp`` and ``clk_sys`` must keep running during a reset of their domain
and during scan shift, because the reset synchronizers and the clock switches
need their edges.

Test protocol
-------------

``test_mode`` selects the test clocking. It may change only while ``clk_reg``
is stopped or ``rst_reg_n`` is low, because the ``clk_reg`` multiplexer is
static, and ``scan_en`` should rise at least 100 ns after it.

=================================  ================================================
step                               timing
=================================  ================================================
shift start                        the first shift edge of every domain is the
                                   eighth rising ``clk_shift`` edge after the edge
                                   that launches ``scan_en`` high (the ninth if
                                   ``scan_en`` settles after that cycle's falling
                                   edge)
capture start                      ``scan_en`` falls; the gates close before the
                                   next rising ``clk_shift`` edge, unless it
                                   follows within the window given below
capture pulses                     two pulses at the functional period in the
                                   domain that ``test_domain`` selects, the second
                                   within 200 ns of ``scan_en`` falling (155 ns at
                                   most in the simulation of run final-6 at ss)
capture length                     ``scan_en`` stays low for at least five
                                   ``clk_shift`` cycles
clk_reg domain capture             with ``test_domain`` 11 every ``clk_shift``
                                   pulse while ``scan_en`` is low reaches it
=================================  ================================================

``clk_shift`` must run through a capture, because the switches hand over on
its falling edges. The eight scan chains are balanced within 10% and have
lockup latches where they pass between clock domains.

When ``scan_en`` falls at the pin less than 2.6 ns before a rising
``clk_shift`` edge (run final-6 at ss, 0.9 ns at ff), that edge can still
reach every domain as one whole shift pulse. The 20 ns input budget of the
test pins keeps the tester clear of this window. The ``clk_reg`` gate passes
one pulse for each rising ``clk_shift`` edge while ``scan_en`` is low, so a
capture of two ``clk_reg`` pulses holds ``scan_en`` low for two cycles.

Controller simulation
~~~~~~~~~~~~~~~~~~~~~

The controller simulation drives the three clock controllers from
free-running clocks and checks every edge that reaches a register clock pin
of each domain. It runs on the RTL with zero delay (``make clock_control``)
and on the routed controllers with the delays of the slow and fast corners
(``make clock_control_netlist``). For the netlist form the controllers, their
legs from the pins and the tree path to one register per domain are cut out
of the final database. The register chosen is the one with the largest
duty-cycle distortion at that corner. OpenSTA writes the SDF for the whole
design after reading the corner's SPEF, so every delay sees its real load,
and the SDF is then reduced to the cut-out cells.

Every output edge must follow an edge of the functional clock or of
``clk_shift`` by the latency of its own path, within 2 ps. A high phase must
begin and end on the same clock and last half of that clock's period within
the domain's tolerance. A low phase must last at least half of the shorter
period of the clocks on either side of it, less the tolerance. In capture the
selected domain receives exactly two pulses of its functional clock, one
period apart, and both high phases and the low phase between them must be
within the tolerance. The other domains receive no pulse.

``scan_en`` falls at 400 phases of ``clk_shift`` for each domain, 0.1 ns
apart and starting 0.05 ns after the rising edge, and at 0.1 ns steps across
one period of each functional clock. A pattern's outcome can change only
where the fall of ``scan_en`` crosses an edge that samples it, which is one
falling ``clk_shift`` edge and at most four falling functional edges in each
``clk_shift`` period. The 0.1 ns step places a phase between any two of
these edges that are more than 0.1 ns apart. Edges closer than that leave the
outcome to the synchronizers' resolution of metastability, which no
simulator models. The phases stay off the clock edges because a fall exactly
on an edge is settled by event order alone in the zero-delay form.

A register sees its clock with a high time that differs from half the period
by the duty-cycle distortion of the tree, the difference between its late
fall and rise arrivals. The tolerance of a domain is the largest distortion
at any of its registers, at ss or ff and for the functional clock or
``clk_shift``, plus 1 ps for each cell and wire delay on the simulated path,
since the simulator rounds every delay to 1 ps. The sum is rounded up to the
next 50 ps. The netlist form measures the distortion again on the database
and fails when a tolerance no longer covers it.

=========  ==================================  ======  ==============
domain     largest distortion, run final-6     delays  tolerance (ns)
=========  ==================================  ======  ==============
clk_smp    0.775 ns, ss, ``clk_smp``           25      0.80
clk_sys    0.328 ns, ss, ``clk_shift``         19      0.35
clk_reg    0.216 ns, ss, ``clk_reg``           17      0.25
=========  ==================================  ======  ==============

The simulation is Icarus Verilog with the PDK's cell models in their timing
form, whose specify blocks take the SDF's cell delays. Interconnect delays
need the ``-ginterconnect`` option. Icarus applies no SDF timing checks, so
they are left out of the reduced SDF, and setup, hold and pulse width at the
controller's flops are covered by static timing only.

Constraints
-----------

The block is timed in three modes, each with its own SDC:
``constraints/cpi_func.sdc``, ``constraints/cpi_shift.sdc`` and
``constraints/cpi_capture.sdc``. Each mode file defines its clocks and holds
the test pins by case analysis, then reads the shared parts.
``cpi_common.sdc`` holds the drivers, loads, the design slew limit, the derates
and the reset pins. ``cpi_test_pins.sdc`` holds the budgets of the scan and test
pins, and ``cpi_tester_ports.sdc`` puts the functional pins on ``clk_shift`` in
shift and capture. Port budgets come last and count from the mean clock arrival
at the block's registers, except the sample bus, which is timed at its pins.

=========  =========  =======  ==============================  ===================================
mode       test_mode  scan_en  clocks at the ports             clocks at the controller outputs
=========  =========  =======  ==============================  ===================================
func       0          0        clk_smp, clk_sys, clk_reg,      the functional clocks, with
                               clk_shift                       clk_shift stopped there
shift      1          1        clk_shift, clk_smp, clk_sys     clk_shift_smp, clk_shift_sys
capture    1          0        clk_smp, clk_sys, clk_shift     clk_smp_capture, clk_sys_capture
=========  =========  =======  ==============================  ===================================

``clk_shift`` is defined in functional operation as well, because the shift
side of each clock switch and the test controller run on it. ``clk_reg`` is held
low in shift and capture, where the clk_reg multiplexer selects ``clk_shift``.

Test pin budgets
~~~~~~~~~~~~~~~~

The tester drives ``scan_in`` and ``test_domain`` and strobes ``scan_out`` on
``clk_shift``. Of the 40 ns period, half is left to the chip outside the block
on each side. An input may change at the ``clk_shift`` edge and must be stable
20 ns after it, and ``scan_out`` is valid 20 ns before the next edge. Both count
from the mean ``clk_shift`` arrival at the block's registers. ``test_mode`` and
``scan_en`` must be static during a pattern and are held by case analysis. In
shift and capture the functional pins have the same budget on ``clk_shift``. In
functional operation the scan pins carry nothing, and their paths inside the
block are bounded at the clk_smp period with no hold check.

==========================  =========  ==========  ==========
pins                        clock      input (ns)  output (ns)
==========================  =========  ==========  ==========
scan_in, test_domain        clk_shift  0 to 20
scan_out                    clk_shift              0 to 20
functional pins, in test    clk_shift  0 to 20     0 to 20
==========================  =========  ==========  ==========

Exceptions
~~~~~~~~~~

==============================================  ========  =====================================================
exception                                       modes     reason
==============================================  ========  =====================================================
set_sense -stop_propagation of clk_shift at     func      the switch's AND-OR passes clk_shift to the gate
the gate outputs of u_smp_clock and                       output although the switch selects the functional
u_sys_clock                                               clock
generated clocks at the same gate outputs       shift,    the gate opens only after the switch has handed
                                                capture   over, so its output carries one clock, and defining
                                                          it there stops the other
set_max_delay -ignore_clock_latency at the      all       every crossing uses a listed scheme (synchronizer,
smaller period, and set_false_path -hold,                 toggle handshake with held data, copy FIFO, switch
between each pair of asynchronous clocks                  handover)
set_max_delay 12.019 ns from rst_smp_n,         all       asynchronous reset pins, each reaching synchronizers
rst_sys_n and rst_reg_n, no hold check                    in the clk_smp domain
set_max_delay from scan_in and to scan_out,     func      scan pins carry nothing in functional operation
the clk_smp period plus the 20 ns pin budget,
no hold check
==============================================  ========  =====================================================

The SRAM has a typical view only, so its cell delays carry a derate of 10% and
its setup checks are 10% tighter. Its Liberty limits the address and mask pins
to a slew of 0.04 ns, the end of its table, which no cell meets. The design
limit of 0.75 ns, the PDK's own flow setting for the library, holds them instead.

The flow reads the functional SDC with ``scan_en`` free, so that its repair
also fixes hold on the shift paths. Sign-off holds ``scan_en`` low in that mode.
