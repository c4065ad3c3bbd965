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
                                   next ``clk_shift`` edge
capture pulses                     two pulses at the functional period in the
                                   domain that ``test_domain`` selects, the second
                                   within 200 ns of ``scan_en`` falling (143 ns at
                                   most in simulation)
capture length                     ``scan_en`` stays low for at least five
                                   ``clk_shift`` cycles
clk_reg domain capture             with ``test_domain`` 11 every ``clk_shift``
                                   pulse while ``scan_en`` is low reaches it
=================================  ================================================

``clk_shift`` must run through a capture, because the switches hand over on
its falling edges. The eight scan chains are balanced within 10% and have
lockup latches where they pass between clock domains.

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
