Closure-26: the sixth and seventh freezes and run cpi-28
========================================================

Two defects of the fifth freeze's RTL (084255b) were mended in the sixth
freeze (201c203), and one defect that the sixth freeze brought was mended
in the seventh (dad4216). This record gives their causes and fixes, the
trial runs of the flow on the fifth and sixth freezes, and run cpi-28, the
seventh freeze's layout.

Two resets of clk_sys close together
------------------------------------

``cpi_registers`` asked for a resend of the configuration only on a fall of
the synchronized configuration-held flag, and ``sys_dirty`` cleared at the
send. A second ``rst_sys_n`` between the send and the take lost the word at
both ends, and the flag, already 0, gave no new edge, so ``ofs_ready``
stayed low until a register write. The sixth freeze set ``sys_dirty`` on
every assertion of ``rst_sys_n`` and removed the held flag and its
synchronizer. The seventh freeze sets it on the remote clear in
``clk_reg``, which every assertion now raises (below).
``test=crossings`` part ``sys_reset_pairs`` fails on 084255b.

Replays after a reset that no clk_reg edge saw
----------------------------------------------

A reset of ``clk_sys`` or ``clk_smp`` returns the sender's request toggle
to 0. At 084255b the ``clk_reg`` receiver learned of the reset only on
``clk_reg`` edges, through a synchronizer of the domain's reset, so with
``clk_reg`` stopped through the reset it saw a toggle after the restart and
took the last result word or gap event again (``FRAME_COUNT`` 2 after one
response, ``STATUS`` 0x0041 after a cleared gap). Parts
``stopped_sys_reset`` and ``stopped_smp_reset`` fail on 084255b.

The sixth freeze's first form (ce0e820) reset the toggles at both ends of
every crossing from both domains' pins. That cut ``clk_smp`` and ``clk_sys``
ends short whose own clock ran, and 3a55f13 returned those ends to their
own resets. The ``clk_reg`` ends kept the other domain's pin through
``u_reg_sys_handshake_reset`` and ``u_reg_smp_handshake_reset``.

The seventh freeze's mend
-------------------------

Those two reset synchronizers cleared, at any moment against ``clk_reg``,
flops that ``clk_reg`` logic read in the same cycle: request
synchronizers, acknowledge flops, the gap synchronizer and its last-seen
flop, the sending ends of the configuration and readback crossings,
``sys_dirty`` and ``readback_sent``. A ``clk_reg`` edge between the clears
of two of them saw a pending reply or gap event that did not exist. With
the acknowledge flop cleared 0.2 ns after the request synchronizer, a
``TAP_I`` read through ``rst_sys_n`` answered inside the reset with the
previous read's word, and ``STATUS.gap`` read 1 after ``rst_smp_n`` with no
gap since its clear.

In the seventh freeze those flops take ``rst_reg_n`` alone and clear
synchronously on the remote clear, as at 084255b. Each of ``rst_sys_n``
and ``rst_smp_n`` also sets a flag in ``clk_reg`` at once, which the first
``clk_reg`` edge after the release clears and only a two-stage
synchronizer reads. The remote clear is the synchronized domain reset or
that flag, so it comes one stage ahead of the toggles' three-stage
synchronizers also after a reset with ``clk_reg`` stopped.

The first build of the mend failed the bench's ``stopped_clock`` part on
the held-word assertion of the configuration crossing. With ``clk_reg``
stopped, ``clk_sys`` left its reset long before ``clk_reg`` cleared its
ends, took the stale request, and then lost the resent word, because
``clk_reg``'s clear had also cleared its copy of the acknowledge. After its
reset ``clk_sys`` now keeps its ends of the handshakes with ``clk_reg``
clear until it has seen ``clk_reg``'s clear (or ``clk_reg``'s reset) begin
and end, through a synchronizer of a registered copy.

``make remote_reset`` binds a watch of about 30 ``clk_reg`` flops into the
bench and fails on any change between ``clk_reg`` edges while
``rst_reg_n`` is high; it also runs parts ``sys_reset_read`` and
``smp_reset_gap`` with two flops' clears 0.2 ns apart. On 201c203 it gave
142 errors in ``test=crossings`` and 33 in ``test=resets``, and::

    TAP_I of tap 282 reads 0x001a after rst_sys_n 0.1 ns before a clk_reg edge, the model gives 0xffe8 (tap 281 0x001a)
    TAP_I read acknowledged 62.6 ns after rst_sys_n was asserted, inside the reset of 300 ns
    STATUS reads 0x0040 10 us after rst_smp_n 0.1 ns before a clk_reg edge, no gap since the clear

On the seventh freeze it passes, and the bench passes 18 of 18 items.
Zero-delay simulation cannot show this defect through the ports alone, so
the three new port parts pass on 201c203 too.

Trial runs
----------

=======  ===========  ==========================================================
run      RTL          result
=======  ===========  ==========================================================
cpi-26   4f8f9a7      trial of the flow's fixes of Closure-25 (seed registers
                      in the front end's region, clock nets left to the tree by
                      the ECO's slew step, tie cells legalized in the ECO):
                      placement 4,775 s, global routing 0 overflow, setup
                      -0.185 ns at ss, hold -0.103 ns at ff. Its RTL had the
                      regression of ce0e820, so it was not taken further.
cpi-27   201c203      the sixth freeze, complete to the final database and
                      sign-off: setup +0.129 ns at ss, hold +0.056 ns at ff;
                      clk_smp 4.645 / 0.538 ns, clk_sys 3.298 / 0.463 ns,
                      network slew 0.622 ns (clock script, ss); sign-off failed
                      ``clocks`` on four clock pins in ``u_sys_clock`` at
                      211.9 ps against 150 ps at tt, and ``crossings`` on the
                      functional scan-output entry; ``rtl`` and ``drc`` did not
                      run before the session ended. Its RTL has the defect
                      above.
=======  ===========  ==========================================================

Run cpi-28
----------

Run cpi-28 is one ``make signoff SIGNOFF_THREADS=6`` from a clean clone of
the seventh freeze. Two changes of the flow joined it after it had started,
each before the stage that reads it, so that the committed flow gives the
same stages: the clock changes below before the clock-tree stage, and the
scan swap stage after the first sign-off.

The clock
~~~~~~~~~

On cpi-27 the four clock pins over 150 ps at tt sat on one net in
``u_sys_clock``, driven by an inv_1 that synthesis put on the clock of the
controller's falling-edge registers. The clock-tree stage now sizes every
such inverter in the controllers to clkinv_4.

cpi-27's clk_smp insertion came from branches that run from the root to
taps inside the west macro column. Their stages lay on the straight line to
the taps, so each stage's net went around a macro, and the guides came to
2.2 to 2.7 times the pins' spread (branch 13: 1,566 um of guides for 581
um of spread). Those taps looked early on placement estimates and were
padded, came late on the global routes, and the balance then padded about
45 other taps up to 4.715 ns. Branch stages are now set along the shortest
rectilinear way that clears every macro by 30 um, and the balance at global
route times the padded taps again after the antenna repair and trims those
that came late. Trials from cpi-27's placement at global route:

=====  =============================  ===============  ===========  =============  ========
trial  change                         clk_smp ss       clk_sys ss   network slew   hold ff
=====  =============================  ===============  ===========  =============  ========
base   cpi-27 as run                  4.691 / 0.590    3.342        0.643          -0.031
a1     inverters, trim after repair   4.535 / 0.456    3.421        0.724          -0.091
b1     a1 and branch ways             4.490 / 0.488    3.376        0.579          +0.046
=====  =============================  ===============  ===========  =============  ========

On cpi-28 itself the clock script read, at global route and on the final
database (ss, func):

===============  ===============  ===============  ===========  =============
stage            clk_smp          clk_sys          clk_reg      network slew
===============  ===============  ===============  ===========  =============
global route     4.475 / 0.497    3.403 / 0.407    2.877        0.656
final            4.431 / 0.489    3.368 / 0.439    2.669        0.653
===============  ===============  ===============  ===========  =============

clk_smp's insertion still misses 3.5 ns and stays on the pending list, 0.04
ns earlier than release 2.0's 4.472 ns.

The scan swap
~~~~~~~~~~~~~

The first sign-off of cpi-28 failed three checks::

    fail reset/rst_smp_n: rst_reg_n to u_reg_reset.stage[0]: stage 1 of 2 (u_reg_reset.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_reg_reset.stage[1]
    fail other/*#2: *, scan_out*: matches no crossing that an earlier entry has not taken
    fail pending/*: nothing fails under the pending row cpi:rtl: remove the row

The chain stitch had ordered ``u_reg_reset``'s stages second to first at
the end of chain 0's clk_reg segment, so the first stage fed the lockup
latch. Stage ``6_eco_scan`` swaps such a pair in its chain and routes the
three changed nets (448 s at 14 threads, one pair on cpi-28); the crossings
check then passes 20 of 20 items on its database. The functional
scan-output entry matched nothing on cpi-27 and cpi-28 and was dropped, and
the rtl row left the pending list, since the check passes on cpi-28's final
netlist (15 of 31,853 compare points on 20,000 random cycles). The record
check also failed on the excepted-endpoint count (12,878 against the
12,257 recorded); the run after the swap records its figures.

Result
~~~~~~

After the swap, the same ``make signoff`` with ``SIGNOFF_RECORD=--record``
reran the final stage and the views from ``6_eco_scan``'s database and
gave::

    SIGNOFF PASS cpi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.029 ns at ss and hold +0.056 ns at ff (release 2.0: +0.067
and +0.050 ns), 27 of 27 clock items and 28 of 28 electrical items pass,
and the rtl check passes on the final netlist. Beside it, the project's
clock script failed only on clk_smp's insertion (4.431 ns), and the scan
shift simulation, the floorplan check, both controller simulations with the
tolerances derived from this database (0.30, 0.25 and 0.15 ns), the
netlist form's self-test, the four-state simulation and the view checks
passed. A CI rehearsal of feacc92 from an empty home passed 12 of 12
steps in 29 minutes.

Not checked: the skew between the two flops' clears of one reset net is
modelled only by forcing flops in ``make remote_reset``, not by a timing
simulation of the netlist; the mutants' port-by-port comparison of Closure-21
was not repeated.
