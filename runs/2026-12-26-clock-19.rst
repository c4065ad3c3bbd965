Clock-19: clock slew, clk_reg tap and tap balance
==================================================

Runs clock-19, balance-19, hold-19 and final-19 start, as duty-18 did,
from the database of eco-17 after its antenna stage
(``6_eco2_antenna.odb``). They are the third attempts at two targets of
issue 8, clock-pin slew at tt and clk_shift's insertion in capture, and
they answer reviews W12 (branch nets routed together with some 250 short
ones) and W13 (tap pads set for clkbuf_16 taps). Every stage came from
``make`` in ``build/cpi`` at 14 threads.

Cause
-----

An OpenSTA reading of final-18 (func constraints, its own extraction)
grouped the misses by the driver of the net:

* Clock-network slew at ss (76 pins over 0.75 ns, as the clock script
  counts them) lay on ten nets: the functional leg of ``u_smp_clock``
  (a clkbuf_16 beside the ``clk_smp`` pin driving 1.9 mm to the
  controller, 0.901 ns at the switch), seven clk_smp branches and one
  clk_sys branch (a clkbuf_16 at the die's centre driving a group of taps
  1.0 to 1.9 mm away, up to 0.919 ns), and ``sys_clock_leaf_0`` (four
  loads 600 um apart, 0.767 ns).
* Clock-pin slew at tt (358 pins over 150 ps in that reading, 349 in
  sign-off) lay on 53 nets: 31 gate copies of the front end and 3 of the
  back end (sdlclkp_4 with 9 to 11 registers, 0.150 to 0.211 ns), 9 macro
  clock buffers (clkbuf_8, one SRAM clock pin each, up to 0.341 ns), 6
  leaves, the three long controller legs (0.610, 0.315 and 0.298 ns) and
  an inv_1 in ``u_smp_clock`` (0.186 ns at four pins).
* clk_shift in capture (3.522 ns): on the path to
  ``u_reg_remote_reset/q[1]`` the clk_reg tap ``reg_clock_tap_0``, a
  clkbuf_16, drives fourteen leaves over 0.469 pF with 0.714 ns of slew
  and takes 0.967 ns, and the leaf after it 0.794 ns.

Fix
---

``6_eco_duty.tcl`` keeps its duty edit (the clkinv_16 root and taps) and
adds three steps before its detailed routing:

1. Clock slew (``flow/stages/clock_slew.tcl``). The drivers over the tt
   limit come from a survey of the input database
   (``6_eco_survey.tcl``, stage ``eco_survey_typical``, on the input's own
   extraction, stage ``eco2_parasitics``); those over the ss limit from a
   survey in the stage's session after the duty edit, whose heavier tap
   inputs load some branches more. Both use a tenth of margin. Of 117
   drivers, 96 were split (89 gate copies, the clk_reg tap and six
   leaves), 12 upsized (11 macro clock buffers to clkbuf_16, the inverter
   to clkinv_4), 6 branches got a clkbuf_16 half-way to their taps, and
   the 3 legs were left (below).
2. Every changed net is global-routed at once, in two passes: clock nets
   whose pins span more than 300 um first, then the rest (review W12).
3. Tap balance (``flow/stages/clock_balance.tcl``): the taps of clk_smp and
   clk_sys are timed at ss on the input's extraction, with every changed
   net taken from its global route (``flow/spef_merge.py``), and clkbuf_4
   pads are added or removed at each tap's input (review W13). Two rounds,
   the second on the first one's global routes.

What the probes showed
----------------------

The stage was tried up to its global route on ``6_eco2_antenna.odb``, and
timed by ``scripts/check_clock.tcl`` on merged parasitics at ss. Four of
the rules above came from those probes:

* A first probe read placement estimates and then the extraction less the
  changed nets; that left the changed nets without any wire, since
  OpenSTA keeps only the last SPEF read (a test on one branch net: 0.009
  pF after the second read, 0.393 pF estimated, 0.347 pF extracted). Its
  figures (3.6 ns insertion) were void. The stage merges the two into one
  SPEF instead.
* Placement estimates of the long clock nets were 0.1 to 0.3 ns off the
  extraction at some taps, so the stage takes the changed nets from their
  global routes.
* A repeater on a controller's leg added about 0.3 ns to it and parted it
  from the other leg: the clk_sys legs differed by 0.370 ns against the
  0.3 ns limit. The legs are left as they are.
* A repeater on a macro clock buffer's one SRAM pin added a stage to that
  sink alone (0.3 to 0.4 ns of spread under its tap); such buffers are
  upsized instead.
* The balance rule of ``6_eco_clock.tcl`` took the mean of all pads as its
  step (0.29 ns), but the pad next to a tap drives the tap's larger input;
  one pad more or less moves a tap by the delay of a pad that drives a pad
  (0.22 ns). In one of the void probes above, with the mean, the skew came
  out at 0.99 ns where 0.48 was expected; the step itself was then read
  from the pads' delays. The old choice also kept the top with the fewest
  changes, which left three pads on every clk_sys tap that none needed;
  the new rule takes the lowest top whose skew stays within 0.45 ns, and
  keeps each tap's last pad.

The last probe gave, on global-route parasitics: clk_smp 4.341 ns with
0.459 ns of skew, clk_sys 3.903 and 0.370 ns, clk_shift in capture
3.347 ns, legs 0.056 and 0.136 ns, clock-network slew 0.705 ns.

Clock-19: the duty stage
------------------------

The stage placed 399 cells and routed 577 nets anew (50 long clock nets
in the first pass), clean after detailed routing, with two antenna rounds,
in 3,241 s. Its extraction, timed by the clock script
(``make check_clock_duty``), gave the figures of the middle column of the
table in the next section.

Routed and extracted, every tap came later than its global route had
said, and not by the same amount: the taps of the repeated branch 4
(taps 16 to 19, one pad added in the second round) by about 0.37 ns, to
4.59 to 4.69 ns, tap 59 by 0.21 ns, to 4.06 to 4.34 ns. clk_smp's skew
was 0.631 ns.

Balance-19: the taps balanced on the extraction
-----------------------------------------------

``6_eco_balance.tcl`` (stage ``eco_balance_edit``) times the taps on the
duty stage's extraction and applies the same rule in one round: 28 pads
added and 8 removed, clk_smp's skew expected at 0.444 ns with the latest
sink at 4.649 ns, clk_sys's at 0.425 ns. ``6_eco.tcl`` placed and routed
the change (stage ``eco_balance``).

The routing session placed and routed the change clean (64 cells and 100
nets, 16 of them created anew for want of a guide, no antenna net) in
946 s. Timed by the clock script on its extraction
(``make check_clock_balance``):

=============================  ==================  ==================  ==================
figure at ss (clock script)    final-18            clock-19 (duty)     balance-19
=============================  ==================  ==================  ==================
clk_smp insertion / skew       4.517 / 0.779 ns    4.687 / 0.631 ns    4.662 / 0.457 ns
clk_sys insertion / skew       4.155 / 0.816 ns    3.932 / 0.424 ns    3.932 / 0.423 ns
clk_shift in capture           3.522 ns            3.417 ns            3.417 ns
clk_reg                        3.363 ns            3.258 ns            3.258 ns
legs, smp / sys                0.160 / 0.137 ns    0.172 / 0.139 ns    0.172 / 0.139 ns
clock-network slew             0.919 ns, 76 pins   0.957 ns, 8 pins    0.957 ns, 8 pins
=============================  ==================  ==================  ==================

At ff every figure passes (clk_smp 1.681 ns and 0.191 ns of skew after the
balance). The eight pins over 0.75 ns are the five on the functional leg
of ``u_smp_clock`` (0.957 ns; the leg was left, and the upsized inverter on
it adds a little load) and three leaves of the clk_reg tap that was split,
0.76 to 0.81 ns, whose inputs lie up to 900 um from either half.

Hold-19 and final-19
--------------------

The hold stages read balance-19's extraction at ss, tt and ff. Before
repair, func met hold (+0.007 ns at ff) and shift missed at 8 endpoints
(-0.120 ns at ss); after it every mode met hold at every corner (+0.059
ns at ff), and the routing session placed and routed 28 cells and 79 nets
clean in 713 s. The final stage's own extraction
(``reports/6_final/timing.txt``): setup -1.002 ns at ss (TNS -16.48 ns),
hold +0.059 ns at ff and +0.281 ns at ss.

Setup at ss is 0.23 ns worse than final-18's, at fewer endpoints (50
against 77). The worst path now runs from ``u_offset_in/u_seed_sync``'s
``dst_data[26]`` into lane 0's derotator (``phase[20]``): it launches
behind tap 45 at 4.55 ns (four pads) and captures behind tap 2 at 3.93 ns,
and 11.8 ns of logic leave it 1.002 ns short. A clk_sys input,
``ofs_valid`` into ``u_offset_in/ready_drop_pending``, misses by
0.197 ns. The balance judges each domain's skew only, not the paths that
cross taps (review W18); no setup repair was run on this database.

How the run was built
---------------------

At the start of this work ``make eco2_parasitics ROUTE_THREADS=4`` was
given by mistake: the thread count is part of each stage's key, so the
routing stage (``5_route``) started anew, and the stage wrapper deleted
its output before it was stopped. The databases after it were left as they
were. Every stage of this run was therefore made with ``make -o`` for each
stage from synthesis to ``eco2_antenna``, which takes those as built, and
sign-off with the same options passed to its inner ``make`` calls
(``MAKE="make -o ..."``); the stage hashes of every stage from
``eco2_parasitics`` on are the flow's own. A build from a clean folder
runs the routing stage again and, if it comes out byte for byte as before,
keeps the rest. ``5_route.odb`` was routed again at 14 threads in a folder
of its own beside this run (the stage's script run by hand with the same
inputs, at the lowest priority). The key that ``flow/stage.py`` computes
for the next stage (``6_eco_parasitics``) with that file in place equals
the key stored when that stage was built, so the new file is byte for
byte the one the chain was built from; it was put back with its stamp,
and the stage wrapper then reports the routing stage up to date. The same
check shows that the routing stage repeats exactly at 14 threads.

Two more things seen while building: a routing session that reads a
changed script fails (``6_eco_hold.tcl`` was edited while a hold session
ran; that chain was dropped and rebuilt), and the incremental global
route, called several times in one session with
``-congestion_report_file``, wrote its reports under names of random bytes
in the working folder, so the duty stage no longer passes that option.

Sign-off of final-19
--------------------

``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` at commit
003bca0, with the options of "How the run was built" (3,732 s for the DRC
group, the longest; a CI rehearsal ran beside it): SIGNOFF OPEN, not
signed off, 26 groups passed, slack, clocks and electrical open. Beside it
the clock script failed, and the scan shift simulation, the floorplan
check, the controller simulations on the RTL and on the netlist, the
four-state simulation and the view checks passed.

=============================  ============================  ============================
figure                         final-18                      final-19
=============================  ============================  ============================
setup, ss, func                -0.773 ns, 77 endpoints       -0.998 ns, 63 endpoints
setup TNS, func / capture      -16.0 / -11.2 ns              -17.0 / -16.2 ns
hold, ff                       +0.050 ns                     +0.059 ns
port skew, worst               0.413 ns                      0.203 ns
clock-pin slew, tt             612 ps at 349 pins            653 ps at 10 pins
signal slew over 0.75 ns       1,287 / 126 / 0 pins          1,299 / 128 / 0 pins
(ss / tt / ff)
capacitance over, ss           6 pins, 128.1 fF              6 pins, 128.3 fF
insertion, clk_smp / clk_sys   4.517 / 4.155 ns              4.662 / 3.931 ns
skew, clk_smp / clk_sys        0.779 / 0.816 ns              0.457 / 0.423 ns
clk_shift in capture           3.522 ns                      3.416 ns
clock-network slew             0.919 ns at 76 pins           0.957 ns at 8 pins
legs, smp / sys                0.160 / 0.137 ns              0.172 / 0.139 ns
distortion at ss, clk_smp /    0.231 / 0.292 / 0.209 ns      0.246 / 0.286 / 0.195 ns
clk_sys / clk_reg (slice)
controller simulation on the   passes at ss and ff           passes at ss and ff
netlist
power, tt                      157.2 mW                      158.4 mW
IR drop, VDD / VSS             0.28 / 0.27%                  0.28 / 0.27%
=============================  ============================  ============================

The ten clock pins over 150 ps at tt sit on the three long controller
legs (eight pins, worst 653 ps at ``u_smp_clock/mode_stage[0]``) and on
macro clock pins whose buffers, now clkbuf_16, lie up to 1 mm from the
SRAM (an OpenSTA reading of final-19 at tt gives 14 pins with those and
one split leaf, ``smp_clock_leaf_140_split``, at 0.201 ns).

Attempts per open target
------------------------

Issue 8 lets a target stay open once three different, well-founded
attempts have missed it. With this run:

================================  ================================================  ========
target (final-19)                 attempts                                          count
================================  ================================================  ========
insertion, clk_smp and clk_sys    the five of run record ECO-17, the inverting      seven
                                  root and taps (duty-18), repeated branches and
                                  balanced pads (clock-19); missed
skew, clk_smp and clk_sys         passes (0.457 and 0.423 ns)                       --
clock-network slew                three of run record ECO-17, repeaters and splits  four
                                  (clock-19); missed at 8 pins
setup at ss                       four of run record ECO-17; this run was not       four
                                  aimed at setup and moved it (W18); missed
signal slew                       four of run record ECO-17; missed                 four
SRAM dout1 capacitance            three of run record ECO-17; missed                three
clk_shift in capture              passes (3.416 ns)                                 --
clock-pin slew at tt              leaves of at most 24 sinks and gate copies of at  three
                                  most 10 (cts-8, cts-10), long clock nets renewed
                                  (trunk-17), gate copies split and macro clock
                                  buffers upsized (clock-19); missed at 10 pins
================================  ================================================  ========

Every target still open has had at least three attempts. What limits each
is written in its pending row: the root of the fast trees (from the
clk_smp pin through the leg, switch, gate and root inverter, 2.17 ns of
the launch clock on final-19's worst setup path at ss), the
controllers' legs (W16), the paths that the balance crosses (W18), and
the long nets that the repair judges by their placement estimate (W11).

Not done, and next
------------------

Setup repair on final-19's extraction, or a balance that weighs the
setup slack of the paths across taps (W18); both legs of each controller
repeated alike, or the controllers moved nearer their clock pins (W16); a
repeater for far leaves of a split tap (W17); the long nets of W11
created anew before the repair.
