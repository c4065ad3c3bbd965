First placement
===============

The first placement took the RTL of the first complete integration through
synthesis, the floorplan, scan stitching, global placement, repair_design and
detailed placement. Its database is ``build/cpi/3_place.odb``. The layout
picture is ``2026-12-24-place-1.png``: the front end fills the west strip, the
back end the north strip, and the channels between the macro rows carry the
lane capture and write registers.

Timing was read in OpenSTA on that database with placement parasitics, at the
slow corner with the functional SDC and ideal clocks::

    scan_out[4] (output)       -7.98    3.48  -11.46 (VIOLATED)
    u_front_end/u_timing_loop/lane_lag[20]$_SDFF_PP0_/D   11.36   16.53   -5.17 (VIOLATED)
    tns max -810.52
    wns max -11.46

Two causes were found. The functional SDC bounded the scan pins at the
clk_smp period, but the same ports also carry the 20 ns ``clk_shift`` budget,
so the bound left -7.98 ns for the path. The bound now adds the pin budget.
The other 460 failing endpoints were in the front end: the third interpolator
stage (an 8 x 19 multiply and a 28-bit add), the derotator's table and product
stages, the timing loop's accumulator with the pointer step and its wires to
the six per-lane replicas, and the seed-rate multiply. The interpolator now
uses the identity ``mu*t = 256*mu*b + (mu*mu)*a`` to split its products over
stages two and three, the derotator looks up table magnitudes in its first
stage, and the loop filter keeps ``6*integ`` and ``6*integ + kick`` in
registers. The bits and the loop latency are unchanged (testbench, and a
co-simulation of old and new modules over 3 million random cycles).

======================================  =============  ==========================
figure                                  place-1        after the fixes
======================================  =============  ==========================
WNS, functional, slow corner            -11.46 ns      see place-2
worst clk_smp path                      -5.17 ns       see place-2
hold, fast corner                       +0.11 ns       see place-2
======================================  =============  ==========================

Not checked on this run: the shift and capture modes, routing congestion, and
any clock tree.
