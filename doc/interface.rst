Blueschist-CPI interface
========================

All ports are on the west and north edges. The arithmetic behind the data
ports is given in the specification.

Ports
-----

========================  ====  =====  ====================================================
port                      dir   width  function
========================  ====  =====  ====================================================
``clk_smp``               in    1      sample clock, 83.2 MHz
``smp_valid``             in    1      samples present; high in every cycle after the first
``smp_data``              in    72     six complex samples, lane k in bits 12k+11 to 12k
``clk_sys``               in    1      system clock, 64 MHz
``ofs_valid``             in    1      seed offered
``ofs_ready``             out   1      seed taken in a cycle with ``ofs_valid``
``ofs_time``              in    24     first chip's position, chips with 8 fractional bits
``ofs_freq``              in    24     carrier offset, 2^-24 cycle per chip, signed, positive for a fast transmitter
``tap_valid``             out   1      tap offered
``tap_ready``             in    1      tap taken in a cycle with ``tap_valid``
``tap_data``              out   32     tap, I in bits 15 to 0 and Q in bits 31 to 16
``tap_index``             out   9      tap number, 0 to 507
``tap_first``             out   1      first path
``clk_reg``               in    1      register clock, 16 MHz at most
``reg_req``               in    1      access requested
``reg_ack``               out   1      access complete, one cycle
``reg_write``             in    1      1 for a write
``reg_addr``              in    8      register address
``reg_wdata``             in    16     write data
``reg_rdata``             out   16     read data, valid with ``reg_ack``
``rst_smp_n``             in    1      clk_smp domain reset, asynchronous, low active
``rst_sys_n``             in    1      clk_sys domain reset, asynchronous, low active
``rst_reg_n``             in    1      clk_reg domain reset, asynchronous, low active
``clk_shift``             in    1      scan clock, 25 MHz
``test_mode``             in    1      test clocking
``scan_en``               in    1      shift
``test_domain``           in    2      capture domain: 01 clk_smp, 10 clk_sys, 11 clk_reg
``scan_in``               in    8      chain inputs
``scan_out``              out   8      chain outputs
========================  ====  =====  ====================================================

The sample bus is timed at the pin, 1.0 ns to 5.4 ns after ``clk_smp``. The
offset inputs and ``tap_ready`` arrive 7.8 ns after ``clk_sys`` and the outputs
on that clock are needed 6.2 ns after it. The register port has half of the
``clk_reg`` period on each side.

Offset input
~~~~~~~~~~~~

A seed is transferred in a ``clk_sys`` cycle in which ``ofs_valid`` and
``ofs_ready`` are both high. ``ofs_time`` and ``ofs_freq`` must be stable in
that cycle only. ``ofs_ready`` is high only when the front end would start a
frame with the seed: both fast domains out of reset, every configuration
write received, the lanes clear, no frame in its fold or copy, and
``CTRL.enable`` set. Clearing ``CTRL.enable`` stops new seeds, and frames in
flight finish. ``ofs_ready`` falls in the cycle after a transfer and rises
again when the frame's copy has finished, if the other conditions still hold. A
configuration write keeps it low until ``clk_sys`` has taken the write, which
waits until every frame seeded before it has started its correlation. The
write is sent in the ``clk_reg`` cycle after its acknowledge, or once the
word before it has been taken, and ``clk_reg`` must run for three cycles
after that for ``ofs_ready`` to rise. If ``clk_reg`` stops earlier,
``ofs_ready`` stays low until it runs again. ``ofs_valid`` may be
held high while ``ofs_ready`` is low.

``rst_smp_n`` and ``rst_sys_n`` both clear ``ofs_ready`` asynchronously, so
it falls as soon as either pin is asserted. It is low at every ``clk_sys``
rising edge after the assertion, from the first one on, and stays low through
the reset. After the release it stays low until the configuration has been
received again and the lane clear has ended, which is at least 512 ``clk_smp``
cycles after the release, and it then rises by the rule above. A seed offered
at any edge in that time is not taken: no frame starts from it and
``FRAME_COUNT`` does not count it. If ``ofs_valid`` is still high when
``ofs_ready`` rises, the seed is taken at the first edge with ``ofs_ready``
high, as in normal operation.

A seed taken at an edge before the assertion belongs to the frame in flight
and is abandoned with it. In the netlist the assertion counts before an edge
only if it leads the edge by the delay from the reset pin to ``ofs_ready``.
In RTL simulation that delay is zero, so a reset pin that is low at an edge
always keeps the seed out.

Note that the fall of ``ofs_ready`` on an assertion of ``rst_smp_n`` is not
timed to ``clk_sys``, because the pin is asynchronous to it. Its output delay
holds only outside such a reset. The sender must treat ``ofs_ready`` as an
asynchronous signal from the assertion of ``rst_smp_n`` until the next
``clk_sys`` edge, and a handshake that it sees complete at that edge may
have been dropped with the frame.

Tap output
~~~~~~~~~~

Each complete response is streamed as taps 0 to 507 in order. A tap is taken
in a ``clk_sys`` cycle with ``tap_valid`` and ``tap_ready`` both high, and the
tap port holds ``tap_data``, ``tap_index`` and ``tap_first`` stable while
``tap_valid`` is high and ``tap_ready`` low. ``tap_first`` is high with exactly
one tap of each response. Within a stream ``tap_valid`` falls only after a
take, and only for one cycle for each host read of the response macro. A new
response is not started until the stream of the previous one has ended.

Register port
~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable and holds them until ``reg_ack``. ``reg_ack`` is high for one
``clk_reg`` cycle, and ``reg_rdata`` holds the read data in that cycle (0 for a
write). The host lowers ``reg_req`` in the cycle after ``reg_ack``, and the
port takes no new access until it has seen ``reg_req`` low. For registers local to
``clk_reg``, ``reg_ack`` is high in the second ``clk_reg`` cycle after the first
cycle in which ``reg_req`` is high. An access that starts within three cycles
of the release of ``rst_reg_n`` can take two cycles more, while the reset
synchronizer releases the port, and a ``STATUS`` read that starts in that
time can read 0, because the status synchronizers restart with the domain.
A read of ``TAP_I`` crosses to ``clk_sys`` and answers within 12 ``clk_reg``
cycles, or after the reset of ``clk_sys`` has ended. Addresses not listed
read 0 and ignore writes.

``PEAK``, ``FIRST_INDEX``, ``RESPONSE_CYCLES`` and ``FRAME_COUNT`` show a
response at most ten ``clk_reg`` cycles after their update in ``clk_sys``,
counting only the cycles in which ``clk_reg`` runs. A reset of ``clk_sys``
within that time can drop the response.

Registers
---------

=======  ===================  ======  =========  ===============================================
address  name                 access  reset      fields
=======  ===================  ======  =========  ===============================================
0x00     ``CTRL``             RW      0x0000     [0] enable, [1] hold
0x01     ``STATUS``           RO/W1C  --         see below
0x02     ``SYMBOLS``          RW      0x00ff     [7:0] symbols per frame minus one
0x03     ``LOOP``             RW      0x00a4     [3:0] kp, [7:4] ki
0x04     ``CHIP_RATIO``       RW      0x13b1     [15:0] chip rate over carrier, times 65,536
0x05     ``SCALE``            RW      0x0803     [1:0] copy shift, [11:8] tap shift
0x06     ``FIRST_PATH``       RW      0x0080     [7:0] threshold as a fraction of the peak, /256
0x07     ``TAP_INDEX``        RW      0x0000     [8:0] readback tap
0x08     ``TAP_I``            RO      --         I of the tap at ``TAP_INDEX``; latches its Q
0x09     ``TAP_Q``            RO      --         Q latched by ``TAP_I``; then ``TAP_INDEX`` steps
0x0a     ``PEAK``             RO      0x0000     peak magnitude of the last response
0x0b     ``FIRST_INDEX``      RO      0x0000     [8:0] first path of the last response
0x0c     ``RESPONSE_CYCLES``  RO      0x0000     clk_sys cycles of the last response
0x0d     ``FRAME_COUNT``      RO      0x0000     complete responses, modulo 65,536
0x10     ``CODE0`` ..         RW      0x0000     chips 8m to 8m+7, two bits each
0x1f     ``CODE15``
=======  ===================  ======  =========  ===============================================

Bits outside the listed fields read 0 and ignore writes. Writes of every RW
register but ``TAP_INDEX`` are configuration writes, except a ``CTRL`` write
that leaves ``enable`` as it is.

``STATUS`` fields, each synchronized into ``clk_reg``:

===  ================  ================================================================
bit  name              meaning
===  ================  ================================================================
0    ``ready``         the front end would take a seed (as ``ofs_ready``)
1    ``folding``       a frame is waiting for its first chip or folding
2    ``copying``       a copy is in progress
3    ``correlating``   the correlator is running, until the peak is known
4    ``streaming``     the first-path search and the stream, until tap 507 is taken
5    ``hold_granted``  a hold is granted; the response macro is stable
6    ``gap``           ``smp_valid`` fell after the first valid cycle, cleared by a
                       write of 1 and by ``rst_reg_n``
7    ``smp_reset``     clk_smp is in reset or clearing its lanes, from the assertion
                       of ``rst_smp_n`` to the end of the lane clear
8    ``sys_reset``     clk_sys is in reset
===  ================  ================================================================

In ``CODEm`` bits 2i+1 to 2i hold chip 8m+i: 01 for +1, 11 for -1, 00 and 10
for 0. Chip 127 does not exist, and its field reads back as written.

``TAP_INDEX`` counts from 0 to 507 and wraps to 0 after a ``TAP_Q`` read of tap
507. A write of a value above 507 is taken modulo 512 and reads the word at
that address of the response macro, which is not part of a response. After a
``TAP_Q`` read at 508 to 511 it steps by one, from 511 to 0.

Where requests meet
-------------------

============================================  ===============================================
requests                                      outcome
============================================  ===============================================
host read and tap stream on the response      the host read goes first; the stream waits one
macro in one cycle                            ``clk_sys`` cycle
host read of a tap while a response is        the tap is the word in the macro at the read,
written, hold not granted                     of either frame; set ``CTRL.hold`` and wait
                                              for ``hold_granted`` to read one frame
hold set while a correlation runs             granted when that response is complete and its
                                              stream has ended; no response starts while it
                                              is granted
hold cleared                                  the grant falls, and the next response may
                                              start
configuration write while a frame runs        taken once the frames seeded before it have
                                              started their correlations; each frame uses
                                              the configuration of its seed throughout
configuration write acknowledged at least     the next seed is taken under the new
four ``clk_reg`` cycles before the frame's    configuration, and ``ofs_ready`` never rises
copy ends                                     under the old one
configuration write and a seed within four    order is free: the frame uses either the old
``clk_reg`` cycles of each other              or the new configuration
seed while a frame runs                       not possible: ``ofs_ready`` is low
seed offered after ``rst_smp_n`` or           not taken: ``ofs_ready`` is already low at
``rst_sys_n`` is asserted                     the next ``clk_sys`` edge
``STATUS.gap`` set and cleared together       set wins
============================================  ===============================================
