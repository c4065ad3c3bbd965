Closure-25: the fifth freeze and the rtl check's register names
===============================================================

Seven defects of release 2.0's RTL (60d77ed) were reproduced in RTL
simulation (issue 27). This record gives their causes and fixes, the tests
that fail on 60d77ed and pass on the fifth freeze, the synthesis change
that made sign-off's rtl check pass, and run cpi-25, the fifth freeze's
first flow run.

The configuration crossings
---------------------------

``cpi_config_sync`` carried one word at a time, and ``cpi_registers`` held
a later write in ``smp_dirty`` or ``sys_dirty`` until the first word was
acknowledged. ``smp_cfg_valid`` looked only at the word inside the
crossing, so a domain counted its configuration as received while a write
still waited at the source (defect 1a). ``clk_sys`` took a word whenever the
back end was idle and no copy waited, which never held while frames ran
back to back (1b), and which let writes made during a fold reach the
correlator before that frame's correlation (1c). The destination kept its
word and valid flag under the remote clear of ``rst_reg_n``, so
``ofs_ready`` kept the old ``CTRL.enable`` through the reset (defect 2).
In the source's reset, ``src_busy`` was 0 and the dirty flags were 1, so the
held word was loaded at every ``clk_reg`` edge of the reset while the
destination could still take the last request (defect 3). A reset of
``clk_smp`` or ``clk_sys`` that no ``clk_reg`` edge saw cleared the
destination's copy and was never answered by a resend (defect 4).

The fix changes where the configuration is held:

- The whole configuration crosses from ``clk_reg`` to ``clk_sys`` as one
  word. A ``CTRL`` write that leaves ``enable`` as it is sends nothing, so a
  hold request does not stop the seeds.
- ``clk_sys`` takes a word only while no frame is between its seed and the
  start of its correlation (``front_empty`` in the offset input, no copy in
  progress, no copy waiting for the correlator).
- The front end's part crosses to ``clk_smp`` with each seed, as the direct
  part of the seed crossing, straight from ``clk_sys``'s copy, which cannot
  change while a seed crosses. The ``clk_reg`` to ``clk_smp`` configuration
  crossing is gone.
- The back end takes the tap shift and ``FIRST_PATH`` at the correlation's
  start, beside the code, which the correlator already took there.
- ``sys_unsent`` (``clk_reg``) is set from a configuration write until its
  acknowledge returns; synchronized into ``clk_sys`` it holds ``ofs_ready``
  low. A remote clear from ``rst_reg_n`` clears ``clk_sys``'s received flag.
- ``clk_sys``'s held flag is synchronized into ``clk_reg``, which sends the
  configuration again when the flag falls, also after a reset that no
  ``clk_reg`` edge saw.
- The request toggle and the held word stay put until a ``running`` flop has
  seen one edge after the source's reset.

Results and STATUS
------------------

A result that completed while the previous one was still crossing replaced
the waiting one, since ``result_pending`` was a single flag, and
``FRAME_COUNT`` counted loads in ``clk_reg`` (defect 5). Responses are now
counted in ``clk_sys`` and the count goes with the next result, so
``FRAME_COUNT`` adds it. ``STATUS.smp_reset`` was ``smp_clear ||
smp_status[2]``, and the status synchronizer, cleared by ``smp_clear``, gave
two cycles of 0 after the remote reset ended (defect 6); two flops now
stretch the clear in that bit.

The seed's sign
---------------

The specification, the model, the case generator and ``cpi_timing_loop``
let a positive ``ofs_freq`` make the delay grow, but a positive carrier
offset is a fast transmitter whose chips arrive early (defect 7). The seed
rate is now ``(-ofs_freq * CHIP_RATIO) >>> 16``; the RTL negates the two
seed copies ahead of the nibble products, which adds no logic to the loop's
own path. The case generator now takes carrier and chips from one
reference, and every case was regenerated. The level test's gains moved
from 0.340 and 0.387 to 0.345 and 0.393 with the regenerated workload case
(ratio 0.88).

Tests
-----

The new checks are in the bench runs ``test=config`` and ``test=crossings``
(each part can run alone with ``+part=NAME``) and in ``test=ppm`` (case
ppm_seed). On the RTL of 60d77ed they fail with, among others::

    ofs_ready still high four clk_reg cycles after a write of register 0x03 was acknowledged
    case reconfig frame 1 tap 0: expected I 156 Q 898 ... seen I 77 Q 449
    ofs_ready rose at sample cycle 12748 with CTRL.enable clear since sample cycle 1960
    case reconfig frame 2: 508 of 508 taps differ
    ofs_ready is high 101.2 ns after rst_reg_n was asserted
    ofs_ready still low 20 us after clk_reg restarted, following rst_smp_n
    FRAME_COUNT reads 2 after 3 responses
    STATUS reads 0x0000 146.6 ns after rst_smp_n of 250 ns was released, within the lane clear
    held word loaded while the destination could take the last one
    ERROR case ppm_seed frame 0, transmitter fast: peak at tap 507, FIRST_INDEX reads 507, the path is at tap 0
    ERROR case ppm_seed frame 1, transmitter slow: peak at tap 1, FIRST_INDEX reads 1, the path is at tap 0

On the fifth freeze the bench passes 18 of 18 items (twelve runs, 65 s at
two threads). The first version of the fix let the configuration load only
with the back end idle; the existing ``resets`` and ``sweep_readback`` runs
then failed, because a seed after ``rst_reg_n`` waited for the whole
correlation and stream of the frame in flight and missed its first chip.
The load now waits only for frames between their seed and their
correlation's start.

Not reproduced exactly: defect 3's word of mixed bits needs wire delays,
so only the assertion sees it; the frames of the config test have 8
symbols, not 1; the reads of defect 6 that return 0 come 146 to 233 ns
after the release rather than 280 and 310 ns.

A review simulation of the change
---------------------------------

A simulation of the RTL at e9e1210 with a testbench of its own (zero delay,
2,340 random seeds over twelve scenarios with writes, holds, ``clk_reg``
stops, ``smp_valid`` gaps and resets of each domain, plus directed cases)
found no cycle in which ``clk_sys`` loads a word while a frame is between its
seed and its correlation's start, and no seed under a partly received
configuration; its checkers failed as they should on two broken copies
(``sys_idle`` without the copy terms, and ``sys_cfg_current`` without the
unsent flag). It found three defects, all with ``clk_reg`` stopped:

- ``sys_unsent`` fell only after the acknowledge had returned to
  ``clk_reg``, so a write followed by a stop of ``clk_reg`` within four
  cycles held ``ofs_ready`` low until ``clk_reg`` ran again, although
  ``clk_sys`` had the word. The flag now falls two ``clk_reg`` cycles after
  the send, later than the request toggle can reach ``clk_sys``; from then
  on the pending request covers the word. ``test=crossings`` part
  stop_after_write fails on 0b4a106 (idle, and with a frame in flight) and
  passes on b0cd28c::

      ERROR stop after write, idle: ofs_ready still low 10 us after clk_reg stopped four cycles after a SCALE write
      ERROR stop after write, frame in flight: ofs_ready still low 10 us after clk_reg stopped four cycles after a SCALE write

- With ``clk_reg`` stopped within one cycle of an ``rst_sys_n`` assertion,
  the remote clear reached the sender only at the restart, after
  ``clk_sys`` had taken a word, and a write at that moment was lost. This
  needs a clock stopped inside the reset, which the minimum reset length
  does not allow for; it is listed in the README and not changed.
- A reset of ``clk_sys`` drops response counts not yet sent. The
  specification now says so.

By reading, a result sent in the cycle of a new result carried the new
``PEAK`` with the old count. No result is sent in that cycle now; no test
covers it.

The rtl check and register names
--------------------------------

Release 2.0's final netlist failed sign-off's rtl check. The stock
synthesis let the memory passes merge the lane tags' ``lag`` array into
four words of 108 bits and number them from 0, so the flip-flop named
``lag[3][k]`` held RTL stage 6, and merged flip-flops kept names from
before ``opt`` (``bank_base[2]`` drove ``bank_base[0]``,
``central_valid[4]`` drove ``central_valid[1]``). The check matches
registers by name. The project's synthesis script (``flow/synth.tcl``, the
stock steps with two additions) maps written arrays to flip-flops before
the memory passes and names every flip-flop after the net it drives
before cell mapping.

=================================  ==============  ==============================
synthesized netlist                cells           rtl check (--only rtl)
=================================  ==============  ==============================
60d77ed, stock script              75,400          fails in 403 s: lag[3][0..8]
                                                   differ, 207 unmatched
60d77ed, project script            73,989          passes in 344 s
cpi-25, project script             74,706          passes in 377 s: 16 of
                                                   31,829 points on random
                                                   cycles
=================================  ==============  ==============================

Seventeen register points stay undecided on the 60d77ed netlist (a Farrow
``curve_2`` bit, ``a_one_1`` bits and three derotator phase bits); the
check's 64 random runs of 20,000 cycles found no difference there.

Run cpi-25
----------

Run cpi-25 is ``make signoff SIGNOFF_THREADS=6`` from a clean clone of
815e73d, whose RTL differs from the fifth freeze's (b0cd28c) only in the
unsent flag's timing and the result send that the review simulation led to.
It is a trial of the flow on the new netlist and not a candidate for a
release.

=================  ========  ===============================================
stage              time (s)  result
=================  ========  ===============================================
1_synth            207       74,706 cells
3_place            4,452     legalised HPWL 3.59 m (cpi-24 3.38 m); WNS
                             -0.96 ns, TNS -46.2 ns at ss with ideal clocks
4_cts              311       setup -0.33 ns at ss, hold +0.05 ns at ff
4_hold             90
5_route_global     1,198     0 overflow; setup -4.63 ns before the repair,
                             -0.40 ns after it; hold -0.35 ns at ss and
                             -0.69 ns at ff
=================  ========  ===============================================

The clock did not survive global routing. The clock script on the global
routes reads::

    clk_smp       6919     3.365     3.500     1.202     0.600  FAIL
    clk_sys       2307     2.116     3.500     0.767     0.600  FAIL
    clock network: 15394 pins, worst slew 2.023 ns at smp_clock_branch_23_stage_1/A, limit 0.750 ns, FAIL

Seven of clk_smp's 36 branch nets (17, 18, 21 to 24 and 33), each with two
pins 460 to 650 um apart, got 2.9 to 4.3 mm of guides, with 300 to 1,700
um on met1 and met2 although the clock layers are met3 and met4.
``smp_clock_branch_23`` leaves the root (x 1,097, y 1,746 um, in the channel
between the west column's third and fourth macros) eastward on met1 to
the column channel at x 1,545, runs south to the row channel at y 1,200,
west through it, and north again at x 500 to 540. The 885 clock nets that
reach no register took 11 / 12 / 96 / 74 mm of guides on met1 to met4. The
balance at global route then padded every clk_smp tap up to about 6.1 ns
(taps 45 to 61, in the north of the front end, came out at 6.2 to 6.7 ns
against 4.0 to 4.2 ns at the clock-tree stage). The later clocks also
explain most of the hold misses at global route: the register port's
inputs on clk_reg (-0.90 ns with placement parasitics), the offset
input's on clk_sys (-0.58 ns) and scan hops in the front end (-0.42 ns).

Detailed routing took 5,449 s at 14 threads and ended with no antenna
violation. On the routed extraction the functional mode read -0.23 ns of
setup at ss and -0.33 ns of hold, capture -0.63 ns of setup; shift met
setup. The ECO's repair sessions ended with func at -0.46 ns of setup and
+0.30 ns of hold (new nets without wire), and capture unchanged at -0.63 ns.
The repair's slew step put its buf_8 on three of the detoured clock branch
nets (FLW-0605 ``smp_clock_branch_23_n``, ``_22_n``, ``_21_n``), which
changes the clock tree after its balance. The ECO's routing stage then
stopped on the detailed placement check::

    [WARNING DPL-0011] Padding check failed (2).
     u_response_ram/macro_95
     u_response_ram/macro_96
    [ERROR DPL-0033] detailed placement checks failed.

so the run has no final database, and sign-off did not run on it. Three
faults of the flow are open from this run: the clock branch detours at
global route, the slew step's buffers on clock nets, and the ECO's
placement leaving two cells beside the response macro against the
padding rule.

Cause of the branch detours
---------------------------

The global router does take the branch nets as clock nets (its 2,143 clock
nets equal STA's clock network) and holds them to met3 and met4 when those
layers have room. Routed alone, all 37 branch nets stay on met3 and met4 at
about their pin span. In the full routing the mouth of the root's channel
(x 600 to 800, y 1,600 to 1,900 um) held 657 of the 1,216 units of overflow
at the fifth overflow iteration, and 189 nets crossed x 700 um there on
met3, the layer's capacity. 138 ``u_offset_in/u_seed_sync/dst_data``
registers, which the fifth freeze added to carry the front end's
configuration with the seed, sit in that mouth, because they feed only the
front end but are not members of its placement region. A trial from
placement to global route with them added to the region::

    front_end {u_front_end/* u_offset_in/u_seed_sync/dst_data*}

(``flow/stages/3_place.tcl``, the region members) gave 0 overflow, 3 of 37
branch nets over 1.5 times their span (23 before), 389 trunk nets with
0.3 / 2.3 / 60.5 / 51.9 mm on met1 to met4, clock-network slew 0.585 ns,
clk_sys 3.80 ns with 0.48 ns of skew, clk_smp 4.63 ns with 0.673 ns of skew
at ss (fails by 0.073 ns; 0.246 ns at ff), setup -0.23 ns at ss and hold
+0.04 ns at ff at the end of the stage. Placement's ideal-clock WNS became
-1.15 ns (-0.96 before). The change has not been taken into main: it has
not been through detailed routing, the ECO or sign-off, and it is the first
change for the next run.

Controller simulation on the routed database
--------------------------------------------

The controller simulation's netlist form now derives each domain's
tolerance from the database under test. It was run on cpi-25's
``5_route.odb`` with the routed extraction of ``6_eco_parasitics`` as its
SPEF, because the run has no final database. The first slice read that
SPEF with a warning for every clock-tree net::

    [WARNING STA-1650] .../6_final_slow.spef line 244069, net sys_clock_branch_28_n not found.

The parasitics stage renames each net that carries the name of its driving
cell before it extracts, and the routed database still has the old names,
so the tree was timed without wire. The slice now makes the same renames
before it reads the SPEF and fails on any such warning. Largest distortion
in each domain, over its registers and both clocks:

=====================  ======================  ======================
domain, corner         tree without wire (ns)  tree with wire (ns)
=====================  ======================  ======================
clk_smp, ss            0.170                   0.273 (``clk_shift``)
clk_sys, ss            0.093                   0.261 (``clk_sys``)
clk_reg, ss            0.154                   0.116 (``clk_shift``)
clk_smp, ff            0.099                   0.155
clk_sys, ff            0.039                   0.109
clk_reg, ff            0.046                   0.033
=====================  ======================  ======================

With 25, 21 and 15 delays on the simulated paths the derived tolerances
are 0.30 ns (clk_smp), 0.30 ns (clk_sys) and 0.15 ns (clk_reg). The pulses
are within them at both corners. The largest high-phase deviations are
0.275, 0.260 and 0.115 ns at ss and 0.152, 0.110 and 0.032 ns at ff, and
1,490 patterns ran at each corner. The run fails only because the
tolerances in force are still final-6's::

    clk_smp tolerance: 0.30 ns derived from this database, 0.80 ns in force
    0.000 ns: ERROR clk_smp tolerance in force is 0.80 ns, this database gives 0.30 ns

The netlist form took 160 s, with OpenSTA on two threads. Its self-test
delayed the rise of ``smp_clock_leaf_30/X`` in the slow SDF by 0.661 ns
and failed with 18,618 errors, among them 1,393 functional high phases of
5.611 ns, 0.399 ns short of half the period. The testbench before this
change passed the same slice and SDF against its fixed 0.80 ns ("clk_smp
0.399 of 0.800"). Only one register per domain is simulated, and the ff
pulses are judged with a tolerance that ss sets. Release 2.0's database
has not been run again.
