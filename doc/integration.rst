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
