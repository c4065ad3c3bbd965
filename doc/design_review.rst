Blueschist-CPI design review
============================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each fault that a case could show was fixed
in the plan before the RTL was written. A second set of cases, found by
reading the plan, was worked into the specification in the same way. Each row
names the test or run that covers the case, and says so where that test has
not been run yet.

First review
------------

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
R1     high      A wrap of mu both moved the window offset and    The window offset is set from the seed and       Testbench run ``test=ppm`` (cases ppm_plus and
                 stepped the fold pointer by 5 or 7, so the slip  holds for the frame. An upward wrap repeats a    ppm_minus, +40 and -40 ppm, two wraps each)
                 was corrected twice. At 40 ppm a 256-symbol      chip and steps the pointer by 5 with lane 0      with a delta code, so the taps equal the fold
                 frame smeared each lag over six lags and the     dropped. A downward wrap skips a chip and steps  lag by lag against the model.
                 offset left its range.                           by 7.                                            ``test=seed_edges`` covers window offsets 0 and
                                                                                                                   5.
R2     high      Lane macros 0 and 1 sat on the south core edge,  Every macro has a channel on all four sides.     The floorplan check in CI (keep-outs, no macro
                 so their bottom-edge pins faced the boundary,    Rows are raised by one channel, and the front    edge on the boundary). Global route of run
                 and the left-edge port 0 pins abutted the front  end ends short of the first column.              route-6 ended with no overflow, after 82 extra
                 end.                                                                                              passes.
R3     high      With each controller at its west pin, far        Each controller sits near its domain's load      The clock script (``make check_clock``) on the
                 clk_smp loads needed about 3.6 ns of insertion,  centroid, where its two legs match. clk_shift    clock-tree and routed databases. On run cts-6
                 and the two controller paths could not match     enters mid-north. The gate follows the switch.   the legs match within 0.08 ns, but at the slow
                 within 0.3 ns.                                   The insertion budget is 3.0 ns.                  corner clk_smp has 6.80 ns of insertion and
                                                                                                                   1.25 ns of skew, and clk_sys 4.79 ns and 1.03
                                                                                                                   ns: open.
R4     high      A glitch-free switch releases clk_shift only on  The gate follows the switch and opens only once  The controller simulation over every trigger
                 its own edges, so four captures happened where   the switch reports its selection, then for       phase against clk_shift, testbench run
                 two were planned, and clk_reg's domain captured  exactly two edges. clk_reg's domain has its own  ``test=scan_modes``, and the scan shift
                 in every pattern.                                gate. Handover counts are stated.                simulation (``make scan_shift``) through every
                                                                                                                   chain.
R5     high      A reset of one domain flipped a toggle, so the   Every crossing is reset from both domains.       Testbench runs ``test=resets``,
                 other side reloaded a stale seed or              ``ofs_ready`` waits for both domains and the     ``test=sweep_seed``, ``test=sweep_copy`` and
                 configuration. ``ofs_ready`` stayed high during  lane clear. A reset of either fast domain        ``test=sweep_readback``: each reset alone and
                 a clk_smp reset. A clk_smp reset during          abandons the frame and frees both macros.        together, at the minimum length, from a random
                 correlation let the next copy overwrite the                                                       start, in successive cycles of each transfer,
                 copy macro or deadlocked.                                                                         then an access in the first cycle after it.
R6     medium    A host read could wait 508 cycles behind the     Host reads have priority and stall the stream    Testbench run ``test=readback``: a whole
                 stream, and a readback was overwritten by the    one cycle. A hold bit stops new responses. A     readback during streaming and across back-to-
                 next frame, with the two halves of a tap from    low-half read latches the high half.             back frames, hold set and clear.
                 different frames.
R7     medium    The fold was copied in clk_smp through a dual-   The lanes are summed in clk_smp and passed       Every model-checked testbench run. The
                 clock copy macro, though the copy belongs in     through an eight-word Gray-coded FIFO. The copy  crossings check on run cts-6 passes the FIFO's
                 clk_sys.                                         macro is written and read in clk_sys.            pointer and word entries.
R8     medium    Macro rows 557 um apart left at most one row     Rows are 558.9 um apart (81 x 6.9 um), each top  The floorplan check in CI, and global route of
                 with its top edge 0.8 um above the 6.9 um grid.  edge at 6.9n + 0.8 um.                           runs route-0 and route-6 with no overflow.
R9     medium    The Farrow filter needs about 21 ns at ss, not   Three Farrow stages. The loop budget is          The bit-exact model comparison in every
                 two stages of 10 ns, and the loop latency was    recounted from the interpolator's input at 14    testbench run, the latency assertion in the
                 counted from the wrong point (15 cycles).        cycles.                                          timing loop, and placed slow-corner timing (run
                                                                                                                   place-1 failed; the stages were split again).
R10    low       All taps finish together and the response macro  A holding bank of ``TAPS`` sums is written       The workload's ``response_cycles`` figure
                 has one write port, so writing them took 16      during the next pass. Any ``TAPS`` from 8 to 32  (8,141 at ``TAPS`` = 8, 4,070 scaled) against
                 cycles between passes (4,576 per response).      is allowed.                                      the goal of 4,200.
=====  ========  ===============================================  ===============================================  ===============================================

Second review
-------------

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
S1     high      ``ofs_time`` counted from an internal event      ``ofs_time`` is taken against a free-running     Every model-checked testbench run: the bench
                 (the first valid cycle after arming) that the    16-bit chip count that starts at the first       keeps ``smp_valid`` high from the first cycle
                 sender cannot see. The same seed could start     ``smp_valid`` cycle after the clk_smp reset.     and offers each seed well before its time.
                 the fold 6 chips apart, past the loop's reach.   ``smp_valid`` stays low until then.              ``test=seed_edges`` checks that a gap freezes
                                                                                                                   the count.
S2     high      After a capture, the clk_reg segment of a chain  All three gates open on the same clk_shift       The controller simulation (common release of
                 shifted while the fast domains' switches were    edge, a fixed count after ``scan_en`` rises,     the three gates), and the scan shift simulation
                 still handing over, so captured bits were lost.  longer than the slowest handover.                through all eight chains (run place-3).
S3     high      A reset of one domain asynchronously cleared     The other domain's reset is synchronized in      Testbench runs ``test=resets`` and the three
                 crossing flops read by running logic in another  both assertion and release and applied           sweeps. Zero-delay simulation cannot show
                 domain, at any time against its clock.           synchronously. Incoming toggles pass one more    metastability, so the structure is also for the
                                                                  flop than the remote reset.                      crossings check, whose reset entries pass on
                                                                                                                   run cts-6.
S4     medium    A reset of clk_smp or clk_sys alone returned     The host's registers are never cleared by        Testbench run ``test=resets``: a frame after
                 that domain's configuration copy to its reset    another domain's reset. After a clk_smp or       each reset alone is checked against the model
                 value with no resend, so later frames ran with   clk_sys reset the whole configuration is sent    with the programmed code and symbol count.
                 the wrong code and symbol count.                 again before ``ofs_ready`` can rise.
S5     medium    A hold set during a correlation gave the host a  A hold is granted only between complete          Testbench run ``test=readback``: with the hold
                 mixture of two frames' taps.                     responses and blocks the next response's         granted, a full readback equals one streamed
                                                                  writes. ``STATUS.hold_granted`` shows it.        response.
S6     medium    A host read interrupted by a clk_sys reset was   The pending access is kept in clk_reg state,     Testbench run ``test=sweep_readback``: clk_sys
                 dropped on both sides and never acknowledged,    sent again when clk_sys leaves reset, and        and clk_reg resets in successive steps across a
                 so the register port hung.                       acknowledged when it completes.                  ``TAP_I`` read; the watchdog fails a hang.
=====  ========  ===============================================  ===============================================  ===============================================

Review of the first full pass
-----------------------------

The first full pass (run final-6) was reviewed in the same way. Each row keeps
the number of its finding.

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
F1     high      The prompt correlator was not built, so the      The prompt correlator is built, and D is         Testbench run test=level: a quarter-chip seed
                 discriminator D = mag(late) - mag(early) grew    shifted right by the leading-one position of     error at full scale and at 1/8 of it, gains
                 with the signal level and one LOOP setting gave  mag(prompt), so its scale no longer follows the  0.345 and 0.393 (ratio 0.88, limit a factor of
                 a loop gain that differed by the ratio of a      level. The loop latency becomes 15 cycles        two); on the RTL of the first freeze it fails
                 strong preamble to a weak one.                   against the limit of 16.                         with a ratio of 5.97. The model's own level
                                                                                                                   check, and every model-checked run.
F2     high      Clock insertion of 8.27 ns (clk_smp) and 4.65    Each domain's tree is built by the flow in four  The clock script on the clock-tree stage of run
                 ns (clk_sys) at ss against 3.5 ns, and skew of   levels with the module gates copied at the       cts-8 and on the final database; the insertion
                 2.28 and 1.04 ns against 0.6 ns: a module gate   leaves, the taps padded to balance, one-buffer   limit is not met (see the run record Clock
                 in series, five binary levels of clkbuf_16, a    legs, a stronger switch and a trunk rule on      structure).
                 leg with three buffers, and 2.19 ns of slew      met3 and met4 (specification, Clock structure).
                 where the front-end tree's rule was dropped.     The structure was reviewed before its first run
                                                                  (rows C1 to C7).
F3     high      Hold in shift failed by 3.51 ns at 698           The trees now differ by about 0.5 ns. A stage    Run record Shift hold for the classes; the
                 endpoints, because the domains' trees differed   of its own repairs hold with the shift           shift hold figures of cts-8 (stage 4_hold) and
                 by up to 5 ns of insertion and all carry         constraints at both corners, and the ECO stage   of the sign-off of the next whole run.
                 clk_shift in shift, and the flow repaired hold   repairs hold in func, shift and capture, one
                 in func only.                                    mode per session.
F4     medium    ``ofs_ready`` stayed high for up to three        ``ofs_ready`` has its own reset synchronizer in  Testbench run ``test=resets`` with a seed
                 ``clk_sys`` cycles after ``rst_smp_n`` was       ``clk_sys``, asserted asynchronously by          offered in every ``clk_sys`` cycle from the
                 asserted, because the clk_smp reset reached      ``rst_smp_n`` or ``rst_sys_n``, so the port      assertion until ``ofs_ready`` rises again;
                 ``clk_sys`` only through the two-flop remote     closes as soon as either pin is asserted. The    that case is not in the testbench yet. The
                 reset. A seed taken then was dropped without     cycles in which it is low are given in the       crossings check on run floorplan-7 finds the
                 trace, though the port must take no transfer     interface.                                       two pins reaching only the new synchronizer's
                 while the logic behind it is in reset.                                                            two flops in func.
F5     medium    The tap output's phase was decoded (phase !=     ``streaming`` is a flop of the tap output, set   The crossings check on run floorplan-7 finds
                 IDLE) straight into the clk_reg status           and cleared with the phase, so only a register   no unlisted crossing in func, shift or
                 synchronizer as ``STATUS.streaming``, so a       of ``clk_sys`` enters the synchronizer.          capture, and the flop passes as a
                 glitch of the decode could be captured. The                                                       synchronizer source. Every testbench run
                 crossings check of run final-6 found two                                                          passes with the flop in place of the decode.
                 unlisted crossings, in func and in capture.
F6     medium    The front end was spread thinly over the whole   Exclusive regions during global placement: the   Pictures of run place-5 and place-8 in runs/,
                 3 mm west strip and the back end crowded the     front end in the west strip beside the west      coloured by unit.
                 north, which lengthened every clk_smp net and    lane column, the back end and the registers in
                 tree.                                            the north strip.
F7     medium    SRAM dout1 pins drove up to 73 fF against 27.56  Every SRAM input whose driver is more than 100   Run record ECO on the routed database (eco-6 on
                 fF, and 8 nets into din0 pins broke the antenna  um away gets a buf_6 beside its pin before       the first pass), and the antenna and electrical
                 rule after three rounds of diodes.               global routing, so the long wire ends on a       checks of the next whole run.
                                                                  larger gate, and the ECO buffers any pin that
                                                                  the antenna check still names. Slew and
                                                                  capacitance are repaired in the ECO on the
                                                                  extracted routed database.
F8     medium    Slew over 0.75 ns at 667 pins (worst 2.95 ns on  The 2.95 ns net was a long wire, not a high      Run record ECO on the routed database; the
                 a code correlator net) and capacitance over the  fanout: a select_pointer bit detoured about 2.8  electrical check of the next whole run.
                 limit at 14 pins.                                mm to the correlator's registers, so no
                                                                  register was duplicated. The regions keep the
                                                                  front end together, and repair_design runs
                                                                  in the ECO on the extracted routed database,
                                                                  with the diodes in place.
=====  ========  ===============================================  ===============================================  ===============================================

Review of the clock structure
-----------------------------

The clock structure written for finding F2 was reviewed before its first run
in the same way, against the requirements, the plan and the specification's
budget.

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
C1     high      The legs are about 1,840 um, so the leg script   Legs take a buffer every 2,000 um, so one each.  Legs report of run cts-8.
                 put two clkbuf_16 on each, and with the
                 budget's tree the gated sinks reached 3.58 ns.
C2     high      The front-end region reached 2,330 um from the   The region was cut to steps within 2,000 um.     Run record Clock structure.
                 controller, far beyond the 1,800 um of the       The placer reads a region's bounding box only,
                 budget.                                          so the front end still reaches about 2,500 um.
                                                                  The taps are padded instead, and the insertion
                                                                  limit is not met.
C3     high      No stage applied the trunk's non-default rule,   The routing stage puts one rule of double width  Route stage of run route-8 (FLW-501 count and
                 and clocks could route on met1 to met4.          and spacing on met3 and met4 on every clock net  the GRT-0273 warnings).
                                                                  that reaches no register or macro, in place of
                                                                  the tree builder's rules.
C4     high      The tree builder's binary trunk cannot give the  The fast domains' trees, and clk_reg's, are      Run record Clock structure.
                 budget's two trunk levels.                       built by the flow in four levels, without the
                                                                  tree builder.
C5     medium    SRAM clock pins hung on register leaves up to    Each SRAM clock pin gets a clkbuf_2 at the pin,  The clocks check of the next whole run (clock-
                 400 um away would break the clock-pin slew       driven from the nearest register leaf.           pin slew at typical).
                 limit of the typical corner.
C6     low       The middle buffer of each two-buffer clk_smp     One buffer a leg (C1).                           Legs report of run cts-8.
                 leg fell inside a macro.
C7     low       The clk_sys domain reaches about 1,970 um from   The specification's text gives the structure as  Run record Clock structure.
                 its controller, against the 1,400 um in the      built.
                 specification's text.
=====  ========  ===============================================  ===============================================  ===============================================

Review of the changes after the first freeze
--------------------------------------------

The prompt correlator with the normalized discriminator, the reset of
``ofs_ready`` and the registered ``streaming`` flop were reviewed in the
same way against the requirements, the plan and the specification. The
normalization's arithmetic, saturation and latency, the zero and
delta-code prompt cases and the ``streaming`` flop showed no fault.

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
P1     medium    With rst_sys_n high, an assertion of rst_smp_n   The clear is kept, because it keeps the port     Interface, Offset input. Testbench run
                 clears ofs_ready through its new reset           closed from the assertion on, as the             test=resets offers a seed at six phases of the
                 synchronizer at a time unrelated to clk_sys, so  requirements ask. The interface states that the  assertion against clk_sys; the metastable case
                 the fall can land in the sender's setup and      fall is untimed on an assertion of rst_smp_n     is not shown by simulation.
                 hold window at a clk_sys edge, and inside the    and that the sender must treat ofs_ready as
                 block the same edge reaches the seed toggle,     asynchronous until the next clk_sys edge. A
                 whose flops the remote clear then resets within  synchronous clear with a flagged drop of the
                 three cycles.                                    seed is the alternative, not taken.
P2     low       The normalized loop gives a weak preamble whose  The specification states the effect and that     The model's self-check weak_preamble: at 0xA4
                 prompt is mostly noise up to 16 times the gain,  fast settings are meant for preambles of         all eight draws stay below 0.90 chip (worst
                 so at LOOP 0x63 one path at 1 LSB with 3 LSB of  several LSB. A floor on the shift (at most 4     0.53 at 1 LSB), and 0x63 is reported (6 of 8
                 noise lost lock in one of eight model draws      times the gain) is one option if weak preambles  draws past 0.90 at 1 LSB). No testbench run,
                 (worst 1.53 chip), where the unnormalized loop   must keep a narrow loop.                         because the response's error estimate does not
                 held 0.37 chip.                                                                                   separate a held loop from a lost one.
=====  ========  ===============================================  ===============================================  ===============================================

Findings of the second pass's routing
-------------------------------------

Found by reading the routed databases of route-10 and route-11 and the ECO
runs on them (run record Cts-10, route-11 and route-12, the ECO record, and
run record ECO-15 for W4 to W8, run record ECO-17 for W9 to W11, run
record Duty-18 for W12 and W13, run record Clock-19 for W14 to W18).

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
W1     high      Every clock net of the hand-built trees is       The ECO's extraction, the sessions that read it  The count of renamed nets in each extraction's
                 named after its driving cell, so OpenSTA read    and the final stage rename those nets with the   log (1,434 on route-10, 1,441 on route-11), and
                 each internal SPEF node of it as a missing pin   suffix _n before extracting. The clock-tree      no STA-1652 warning in the ECO's sessions
                 (STA-1652) and timed the whole tree without      stage keeps its names, so a database before the  after it.
                 wire: the ECO's repair of eco-10 and the clock   ECO still carries them.
                 script's routed figures of route-10 (insertion
                 4.31 ns, skew 1.04 ns) were read that way.
W2     high      The trunk's branch and tap nets carry about 0.5  The ECO measures every tap's sinks on the        The clock script on final-17: skew 0.76 ns
                 pF each and take 1.1 to 1.4 ns of wire at the    extracted routed database and adds or removes    (clk_smp) and 1.03 ns (clk_sys), insertion
                 slow corner, which the placement estimate that   clkbuf_4 pads ahead of the taps (6_eco_clock,    still over 3.5 ns. On trunk-17 the taps'
                 the tree stage balances on misses by up to 2     behind ECO_BALANCE=1, did not route in eco-12).  outputs spread over 0.57 ns in clk_smp.
                 ns: routed, clk_smp's taps spread from 4.3 to    Keeping every clock net to met3 and met4
                 6.6 ns (route-10) and 4.5 to 6.0 ns (route-11).  overflowed global routing (route-12). The cause
                                                                  of the wire was found in W9, and the long clock
                                                                  nets are routed anew on met3 and met4
                                                                  (6_eco_trunk).
W3     medium    The ECO's antenna round stalled at 67 routing    A round's routing stops after 12 passes, and if  The ECO log's FLW-0614 warning and the antenna
                 violations in two crowded spots of the front     it leaves any violation the stage keeps the      report of the database before the rounds
                 end, with or without the other cells held;       database before the rounds and its antenna       (antennas_6_eco_droute.txt).
                 diodes placed before detailed routing stopped    nets, which sign-off then reports.
                 the router with DRT-1231.
W4     high      Final-14 has 48 open nets although the ECO's     Every rerouted net must have a guide after the   Sign-off's routing, LVS and parasitics groups
                 router reported no violation: 36 nets that the   incremental global route, and one without is     on final-16; the ECO log's FLW-0618 (33 nets in
                 repair created got no route guide from the       created anew under its name and routed           eco-15) and FLW-0622 (12 nets); the routing
                 incremental global route and no wire, and 12     (FLW-0618, FLW-0619). After each detailed        check on eco-14's database after the via
                 clock trunk nets on the trunk rule that the      routing the dangling vias are taken out and      removal (run record ECO-15).
                 router reworked kept one-point segments and      their nets rerouted off the rule
                 vias touching nothing on one layer (the 23       (dangling_vias.tcl, FLW-0620 to FLW-0623).
                 minimum-area spots of routing and DRC).
W5     medium    The routed clk_sys controller of final-14 gives  The cause is the tree, not the controller: on    make clock_control_netlist on final-14,
                 a high phase of 7.358 ns at ss, 0.455 ns short   final-17 every stage on the watched path         final-16 and final-17 (fail) and final-18
                 of half the period, against the 0.350 ns         shortened the high phase, the gate by 0.24 ns    (pass at ss and ff, run record Duty-18).
                 tolerance of the controller simulation;          with 16 branches on it, and the slice measured
                 final-17 gives 7.197 ns, 0.615 ns short.         0.615 ns. Fixed by the ECO stage 6_eco_duty: a
                                                                  clkinv_16 behind each fast controller's gate
                                                                  and clkinv_16 taps. The gate now drives one
                                                                  input, the branches and pads carry the
                                                                  inverted clock, and on the worst path of
                                                                  final-18 each stage moves the high phase by
                                                                  less than 0.1 ns. The tolerance is kept as
                                                                  derived.
W6     high      The ECO's repair sessions timed every net that   Each session estimates every net from placement  The slack before repair is unchanged (-1.488 ns
                 the repair created or changed without any wire   and then reads the extraction over it, so that   at ss in func, both ways); final-15's own
                 (EST-0027 on a database with an extraction), so  routed nets keep their extracted wire and the    extraction gives -1.300 ns against final-14's
                 eco-14's buffers drove nets of up to 550 um      repair re-estimates what it touches.             -2.381 ns.
                 unseen: slew up to 5.17 ns and a 0.23 pF net on
                 the worst setup path in final-14.
W7     high      A gate clone of the setup repair (eco-15a,       The setup repair runs with -skip_gate_cloning.   eco-15's functional session ends at -0.875 ns
                 iteration 165) took the worst slack from -0.875                                                   with no clone (run record ECO-15).
                 to -1.954 ns at lane[3].u_farrow/curve_2[0][48]
                 and was kept; in final-14 the cloned xor2_4
                 drove 0.23 pF at 2.42 ns of slew on the path
                 that failed by 2.38 ns.
W8     medium    Two antenna rounds of the ECO left 2 nets in     A stage of its own (6_eco_antenna) runs up to    Sign-off's antenna group on final-16.
                 u_fold/lane[2].u_lane over the rule in eco-15,   two more rounds on the ECO's database, each
                 and each later detailed routing can break trunk  followed by the dangling-via check and reroute.
                 nets as in W4 (smp_clock_branch_1_n in eco-16's
                 first attempt).
W9     high      The trunk rule doubles width and spacing on      A stage on the routed database (6_eco_trunk)     The clock script on trunk-17's database (make
                 met3 and met4 only, so the global router         creates every clock net whose pins span more     check_clock_trunk): clk_smp 5.07 ns and 0.77 ns
                 counted each trunk net as two or three tracks    than 150 um anew, off the rule, with clock       of skew, clk_sys 4.89 and 1.04 ns, clock slew
                 there and took met1 and met2:                    layers met3 to met4, and routes it (225 nets;    0.91 ns, against 5.95, 1.46, 5.54, 1.72 and
                 smp_clock_branch_6_n ran 1,687 um on met1 and    met1 51.2 to 16.1 mm, met3 22.1 to 54.9 mm,      1.99 ns on final-16; sign-off's clocks group
                 1,168 um on met2 with nothing above, and the     met4 7.3 to 28.5 mm). The routing stage still    and the clock script on final-17.
                 branch and tap nets took 1.1 to 1.4 ns of wire   sets the rule; it is to be taken off there when
                 (the cause of W2's figures).                     that stage is next rebuilt.
W10    medium    The incremental global router does not route     The trunk stage creates its nets anew, as the    The probe in run record ECO-17. The dangling-
                 again a net that keeps its guides: three branch  ECO does for nets without a guide (FLW-0618).    via reroute is unchanged and routed clean in
                 nets rerouted on 6_eco_antenna.odb kept their    The dangling-via reroute still keeps the old     eco-15 to eco-17.
                 old guides under any layer setting, and cleared  guides.
                 of guides they got none (GRT-0241). The ECO's
                 reroute of nets with dangling vias (W4) so
                 followed the old paths.
W11    medium    The repair of slew and capacitance judges a net  Not fixed. A reroute of such nets from the       Sign-off's electrical group on final-17.
                 by its placement estimate, so nets routed far    start before the repair, and buffers placed by
                 longer than it keep their misses: 783 of the     the extracted load, are the next step.
                 1,476 slew pins over 0.75 ns on trunk-17 are
                 diodes of long nets, and lane 2's read_data[19]
                 runs 630 um around the macro's edge for a 30 um
                 connection (129.6 fF on dout1[19]).
W12    medium    The ECO stage 6_eco_duty creates every net on    Fixed in 6_eco_duty (clock-19): every changed    The clock script on balance-19's extraction: no
                 its new cells anew, which takes in the three     net is global-routed in two passes, the clock    branch pin over 0.75 ns (eight pins over, none
                 branch nets that feed a tap without a pad.       nets whose pins span more than 300 um first (50  on a branch; 76 on final-18); the stage's own
                 Routed together, 259 nets, two of those          of them), then the rest. A probe of the          survey at ss found smp_clock_branch_14 and
                 branches came back partly on met1 and met2       incremental global route in run record Duty-18   sys_clock_branch_0 under 0.675 ns (run record
                 (smp_clock_branch_14_n: 1,042 um of met1 guide   had cut smp_clock_branch_14_n's met1 guide to    Clock-19).
                 against 65 um), and the slew at                  78 um that way.
                 smp_clock_tap_58_pad_1/A rose from 0.62 to 0.92
                 ns.
W13    medium    The inverting taps load each pad and each        Fixed: the pads are set again by                 The clock script on balance-19's extraction:
                 unpadded branch with 38 fF in place of 7.5 fF,   clock_balance.tcl, twice in 6_eco_duty on        skew 0.457 ns (clk_smp) and 0.423 ns (clk_sys)
                 and the pads set by the clock-tree stage were    global-route parasitics and once more on the     at ss, 0.191 and 0.154 ns at ff; sign-off's
                 not set again, so the taps' outputs spread 0.66  duty stage's extraction (6_eco_balance, 28 pads  clocks group on final-19.
                 ns in clk_smp and 0.61 ns in clk_sys against     added and 8 removed), with a corrected step and
                 0.55 and 0.39 ns on trunk-17, and clk_smp's      choice (W14).
                 skew rose from 0.758 to 0.779 ns.
W14    medium    The tap balance of 6_eco_clock.tcl steps by the  clock_balance.tcl steps by the delay of pads     The pad delays in the balance reports
                 mean delay of all pads (0.29 ns at ss), but one  between pads, keeps each tap's last pad, and     (reports/6_eco/clock_balance_*.txt: 0.22 ns
                 pad more or less moves a tap by the delay of a   takes the lowest top whose skew stays within     between pads at ss); the probe on global-route
                 pad that drives a pad (0.22 ns): the pad next    0.45 ns. 6_eco_clock.tcl is left as it is: its   parasitics in run record Clock-19 (0.449 ns
                 to the tap drives the tap's larger input. In a   stage (eco_clock_edit) is off the default chain  expected, 0.459 ns timed) and balance-19 (0.444
                 probe that removed up to three pads a tap (on    (ECO_BALANCE=0), and a change would rebuild      ns expected, 0.457 ns extracted).
                 parasitics that left the changed nets without    every stage after it.
                 wire, W15) the rule expected 0.48 ns of skew
                 and the clock script timed 0.99 ns. Its choice
                 also keeps the top with the fewest changes,
                 though its comment says the lower top: three
                 pads stayed on every clk_sys tap that none
                 needed.
W15    low       A probe timed an edited database by estimating   No stage times that way. 6_eco_duty writes the   The test on one branch net in run record
                 every net from placement and then reading the    estimate of the changed nets to SPEF and merges  Clock-19; the duty stage's log (FLW-0673 gives
                 extraction less the changed nets. OpenSTA keeps  it with the extraction of the rest into one      the count of extracted, replaced and added nets
                 only the last SPEF read, so the changed nets     file (flow/spef_merge.py); the hold and repair   at each load).
                 had no wire at all (one branch net: 0.009 pF,    sessions read a full extraction of their own
                 against 0.393 pF estimated and 0.347 pF          database after the estimate (W6).
                 extracted), and the probe's 3.6 ns insertion
                 was void.
W16    medium    Each fast controller's functional leg runs from  Not fixed; the clock-slew step leaves the legs.  The clock script on balance-19 (five of its
                 one clkbuf_16 beside its clock pin to the        Both legs of each controller repeated alike, or  eight slew pins) and sign-off's clock-pin slew
                 controller at the die's centre (1.9 mm for       the controllers moved nearer the clock pins,     at tt on final-19.
                 u_smp_clock): 0.957 ns of slew at ss on the      are the next step.
                 five pins of u_smp_clock's leg, 0.61 ns at tt
                 at its three registers. A repeater half-way
                 added about 0.3 ns to the leg and, on
                 u_sys_clock, parted the legs by 0.370 ns
                 against 0.3.
W17    medium    The clk_reg tap reg_clock_tap_0 drove fourteen   Not fixed. A tap that is split keeps its place   The clock script on balance-19 (three of its
                 leaves with 0.714 ns of slew; split in two,      at the centre of its half; leaves that far away  eight slew pins).
                 three of its leaves, whose inputs lie up to 900  need a repeater of their own.
                 um from either half, still see 0.76 to 0.81 ns
                 at ss.
W18    high      The tap balance judges the skew of each domain,  Not fixed. Setup is to be repaired on            Sign-off's slack group and the final stage's
                 not the paths between taps. On final-19 the      final-19's extraction, or the balance is to      report (reports/6_final/timing.txt) on
                 worst setup path at ss,                          weigh the setup slack of the paths that cross    final-19.
                 u_offset_in/u_seed_sync/dst_data[26] into lane   taps.
                 0's derotator (phase[20]), launches from tap 45
                 at 4.55 ns (four pads) and captures at tap 2 at
                 3.93 ns, and fails by 1.002 ns (final-18:
                 -0.773 ns on another path); a clk_sys input,
                 ofs_valid into u_offset_in/ready_drop_pending,
                 fails by 0.197 ns.
=====  ========  ===============================================  ===============================================  ===============================================

Review of release 1.3
---------------------

Found by reading release 1.3 (run final-19), its run records and the
reports of its sign-off. The rows are the findings of that review. The
fixes were carried to the clock-tree stage and global routing in run
cts-21 and route-21 (run record Closure-21), and none of them has been
signed off yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - Of clk_smp's 4.66 ns at ss the root (pin, leg, switch, gate, root
       inverter) takes 2.17 ns against 1.54 ns planned: one clkbuf_16
       drives the 1,984 um functional leg, the switch sees 0.96 ns of slew,
       and the root inverter of the ECO is not in the budget.
     - The clock-tree stage repeats both legs of each controller alike
       (clkbuf_16 every 1,400 um, leg nets as clock nets), places the
       controller where the legs differ by at most 0.2 ns by estimate,
       and plans every stage with ``clock_budget.py``. The specification
       gives each stage planned against as built.
     - The clock script on cts-21 and at route-21's global route.
   * - V2
     - high
     - The balance keeps a pad on every tap, and the latest sinks carry
       pads: final-19's worst setup path launches behind tap 45 with four
       pads at 4.55 ns.
     - Pads go only ahead of taps that are early, and a pad that
       overshoots is taken out again. Far tap groups are reached by
       branches with the same number of stages as the near ones.
     - The clock script on cts-21 (pads on the latest path are listed by
       the stage).
   * - V3
     - high
     - The signed-off structure existed only after ECO stages on the
       routed database (``6_eco_trunk``, ``6_eco_duty``,
       ``6_eco_balance``), over a routing rule that sent trunks to met1
       and met2 (W9).
     - The clock-tree stage builds the whole structure. The routing stage
       sets no trunk rule and holds the clock nets that reach no register
       clock pin to met3 and met4. The trunk, second-round, duty, survey,
       balance and hold stages left the Makefile, and the ECO keeps one
       copy of the routing procedures, each router call with a report
       file.
     - The trunk layers at route-21's global route, and the clock script
       there (``make check_clock_global``).
   * - V4
     - high
     - Final-19's worst setup paths run from the seed synchronizer into
       each lane's phase accumulator (-1.00 ns) and into the timing loop
       (-0.70 ns), and from the aligner's shared window into lanes 3 to 5
       (-0.67 ns).
     - Each lane registers its seed products, the loop reads the seed and
       three times the seed from copies beside it and forms its nibble
       products with one adder, and each lane registers its own window
       samples. One accumulator module serves every lane.
     - Synthesis with ideal clocks (every front-end endpoint above
       +0.5 ns), setup at cts-21, and the bench, coverage, mutants and
       four-state simulation on the new RTL.
   * - V5
     - high
     - Placement estimates read the worst setup slack 0.38 ns better than
       the extraction on average, and wire delay 1.5 to 3.8 times too
       short, so repair judged nets by the wrong figures (W11).
     - The flow's own wire values (``flow/stages/wire_rc.tcl``) and repair
       margins from run record Correlation-1. Repair after global routing
       on its parasitics is not yet in the routing stage.
     - Correlation-1 on final-19. The tolerance is not yet shown on a new
       routed run.
   * - V6
     - medium
     - Lane 2's ``dout1[19]`` runs 630 um round its macro, and ``dout1``
       pins drive up to 128.3 fF against 27.56 fF.
     - The placement stage sets every read-capture register in the first
       two rows above its ``dout1`` pin before global placement.
     - The placement report of place-21 and the electrical check after
       routing (not yet run).
   * - V7
     - medium
     - The macro clock buffers lie up to 1 mm from their SRAM.
     - A clkbuf_8 at each macro clock pin, driven by a macro tap beside
       the register tap of its branch.
     - The clock script on cts-21. Clock-pin slew at tt is not yet read on
       a routed run.
   * - V8
     - low
     - The integration notes gave final-18's clock figures under release
       1.3, and the README named one release for setup and another for
       clocks.
     - The notes give final-19's figures, and the README names one
       database for a hand-off.
     - Read.

Review of the clock-tree stage's structure
------------------------------------------

The new structure (the draft of its section, the script ``4_cts.tcl`` as it
stood after run cts-20t5, the databases of runs cts-20t1 to cts-20t6) was worked
against the specification's limits at ss with the 5% derate. Stage sums come
from ``scripts/clock_budget.py tree`` (1 thread, lumped wire at 0.20 fF/um,
a22o_4 switch, no wire resistance), so they are lower bounds for routed wire.
Rise and fall latencies for the high phase were read from a small OpenSTA deck
of the same stages (``h6/duty``). One OpenROAD session (1 thread) timed the
trial-5 database under both wire sets, the platform's ``setRC.tcl`` and the
flow's new ``wire_rc.tcl``. Everything else was read: the trial reports of
t1 to t5, and the reports of t6, which was still running. No trial was
started by this review and no project file was changed.

The floorplan figures used are those of ``3_place.odb``: die 2,320 x 3,011
um, clk_smp at (1, 946), clk_sys at (1, 2,411), clk_shift at (1,160, 3,010),
clk_reg at (110, 3,010), and lane macro 1 at x 1,455 to 2,139 and y 157 to
574.

.. list-table::
   :header-rows: 1
   :widths: 5 8 52 35

   * - id
     - severity
     - failing case
     - fix
   * - C1
     - high
     - clk_smp cannot reach 3.5 ns with these stages on this floorplan. The
       leg rule (estimate 0.55 ns/mm, shift leg +0.1 ns, at most 0.2 ns
       apart) allows only S - F from -545 to +182 um. The pins are 2,064 um
       apart in y and 1,160 um in x, so the functional leg F is at least
       1,521 um, and at 1,400 um spacing each leg gets two buffers. Trials 4
       and 5 placed the controller at (870, 1,731) with legs of 1,654 and
       1,570 um and a reach of 2,293 um. For the latest gated sink on the
       farthest branch (1,845 um, two stages of 922 um and 922 + 400 um with
       five taps), the planned stages are: legs 0.42 + 0.51, switch 0.36,
       gate 0.47, root inverter 0.35 (32 branch inputs, 0.26 with 16),
       branch 0.53 + 0.68, tap 0.32 (423 um), gate copy 0.50 (10 sinks on
       130 um). That is **4.13 ns** (3.98 ns with 16 branches). With 16
       branches, even the nearest branch (251 um) comes to 3.59 ns. Leaner variants
       still miss: one leg buffer gives 3.89 ns, and one leg buffer with a
       single-stage far branch gives 3.60 ns with 0.63 ns of slew at the
       taps. The trials agree: t5 gives 4.156 ns under setRC.tcl and 4.424
       ns under wire_rc.tcl on the same database. For clk_sys (leg 1,049
       um, one buffer, branch 1,067 um) the plan is 3.46 ns, against 3.345
       ns on t5 (setRC) and 3.509 ns (wire_rc).
     - Fill in the draft's empty insertion budget with this stage sum, and
       say that clk_smp stays over 3.5 ns with any form of this structure,
       since the leg rule fixes about 3.9 mm of pin-to-sink distance. The
       cheapest recoveries are one leg buffer up to about 1,900 um (-0.24
       ns, slew at the switch then checked) and 16 branches (-0.15 ns). The
       miss then goes to signoff/pending with this cause. clk_sys has no
       margin left for wire resistance or pads.
   * - C2
     - high
     - The first full run stops in the ECO. ``final`` depends on
       ``eco_hold``, then ``eco_balance``, then ``eco_duty``, and the
       Makefile is unchanged. ``6_eco_duty.tcl`` creates
       ``smp_clock_gated`` and ``smp_clock_root`` again, and these names now
       come from ``4_cts``. It also requires 64 clkbuf_16 taps (FLW-0650,
       FLW-0651), but the new tree has 75 and 69 clkinv_16 taps (t6,
       FLW-0406). ``clock_balance.tcl`` (``6_eco_balance``) takes only
       ``^(smp|sys)_clock_tap_\d+$``, so the macro taps and the clk_reg
       taps are never balanced again on the extraction. The specification
       still says that the ECO puts in the root inverter and that the stage
       builds clkbuf_16 taps.
     - Take ``eco_duty`` out of the chain, or skip its edit when
       ``*_clock_root`` exists, and keep its slew survey. Let
       ``clock_balance.tcl`` take macro taps and clk_reg taps. Rewrite the
       specification's clock structure text and level table for the new
       structure.
   * - C3
     - high
     - The balance overshoots, and the latest sink carries a pad. On t5 the
       latest clk_smp tap at round 0 was at 4.096 ns, rose to 4.191 ns by
       round 3, and round 4 added four pads that were never timed. The
       trim still removed three pads in its last (third) round. The latest
       sink, lane 1 ``clk1`` at 4.156 ns, sits behind
       ``smp_clock_macro_tap_8_pad_1``, which takes 0.48 ns at 0.668 ns of
       input slew against the step of 0.3 ns. That tap was 0.370 ns early at
       round 4, having drifted from 4.056 to 3.816 ns without a pad of its
       own. Padding a branch mate replaces a 38.3 fF clkinv_16 input with a
       2.1 fF clkbuf_4 input, which speeds the whole branch. t6 (current
       script) shows the same: clk_smp 4.429 to 4.505 ns, and clk_sys 3.546
       to 3.684 ns with 11 pads added in the last round and 36 trimmed
       after it. The pad delay of 0.20 to 0.48 ns on final-19 and the
       review W14 already showed that a pad does not add at most 0.3 ns.
     - Step by the pad delay timed at the tap's input slew, as
       ``clock_balance.tcl`` does. Make the last round time only. Trim
       until no padded tap is later than the latest unpadded one. Stop the
       stage with an error when the latest sink has a pad.
   * - C4
     - medium
     - Where the 0.3 ns leg rule binds. It binds for clk_smp, whose legs
       are confined to F from 1,521 to 1,885 um in the pins' box. Without
       the rule, a controller near (600, 946) would need about 2.7 mm of
       leg plus reach instead of 3.9 mm, roughly 0.6 ns less at 0.55 ns/mm
       (an estimate from the macro places). The margin does not close. The
       rule allows 0.2 ns at placement, and routing added 0.13 ns to the
       clk_smp legs on final-19, which gives 0.33 ns. Routed legs also ran
       longer than their Manhattan lengths (1,984 against about 1,840 um,
       and 1,239 against 900 um). Trials 1 to 3 predate the rule: t3's
       legs of 1,404 and 1,820 um estimate 0.33 ns, and t3 measured 0.360
       ns. t5 measured 0.032 ns (setRC) and 0.009 ns (wire_rc).
     - Set ``leg_margin`` to 0.15 ns, or judge the routed legs with the
       clock script before the ECO. Report the legs of t4 and t5 in the
       draft, not those of trials that ran before the rule.
   * - C5
     - medium
     - The gate-copy limit does not hold 150 ps at tt on the flow's leaf
       capacitance. The draft's table takes 0.208 fF/um (1.3 x 0.16).
       Leaf nets take the signal values, which are 0.200 fF/um in
       ``wire_rc.tcl`` (0.172 in setRC.tcl for met1), so 1.3 times the
       estimate is 0.26 fF/um. At 0.26 fF/um a copy with 10 sinks gives
       165 ps on 130 um and 194 ps on 170 um. It gives 144 ps on 100 um,
       and 141 ps with 8 sinks on 110 um. The trial probe scales only
       ``set_wire_rc -clock``, which the estimator gives to trunk nets
       (the Correlation-1 record), so t5's "0 pins over, worst 0.138 ns"
       kept the leaves at 1.0 times setRC. ``tree_length`` also leaves the
       copy's own place out of the tree. A leaf buffer with 24 sinks on 300
       um gives 140 ps and passes.
     - Limit gate copies to 10 sinks on 100 um (or 8 on 110 um). Count
       the driver's place in the tree length. In the tt probe, scale the
       signal wire as well.
   * - C6
     - medium
     - The clock-network slew goes over 0.75 ns at the branch's last stage.
       The 1,000 um rule counts the way to the taps' middle but not the tap
       net or the 38.3 fF of each tap. On t5, ``smp_clock_branch_7_stage_1``
       drives 0.665 ns into its loads, and ``smp_clock_tap_29/A`` sees
       0.941 ns (FAIL). t2 and t3 fail at 0.760 ns at
       ``reg_clock_leaf_0/A``. The lumped plan gives 0.455 ns for a last
       stage with 1,322 um and five taps. The wire resistance of
       ``wire_rc.tcl`` (0.59 ohm/um, about 0.2 ns of Elmore delay on that
       net) is not in it.
     - Count each tap as 180 um and the tap net in the stage length, which
       the draft describes and the script does not do. Recheck the slew
       under ``wire_rc.tcl``.
   * - C7
     - medium
     - clk_reg and clk_shift in capture are at or over 3.5 ns, and the
       draft's table leaves out clk_shift in capture. Capture insertion
       was 3.692 ns on t2, 3.884 ns on t3 and 3.518 ns on t4, and clk_reg
       was 3.685 ns on t3 (in the table, not marked). t5 passes (3.220 and
       3.207 ns) under setRC, but it gives clk_reg 3.496 ns under wire_rc
       on the same database. The slew at the multiplexer input ``A0`` is
       0.695 ns.
     - Add a capture column to the trial table, and a clk_reg line to the
       budget (leg 1,376 um, mux2_2, gate, one branch stage, pads,
       clkbuf_16 tap and leaf).
   * - C8
     - medium
     - Trials and the checks use two wire sets. t1 to t5 sourced
       ``setRC.tcl``. The script now sources ``wire_rc.tcl`` (trunk 0.59
       against 0.157 ohm/um, leaves 1.85 against 0.893 ohm/um), while
       ``check_clock.tcl`` and the trial probe still source ``setRC.tcl``.
       On t5's database, wire_rc against setRC moves clk_smp from 4.156 to
       4.424 ns (skew 0.615 to 0.667 ns), clk_sys from 3.345 to 3.509 ns,
       and clk_reg from 3.220 to 3.496 ns. ``leg_rate``, ``shift_offset``,
       ``pad_delay`` and the leaf limits were all read under setRC.
     - Use one wire set in the stage, the clock script and the probe. Read
       the constants again under it, or state which set they come from.
   * - C9
     - medium
     - The high phase is kept, but clk_sys's margin is thin and the draft
       gives no figure. In the model at ss, an unpadded tap's sinks show
       +0.23 ns (clk_smp, gate copy), +0.29 ns (clk_smp, leaf) and +0.17
       ns (clk_sys). One pad brings them to about 0. clk_reg, which does
       not invert, shows -0.13 ns. The same model gives +0.185 ns for
       final-19's latest clk_sys path, where the netlist simulation
       measured 0.258 ns (0.285 ns for clk_shift). Read that way, clk_sys's
       unpadded taps come to about 0.27 to 0.30 ns against 0.35 ns. The new
       rule leaves more taps without a pad (t5: 37 of 73 clk_sys taps, 30
       of 87 clk_smp) than final-19 did (all but one). The second leg
       buffer, the leg register buffer and the second branch stage add 1
       ps each to the simulated path.
     - Measure the late fall minus rise at every sink of the stage's
       database at ss and ff, for the functional clock and clk_shift, and
       give the figure in the draft before routing. Run the netlist
       simulation on the first routed database.
   * - C10
     - low
     - The macro clock path meets slew and balances in the model, but it is
       a latest candidate that the ECO does not rebalance. The lane 5
       ``clk1`` path (macro tap clkinv_8 over 683 um, clkbuf_8 at the pin)
       comes to 4.10 ns against 4.15 ns for a register on the same branch.
       Its slew is 0.28 ns at the clkbuf_8 input (0.34 ns at 1.3 times the
       wire) and 0.07 ns at the SRAM pin (0.044 ns at tt). Each macro tap
       adds 20.4 fF to its branch, and ``smp_clock_tap_31`` carries two.
       The latest clk_smp sink was a macro pin on t1 (lane 5 ``clk0``,
       4.376 ns) and on t5 (lane 1 ``clk1``, 4.156 ns, behind a pad).
     - Count the macro taps in the branch load, and take them into the
       ECO balance (C2).
   * - C11
     - low
     - The draft, the as-built table and the script disagree on these
       points. First, the leg spacing is 2,000 um in the specification's
       text (one buffer per leg) and 1,600 um in its budget, but 1,400 um
       in the draft and the script. Second, the draft has 64 groups, taps
       in fours and a root driving 16 branches, while the script has
       ``branch_depth`` 5 (32 branches), splits sparse groups at
       ``tap_limit`` 900 um (75 and 69 taps) and puts four or five taps on
       a branch. Third, the draft sets the last branch stage where its
       load equals that of the stage before, while the script spaces
       stages evenly and says that the draft's rule was worse in trial 4.
       Fourth, the draft's trial table ends at trial 3 while the script
       cites trial 4 and "cts-h4 trials t1 and t2", and t4 to t6 exist.
       Fifth, the specification's as-built table still lists clkbuf_16 or
       clkbuf_8 macro buffers beside the tap, and its insertion budget
       predates the root inverter, the second leg buffer and the pads.
       Last, the stage's own insertion report before repair is the mean of
       early and late (t5: clk_smp skew 0.908 ns), while the clock script reads the
       late figure (0.615 ns).
     - Bring the draft's level table, tree rules and trial table in line
       with the script as run, and cite the trials by one name. When the
       draft lands, replace the specification's level table and insertion
       budget.

The rows were answered as follows before run cts-21. C1 stands: clk_smp's
insertion stays over its limit with this structure and floorplan, and the
target stays in the pending list with this cause. C2 is fixed, since the
ECO stages that rebuilt the tree left the Makefile. C5 is fixed, with gate
copies of at most 10 sinks on 100 um. C8 is fixed, since the stage, its
balance session and the clock script all read ``wire_rc.tcl``. C11 is
fixed in the specification, which now carries the structure as run and
names the trials cts-20t1 to cts-20t9. C7 was followed by run cts-21b,
whose shallower clk_reg tree took clk_reg from 3.88 to 3.61 ns at the
clock-tree stage. C3, C4, C6, C9 and C10 are open.

The balance at global route (run record Closure-22) answers C3 in part:
the taps are timed and padded or trimmed again on the global routes, and
in run route-22d no pad lies on clk_smp's latest tap. C3 stays open for the
clock-tree stage's own rounds, which still overshoot on placement
estimates.

Review of global routing and the ECO, runs 21 to 24
---------------------------------------------------

Found by reading the logs, congestion reports and route guides of runs
place-21, route-21 and route-21p, the trials of run records Closure-22 and
Closure-23 and the ECO logs of cpi-24 (Closure-24). No reviewer outside the
work read these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The front end's boxes (0.99 mm2) were too small for its cells at
       the placement density of 0.5: the placer raised their density to
       0.58 (GPL-0302), stopped at an overflow of 0.19, and global routing
       did not converge (route-21) or left 6,174 overflow (route-21p),
       vertical, in the strip's south half.
     - The macro columns stand 100.28 um further east and the boxes reach
       x 700 um (1.19 mm2); met2 keeps a fifth of its tracks back, not
       35%.
     - Route-22c: no overflow after 19 extra iterations.
   * - G2
     - medium
     - A taller region (1.43 mm2, boxes to the north core edge) let the
       timing loop drift north and stretched the lanes to it: legalised
       wirelength 5.70 m against 3.99 m, setup -3.31 ns with ideal clocks
       (place-22a); routability-driven placement did not help (-2.98 ns,
       place-22b).
     - Not adopted: the region grows in width, not height.
     - Place-22a and place-22b.
   * - G3
     - high
     - The tap balance on placement estimates did not hold on the global
       routes: clk_smp's sinks spread over 1.19 ns at ss, and its latest
       sink sat behind two pads (route-22c).
     - The routing stage times and pads the taps again on the global
       routes (``balance_global.tcl``).
     - Route-22d: skew 0.619 ns for clk_smp and 0.431 ns for clk_sys.
   * - G4
     - high
     - The placer holds a group to the bounding box of its region's boxes,
       not to the steps: 8,194 front-end cells of place-22c lay in the
       empty corners that the boxes step round (515 outside the bounding
       box, mostly repair buffers), and a lane 5 interpolator gate sat
       about 1,000 um south of its lane (the worst path after a repair at
       global route, -3.68 ns). The steps, cut to bound the clk_smp reach,
       never held.
     - Placement blockages close the corners during global placement,
       and the steps are redrawn to 1.33 mm2 within 2,000 um of the
       clk_smp controller's place in cts-22e, so that the placer's
       density stays at 0.52.
     - Trial gp-23 (33 of 55,472 front-end cells outside the boxes) and
       place-23a (run record Closure-23).
   * - G5
     - medium
     - The sample pins on the west edge south of the region's lowest step
       (y 150 to 782 um) send their nets north along the edge into the
       strip; the last 298 overflow of route-22f lay there.
     - Open. With the wider strip route-22c had none; the pins or the
       region's lowest step can still be moved.
     - Route-22f's congestion report.
   * - G6
     - medium
     - Setup at ss is -1.96 ns at global route after the balance
       (route-22d), in lane 2 and 5 interpolator and derotator product
       stages whose placement buffers drive global-route wire with up to
       0.87 ns of slew; the routing stage repairs nothing after global
       routing.
     - The routing stage repairs slew, capacitance and setup on the
       global routes inside one incremental routing session, without
       buffer removal, which on route-22d took the worst slack from
       -2.06 to -4.15 ns at once.
     - Route-23a: -1.888 to -0.171 ns at ss, TNS -142.75 to -0.61 ns
       (run record Closure-23).
   * - G7
     - low
     - The router's region adjustment gave met2 a derated resource of
       15,400,049 tracks against 1,258,442 (GRT-0053).
     - Not used: one reserve for met2 over the whole core.
     - Route-22e's first attempt.
   * - G8
     - high
     - Global routing detours clock nets in the front end's strip:
       ``smp_clock_branch_2_stage_2``'s net has 2,221 um of guides for
       about 670 um between its pins (route-22d, 0.788 ns of slew at its
       taps), and in a trial with split branches one last-stage net had
       4,549 um of guides for 589 um (0.761 pF), and its tap came 1.3 ns
       after every other. The balance at global route then padded the
       whole domain up to that tap.
     - Open in part. The balance at global route takes no tap as its
       target that leaves more than 0.25 ns after every other tap without
       pads (FLW-0513). The detours themselves are not fixed.
     - Route-22d and the trial route-22h (run record Closure-22); the
       guard did not act on route-23a (Closure-23).
   * - G9
     - medium
     - The balance at global route timed the register taps only. On
       route-23a clk_smp's latest sink is lane 0's macro clock pin at
       4.689 ns, 0.15 ns after the latest register tap, and the domain's
       skew fails (0.638 ns against 0.6 ns) where route-22j passed.
     - The balance at global route times and pads or trims the macro taps
       with the register taps. Lane 0's macro tap had kept two pads of the
       clock-tree stage (0.86 ns).
     - Route-23b: clk_smp skew 0.505 ns and insertion 4.556 ns at global
       route (run record Closure-23).
   * - G10
     - high
     - The ECO's setup repair crashed the functional session on cpi-24's
       routed database, the first whose extraction left setup misses
       (-0.074 ns at six endpoints): its first pin swap and its first
       rebuffering both ask the global router, which has no routes in
       that session, and end in signal 11.
     - Setup is repaired in the ECO by sizing alone, with pin swapping,
       buffering and buffer removal switched off.
     - Cpi-24: +0.067 ns at ss after nine cells were sized up (run record
       Closure-24).
   * - G11
     - medium
     - repair_design in the ECO leaves routed nets over the slew limit:
       final-23b kept a copy-macro input net with a diode at 0.79 ns, and
       on cpi-24 a derotator net at 0.87 ns was counted and not changed
       and a response-macro input net at 0.83 ns was not counted.
     - Every net still over the limit after repair_design gets a buf_8
       halfway between its driver and the middle of its loads (FLW-0605).
     - Cpi-24: two nets buffered, no slew miss at the final stage (run
       record Closure-24).

Defects of release 2.0's RTL
----------------------------

Seven defects of the fourth freeze's RTL were reproduced in RTL simulation
(issue 27). Each row's testbench check fails on 60d77ed and passes on the
fifth freeze. Row S4's resend after a clk_smp or clk_sys reset is replaced
by D1 and D4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - The configuration crossings carried one word at a time, and a
       domain counted its configuration as received when it took the first
       word while a later write still waited at the source. Writes during
       a fold reached clk_sys before that frame's correlation, and writes
       while frames ran back to back could wait for ever. Frames were
       folded and correlated under different settings, and a seed was
       taken against a cleared ``CTRL.enable``.
     - The whole configuration crosses to clk_sys as one word, taken only
       while no frame is between its seed and its correlation start. The
       front end's part crosses with the seed, and the correlator takes its
       settings at the start. An unsent-write flag holds ``ofs_ready`` low.
     - Testbench run ``test=config``: writes while idle, during a fold,
       while the front end waits for the copy macro and between
       back-to-back frames, and ``CTRL.enable`` cleared against a held
       seed, each frame checked against the model under its seed's
       configuration (case reconfig).
   * - D2
     - high
     - ``ofs_ready`` stayed high and seeds were taken through
       ``rst_reg_n``, because the destination kept its valid flag under the
       remote clear.
     - The remote clear drops clk_sys's received flag, so ``ofs_ready``
       falls within a crossing delay. A frame in flight keeps its seed's
       configuration.
     - Testbench run ``test=crossings``, parts reg_reset_idle,
       reg_reset_fold and reg_reset_copy.
   * - D3
     - medium
     - In the source's reset the held word was loaded at every
       ``clk_reg`` edge while the destination could still take the last
       request, so it could load a word that was never written.
     - The held word changes only with the request toggle, never in the
       source's reset.
     - An assertion in ``cpi_config_sync`` and ``test=crossings`` part
       held_word.
   * - D4
     - medium
     - After ``rst_smp_n`` or ``rst_sys_n`` with ``clk_reg`` stopped, the
       configuration was never sent again.
     - The front end takes its configuration with each seed. Every
       assertion of ``rst_sys_n`` marks the configuration unsent in
       ``clk_reg``, so it is sent again.
     - ``test=crossings`` part stopped_clock.
   * - D5
     - medium
     - ``FRAME_COUNT`` lost responses that completed while an earlier
       result still crossed, for example with ``clk_reg`` stopped.
     - Responses are counted in clk_sys and the count is sent with the
       next result.
     - ``test=crossings`` part frame_count.
   * - D6
     - low
     - ``STATUS.smp_reset`` read 0 for two ``clk_reg`` cycles after the
       remote reset ended, while its synchronizer started again.
     - The remote clear is stretched by two ``clk_reg`` cycles in the bit.
     - ``test=crossings`` part smp_reset_status.
   * - D7
     - high
     - The timing loop's seed had the wrong sign in the specification,
       the model, the case generator and the RTL, so a 40 ppm offset put
       the peak at tap 507 or tap 1.
     - The seed rate is ``(-ofs_freq * CHIP_RATIO) >>> 16``; the case
       generator takes carrier and chips from one reference.
     - ``test=ppm`` case ppm_seed: peak and ``FIRST_INDEX`` at tap 0 at
       +40 and -40 ppm, taps bit-exact against the model.

Defects of the fifth and sixth freezes' RTL
-------------------------------------------

Two defects of the fifth freeze's RTL (084255b) and one of the sixth
freeze's (201c203) were reproduced in RTL simulation, the last with the
clears of one reset net a little apart as the pin timing of the
integration notes allows. Each row's testbench check fails on the freeze
named and passes on the seventh freeze (dad4216).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D8
     - medium
     - Two assertions of ``rst_sys_n`` close together lost the
       configuration for good (084255b). The unsent flag in ``clk_reg``
       was cleared at the send, and a second reset between the send and
       the take lost the word at both ends.
     - Every assertion of ``rst_sys_n`` marks the configuration unsent
       again.
     - ``test=crossings`` part sys_reset_pairs.
   * - D9
     - medium
     - A reset of clk_sys or clk_smp with ``clk_reg`` stopped made
       ``clk_reg`` take the last result word or gap toggle again, so
       ``FRAME_COUNT`` counted a response twice and ``STATUS.gap`` set with
       no gap (084255b).
     - ``clk_reg`` sees every such reset, also one that no ``clk_reg``
       edge saw, and clears its ends before the toggles' return to 0
       reaches them.
     - ``test=crossings`` parts stopped_sys_reset and stopped_smp_reset.
   * - D10
     - high
     - The pin of ``rst_sys_n`` or ``rst_smp_n`` cleared the ``clk_reg``
       ends of the handshakes asynchronously while ``clk_reg`` ran, and
       ``clk_reg`` logic read those flops in the same cycle. With the
       acknowledge flop cleared 0.2 ns after the request synchronizer, a
       ``TAP_I`` read pending at ``rst_sys_n`` was acknowledged inside the
       reset with the previous read's word, and ``STATUS.gap`` read 1
       after ``rst_smp_n`` with no gap since its clear. A take cut in its
       setup window could leave a result or reply half loaded.
     - The ``clk_reg`` ends take ``rst_reg_n`` alone and clear
       synchronously on the remote clear. Each of the two pins sets a flag
       in ``clk_reg`` that only a synchronizer reads, so a reset that no
       ``clk_reg`` edge saw still raises the remote clear. After its
       reset, clk_sys holds its ends clear until it has seen the clear in
       ``clk_reg`` begin and end.
     - ``make remote_reset``, and ``test=crossings`` parts
       sys_reset_read, smp_reset_gap, remote_reset_phases,
       remote_reset_reads, remote_reset_gap and remote_reset_results.
