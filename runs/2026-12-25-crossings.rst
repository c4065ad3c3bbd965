Status decode and offset reset after the first pass
===================================================

The crossings check of run final-6 found two unlisted crossings, one in func
and one in capture. Both were the decode ``phase != IDLE`` of the tap output,
which went straight into the clk_reg status synchronizer as
``STATUS.streaming``. A glitch of that decode can be captured by the first
stage. The decode is now a flop of the tap output (``streaming``), set and
cleared with the phase, and the status-levels entry lists it.

The review of the same pass found that ``ofs_ready`` stayed high for up to
three ``clk_sys`` cycles after ``rst_smp_n`` was asserted, because the clk_smp
reset reached ``clk_sys`` only through the two-flop remote reset. ``ofs_ready``
now has a reset synchronizer of its own in ``clk_sys`` (``u_offset_reset``),
asserted asynchronously by either reset pin.

Run floorplan-7 synthesized the changed RTL (73,600 cells) and built the
floorplan database, without placement or scan, and the crossings check ran
on it. Its items read::

    pass unlisted/func | 0 crossings with no [[crossing]] entry
    pass unlisted/capture | 0 crossings with no [[crossing]] entry
    pass synchroniser/u_back_end.st_correlating | 10 crossings
    pass reset/rst_smp_n | 10 crossings
    fail other/* | scan_out*: matches no crossing that an earlier entry has not taken

In func the two reset pins reach only the two flops of ``u_offset_reset``, and
``u_back_end.u_tap_output.streaming`` enters the status synchronizer under the
status-levels entry.

===============================  ======================  ========================
figure                           final-6                 floorplan-7
===============================  ======================  ========================
unlisted crossings               2 (func, capture)       0 (func, shift, capture)
entries that failed              none                    2, both for ``scan_out``
cells after synthesis            73,586                  73,600
===============================  ======================  ========================

The two failed items are the capture and func entries for ``scan_out``. The
floorplan database has no scan chains yet and ties ``scan_out`` to 0, so
those entries match nothing there. They are not a fault of the RTL change,
but the check on the final layout, with the chains stitched, has not been run
since. Placement, timing, equivalence and the other layout checks were not
run on the changed RTL. The testbench (nine runs) and the four-state
simulation pass on it.
