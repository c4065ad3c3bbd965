Correlation-1: estimated against extracted parasitics
=====================================================

Between the clock-tree stage and detailed routing the worst setup slack
has moved by about a nanosecond (cts-10 at -0.52 ns, route-11 at -1.53 ns),
and the slew repair has judged nets by placement estimates far shorter than
their routes (review W11). This record compares the three kinds of
parasitics that the flow times with on one routed netlist, and derives the
flow's own layer and wire values (``flow/stages/wire_rc.tcl``) and repair
margins from the comparison.

Every figure comes from ``scripts/correlate_parasitics.tcl`` on the
released database of final-19 (``build/cpi/6_final.odb``) and its OpenRCX
extraction at the slow corner (``6_final_slow.spef``, PDK max rules), read
at ss_100C_1v60 with the SRAM's typical view, func constraints and
propagated clocks. The script ran at 4 threads in ``build/corr/final``, and its
tables were summarized by ``scripts/correlate_parasitics.py``. One session
takes each source in turn, because OpenSTA keeps only the last parasitics
read: placement estimates, global-route estimates, then the extraction.
The two sessions that the tables below compare differ only in the wire
values sourced before the estimates, the platform's ``setRC.tcl`` or the
new ``wire_rc.tcl``. Their extracted columns were identical, and the
extracted worst slack, -1.002 ns, is final-19's own.

Sample
------

The database still holds the global-route guides, so the global-route
column came from 6_final.odb itself. A net whose guides miss a pin, or that
the estimator reports with a pin off its route (EST-0026, 197 nets), was
edited after its global route and is left out of that column. Signal nets
were drawn at random with a fixed seed, 50 from each class. Every clock net
with a load was taken::

    [INFO FLW-0901] signal_short_bare: 78618 nets, 50 taken
    [INFO FLW-0901] signal_short_diode: 120 nets, 50 taken
    [INFO FLW-0901] signal_medium_bare: 8369 nets, 50 taken
    [INFO FLW-0901] signal_medium_diode: 1182 nets, 50 taken
    [INFO FLW-0901] signal_long_bare: 293 nets, 50 taken
    [INFO FLW-0901] signal_long_diode: 298 nets, 50 taken
    [INFO FLW-0902] 1632 clock nets, 1932 nets in the sample

Short nets span less than 100 um of half-perimeter and long ones more than
500 um. A diode net carries at least one antenna diode. The estimator gives
the ``-clock`` wire values only to the clock trunk (645 nets of branches,
taps, pads and legs). The 987 leaf nets that reach register and macro clock
pins take the signal values, so the two are listed apart. The helper tells
them apart by how each net's estimate moved between the two sessions.

Estimates under setRC.tcl
-------------------------

Ratios are sums of the extracted figure over sums of the estimate in each
class. Wire delay is the worst driver-to-load wire arc, diodes left out.
Detour is routed length over the estimate's Steiner length.

====================  =====  ===========  =============  ======  ===========
class                 nets   capacitance  wire delay     detour  capacitance
                             extracted /  extracted /            extracted /
                             placement    placement              global route
====================  =====  ===========  =============  ======  ===========
signal short          50     1.21         1.74           1.03    0.85
signal short diode    50     1.15         1.55           1.09    0.40
signal medium         50     1.28         3.49           1.18    1.05
signal medium diode   50     1.65         3.76           1.45    1.09
signal long           50     1.16         1.78           1.16    1.00
signal long diode     50     1.66         2.55           1.50    1.07
clock trunk           598    0.94         2.14           1.02    0.91
clock trunk diode     47     0.94         2.31           1.05    1.04
clock leaf            953    1.06         1.90           1.04    0.86
clock leaf diode      34     1.08         0.95           1.05    1.00
====================  =====  ===========  =============  ======  ===========

Two causes stand out. The signal wire delay is 1.5 to 3.8 times the estimate
because setRC.tcl's met1 and met2 resistance (0.893 ohm/um) is about half
the extraction's. And nets that carry a diode were routed half again as
long as their Steiner tree (the antenna repair's jumpers and detours),
where nets without one run 3 to 18% over it.

Layer values
------------

A least-squares fit over the 1,932 sampled nets of the SPEF's total
capacitance and summed resistance per net against the routed length on
each layer and the via count per cut layer gives the values below. The
capacitance fit leaves a 90th-percentile residual of 19% per net. The
resistances agree with the OpenRCX max rules that the extraction used
(1.665 ohm/um on met1 and met2, 0.232 ohm/um on met3 and met4), so the fit
is taken for every layer and via that the sample routes on. li1 and met5
carry no signal wire, so their resistance is the rules' and their
capacitance the platform's.

=======  =================  =================  ================  ================
layer    capacitance,       capacitance, fit   resistance,       resistance, fit
         setRC.tcl (fF/um)  (fF/um)            setRC.tcl         (ohm/um, or ohm
                                               (ohm/um)          per cut)
=======  =================  =================  ================  ================
met1     0.172              0.170              0.893             1.665
met2     0.136              0.174              0.893             1.667
met3     0.215              0.206              0.157             0.233
met4     0.148              0.182              0.157             0.232
mcon     --                 --                 9.25              9.37
via      --                 --                 4.50              4.83
via2     --                 --                 3.37              3.56
via3     --                 --                 0.377             0.380
=======  =================  =================  ================  ================

Placement wire values
---------------------

The placement estimate takes one resistance and one capacitance per micron
of Steiner tree for all signal nets and another for the clock trunk, so
these carry the layer mix and the detour as well. Summed over the long
nets, the extraction gives 0.243 fF and 1.64 ohm per Steiner micron. With
that capacitance and resistance (the first trial) the 100 worst endpoints
came out 0.42 ns pessimistic on average, because the nets without diodes,
the large majority, were then overestimated by 10 to 22%. The capacitance
was therefore set to match the nets without diodes (0.200 fF/um, within
11% in all three length classes), and the nets that later get diodes are
left to the margins. The
resistance was then raised until the summed wire delay of the long nets
matched the extraction (1.85 ohm/um, ratio 1.00).

The clock trunk runs 78% on met3 and met4. Its capacitance is the
extraction's per Steiner micron (0.203 fF/um). Its resistance (0.59 ohm/um)
was interpolated between trials at 0.45 and 0.97 ohm/um so that the summed
trunk wire delay matches (ratio 1.01). The trunk's resistance moved the
mean endpoint slack by 13 ps between those trials. The trials ran an
earlier revision of the script on the same sample and are kept in
``build/corr``.

Timing on the two sets of values
--------------------------------

The 100 worst setup endpoints of the extraction (-1.002 to +0.173 ns) were
each timed again under the estimates. The figures are the estimate's slack
less the extraction's, so a positive figure is optimistic.

==========================  ==========  ==========  ==========  ==========  ==========  =============
estimate                    mean (ns)   median      10th pct.   90th pct.   largest     worst slack
                                        (ns)        (ns)        (ns)        (ns)        (ns)
==========================  ==========  ==========  ==========  ==========  ==========  =============
placement, setRC.tcl        +0.381      +0.260      +0.107      +0.766      +1.752      -0.739
placement, wire_rc.tcl      +0.051      -0.090      -0.217      +0.479      +1.374      -1.227
global route, setRC.tcl     -0.189      -0.226      -0.457      +0.135      +0.769      -1.272
global route, wire_rc.tcl   -0.381      -0.450      -0.638      -0.068      +0.355      -1.464
==========================  ==========  ==========  ==========  ==========  ==========  =============

The worst endpoint (``u_front_end/lane[0].u_derotator/phase[20]``) reads
-0.739 ns under setRC.tcl, -1.227 ns under wire_rc.tcl and -1.002 ns
extracted. The largest optimistic errors are lane 3's Farrow coefficient
registers (``b_1[0][7]`` to ``[9]``, +0.68 to +0.79 ns estimated, -0.58 to
-0.67 ns extracted). Their path runs from the aligner's window register
through six fan-out buffers whose nets the extraction loads with 1.5 to 2.2
times the estimate (``place25094`` 0.096 pF estimated, 0.172 pF
extracted), which adds 0.95 ns of data delay.

The 100 largest slews of the extraction (1.19 to 1.73 ns) lie on the fold's
``lane_words`` nets and a few ``copy_write_data`` nets. A sedfxtp_4 drives
three loads 460 to 515 um apart over 1,500 to 1,800 um of wire, mostly
met1 (``u_fold/lane_words[170]``: 485 um of half-perimeter, 1,178 um of met1
and 599 um of met2, 1.727 ns at ``u_fold/place28857/A``). No per-micron
value predicts that. Extracted over estimated slew on these pins has a
median of 2.89 under setRC.tcl and 2.62 under wire_rc.tcl. Under the
global-route estimate with the fitted layers it is 0.95 (90th percentile
1.06), against 1.07 (1.29) with setRC.tcl's layers.

Tolerance and margins
---------------------

On final-19, placement estimates with wire_rc.tcl put 80% of the 100 worst
endpoints within -0.22 to +0.48 ns of the extraction, with the median
within 0.1 ns and the worst slack 0.23 ns pessimistic. That is the
tolerance the clock-tree stage can claim for setup, with a tail of up to
+1.4 ns on detoured nets. For slew and capacitance on nets without diodes,
the extraction exceeds the placement estimate by at most 24% and 32% at
the 90th percentile (long nets). Nets that get diodes reach 2.1 and 2.3,
which no margin at placement covers. Their repair falls to the routing
stage, where the global-route estimate is within 12% at the 90th
percentile in every class.

The margins in wire_rc.tcl follow from these figures. A slew or
capacitance margin m covers a ratio r when 1 - m/100 <= 1/r.

========================================  ==========  ==============================
setting                                   value       covers
========================================  ==========  ==============================
clock-tree stage, ``-setup_margin``       0.48 ns     90th percentile of the
                                                      optimistic slack error
clock-tree stage, ``-slew_margin``        20          slew ratio 1.24 (long nets)
clock-tree stage, ``-cap_margin``         25          capacitance ratio 1.32 (long
                                                      nets)
global route, ``-setup_margin``           0.0         the estimate is pessimistic
                                                      at the 90th percentile
global route, ``-slew_margin``            11          slew ratio 1.12
global route, ``-cap_margin``             11          capacitance ratio 1.12
========================================  ==========  ==============================

The ECO repairs on the sign-off extraction itself and takes no margin from
this record.

Checks of the script
--------------------

The script was run once on each of these bad inputs and stopped with an
error every time:

* a SPEF that does not exist (``input build/corr/bad/missing_slow.spef
  cannot be read``),
* a sample of zero nets per class (``CORRELATE_PER_CLASS must be a positive
  count, not '0'``),
* a source name it does not know (``CORRELATE_SOURCES names 'extraction'``),
* the placed database 3_place.odb, which has no diode nets (``no signal net
  in class signal_short_diode``),
* the extraction of eco2's antenna stage read on final-19's netlist, whose
  clock nets were renamed and rebuilt since (``extracted: 339 routed nets
  without wire capacitance, first smp_clock_gated``).

The helper stopped on a SPEF cut short after 3 MB (``1932 sampled nets have
no D_NET``). A first run of the zero-wire check stopped on two clock nets
whose guides reach every pin but that the estimator still reports off their
route (``macro_clock_13``, ``macro_clock_15``). Such nets are now taken
from the estimator's own EST-0026 report and left out of the global-route
column.

Not checked
-----------

The comparison is on final-19's routed netlist, with placement estimates on
that same netlist. Between cts-10 and route-11 the netlist also changed
(repair, 7,477 diodes, the trunk rule), and that part of the move is not
measured here. Only the slow corner and func mode were timed, and hold,
the fast corner and the other modes were not. The SRAM has a typical view
only, so paths through the macros are estimates. wire_rc.tcl is not yet
sourced by any stage, and no stage was rerun with it or with the margins,
so the tolerance above is not yet shown on a new clock-tree run. The
global-route estimate with the fitted layers is 0.38 ns pessimistic on
average, so repair at that stage will do more than the extraction needs.
Short signal nets and clock nets get 15 to 25% more capacitance from their
guides than from their routes, which is the likely cause, but it was not
traced path by path.

