Placement with the lane copies
==============================

place-3 failed at the slow corner by 1.40 ns, at the timing loop's
``lane_valid``, ``boundary``, ``running`` and ``lane_lag`` registers. Its worst
path ran from the accumulator through the 26-bit sum (7.7 ns of carry logic),
the wrap decision and the pointer select, then through four buffers of long
wire to the six lanes' replicas::

    u_front_end/u_timing_loop/acc[0]$_SDFF_PP0_/CLK           0.000
    u_front_end/u_timing_loop/_09803_/X (a21o_4)               8.344
    u_front_end/u_timing_loop/place18696/X (buf_12)           10.461
    u_front_end/u_timing_loop/lane_valid[4]$_DFF_PN0_/D       12.318
    slack                                                     -1.404

Even ``boundary``, which sits beside the accumulator, failed by 1.22 ns, since
the wrap decision drove the replicas' selects across the front end. The
accumulator's results are now registered beside it, and each lane takes a
register copy one cycle later. The aligner's window got a second stage to
match, so the loop latency grew from 13 to 14 cycles against the limit of 16;
the specification, the model and the cases follow, and the bench passes.

place-4 took the new netlist (73,554 cells) through the same stages, with
timing-driven global placement (``2026-12-25-place-4.png``). Timing was read on
its database in OpenSTA with placement parasitics and ideal clocks, scan_en
free as in the flow.

================================  ==========  ==========
figure                            place-3     place-4
================================  ==========  ==========
func, setup WNS, slow corner      -1.40 ns    -0.25 ns
func, setup TNS, slow corner      -31.84 ns   -0.56 ns
failing endpoints, func           72          5
shift, setup WNS                  met         met
capture, setup WNS                -1.40 ns    -0.25 ns
hold, fast corner, func           not read    +0.11 ns
hold, fast corner, shift          not read    +0.05 ns
hold, fast corner, capture        not read    +0.12 ns
slew over 0.75 ns                 6 pins      4 pins, at most 0.03 ns
placement stage                   44 min      38 min
================================  ==========  ==========

The five failing endpoints are the seed-rate multiply's partial products
(``rate_part``, -0.25 ns) and two derotators' phase and cosine products
(-0.12 ns). All lie within 2.1% of the clk_smp period, inside the 5% that
placement was given. Placement runs repair_design only, and the clock-tree
stage's repair_timing is expected to take them.

Not checked on place-4: routing congestion, and anything that needs a clock
tree.

Configuration hold-back and scan names
--------------------------------------

place-5 placed the netlist after two more changes (73,594 cells): the
front end's configuration counts as valid only when no new word waits, and
the scan-enable buffers no longer share their nets' names, which had made the
written netlist illegal Verilog (``2026-12-25-place-5.png``).

================================  ==========  ==========
figure                            place-4     place-5
================================  ==========  ==========
func, setup WNS, slow corner      -0.25 ns    -0.42 ns
func, setup TNS, slow corner      -0.56 ns    -3.11 ns
failing endpoints, func           5           14
shift, setup WNS                  met         met
capture, setup WNS                -0.25 ns    -0.42 ns
hold, fast corner, every mode     +0.05 ns    +0.05 ns
================================  ==========  ==========

The failing endpoints are the same two groups as in place-4, the seed-rate
partial products and the derotators' phase and cosine products, now spread
over five derotators. The worst is 3.5% of the clk_smp period. The clock-tree
stage's repair on this database (run cts-5, with propagated clocks) brought the
slow corner to -0.36 ns and kept hold at +0.05 ns.
