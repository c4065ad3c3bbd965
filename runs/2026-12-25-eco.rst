ECO on the routed database
==========================

Run eco-6 took the routed database of route-6 (``5_route.odb``, the input of
final-6) through the new ECO stages (``make eco``) at 3 threads: extraction
of both corners, timing repair one mode per session, then placement of the
changed cells and rerouting of the changed nets. It was run to measure the
stages on the frozen netlist. The figures before come from the sign-off of
final-6.

Antennas at the SRAM inputs
---------------------------

Sign-off's antenna check (``check_antennas`` on the final database, with the
run-time SRAM abstract, whose inputs carry ``ANTENNAGATEAREA 0.06``) left
eight nets, seven into ``u_response_ram`` and one into a lane macro, all on
din0 pins and all on met4::

    Net: u_response_ram/net30999
      Pin:   u_response_ram/macro/din0[23] (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio: 14600.67
          Required ratio: 11676.32 (Side area) (VIOLATED)

The met4 side-area limit of sky130 rises with diode area by 400 per um2 and
ends at 11,600 for 22.5 um2. The required ratio of 11,676 means that about
50 diode_2 cells already sat on that net. The pin's gate area of 0.06 um2
turns each 100 um of met4 into a ratio of about 2,700, so a net that runs
500 um of met4 to the macro cannot be repaired by diodes at all. The three
rounds after detailed routing only added more diodes, and the diodes then
broke slew and capacitance on the same nets.

The cause is the long met4 run that ends on the small gate. The ECO puts a
buf_6 beside each macro pin that the antenna check names, so that the long
wire ends on a gate of 0.495 um2 and only a short stub reaches the macro.
The routing stage now does the same before global routing for every SRAM
input whose driver is more than 100 um away (245 of the 472 inputs on the
placement of cts-6).

Slew and capacitance
--------------------

Of the 805 slew lines in sign-off's report at ss, 403 are diode pins on long
nets. repair_design on the extracted parasitics found 89 nets over the limit
and inserted 34 buffers and resized 45 cells, which left 279 pins over
0.75 ns in the functional session. repair_design reports ``EST-0027 no estimated parasitics`` on a
database with read SPEF and does not see every miss that OpenSTA reports.

The 2.19 ns slew at the front end's leaf buffers is not caused by the lost
non-default rule. The net ``clknet_5_11_0_front_clock`` is one clkbuf_16
driving 13 leaf clkbuf_16 inputs across 967 um of bounding box, a fault
of the tree's structure. repair_design does not touch clock nets, so the
ECO leaves it.

Clock trunk rules
-----------------

The tree builder put its own rules (``CTS_NDR_0`` to ``CTS_NDR_6``, double
width and spacing on met1 to met4) on 22 nets, the roots and the first two
levels. Global routing then gave two of them up::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_smp_clock_tree29820_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: front_clock

The rules stay on the nets in the database, but the guides for these nets
were built without them. The routing stage now takes the tree builder's
rules off, and puts one rule (``clock_trunk``, double width and spacing on
met3 and met4 only) on every clock net that reaches no register or macro,
175 nets on cts-6. met3 and met4 were 8% and 10% used after global routing
in route-6.

Hold in shift mode
------------------

Sign-off found 698 failing hold endpoints in shift at ss. 682 of them are
D pins and 8 DE pins of scan flops, mostly the receiving flops of the
configuration and seed synchronizers (``u_smp_config_sync``,
``u_sys_config_sync``, ``u_seed_sync``). In shift, scan_en holds SCE at 1,
so these inputs are not sampled, but the library's hold checks on D and DE
carry no condition on SCE. The first trial repaired all of them with 5,336
delay buffers, and capture mode then failed setup by 4.20 ns at 378
endpoints, because the same pins are the crossings' receivers under the 12.019 ns
max_delay in func and capture. The shift session now keeps the repair off
the D and DE pins of scan flops (11,376 pins) and repairs the rest. The
constraints are unchanged, so these 690 endpoints stay a miss until the
constraints or the clock trees change.

The remaining 8 endpoints are SCD pins, scan hops from one domain to
another, where clk_shift arrives up to 3.5 ns apart. 44 hold buffers mended
them, and capture setup then failed by 3.65 ns at 15 endpoints, which are
the same SCD pins: their setup check also carries no condition on SCE. A
lockup latch at each such hop, or trees of equal insertion in shift, would
remove both.

With both corners in one session, the generated shift clocks take the slow
corner's latency up to the controllers' gates at the fast corner too, so the
session read -3.14 ns of hold at ff where sign-off read -1.32 ns. The repair
is therefore pessimistic at ff.

Extraction in the repair session
--------------------------------

The first complete trial extracted the routed database in the functional
repair session and wrote that database. Its detailed routing stopped at the
first iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.25, 877.37) end=(42.09, 877.03), layer met1 on net u_front_end/u_aligner/net27899

on 80 nets. Extraction rewrites the router's wires, so it now runs in a session of its own (``6_eco_parasitics``) that
writes only the SPEF files.

Results
-------

The repair sessions read the routed database's extraction, on which nets
that a repair created have no wire. Their figures are below, beside
sign-off's figures for final-6. Failing endpoints are counted at ss, or over
both corners where the column says so.

=============================  ======================  ==================================
figure                         final-6, sign-off       eco-6, repair sessions
=============================  ======================  ==================================
func setup, ss                 -0.89 ns, 66            -0.34 ns, 10 over both corners
func hold, ss                  -0.23 ns, 9             +0.05 ns
func hold, ff                  -0.05 ns, 3             +0.05 ns
shift hold, ss                 -3.51 ns, 698           690 D and DE pins left, the rest
                                                       +0.35 ns
shift hold, ff                 -1.32 ns, 707           the same pins left, the rest
                                                       +0.07 ns
capture setup, ss              -0.89 ns, 66            -3.65 ns, 15 (SCD pins)
capture hold, ss               -0.08 ns, 2             +0.32 ns
slew over 0.75 ns, ss          667 pins                278 pins
capacitance over limit         14 pins                 7 pins in func
=============================  ======================  ==================================

The routing session found 750 changed cells and 990 changed nets,
legalized them with every other cell locked (at most 151 um of
displacement), and rerouted them. Detailed routing went from 3,012
violations in its first iteration to none in its fifth. The antenna check
then named 12 nets, and two rounds of repair followed::

    [INFO ANT-0002] Found 12 net violations.
    [INFO GRT-0015] Inserted 117 diodes.
    [INFO ANT-0002] Found 5 net violations.
    [INFO GRT-0015] Inserted 59 diodes.

Both reroutes ended with no violation, and one net was left over the
ratio, a din0 pin of ``u_response_ram`` that the ECO had not buffered::

    [INFO ANT-0002] Found 1 net violations.
    Pin:   u_response_ram/macro/din0[24] (sky130_sram_2kbyte_1rw1r_32x512_8)

The session then stopped at the supply check, because the 176 diodes of the
two antenna rounds had not been connected to the supplies::

    [ERROR FLW-0232] 704 supply pins are not connected

so no ``6_eco.odb`` was written. The stage now runs global_connect after the
antenna rounds. That change has not been run.

At 3 threads the extraction took 3 minutes, the three repair sessions 8, 4
and 3 minutes, and each detailed routing 20 to 25 minutes, most of it in
pin access.

Not checked
-----------

The ECO was not taken through ``make final`` and sign-off, and its routed
database was not extracted again, so the figures after are the repair
sessions' own and not sign-off's. The stage was run by hand with the same
commands as ``make eco``, and its extraction was the one of the functional
session of the first trial, which read the same database with the same
rules. The routing-stage changes (trunk rule, SRAM input buffers, repair margins) were
run only up to the placement of the input buffers on the database of cts-6,
not through global or detailed routing, so neither the trunk rule's survival
in global routing (GRT-0273) nor the heap underflow seen once with
non-default rules during repair (GRT-0183) has been checked. The leaf net of
the front-end tree that breaks the slew limit is left to the clock-tree
stage.

Run eco-10
----------

Run eco-10 is ``make eco`` on the routed database of route-10 at 14
threads. Extraction took 75 s and the three repair sessions 158, about 100
and 94 s. Timing at the extracted routed database, before and after each
session's repair (new nets without wire)::

    func before repair, extracted
      slow setup wns  -1.741 ns tns   -89.433 ns, hold wns  -0.153 ns tns    -0.233 ns
      fast setup wns   4.239 ns tns     0.000 ns, hold wns  -0.142 ns tns    -0.687 ns
      slew 3812, capacitance 34 pins over the limit
    func after repair, new nets without wire
      slow setup wns  -0.647 ns tns    -8.889 ns, hold wns   0.267 ns tns     0.000 ns
      fast setup wns   4.287 ns tns     0.000 ns, hold wns   0.056 ns tns     0.000 ns
      slew 1557, capacitance 15 pins over the limit
    shift after repair, new nets without wire, scan flops' D and DE pins left out
      slow setup wns   1.642 ns tns     0.000 ns, hold wns   0.373 ns tns     0.000 ns
      fast setup wns   4.918 ns tns     0.000 ns, hold wns   0.056 ns tns     0.000 ns
    capture after repair, new nets without wire
      slow setup wns  -0.663 ns tns    -9.599 ns, hold wns   0.299 ns tns     0.000 ns
      fast setup wns   4.216 ns tns     0.000 ns, hold wns   0.052 ns tns     0.000 ns

No SRAM input was left over the antenna ratio, so the ECO buffered none.
The repair changed 936 cells and 1,375 nets (386 resized and 54 buffers by
repair_design, 81 resized, 13 pin swaps and 3 clones by repair_timing, 24
hold buffers). The setup repair stopped at its iteration limit with 41
endpoints failing.

The placement and routing session routed the changes from 15,972 violations
to none in about 30 minutes. The antenna check then found 34 nets, and the
first antenna round's routing did not converge: after about 35 minutes it
stood at 155, 129, 81, 70, 67 and 67 violations (met1 and met2 shorts and
spacing), nearly all in two spots of the front end, near x 40 to 100 um,
y 820 to 880 um and near x 560 to 600 um, y 1,240 um. The run was stopped,
so no ``6_eco.odb``, final database or sign-off came of it.

Whether the round's diodes or the repair's cells crowd those two spots has
not been read from the database yet. That comes first in the next attempt,
before any change to the antenna rounds.

Runs eco-11a, eco-11b and eco-11: the antenna round on route-10
---------------------------------------------------------------

Each reran the routing session of eco-10 on the same repaired database
(``6_eco_capture.odb`` of eco-10), at 14 threads, with one change to the
antenna repair:

- eco-11a put the repair ahead of detailed routing, on the global routes of
  the rerouted nets, with every placed cell held. It found 88 violations,
  added 178 diodes and 2 jumpers in three iterations and left none; the
  router then stopped at its first pass with DRT-1231 (``Pin
  u_fold/u_copy_read/buffer_word[3][31]$_DFFE_PP_/SCE does not have access
  point``), a scan flop whose net the repair had not touched.
- eco-11b also took up the wires of every net on the new diodes and on the
  cells within two sites of them in their row (401 nets). The router stopped
  with DRT-1231 at three pins: the same SCE pin, a farrow output and the X
  pin of an SRAM clock buffer in the response RAM, which has no diode within
  three sites of it in its row.
- eco-11 kept the repair after detailed routing, with every placed cell held
  while the diodes were legalized. The router routed the ECO from 15,972
  violations to none in 14 passes, as in eco-10, the antenna check found 34
  nets, the round added 108 diodes (21 of them moved by the legalizer), and
  its routing went 2,301, 612, 403, 155, 129 and 81 violations, the last
  three the figures of eco-10. It was stopped.

So the cells that the legalizer moved in eco-10 were the new diodes
themselves, and holding the rest changes nothing. Which cells crowd the two
spots was still not read from the database. The ECO now stops a round's
routing after 12 passes and keeps the database before the rounds if the
round leaves any violation, so that the design goes on to sign-off with its
antenna nets listed rather than without a final database.

Run eco-12: taps balanced on the extracted routed database
----------------------------------------------------------

Run eco-12 is ``make eco`` on route-11 with the nets named after their
cells renamed before extraction (run record Cts-10, route-11 and route-12,
Clock nets without wire). The extraction renamed 1,441 nets. The new
session ``6_eco_clock`` measured every tap's sinks on the extracted
database at the slow corner, with a pad step of 0.309 ns (the mean of the
349 routed clkbuf_4 pads)::

    clk_smp: taps' sinks from 4.527 to 5.988 ns (1.460 ns), expected after 0.497 ns with the latest at 5.951 ns, 130 pads changed
    clk_sys: taps' sinks from 3.816 to 5.211 ns (1.396 ns), expected after 0.605 ns with the latest at 5.211 ns, 154 pads changed

It added 283 pads and removed one (408 cells, 533 nets changed). Its
routing stopped twice:

- first with DRT-1231 at ``u_registers/code[243]$_DFFE_PN0P_/RESET_B``, an
  untouched net beside a new pad. The routing session now takes up the
  wires of the nets on such pins and routes again, up to four times; the
  second attempt went on.
- then at 590 violations from the fourth pass to the 64th, met3 spacing and
  met1 and met3 shorts on the rerouted branch and tap nets, which kept the
  ``clock_trunk`` rule and were held to met3 and met4. The ECO now takes
  the rule off every net that it reroutes (138 here) and lets clock nets use
  met1 to met4, as the routing stage does.
- the third attempt went 1,733, 908, 860, 545 and 541 violations and stayed
  at 541 to its last pass (met1 and met2 shorts, met3 spacing, most on the
  rerouted branch and tap nets, many of them a single net's met3 wire
  against itself every few microns), with no processor time in the passes
  after the fourth. Why the router leaves these untouched was not found.

The tap balance therefore stays out of the flow for now: ``make eco``
starts the repair sessions from the routed database and its extraction (the
nets renamed), and ``make eco ECO_BALANCE=1`` runs the balance stages
first. The clock script's routed figures of the second pass come from the
final database.

Runs eco-13 and eco-14: repair on route-11
------------------------------------------

Run eco-13 is ``make eco`` on route-11 without the tap balance, the first
ECO whose repair sessions read the clock trees with their wire. Timing at
the extracted routed database (the nets renamed), before and after each
session's repair (new nets without wire)::

    func before repair, extracted
      slow setup wns  -1.563 ns tns  -207.265 ns, hold wns  -0.346 ns tns    -1.053 ns
      fast setup wns   4.165 ns tns     0.000 ns, hold wns  -0.149 ns tns    -0.716 ns
      failing endpoints, both corners: setup 422, hold 15
      slew 3849, capacitance 32 pins over the limit
    func after repair, new nets without wire
      slow setup wns  -0.838 ns tns   -20.461 ns, hold wns   0.280 ns tns     0.000 ns
      fast setup wns   4.165 ns tns     0.000 ns, hold wns   0.052 ns tns     0.000 ns
      failing endpoints, both corners: setup 70, hold 0
      slew 1744, capacitance 9 pins over the limit
    shift after repair, new nets without wire, scan flops' D and DE pins left out
      slow setup wns   2.478 ns tns     0.000 ns, hold wns   0.280 ns tns     0.000 ns
      fast setup wns   4.847 ns tns     0.000 ns, hold wns   0.052 ns tns     0.000 ns
    capture after repair, new nets without wire
      slow setup wns  -0.883 ns tns   -20.359 ns, hold wns   0.280 ns tns     0.000 ns
      fast setup wns   4.169 ns tns     0.000 ns, hold wns   0.052 ns tns     0.000 ns

The sessions took 198, about 120 and 121 s. The repair changed 1,025 cells
and 1,467 nets. Routing stopped at once with DRT-1231 at
``u_registers/code[243]$_DFFE_PN0P_/RESET_B``, the pin of eco-12, so the
pin is short of access on route-11 itself and not beside a pad. The
in-session retry then went 19,834, 9,441, ..., 7,068, 6,692, 6,408, 6,278
and 6,218 violations in its first nine passes (met1 and met2 shorts on
many nets) and was stopped, where eco-11 on route-10, without the error,
had reached none in 14 passes.

So the routing session now stops at DRT-1231, writes the pins down
(``reports/6_eco/no_access_6_eco.txt``) and ``make eco`` runs it again
(up to three attempts), rerouting those pins' nets from the start. Run
eco-14 is that second attempt on eco-13's repaired database, with the pin
of eco-13 in the file.

Eco-14 routed clean: 13,695 violations after the first pass, none after
13, without DRT-1231. The antenna check found 29 nets; the first round
added 115 diodes and its routing went 1,740, 364, 291, 17 and none; the
second found 1 net, added 26 diodes and routed 180, 15, 26 and none; the
check after it found no antenna net. The routing session took 2,794 s. Its
database went on to the final stage as run final-14.
