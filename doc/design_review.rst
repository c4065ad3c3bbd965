Blueschist-CPI design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The plan was fixed before the RTL was
written. A second set of cases, found by reading the plan, was worked into the
specification in the same way. Each row names the test or run that covers the
case. Where that test has not been run yet, the row says so.

First review
------------

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
R1     high      A wrap of mu both moved the window offset and    The window offset is set from the seed and       Testbench runs ``test=ppm_plus`` and
                 stepped the fold pointer by 5 or 7, so the slip  holds for the frame. An upward wrap repeats a    ``test=ppm_minus`` at +40 and -40 ppm, at least
                 was corrected twice. At 40 ppm a 256-symbol      chip and steps the pointer by 5 with lane 0      two wraps each, with a delta code so that the
                 frame smeared each lag over six lags and the     dropped. A downward wrap skips a chip and steps  taps equal the fold lag by lag against the
                 offset left its range.                           by 7.                                            model. ``test=seed_edges`` covers window
                                                                                                                   offsets 0 and 5.
R2     high      Lane macros 0 and 1 sat on the south core edge,  Every macro has a channel on all four sides.     The floorplan check in CI (keep-outs, no macro
                 so their bottom-edge pins faced the boundary,    Rows are raised by one channel, and the front    edge on the boundary) and global route with no
                 and the left-edge port 0 pins abutted the front  end ends 100 um short of the first column.       overflow at the macro edges.
                 end.
R3     high      With each controller at its west pin, far        Each controller sits near its domain's load      The clock script on the clock-tree and routed
                 clk_smp loads needed about 3.6 ns of insertion,  centroid, where its two legs match. clk_shift    databases (insertion, skew and leg mismatch
                 and the two controller paths could not match     enters mid-north. The gate follows the switch.   per domain, functional and capture, every
                 within 0.3 ns.                                   The insertion budget is 3.0 ns.                  corner). Not run yet: no clock tree exists.
R4     high      A glitch-free switch releases clk_shift only on  The gate follows the switch and opens only once  The controller simulation over every trigger
                 its own edges, so four captures happened where   the switch reports its selection, then for       phase against clk_shift, and the scan shift
                 two were planned, and clk_reg's domain captured  exactly two edges. clk_reg's domain has its own  simulation through every chain (after scan
                 in every pattern.                                gate. Handover counts are stated.                insertion).
R5     high      A reset of one domain flipped a toggle, so the   Every crossing is reset from both domains.       Testbench run ``test=resets``: each reset alone
                 other side reloaded a stale seed or              ``ofs_ready`` waits for both domains and the     in mid-frame and in each cycle of every
                 configuration. ``ofs_ready`` stayed high during  lane clear. A reset of either fast domain        crossing transfer, at the minimum length, then
                 a clk_smp reset. A clk_smp reset during          abandons the frame and frees both macros.        an access in the first cycle after it.
                 correlation let the next copy overwrite the
                 copy macro or deadlocked.
R6     medium    A host read could wait 508 cycles behind the     Host reads have priority and stall the stream    Testbench run ``test=readback``: a whole
                 stream, and a readback was overwritten by the    one cycle. A hold bit stops new responses. A     readback during streaming and across
                 next frame, with the two halves of a tap from    low-half read latches the high half.             back-to-back frames, hold set and clear.
                 different frames.
R7     medium    The fold was copied in clk_smp through a         The lanes are summed in clk_smp and passed       The crossings check (FIFO scheme) and the
                 dual-clock copy macro, though the copy belongs   through an eight-word Gray-coded FIFO. The copy  testbench's frame results.
                 in clk_sys.                                      macro is written and read in clk_sys.
R8     medium    Macro rows 557 um apart left at most one row     Rows are 558.9 um apart (81 x 6.9 um), each top  The floorplan check and global route with no
                 with its top edge 0.8 um above the 6.9 um grid.  edge at 6.9n + 0.8 um.                           overflow.
R9     medium    The Farrow filter needs about 21 ns at ss, not   Three Farrow stages. The loop budget is          The model comparison in every testbench run
                 two stages of 10 ns, and the loop latency was    recounted from the interpolator's input at 13    (the loop's update cycle is part of the
                 counted from the wrong point (15 cycles).        cycles.                                          arithmetic), an RTL assertion of the 13-cycle
                                                                                                                   latency, and placed slow-corner timing.
R10    low       All taps finish together and the response macro  A holding bank of ``TAPS`` scaled taps is        The workload's ``response_cycles`` figure
                 has one write port, so writing them took 16      written during the next pass. Any ``TAPS`` from  against the goal of 4,200.
                 cycles between passes (4,576 per response).      8 to 32 is allowed.
=====  ========  ===============================================  ===============================================  ===============================================

Second review
-------------

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
S1     high      ``ofs_time`` counted from an internal event      ``ofs_time`` is taken against a free-running     Every model-checked testbench run: the bench
                 (the first valid cycle after arming) that the    16-bit chip count that starts at the first       keeps ``smp_valid`` high from the first cycle
                 sender cannot see. The same seed could start     ``smp_valid`` cycle after the clk_smp reset.     and offers each seed well before its time.
                 the fold 6 chips apart, past the loop's reach.   ``smp_valid`` stays low until then.
S2     high      After a capture, the clk_reg segment of a chain  All three gates open on the same clk_shift       The controller simulation (common release of
                 shifted while the fast domains' switches were    edge, a fixed count after ``scan_en`` rises,     the three gates) and the scan shift simulation
                 still handing over, so captured bits were lost.  longer than the slowest handover.                after scan insertion.
S3     high      A reset of one domain asynchronously cleared     The other domain's reset is synchronized in      Testbench run ``test=resets`` (resets swept
                 crossing flops read by running logic in another  both assertion and release and applied           over the cycles of each transfer). Zero-delay
                 domain, at any time against its clock.           synchronously. Incoming toggles pass one more    simulation cannot show metastability, so the
                                                                  flop than the remote reset.                      structure is also held by the crossings check.
S4     medium    A reset of clk_smp or clk_sys alone returned     The host's registers are never cleared by        Testbench run ``test=resets``: a frame after
                 that domain's configuration copy to its reset    another domain's reset. After a clk_smp or       each reset alone is checked against the model
                 value with no resend, so later frames ran with   clk_sys reset the whole configuration is sent    with the programmed code and symbol count.
                 the wrong code and symbol count.                 again before ``ofs_ready`` can rise.
S5     medium    A hold set during a correlation gave the host a  A hold is granted only between complete          Testbench run ``test=readback``: with the hold
                 mixture of two frames' taps.                     responses and blocks the next response's         granted, a full readback equals one streamed
                                                                  writes. ``STATUS.hold_granted`` shows it.        response.
S6     medium    A host read interrupted by a clk_sys reset was   The pending access is kept in clk_reg state,     Testbench run ``test=resets``: a register read
                 dropped on both sides and never acknowledged,    sent again when clk_sys leaves reset, and        of ``TAP_I`` with a clk_sys reset in each cycle
                 so the register port hung.                       acknowledged when it completes.                  of the transfer; the bench's watchdog fails a
                                                                                                                   hang.
=====  ========  ===============================================  ===============================================  ===============================================
