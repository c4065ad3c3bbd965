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

Second placement
----------------

place-2 took the restructured RTL through the same stages (73,478 cells after
synthesis, ``build/lead_cpi/3_place.odb``, picture
``2026-12-24-place-2.png``). Its first timing report showed two more
constraint faults of the same kind as the scan pins: ``test_domain`` into the
controllers' capture flops (-9.46 ns in func and shift) and the tester's
functional pins in capture (TNS -4,008 ns). The bounds from and to those pins
now add their 20 ns budget.

=============================  ==========  ==========  ==========================
figure (slow corner, setup)    place-1     place-2     place-2, pin bounds fixed
=============================  ==========  ==========  ==========================
func, WNS                      -11.46 ns   -9.46 ns    -3.74 ns
func, TNS                      -810.52 ns  -361.55 ns  -346.25 ns
func, clk_smp worst path       -5.17 ns    -3.74 ns    -3.74 ns
func, clk_sys worst path       +2.47 ns    +1.98 ns    +1.98 ns
shift, WNS                     not run     -9.46 ns    met
capture, WNS                   not run     -11.45 ns   -3.74 ns
hold, fast corner, every mode  +0.11 ns    +0.05 ns    +0.05 ns
=============================  ==========  ==========  ==========================

The 332 failing endpoints of place-2 are all in the clk_smp front end: the
interpolator's second stage ((mu*mu)*a, 112 endpoints), the timing loop's
per-lane pointer and valid replicas (-3.74 ns, 53), its rate and step
registers (56), and the derotator's phase and products (about 40). The
replica path is mostly wire: the accumulator sits in the middle of a 1.8 mm
front-end region and feeds six lanes. Running the central accumulator one
cycle ahead, so that the replicas become plain register copies, is the next
change; it moves the fold control's load and merges the loop filter's stages,
so it needs a review of the loop's cycle count first.

Timing-driven placement
-----------------------

place-3 placed the same netlist with timing-driven global placement
(``build/cpi/3_place.odb``, picture ``2026-12-24-place-3.png``). The stage took
44 minutes against 9 without it, so CI's stop after global placement keeps the
plain placer.

=============================  ==========  ==========
figure (slow corner, setup)    place-2     place-3
=============================  ==========  ==========
func, WNS                      -3.74 ns    -1.40 ns
func, TNS                      -346.25 ns  -31.84 ns
shift, WNS                     met         met
capture, WNS                   -3.74 ns    -1.40 ns
=============================  ==========  ==========

The worst endpoints are still the timing loop's per-lane ``lane_valid`` and
``lane_lag`` registers. A global route of place-3 on met1 to met4 showed no
overflow (15% of the tracks used, 4.78 m of wire). Hold was not read on
place-3.

Not checked on these runs: repair_timing (placement runs repair_design only),
routing congestion, and any clock tree. Timing uses placement parasitics and
ideal clocks.
