First synthesis and the choice of TAPS
======================================

The first full synthesis counted the cells before the flow's own settings
were fixed, to set ``TAPS``. Yosys read the RTL with ``read_slang``, flattened
it, and mapped it with the stock ABC script to the typical library.

=====  ======  =========================================
TAPS   cells   sequential cells
=====  ======  =========================================
16     56,387  8,511 (1,842 dfrtp, 2,953 dfxtp, 3,682 edfxtp, 34 dfstp)
8      51,959  not counted
=====  ======  =========================================

The front end alone is about 37,000 cells, most of it the six interpolators and
derotators, so no value of ``TAPS`` reaches the 38,000-cell estimate. ``TAPS``
was set to 8, the value nearest it. A response then takes 8,141 ``clk_sys``
cycles, which is 4,070 when scaled to 16 accumulators against the goal of
4,200 (testbench run ``test=workload,seed=1``).

The flow's synthesis (OpenROAD-flow-scripts, hierarchy kept, the ABC speed
script with an empty adder map and ``-noabc``) gave 67,504 cells at
``TAPS`` = 8. The closing notes' area-recovering settings gave 120,496, which
is above 1.5 times the 76,000 cells that the size check allows, and the stock
settings 50,398. No timing comparison between the three was made.
