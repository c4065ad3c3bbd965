Hold in shift, run final-6
==========================

In shift every register runs on ``clk_shift``, but each domain receives it
through its own controller and tree. The sign-off of run final-6 failed hold
in shift at 698 endpoints at ss (worst -3.51 ns, total -1,262.8 ns) and at
707 endpoints at ff (worst -1.32 ns, total -504.7 ns). The failing endpoints
were read from the ``slack min`` rows of the sign-off's ``sta.tsv`` for
shift at both corners, each endpoint's domain from the ``sink`` rows of the
same file and its cell from the final netlist. Nothing was run again.

The three trees reach their registers at very different times:

=================================  ================  ================
registers                          ss                ff
=================================  ================  ================
clk_reg's domain (``clk_shift``)   0.42 to 2.79 ns   0.17 to 1.01 ns
clk_sys's domain                   3.50 to 4.49 ns   1.23 to 1.62 ns
clk_smp's domain                   5.78 to 7.94 ns   2.07 to 2.77 ns
=================================  ================  ================

Every failing endpoint is a pin of a scan flop (sdfrtp, sedfxtp or sdfxtp).
No SRAM pin, lockup latch or other non-scan cell fails, so that class is
empty.

=================================================  ===========  ===========
class                                              ss           ff
=================================================  ===========  ===========
scan path inside one domain (SCD)                  2, -0.08 ns  3, -0.05 ns
crossing flops, launched in an earlier domain      624, -3.51   624, -1.32
scan input to the first flop of a chain (SCD)      6, -3.33     6, -1.14
functional input port to clk_sys (D, DE)           66, -0.71    74, -0.34
non-scan endpoint                                  0            0
total                                              698, -3.51   707, -1.32
=================================================  ===========  ===========

The crossing class splits into clk_reg to clk_smp (290 endpoints, -3.51 ns,
the configuration held data and its synchronizer), clk_reg to clk_sys (281,
-1.05 ns) and clk_sys to clk_smp (53, -1.22 ns, the offset seed). The worst
path, from the sign-off's ``hold.rpt`` at ss::

  Startpoint: u_registers/u_smp_config_sync/held[74]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_shift)
  Endpoint: u_registers/u_smp_config_sync/dst_data[74]$_DFFE_PN0P_
            (rising edge-triggered flip-flop clocked by clk_shift_smp)
       9   27.1431    0.0765    0.2844    2.4998 ^ clkbuf_leaf_84_reg_clock/X (sky130_fd_sc_hd__clkbuf_16)
                      0.0599    0.0001    3.4340 ^ u_registers/u_smp_config_sync/dst_data[74]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
       2  157.1866    0.7219    0.8017    2.8091 ^ u_smp_clock/u_gate/gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      10   41.7825    0.0974    0.3904    7.0819 ^ clkbuf_leaf_89_smp_clock_tree29820_regs/X (sky130_fd_sc_hd__clkbuf_16)
                                         -3.5050   slack (VIOLATED)

The other classes, from ``sta.tsv`` at ss::

  slack  min  hold  0  -3.334327  u_front_end/lane[4].u_farrow/curve_2[0][48]$_DFF_P_/SCD  scan_in[4]
  slack  min  hold  0  -0.710012  u_offset_in/ready_drop_pending$_DFFE_PN0P_/D            ofs_valid
  slack  min  hold  0  -0.060333  u_offset_in/u_seed_sync/held[24]$_DFFE_PP_/DE           ofs_valid
  slack  min  hold  0  -0.082659  u_front_end/u_lane_tags/lag[3][1]$_DFF_P_/SCD            u_fold/lane[2].u_lane/fold_lag_d1[7]$_DFF_P_/Q

Cause and fix
-------------

Crossing flops, scan inputs and input ports fail for one cause. In func each
crossing is timed with ``set_false_path -hold``, but in shift both ends run
on ``clk_shift``, and the launch sees it up to 7.5 ns earlier than the
capture because the clk_smp tree is 8 ns deep and clk_reg's is 3 ns. The
scan inputs and the input ports are timed against ``clk_shift`` at its pin,
so they meet the same late capture clock. The Liberty hold check on the D
pin of a scan flop carries no condition on SCE, so the crossing flops are
checked in shift although they load SCD there. The fix is the clock
structure of the specification (Clock structure), which puts clk_smp and
clk_sys at about 3.3 ns and 2.8 ns. The configuration registers launch at
about 2.5 ns, so for the worst path the gap to the capture clock falls from
4.6 ns to about 0.8 ns. The scan inputs and the input ports, which launch at
the pin, keep a gap of about 3 ns. Hold repair then runs with the shift and capture
constraints loaded at ss and at ff. Shift has 40 ns of setup room and the
crossings are bounded by ``set_max_delay`` at the smaller period, so the
delay cells do not endanger setup. A ``set_false_path -hold`` to the D pins
of scan flops in shift would be an exception inside one clock and needs a
proof that SCE is held at 1 on each of them. It is not proposed while
repair can close these paths.

The scan paths inside clk_smp fail because its leaves differ by 2.28 ns at
ss, here between the fold's ungated leaves and the front end's gated ones.
The skew budget of 0.6 ns and hold repair close them.

Before and after
----------------

=======================  ============================  ==========================
figure                   final-6                       next run
=======================  ============================  ==========================
hold in shift, ss        -3.51 ns at 698 endpoints     not run
hold in shift, ff        -1.32 ns at 707 endpoints     not run
clk_smp insertion, ss    7.94 ns at the deepest sink   3.34 ns budgeted
clk_sys insertion, ss    4.49 ns at the deepest sink   2.85 ns budgeted
=======================  ============================  ==========================

Not checked: capture mode, whose hold rows were not classified, and the
typical corner. The "after" column is a budget and not a measurement, since
no run with the new clock structure exists yet.
