Blueschist-CPI integration notes
================================

The block is delivered as one flat hard macro, ``cpi``, of 2320.24 um by
3011.04 um, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside.
The figures in these notes come from run final-19, the database of
release 1.3, unless a figure names another run. The clock table and the
block's outline are those of run cpi-24, the database of the views and of
release 2.0 (release 1.2 was run final-18, release 1.1 run final-17,
release 1.0 run final-16). The open misses are listed in the README and in
``signoff/pending``. Release 2.0's final netlist fails sign-off's
comparison with the RTL, and a probe simulation found its tap stream
different from the RTL's; neither is explained yet, so its views are not
fit for a hand-off until they are. Figures that involve an SRAM rest on its
typical-only Liberty and are estimates.

Clocks
------

The three functional clocks are asynchronous to each other. Each enters the
block at a pin and passes through the block's own clock controller, so the
chip provides them as plain clocks with no phase relation to each other.

=========  ==========  ==================================  ===========  ==================
clock      period      source                              pin          insertion at ss
=========  ==========  ==================================  ===========  ==================
clk_smp    12.019 ns   AFE, with the sample bus            west         4.47 ns
clk_sys    15.625 ns   digital PLL                         west         3.32 ns
clk_reg    62.5 ns     host controller, 16 MHz at most     north        2.75 ns
clk_shift  40 ns       tester, shift and capture only      north        --
=========  ==========  ==================================  ===========  ==================

The insertion delays are from the pin to the registers, measured by
``make check_clock_final`` with the extracted parasitics on run cpi-24,
the database of the views. clk_smp exceeds the specification's 3.5 ns,
an open miss. ``clk_shift`` reaches the clk_reg registers in capture after
2.81 ns, and the skew is 0.545 ns in clk_smp and 0.554 ns in clk_sys at
ss, within the limits. Run final-6 gave 8.27, 4.65 and 3.16 ns, run
final-16 5.95, 5.54 and 3.42 ns, run final-17 5.06, 4.88 and 3.37 ns, run
final-18 4.52, 4.16 and 3.36 ns, and run final-19 4.66, 3.93 and 3.26 ns. The
Liberty views give the trees as nominal clock tree path arcs, which are not
compared with these figures.

``clk_smp`` and ``clk_sys`` must keep running during a reset of any domain
and during scan shift, because the reset synchronizers, the remote clears
and the clock switches need their edges. ``clk_reg`` may stop during a
reset of ``clk_smp`` or ``clk_sys``. ``clk_shift`` must run through a capture, because
the switches hand over on its falling edges.

Resets
------

Each domain has its own reset pin, low active. A reset is asserted
asynchronously and released through a two-flop synchronizer in its domain.
The pins are timed as asynchronous inputs, with at most 12.019 ns from the
pin to any synchronizer.

===========  ========  ===============  ==================================================
pin          domain    minimum length   also needed
===========  ========  ===============  ==================================================
rst_smp_n    clk_smp   250 ns           ``clk_smp`` and ``clk_sys`` running, and
                                        ``smp_valid`` low until four ``clk_smp`` cycles
                                        after the release
rst_sys_n    clk_sys   250 ns           ``clk_sys`` and ``clk_smp`` running
rst_reg_n    clk_reg   250 ns           ``clk_reg``, ``clk_sys`` and ``clk_smp`` running
===========  ========  ===============  ==================================================

The minimum is four cycles of the slowest functional clock, ``clk_reg``. It
holds for each reset alone and for any combination. After a reset of
``clk_smp`` or ``clk_sys`` the lanes are cleared for 512 further ``clk_smp``
cycles, and ``ofs_ready`` stays low until the clear has ended. What each reset
abandons is given in the specification, section Resets.

Pins
----

Every wide interface is on the west edge, from south to north in the pin
order of the AFE and the ranging engine: the sample bus (``smp_valid``,
``smp_data[0]`` to ``smp_data[35]``, ``clk_smp``, ``smp_data[36]`` to
``smp_data[71]``), the offset input (``ofs_valid``, ``ofs_ready``,
``ofs_time``, ``ofs_freq``), ``clk_sys``, and the tap output (``tap_valid``,
``tap_ready``, ``tap_data``, ``tap_index``, ``tap_first``). Each bus runs in
bit order. The register port, the three resets and the test pins are on the
north edge, from west to east, with ``clk_shift`` in the middle of the edge.
West pins are on met3 and north pins on met2, each 1.6 um deep from the die
edge.

The table gives every signal port with its place along its edge, counted
from the south on the west edge and from the west on the north edge, and the
centre of its pin in die coordinates. It is written by
``scripts/pin_table.tcl`` from the final database (``make pin_table``), and
``make check_views`` fails when it no longer matches the database. The
floorplan check holds the database to this order pin by pin.

.. pin table, generated by scripts/pin_table.tcl from the final database

=====  =====  ==================  ======  =====  ========  ========
edge   order  port                dir     layer  x (um)    y (um)
=====  =====  ==================  ======  =====  ========  ========
west       1  ``smp_valid``       input   met3      0.800   160.820
west       2  ``smp_data[0]``     input   met3      0.800   181.900
west       3  ``smp_data[1]``     input   met3      0.800   203.660
west       4  ``smp_data[2]``     input   met3      0.800   224.740
west       5  ``smp_data[3]``     input   met3      0.800   245.820
west       6  ``smp_data[4]``     input   met3      0.800   266.900
west       7  ``smp_data[5]``     input   met3      0.800   287.980
west       8  ``smp_data[6]``     input   met3      0.800   309.740
west       9  ``smp_data[7]``     input   met3      0.800   330.820
west      10  ``smp_data[8]``     input   met3      0.800   351.900
west      11  ``smp_data[9]``     input   met3      0.800   372.980
west      12  ``smp_data[10]``    input   met3      0.800   394.740
west      13  ``smp_data[11]``    input   met3      0.800   415.820
west      14  ``smp_data[12]``    input   met3      0.800   436.900
west      15  ``smp_data[13]``    input   met3      0.800   457.980
west      16  ``smp_data[14]``    input   met3      0.800   479.060
west      17  ``smp_data[15]``    input   met3      0.800   500.820
west      18  ``smp_data[16]``    input   met3      0.800   521.900
west      19  ``smp_data[17]``    input   met3      0.800   542.980
west      20  ``smp_data[18]``    input   met3      0.800   564.060
west      21  ``smp_data[19]``    input   met3      0.800   585.820
west      22  ``smp_data[20]``    input   met3      0.800   606.900
west      23  ``smp_data[21]``    input   met3      0.800   627.980
west      24  ``smp_data[22]``    input   met3      0.800   649.060
west      25  ``smp_data[23]``    input   met3      0.800   670.140
west      26  ``smp_data[24]``    input   met3      0.800   691.900
west      27  ``smp_data[25]``    input   met3      0.800   712.980
west      28  ``smp_data[26]``    input   met3      0.800   734.060
west      29  ``smp_data[27]``    input   met3      0.800   755.140
west      30  ``smp_data[28]``    input   met3      0.800   776.900
west      31  ``smp_data[29]``    input   met3      0.800   797.980
west      32  ``smp_data[30]``    input   met3      0.800   819.060
west      33  ``smp_data[31]``    input   met3      0.800   840.140
west      34  ``smp_data[32]``    input   met3      0.800   861.900
west      35  ``smp_data[33]``    input   met3      0.800   882.980
west      36  ``smp_data[34]``    input   met3      0.800   904.060
west      37  ``smp_data[35]``    input   met3      0.800   925.140
west      38  ``clk_smp``         input   met3      0.800   946.220
west      39  ``smp_data[36]``    input   met3      0.800   967.980
west      40  ``smp_data[37]``    input   met3      0.800   989.060
west      41  ``smp_data[38]``    input   met3      0.800  1010.140
west      42  ``smp_data[39]``    input   met3      0.800  1031.220
west      43  ``smp_data[40]``    input   met3      0.800  1052.980
west      44  ``smp_data[41]``    input   met3      0.800  1074.060
west      45  ``smp_data[42]``    input   met3      0.800  1095.140
west      46  ``smp_data[43]``    input   met3      0.800  1116.220
west      47  ``smp_data[44]``    input   met3      0.800  1137.300
west      48  ``smp_data[45]``    input   met3      0.800  1159.060
west      49  ``smp_data[46]``    input   met3      0.800  1180.140
west      50  ``smp_data[47]``    input   met3      0.800  1201.220
west      51  ``smp_data[48]``    input   met3      0.800  1222.300
west      52  ``smp_data[49]``    input   met3      0.800  1244.060
west      53  ``smp_data[50]``    input   met3      0.800  1265.140
west      54  ``smp_data[51]``    input   met3      0.800  1286.220
west      55  ``smp_data[52]``    input   met3      0.800  1307.300
west      56  ``smp_data[53]``    input   met3      0.800  1328.380
west      57  ``smp_data[54]``    input   met3      0.800  1350.140
west      58  ``smp_data[55]``    input   met3      0.800  1371.220
west      59  ``smp_data[56]``    input   met3      0.800  1392.300
west      60  ``smp_data[57]``    input   met3      0.800  1413.380
west      61  ``smp_data[58]``    input   met3      0.800  1435.140
west      62  ``smp_data[59]``    input   met3      0.800  1456.220
west      63  ``smp_data[60]``    input   met3      0.800  1477.300
west      64  ``smp_data[61]``    input   met3      0.800  1498.380
west      65  ``smp_data[62]``    input   met3      0.800  1519.460
west      66  ``smp_data[63]``    input   met3      0.800  1541.220
west      67  ``smp_data[64]``    input   met3      0.800  1562.300
west      68  ``smp_data[65]``    input   met3      0.800  1583.380
west      69  ``smp_data[66]``    input   met3      0.800  1604.460
west      70  ``smp_data[67]``    input   met3      0.800  1626.220
west      71  ``smp_data[68]``    input   met3      0.800  1647.300
west      72  ``smp_data[69]``    input   met3      0.800  1668.380
west      73  ``smp_data[70]``    input   met3      0.800  1689.460
west      74  ``smp_data[71]``    input   met3      0.800  1711.220
west      75  ``ofs_valid``       input   met3      0.800  1890.740
west      76  ``ofs_ready``       output  met3      0.800  1900.260
west      77  ``ofs_time[0]``     input   met3      0.800  1909.780
west      78  ``ofs_time[1]``     input   met3      0.800  1919.300
west      79  ``ofs_time[2]``     input   met3      0.800  1928.140
west      80  ``ofs_time[3]``     input   met3      0.800  1937.660
west      81  ``ofs_time[4]``     input   met3      0.800  1947.180
west      82  ``ofs_time[5]``     input   met3      0.800  1956.700
west      83  ``ofs_time[6]``     input   met3      0.800  1966.220
west      84  ``ofs_time[7]``     input   met3      0.800  1975.060
west      85  ``ofs_time[8]``     input   met3      0.800  1984.580
west      86  ``ofs_time[9]``     input   met3      0.800  1994.100
west      87  ``ofs_time[10]``    input   met3      0.800  2003.620
west      88  ``ofs_time[11]``    input   met3      0.800  2013.140
west      89  ``ofs_time[12]``    input   met3      0.800  2021.980
west      90  ``ofs_time[13]``    input   met3      0.800  2031.500
west      91  ``ofs_time[14]``    input   met3      0.800  2041.020
west      92  ``ofs_time[15]``    input   met3      0.800  2050.540
west      93  ``ofs_time[16]``    input   met3      0.800  2060.060
west      94  ``ofs_time[17]``    input   met3      0.800  2069.580
west      95  ``ofs_time[18]``    input   met3      0.800  2078.420
west      96  ``ofs_time[19]``    input   met3      0.800  2087.940
west      97  ``ofs_time[20]``    input   met3      0.800  2097.460
west      98  ``ofs_time[21]``    input   met3      0.800  2106.980
west      99  ``ofs_time[22]``    input   met3      0.800  2116.500
west     100  ``ofs_time[23]``    input   met3      0.800  2125.340
west     101  ``ofs_freq[0]``     input   met3      0.800  2134.860
west     102  ``ofs_freq[1]``     input   met3      0.800  2144.380
west     103  ``ofs_freq[2]``     input   met3      0.800  2153.900
west     104  ``ofs_freq[3]``     input   met3      0.800  2163.420
west     105  ``ofs_freq[4]``     input   met3      0.800  2172.260
west     106  ``ofs_freq[5]``     input   met3      0.800  2181.780
west     107  ``ofs_freq[6]``     input   met3      0.800  2191.300
west     108  ``ofs_freq[7]``     input   met3      0.800  2200.820
west     109  ``ofs_freq[8]``     input   met3      0.800  2210.340
west     110  ``ofs_freq[9]``     input   met3      0.800  2219.180
west     111  ``ofs_freq[10]``    input   met3      0.800  2228.700
west     112  ``ofs_freq[11]``    input   met3      0.800  2238.220
west     113  ``ofs_freq[12]``    input   met3      0.800  2247.740
west     114  ``ofs_freq[13]``    input   met3      0.800  2257.260
west     115  ``ofs_freq[14]``    input   met3      0.800  2266.100
west     116  ``ofs_freq[15]``    input   met3      0.800  2275.620
west     117  ``ofs_freq[16]``    input   met3      0.800  2285.140
west     118  ``ofs_freq[17]``    input   met3      0.800  2294.660
west     119  ``ofs_freq[18]``    input   met3      0.800  2304.180
west     120  ``ofs_freq[19]``    input   met3      0.800  2313.020
west     121  ``ofs_freq[20]``    input   met3      0.800  2322.540
west     122  ``ofs_freq[21]``    input   met3      0.800  2332.060
west     123  ``ofs_freq[22]``    input   met3      0.800  2341.580
west     124  ``ofs_freq[23]``    input   met3      0.800  2351.100
west     125  ``clk_sys``         input   met3      0.800  2410.940
west     126  ``tap_valid``       output  met3      0.800  2470.780
west     127  ``tap_ready``       input   met3      0.800  2481.660
west     128  ``tap_data[0]``     output  met3      0.800  2492.540
west     129  ``tap_data[1]``     output  met3      0.800  2502.740
west     130  ``tap_data[2]``     output  met3      0.800  2513.620
west     131  ``tap_data[3]``     output  met3      0.800  2524.500
west     132  ``tap_data[4]``     output  met3      0.800  2535.380
west     133  ``tap_data[5]``     output  met3      0.800  2545.580
west     134  ``tap_data[6]``     output  met3      0.800  2556.460
west     135  ``tap_data[7]``     output  met3      0.800  2567.340
west     136  ``tap_data[8]``     output  met3      0.800  2577.540
west     137  ``tap_data[9]``     output  met3      0.800  2588.420
west     138  ``tap_data[10]``    output  met3      0.800  2599.300
west     139  ``tap_data[11]``    output  met3      0.800  2610.180
west     140  ``tap_data[12]``    output  met3      0.800  2620.380
west     141  ``tap_data[13]``    output  met3      0.800  2631.260
west     142  ``tap_data[14]``    output  met3      0.800  2642.140
west     143  ``tap_data[15]``    output  met3      0.800  2653.020
west     144  ``tap_data[16]``    output  met3      0.800  2663.220
west     145  ``tap_data[17]``    output  met3      0.800  2674.100
west     146  ``tap_data[18]``    output  met3      0.800  2684.980
west     147  ``tap_data[19]``    output  met3      0.800  2695.860
west     148  ``tap_data[20]``    output  met3      0.800  2706.060
west     149  ``tap_data[21]``    output  met3      0.800  2716.940
west     150  ``tap_data[22]``    output  met3      0.800  2727.820
west     151  ``tap_data[23]``    output  met3      0.800  2738.020
west     152  ``tap_data[24]``    output  met3      0.800  2748.900
west     153  ``tap_data[25]``    output  met3      0.800  2759.780
west     154  ``tap_data[26]``    output  met3      0.800  2770.660
west     155  ``tap_data[27]``    output  met3      0.800  2780.860
west     156  ``tap_data[28]``    output  met3      0.800  2791.740
west     157  ``tap_data[29]``    output  met3      0.800  2802.620
west     158  ``tap_data[30]``    output  met3      0.800  2813.500
west     159  ``tap_data[31]``    output  met3      0.800  2823.700
west     160  ``tap_index[0]``    output  met3      0.800  2834.580
west     161  ``tap_index[1]``    output  met3      0.800  2845.460
west     162  ``tap_index[2]``    output  met3      0.800  2855.660
west     163  ``tap_index[3]``    output  met3      0.800  2866.540
west     164  ``tap_index[4]``    output  met3      0.800  2877.420
west     165  ``tap_index[5]``    output  met3      0.800  2888.300
west     166  ``tap_index[6]``    output  met3      0.800  2898.500
west     167  ``tap_index[7]``    output  met3      0.800  2909.380
west     168  ``tap_index[8]``    output  met3      0.800  2920.260
west     169  ``tap_first``       output  met3      0.800  2931.140
north      1  ``clk_reg``         input   met2    110.170  3010.240
north      2  ``reg_req``         input   met2    120.290  3010.240
north      3  ``reg_ack``         output  met2    130.410  3010.240
north      4  ``reg_write``       input   met2    140.990  3010.240
north      5  ``reg_addr[0]``     input   met2    151.110  3010.240
north      6  ``reg_addr[1]``     input   met2    161.230  3010.240
north      7  ``reg_addr[2]``     input   met2    171.350  3010.240
north      8  ``reg_addr[3]``     input   met2    181.930  3010.240
north      9  ``reg_addr[4]``     input   met2    192.050  3010.240
north     10  ``reg_addr[5]``     input   met2    202.170  3010.240
north     11  ``reg_addr[6]``     input   met2    212.290  3010.240
north     12  ``reg_addr[7]``     input   met2    222.870  3010.240
north     13  ``reg_wdata[0]``    input   met2    232.990  3010.240
north     14  ``reg_wdata[1]``    input   met2    243.110  3010.240
north     15  ``reg_wdata[2]``    input   met2    253.230  3010.240
north     16  ``reg_wdata[3]``    input   met2    263.810  3010.240
north     17  ``reg_wdata[4]``    input   met2    273.930  3010.240
north     18  ``reg_wdata[5]``    input   met2    284.050  3010.240
north     19  ``reg_wdata[6]``    input   met2    294.170  3010.240
north     20  ``reg_wdata[7]``    input   met2    304.750  3010.240
north     21  ``reg_wdata[8]``    input   met2    314.870  3010.240
north     22  ``reg_wdata[9]``    input   met2    324.990  3010.240
north     23  ``reg_wdata[10]``   input   met2    335.110  3010.240
north     24  ``reg_wdata[11]``   input   met2    345.690  3010.240
north     25  ``reg_wdata[12]``   input   met2    355.810  3010.240
north     26  ``reg_wdata[13]``   input   met2    365.930  3010.240
north     27  ``reg_wdata[14]``   input   met2    376.050  3010.240
north     28  ``reg_wdata[15]``   input   met2    386.170  3010.240
north     29  ``reg_rdata[0]``    output  met2    396.750  3010.240
north     30  ``reg_rdata[1]``    output  met2    406.870  3010.240
north     31  ``reg_rdata[2]``    output  met2    416.990  3010.240
north     32  ``reg_rdata[3]``    output  met2    427.110  3010.240
north     33  ``reg_rdata[4]``    output  met2    437.690  3010.240
north     34  ``reg_rdata[5]``    output  met2    447.810  3010.240
north     35  ``reg_rdata[6]``    output  met2    457.930  3010.240
north     36  ``reg_rdata[7]``    output  met2    468.050  3010.240
north     37  ``reg_rdata[8]``    output  met2    478.630  3010.240
north     38  ``reg_rdata[9]``    output  met2    488.750  3010.240
north     39  ``reg_rdata[10]``   output  met2    498.870  3010.240
north     40  ``reg_rdata[11]``   output  met2    508.990  3010.240
north     41  ``reg_rdata[12]``   output  met2    519.570  3010.240
north     42  ``reg_rdata[13]``   output  met2    529.690  3010.240
north     43  ``reg_rdata[14]``   output  met2    539.810  3010.240
north     44  ``reg_rdata[15]``   output  met2    549.930  3010.240
north     45  ``rst_smp_n``       input   met2    629.970  3010.240
north     46  ``rst_sys_n``       input   met2    669.990  3010.240
north     47  ``rst_reg_n``       input   met2    710.010  3010.240
north     48  ``test_mode``       input   met2   1120.330  3010.240
north     49  ``scan_en``         input   met2   1140.110  3010.240
north     50  ``clk_shift``       input   met2   1160.350  3010.240
north     51  ``test_domain[0]``  input   met2   1180.130  3010.240
north     52  ``test_domain[1]``  input   met2   1199.910  3010.240
north     53  ``scan_in[0]``      input   met2   1359.990  3010.240
north     54  ``scan_in[1]``      input   met2   1380.230  3010.240
north     55  ``scan_in[2]``      input   met2   1400.010  3010.240
north     56  ``scan_in[3]``      input   met2   1420.250  3010.240
north     57  ``scan_in[4]``      input   met2   1440.030  3010.240
north     58  ``scan_in[5]``      input   met2   1460.270  3010.240
north     59  ``scan_in[6]``      input   met2   1480.050  3010.240
north     60  ``scan_in[7]``      input   met2   1500.290  3010.240
north     61  ``scan_out[0]``     output  met2   1520.070  3010.240
north     62  ``scan_out[1]``     output  met2   1540.310  3010.240
north     63  ``scan_out[2]``     output  met2   1560.090  3010.240
north     64  ``scan_out[3]``     output  met2   1580.330  3010.240
north     65  ``scan_out[4]``     output  met2   1600.110  3010.240
north     66  ``scan_out[5]``     output  met2   1620.350  3010.240
north     67  ``scan_out[6]``     output  met2   1640.130  3010.240
north     68  ``scan_out[7]``     output  met2   1659.910  3010.240
=====  =====  ==================  ======  =====  ========  ========

.. end of the pin table

Power
-----

The supply pins are the met5 straps, which run east to west across the whole
block and end at both die edges. ``VDD`` and ``VSS`` straps are 1.6 um wide
and alternate 13.6 um apart, so each net repeats every 27.2 um: 109 ``VDD``
straps from y 37.28 um to 2974.88 um and 110 ``VSS`` straps from y 23.68 um to
2988.48 um (centres). They align with the chip's met5 straps, which must
connect to every one of them. Inside, met4 vertical straps and met1 rails
take the supply down, and each SRAM joins the grid through its met4 ring.
Nothing else of the block is on met5.

The static IR drop is judged with the chip feeding both ends of every met5
strap and with 4 mW drawn by each of the eight SRAMs. On the workload of the
testbench the block draws 158 mW at tt (run final-19), and its own drop is 0.28%
(5.01 mV) on ``VDD`` and 0.27% (4.93 mV) on ``VSS``. The specification's 3% covers the drop from the
chip's supply to the cells, and the drops of the two levels add. The block
takes 0.5% of it, so the chip must deliver every strap end within 2.5% of the
nominal supply on each rail.

Test protocol
-------------

``test_mode`` selects the test clocking. It may change only while ``clk_reg``
is stopped or ``rst_reg_n`` is low, because the ``clk_reg`` multiplexer is
static, and ``scan_en`` should rise at least 100 ns after it. ``test_mode``
and ``scan_en`` must be static during a pattern, and ``scan_en`` alone
switches between shift and capture. ``test_domain`` selects the domain that
captures: 01 ``clk_smp``, 10 ``clk_sys`` and 11 ``clk_reg``.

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
                                   within 200 ns of ``scan_en`` falling (154 ns at
                                   most in the simulation of run final-18 at ss)
capture length                     ``scan_en`` stays low for at least five
                                   ``clk_shift`` cycles
clk_reg domain capture             with ``test_domain`` 11 every ``clk_shift``
                                   pulse while ``scan_en`` is low reaches it
=================================  ================================================

There are eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. In run
final-19 they hold 1,059 to 1,060 flops each, and two lockup latches
(``sky130_fd_sc_hd__dlxtn``) sit where chains pass between clock domains. The
scan shift simulation on the final netlist returns the pattern after exactly
each chain's length.

When ``scan_en`` falls at the pin less than 5.85 ns before a rising
``clk_shift`` edge (run final-18 at ss, 2.05 ns at ff; final-6 gave 2.6 and
0.9 ns), that edge can still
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
next 50 ps.

The netlist form derives each domain's tolerance by this rule from the
database under test, prints it as a ``tolerance`` line, and judges that
database's pulses against it at both corners. It also fails when a derived
tolerance is not the one in force. The zero-delay form judges with the
tolerances in force (the testbench's ``SMP_TOLERANCE``, ``SYS_TOLERANCE``
and ``REG_TOLERANCE``). They must be those of the delivered database,
because a larger figure would pass clipped pulses in that form. The
tolerances in force are those of run cpi-28:

=========  ===============================  ======  ==============
domain     largest distortion               delays  tolerance (ns)
=========  ===============================  ======  ==============
clk_smp    0.237 ns, ss, ``clk_shift``      19      0.30
clk_sys    0.214 ns, ss, ``clk_sys``        17      0.25
clk_reg    0.134 ns, ss, ``clk_reg``        15      0.15
=========  ===============================  ======  ==============

When another database becomes the one delivered, the run name above, the
three rows and the three testbench constants are taken from the
``tolerance`` lines of the netlist form on that database.

The slice renames every net that carries the name of a cell, as the
parasitics stage does, so a database from before that stage matches its
SPEF. A net of the SPEF that the database still lacks would be timed
without wire, so the slice then fails. The netlist form's self-test
(``make clock_control_netlist_self_test``) delays the rise at the clk_smp
leaf's clock pin in the slow SDF until its functional high phase is 0.1 ns
shorter than half the period less the tolerance, and it must then fail on
those high phases.

The simulation is Icarus Verilog with the PDK's cell models in their timing
form, whose specify blocks take the SDF's cell delays. Interconnect delays
need the ``-ginterconnect`` option. Icarus applies no SDF timing checks, so
they are left out of the reduced SDF, and setup, hold and pulse width at the
controller's flops are covered by static timing only.

Constraints
-----------

The block is timed in three modes. The repository keeps one SDC per mode,
``constraints/cpi_func.sdc``, ``constraints/cpi_shift.sdc`` and
``constraints/cpi_capture.sdc``, which read shared parts for the drivers,
loads, derates, resets and test pins. The hand-off SDCs are flat copies of
these (see Views).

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

Port budgets
~~~~~~~~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output loads
20 fF. A budget is the time the chip outside the block takes after the clock
edge, for an input the latest and earliest arrival and for an output the
latest and earliest time it is needed. The sample bus is timed against
``clk_smp`` at its pin. Every other budget counts from the mean arrival of its
clock at the block's registers, which the hand-off SDCs name as a reference
pin.

==========================  ===================  ===============  =================
ports                       func                 shift            capture
==========================  ===================  ===============  =================
sample bus inputs           1.0 to 5.4 ns,       0 to 20 ns,      0 to 20 ns,
                            clk_smp at the pin   clk_shift        clk_shift
offset inputs, tap_ready    0 to 7.8 ns,         0 to 20 ns,      0 to 20 ns,
                            clk_sys              clk_shift        clk_shift
ofs_ready, tap outputs      0 to 6.2 ns,         0 to 20 ns,      0 to 20 ns,
                            clk_sys              clk_shift        clk_shift
register port               0 to 31.25 ns,       0 to 20 ns,      0 to 20 ns,
                            clk_reg              clk_shift        clk_shift
scan pins, test_domain      0 to 20 ns,          0 to 20 ns,      0 to 20 ns,
                            clk_shift            clk_shift        clk_shift
resets                      asynchronous         asynchronous     asynchronous
test_mode, scan_en          held 0 and 0         held 1 and 1     held 1 and 0
==========================  ===================  ===============  =================

The offset inputs are ``ofs_valid``, ``ofs_time`` and ``ofs_freq``, and the
tap outputs ``tap_valid``, ``tap_data``, ``tap_index`` and ``tap_first``.
In shift and capture the tester drives and strobes the functional pins on
``clk_shift`` with half of its period on each side. Where such a path ends
or starts at a register of a fast domain, it is bounded at that domain's
period plus the 20 ns budget (32.019 ns for clk_smp, 35.625 ns for clk_sys).
In functional operation the scan pins and ``test_domain`` carry nothing, and
their paths inside the block are bounded at 32.019 ns with no hold check.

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
also fixes hold on the shift paths. Sign-off and the hand-off SDC hold
``scan_en`` low in that mode.

Views
-----

``make views`` builds the hand-off from the final database into
``build/cpi/views``, each view in an OpenROAD session of its own.

======================  ==========================================================
file                    contents and how it is built
======================  ==========================================================
``cpi.gds``             the layout, streamed from the final DEF with the cells' and
                        the SRAM's own GDS
``cpi.lef``             abstract from ``write_abstract_lef -bloat_occupied_layers``:
                        every signal pin, the met5 supply straps as the pins
                        ``VDD`` and ``VSS``, and obstructions over the whole block
                        on li1 and met1 to met4 only
``cpi_CORNER.lib``      ``write_timing_model`` in func at ss 1.60 V 100 C (slow),
                        tt 1.80 V 25 C (typical) or ff 1.95 V -40 C (fast), one
                        corner for each session, with the corner's SPEF and
                        without the driving cells
``cpi.v``               the final netlist
``cpi_power.v``         the final netlist with supply connections
``cpi_CORNER.spef``     parasitics extracted with the PDK's max (slow), nominal
                        (typical) and min (fast) rules
``cpi_MODE.sdc``        the SDC of func, shift or capture written out flat by
                        ``scripts/write_sdc.tcl``
======================  ==========================================================

A Liberty view is written in a session with one corner because with several
loaded, ``write_timing_model`` gives the fast view the slow corner's clock to
output delays. The views are written without ``set_driving_cell`` because the
tool would count the driver into every arc, and the chip provides its own.

The hand-off SDCs stand alone. Each is the mode's SDC run on the final
database as sign-off reads it, with the shared files inlined, every variable
replaced by its value and every port budget's reference register named as a
pin. The first line says that the file is generated and by what.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` checks the abstract and each SDC as it writes them, and
``make check_views`` compares the views with the final database.

=============  ===============================================  ===================================
check          holds                                            result on final-19
=============  ===============================================  ===================================
abstract       every port a pin, signal pins on met1 to met4,   pass, 239 pins
               supply pins on met5 only, obstructions on li1
               and met1 to met4
SDC text       plain SDC commands only, no variable, the        pass in all three modes
               generated header line
SDC read-back  read alone, it gives the same ``write_sdc`` as   pass in all three modes
               the mode's own SDC on the final database
Liberty        every arc within the tolerance of the flat       pass at ss, tt and ff, 724 arcs
               timing at its corner                             each, worst 6.5 ps at ss
               (``scripts/check_liberty.tcl``)
pin table      the pin table equals the database                pass
pin order      every pin in the published order                 pass
               (``scripts/check_floorplan.tcl``)
=============  ===============================================  ===================================

``scripts/check_liberty.tcl`` reads each arc of a view and times the same
requirement flat, in the session of the views, with the corner's SPEF: the
setup and hold requirement at every input against the clock edge at its
port, and the clock to output delay at every output. The requirements are
single values in the view and agree to within 0.1 ps. A delay table is read
at the 20 fF load by linear interpolation between its points at 6.7 fF and
24.4 fF, where the delay still bends. The bend, measured as the distance of a
quadratic through the neighbouring points from the linear reading, reaches
3.9 ps at ss on final-6 (3.8 ps on final-16 to final-18), and the largest difference
found was 5.4 ps (6.5 ps on final-16 to final-18), so the tolerance is 10 ps. The 54
arcs of paths bounded by ``set_max_delay`` (the resets, the scan
pins and ``test_domain``) are left out, because an arc can't carry such a
bound. ``scan_en`` has no budget in func, so the check gives it one at every
clock to time its arcs. ``make check_views_self_test`` shows each check
failing on a bad input: a copy of the slow view with one arc 10% late, a copy
of a hand-off SDC that sources a file and uses a variable, and a copy of the
final database with two sample bus pins swapped.

The views leave out the 5% on-chip variation, because ``write_timing_model``
ignores derates. Against the block's own flat timing with it, the views are
optimistic by the amounts below (the largest of each group, from
``make check_views`` on run final-16; not taken again on final-17 and final-18). The chip must keep this margin at the block's ports,
or time the block flat.

==============================  ========  ========  ========
ports                           ss (ps)   tt (ps)   ff (ps)
==============================  ========  ========  ========
sample bus inputs               620       318       208
offset inputs, tap_ready        540       266       181
register port inputs            216       114       76
ofs_ready, tap outputs          348       185       117
register port outputs           254       135       87
==============================  ========  ========  ========

Each output has one clock to output delay. Every output is driven by a single
register path, so at every corner the earliest flat path equals the view's
delay within 1 ps, and hold at the chip from these outputs reads the right
figure. The arcs of the resets and of the scan pins in func stand without the
bounds of the SDC, which the hand-off SDC carries. The views are of func, and
shift and capture are timed in the block's own sign-off only. The views carry
no power figures.

Not checked
~~~~~~~~~~~

The abstract is checked against the database, not against the GDS. The GDS,
the netlists and the SPEF are the final stage's own files, which sign-off
read in final-19, and are not checked again. The Liberty views are not compared
with an independent characterization, the clock tree path arcs are not
compared with the flat insertion, and the 54 arcs bounded by
``set_max_delay`` are not compared at all. The SRAMs are black boxes in the
block's DRC and LVS. Every slow and fast figure that involves an SRAM rests
on its typical view with a 10% derate.
