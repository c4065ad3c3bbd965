Blueschist-CPI specification
============================

Blueschist-CPI is the coherent preamble integrator of the receive chain. It
takes six complex 6-bit samples per ``clk_smp`` cycle from the AFE, puts them on
the transmitter's timing and carrier, folds up to 256 preamble symbols into 508
complex lags, and correlates the fold with the ternary preamble code. The
result is a 508-tap channel response, which is streamed to the ranging engine
with its first path marked and can be read by the host.

The block is one flat level in sky130hd, top module ``cpi``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. This document is the
implementation plan. It gives the arithmetic exactly, so that the reference
model (``model/cpi_model.py``) and the RTL produce the same bits. Ports,
registers and the ordering of requests are in the interface description.

The RTL is at its seventh freeze (dad4216); the README lists the earlier
ones. A later change to the RTL needs a reason from a report, a review or a
failing test, and its commit gives that reason. The review of the first full
pass called for the prompt correlator and the normalized discriminator
(finding 1), the reset of ``ofs_ready`` (finding 4) and the registered
``streaming`` decode (finding 5), and the clock budget for the stronger
clock switch.

Normal operation
----------------

The host programs the code, the symbol count and the scaling through the
register port, then sets ``CTRL.enable``. For each frame the narrowband link
sends a seed on the offset input: the arrival time of the first preamble chip
and the carrier offset. The front end waits for that chip on the sample bus,
folds the requested number of symbols into the six lane macros and then copies
the sum of the lanes into the copy macro in ``clk_sys``. The correlator turns
the copy into the channel response in the response macro, and the tap output
streams it.

Frames overlap. The fold of frame n+1 starts once the copy of frame n has
finished, so the correlation and the stream of frame n run while frame n+1 is
folded.

Sample bus and chip count
-------------------------

Lane k of ``smp_data`` is bits 12k+11 to 12k, with I in the low six bits and Q
in the high six, both two's complement. Lane 0 is the earliest chip of the
cycle. The samples of one cycle are numbered 6c to 6c+5 along the stream.

The chip count is a 16-bit counter that is 0 at lane 0 of the first
``smp_valid`` cycle after ``clk_smp`` leaves reset and advances by 6 in every
later ``smp_valid`` cycle, modulo 65,536. ``smp_valid`` must stay low until the
reset has ended and for at least four more ``clk_smp`` cycles, and must then
stay high. A low cycle after the first valid one
sets ``STATUS.gap`` and freezes the chip count for that cycle. A frame that
is waiting for its first chip or folding is abandoned and the lanes are
cleared. A gap at one of the first four ``clk_smp`` edges after a seed's
handshake comes before the seed has reached ``clk_smp`` and does not abandon
its frame, and a gap at a later edge does. A gap up to 11 ``clk_smp`` cycles
after a frame's last cycle abandons it, and a later one does not. A copy in
progress does not use samples and finishes.

The seed's ``ofs_time`` gives the first chip's sample position against the chip
count, in chips with 8 fractional bits: ``T = ofs_time[23:8]`` and
``F = ofs_time[7:0]``. The frame starts in the first cycle, after the seed has
reached ``clk_smp``, whose chip count C satisfies ``(T - C) mod 65536 < 6``.
The window offset of the frame is then ``w = (T - C) mod 65536``, from 0 to 5,
and it holds for the whole frame. A seed reaches ``clk_smp`` at most 12
``clk_smp`` cycles after its handshake, so a sender must give a time at least
96 chips ahead of the chip count at the handshake. A later time still starts a
frame, one counter period (10,923 cycles) late. So does a seed whose first chip
falls within two ``clk_smp`` cycles of its arrival in ``clk_smp``.

A seed takes effect in the ``clk_smp`` cycle in which the crossing loads it.
The timing loop reads it from the next cycle on, through a register copy
beside the loop. Each lane registers ``k*f`` and ``6*f`` from the seed in
every cycle in which its gated clock runs, which starts at least four cycles
before the frame's first lane cycle. These copies give the frame's own seed
only if no seed is loaded while the frame waits for its first chip, folds or
drains. The offset input holds ``ofs_ready`` low for those states, and the
RTL asserts that no seed is loaded in them.

The code correlators of the timing loop sit at lag 0 and one chip either side,
so ``ofs_time`` must point at the path that the loop is to track, normally the
first path. A seed that points several chips before it lets the loop follow a
sidelobe.

Front end
---------

The front end cycles are numbered j = 0, 1, 2 from the frame's first cycle. In
cycle j lane k works on sample position ``n = C_j + w + k``, where ``C_j`` is
the chip count of that cycle. All widths below are two's complement unless
stated, and ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Interpolator
~~~~~~~~~~~~

The piecewise-parabolic Farrow interpolator (alpha 0.5) uses the samples
``xm = x[n-1]``, ``x0 = x[n]``, ``x1 = x[n+1]`` and ``x2 = x[n+2]`` of its lane
and the cycle's fractional delay ``mu`` (8 bits, unsigned, a fraction of one
sample). I and Q are processed alike::

    a = xm - x0 - x1 + x2                  (9 bits, twice the square term)
    b = 3*x1 - x2 - x0 - xm                (10 bits, twice the linear term)
    t = b*256 + mu*a                       (19 bits)
    y = (x0*131072 + mu*t + 4096) >>> 13   (11 bits, 4 fractional bits)

``y`` equals ``x0`` at mu 0 and approaches ``x1`` as mu approaches 256. Its
magnitude is at most 1.5 times the largest input, so 11 bits never overflow.
The pipeline forms ``mu*t`` as ``256*mu*b + (mu*mu)*a``, which has the same
value. The first stage computes ``a``, ``b`` and ``mu*mu``, the second the
products ``mu*b`` and ``(mu*mu)*a``, and the third the sum for ``y``.

Derotator
~~~~~~~~~

The carrier NCO advances ``f = ofs_freq`` (24 bits, signed, in units of
2^-24 cycle per chip) for every chip. Lane k of cycle j uses the phase
``p = (6*j*f + k*f) mod 2^24``. The table address is ``a = p[23:16]``, with
quadrant ``q = a[7:6]`` and index ``i = a[5:0]``. The quarter table holds
``Q[i] = round(127*sin(2*pi*i/256))`` for i = 0 to 64, rounded half away from
zero (``Q[64] = 127``).

=========  ============  ============
quadrant   sine s        cosine c
=========  ============  ============
0          ``Q[i]``      ``Q[64-i]``
1          ``Q[64-i]``   ``-Q[i]``
2          ``-Q[i]``     ``-Q[64-i]``
3          ``-Q[64-i]``  ``Q[i]``
=========  ============  ============

The sample is turned back by the phase and rounded to 8 bits with one
fractional bit::

    zi = yi*c + yq*s
    zq = yq*c - yi*s
    z  = sat127((z + 512) >>> 10)          for each of zi and zq

``sat127`` limits to the range -127 to 127, so the fold never sees -128. The
first pipeline stage reads the table magnitudes ``Q[i]`` and ``Q[64-i]`` and
applies the quadrant's signs to ``yi`` and ``yq``. The second forms the four
products and the third the sums and the rounding.

Timing loop
~~~~~~~~~~~

The timing loop holds a 24-bit fractional-delay accumulator ``acc`` (unsigned,
units of 2^-24 sample) and a rate ``integ`` (signed, 2^-24 sample per chip,
limited to -2^20 to 2^20-1). ``mu`` is ``acc[23:16]``.

At the frame's start::

    acc   = F * 65536
    integ = clamp((-ofs_freq * CHIP_RATIO) >>> 16)
    P     = 0

``CHIP_RATIO`` is a register (unsigned, 16 bits) holding the ratio of the chip
rate to the carrier frequency times 65,536: 5,041 on channel 5, where the
carrier is 13 times the chip rate.

The seed rate follows from the carrier offset because each device takes its
carrier and its chip clock from one reference. ``ofs_freq`` is the received
carrier's advance per chip, which the derotator removes. A positive value
means that the transmitter runs fast and its chips arrive early, so the seed
makes the delay shrink by ``ofs_freq * CHIP_RATIO / 2^40`` samples per chip.
The negation comes before the shift, which rounds the rate toward minus
infinity.

In every later cycle j::

    sum   = acc + 6*integ_j + kick_j       (unreduced)
    up    = sum >= 2^24
    down  = sum < 0
    acc   = sum mod 2^24
    step  = 6 - up + down
    P_j   = (P_(j-1) + step) mod 508

``integ_j`` and ``kick_j`` are the loop filter's values for cycle j (see
below). A sum never leaves -2^24 to 2^25, so at most one wrap happens in a
cycle. An upward wrap moves the interpolation point back by one sample with
the window offset fixed, so lane 0 repeats the chip of the previous cycle's
lane 5. The pointer then steps by 5 and lane 0 of that cycle is not used. A
downward wrap skips a chip and the pointer steps by 7, so one lag receives no
sample in that symbol.

Lane k of cycle j adds its sample to lag ``(P_j + k) mod 508``. Lane 0 is
suppressed in a cycle with an upward wrap. Every other lane is used.

Symbols
~~~~~~~

Cycle j (j of 1 or more) starts a new symbol if ``P_(j-1) + step_j >= 508``.
Cycle 0 starts symbol 0. The frame folds every cycle of symbols 0 to N-1, where
N is ``SYMBOLS + 1``, and stops before the cycle that would start symbol N. The
lanes of a symbol's last cycle whose lag wraps past 507 belong to that symbol,
so lags 0 to 4 can receive N+1 samples. With samples limited to 127 a lag sums
to at most 257 x 127 = 32,639, and a 16-bit field never overflows.

A frame of 256 symbols takes 21,675 cycles of 6 samples at step 6.

Code correlators
~~~~~~~~~~~~~~~~

The code has 127 ternary chips ``c[i]`` (-1, 0, +1), one on every fourth lag:
the code weight of lag l is ``c[l/4]`` where l mod 4 is 0, and 0 elsewhere.
For each symbol and each used lane with lag l and sample z the correlators
add::

    early  += weight((l + 1) mod 508) * z
    prompt += weight(l) * z
    late   += weight((l - 1) mod 508) * z

I and Q are summed apart, each in 16 bits (at most 129 code chips of 127
each, so a sum never reaches -32,768). At the end of the symbol the
correlators give the discriminator ``D`` and the prompt magnitude ``M``::

    mag(v) = max(|vi|, |vq|) + (min(|vi|, |vq|) >> 1)
    D      = mag(late) - mag(early)        (16 bits, -24,574 to 24,574)
    M      = mag(prompt)                   (15 bits, 0 to 24,574)

``D`` grows with the amplitude of the preamble, and so does ``M``. The loop
divides ``D`` by ``M`` in powers of two, so that its gain does not depend on
the signal level::

    e  = position of the leading one of M  (bit index 0 to 14, 0 when M is 0)
    s  = max(e, 6)
    Dn = sat16((D * 1024) >>> s)           (16 bits)

``sat16`` limits to the range -32,768 to 32,767. For ``s`` up to 10 the shift
is exact (a left shift by ``10 - s``), and above 10 it rounds toward minus
infinity. ``Dn`` equals ``D`` when ``M`` is from 1,024 to 2,047, so a ``LOOP``
setting gives the same updates there as an unnormalized discriminator. A
sample of x LSB leaves the derotator as about 2x, so with a code of 85
non-zero chips ``M`` is about 170 times the amplitude of the tracked path, and
this range is a path of about 6 to 12 LSB at the sample bus. A preamble twice
as strong doubles ``D`` and raises ``s`` by one, so ``Dn`` stays the same.
Because ``s`` is the leading-one position and not the exact logarithm, the
gain for a given timing error varies by at most a factor of two between
levels.

A prompt magnitude below 64, zero included, is treated as 64 (``s`` is 6).
This caps the normalization at 16 times the gain at 1,024, so that a symbol of
noise, or a code that hardly meets the preamble, cannot drive the loop with
unbounded gain. For ``s`` below 10, ``Dn`` saturates near ``|D| = 2^(s+5)``,
which is more than 16 times ``M``. Note that ``M`` falls as the timing
error approaches one chip, so the gain rises there, up to these two limits.


Loop filter
~~~~~~~~~~~

With ``kp = LOOP[3:0]`` and ``ki = LOOP[7:4]``, a symbol's normalized
discriminator updates the loop once::

    kick  = clamp((Dn * 1024) >>> kp, -2^22, 2^22 - 1)
    integ = clamp(integ + ((Dn * 16) >>> ki), -2^20, 2^20 - 1)

Both take effect in the accumulator sum of cycle ``j_e + 15``, where ``j_e`` is
the symbol's last cycle. ``kick`` is added in that one cycle only, and the new
``integ`` is used from that cycle on. The fifteen cycles are the loop
latency, counted from the symbol's last sample at the interpolator to the new
delay there:

====================================  ======
step                                  cycles
====================================  ======
interpolator                          3
derotator                             3
late correlator's last chip           1
correlator sums, ``D`` and ``M``      3
leading one of ``M``, shift of ``D``  1
loop filter                           2
accumulator update                    1
copy to the lanes                     1
total                                 15
====================================  ======

The limit for loop stability is 16 cycles. The normalization is given its
own stage, so that the priority encoder over ``M``, the shift of ``D`` and the
saturation do not follow the additions that form ``D`` and ``M`` in one
``clk_smp`` cycle at the slow corner. An update whose cycle falls after the
frame's end is dropped.

Because the gain now follows ``1/M``, a weak preamble whose prompt magnitude
is mostly noise gets the full boost of up to 16 times, and the loop's noise
bandwidth widens with it. The review of the changes after the first freeze
found that LOOP 0x63 can lose lock on such a preamble where the unnormalized
loop held it.

The model self-check ``weak_preamble`` (``python3 model/make_cases.py
--check``) measures this. It folds 256 symbols of one path at 1 and at 2 LSB
with Gaussian noise of 3 LSB per component, the path 0.2 chip after the
seed's time, in eight fixed noise draws, and takes the largest timing error
over the second half of each frame. At the reset setting 0xA4 every draw must
stay below the offset at which the prompt magnitude of a strong noise-free
path (12 LSB) falls below half its value in lock, which is 0.90 chip. Beyond
it the normalization at least doubles the gain and the prompt starts to lose
the path. LOOP 0x63 is reported and not held to the bound.

=====  =====  ===========================  ==========================
LOOP   path   worst error, second half     draws at 0.90 chip or more
=====  =====  ===========================  ==========================
0xA4   1 LSB  0.53 chip                    0 of 8
0xA4   2 LSB  0.34 chip                    0 of 8
0x63   1 LSB  1.33 chip                    6 of 8
0x63   2 LSB  0.85 chip                    0 of 8
=====  =====  ===========================  ==========================

Faster settings such as 0x63 are therefore meant for preambles of several
LSB. No testbench run covers the weak preamble, because the bench can only
read the timing error from the response, which averages it over the frame.
In the same draws that estimate lies between -0.17 and +0.07 chip at 0xA4
and between -0.12 and +0.03 chip at 0x63, so no bound on it separates a loop
that holds from one that has lost the path.

The accumulator, the wrap decision and the pointer step are computed in one
cycle from registered inputs, and their results are registered once beside
the accumulator. Each lane takes a register copy of these values one cycle
later, so that no net from the accumulator's logic reaches all six lanes. In
the same cycle each lane registers its own four samples from the aligner's
window, so that no window register drives more than one lane. The loop filter
keeps ``6*integ`` and the cycle's addend ``6*integ + kick`` in registers, so the
accumulator sum has two inputs.

Fold
----

Each lane keeps its partial sums in its own macro, one word per lag: I in bits
15 to 0 and Q in bits 31 to 16. The lane reads the word on port 1, captures it
in the next cycle, adds the sample and writes port 0 two cycles after the read.
A lane returns to a lag only after 84 cycles, so a read never sees a pending
write. Because the copy writes zero behind itself, the fold only adds.

After a reset of ``clk_smp`` or ``clk_sys``, every lane is cleared (512
cycles) before the next seed is taken.

Copy
----

When the fold ends, the copy reads the six lanes at each lag from 0 to 507,
adds them (19 bits for each of I and Q), writes zero back to each lane and
pushes the scaled sum into the copy FIFO. With ``s = SCALE[1:0]``::

    word = sat16((sum + 2^(s-1)) >>> s)    for s of 1 to 3
    word = sat16(sum)                      for s of 0

The FIFO holds eight words and crosses to ``clk_sys`` with Gray-coded
pointers. ``clk_sys`` writes each word to the copy macro at its lag. The copy
waits while the copy macro is still in use by the correlation of the previous
frame. When the macro is free, ``ofs_ready`` rises at most 528 ``clk_sys``
cycles after the frame's last cycle, if its other conditions hold.

Correlator
----------

The copy holds ``F[l]`` for l of 0 to 507. The channel response is::

    R[tau] = sum over i of c[i] * F[(4*i + tau) mod 508],    tau = 0 .. 507

The taps are taken in four classes by tau mod 4. For class r and tau = 4t+r
this is a circular correlation of length 127 with ``G_r[j] = F[4j + r]``::

    R[4t + r] = sum over j of c[(j - t) mod 127] * G_r[j]

One pass streams the 127 words of one class from port 1 of the copy macro past
``TAPS`` accumulators, each holding a rotation of the code, and adds or
subtracts each word (24 bits for each of I and Q). A class takes
``ceil(127 / TAPS)`` passes. The passes follow each other without a gap. At
the end of a pass the finished sums are moved into a holding bank, and each is
scaled as it is written to the response macro during the next pass::

    tap = sat16(R >>> SCALE[11:8])         (shift 0 to 8; 9 to 15 act as 8)

The taps of the last pass are written in the cycles after it. With
``L = 127 - (ceil(127 / TAPS) - 1) * TAPS``, the number of taps in the last pass
of a class, ``RESPONSE_CYCLES`` is ``508 * ceil(127 / TAPS) + L + 6``, which
gives 4,085 cycles at ``TAPS`` = 16. The count includes the cycle in which the
correlator starts and the cycle in which the last tap is written.

The correlator starts when the copy is complete and the response macro is
free: no stream is running and no hold is granted. It releases the copy macro
when its last pass has read it.

Response and tap output
-----------------------

While the taps are scaled, the peak magnitude of the response is tracked with
the same ``mag`` as the loop (at most 49,152). When the last tap has been
written, the threshold is ``(peak * FIRST_PATH[7:0]) >> 8``. The tap output
reads the response macro from tap 0 until the first tap whose magnitude
reaches the threshold, which is the first path. The peak tap always reaches
it, so the search ends by then. ``PEAK``, ``FIRST_INDEX`` and
``RESPONSE_CYCLES`` are then updated together and ``FRAME_COUNT`` advances, at
most 525 ``clk_sys`` cycles after the last write plus one cycle for each host
read in that time. Responses that complete while the previous result is still
crossing to ``clk_reg``, or while ``clk_reg`` is stopped, are counted in
``clk_sys`` and sent with the next result, so ``FRAME_COUNT`` counts each of
them and the other three registers hold the last one. A reset of ``clk_sys``
drops the responses whose count has not yet reached ``clk_reg`` (the
interface description gives that time under Register port). The stream of
taps 0 to 507 then starts, and ``tap_first`` marks the first-path tap.

A host read of the response macro has priority on port 1 and stalls the
stream for one cycle. A host read of a tap's I half latches its Q half, so the
two halves always come from one word. The hold bit protects a readback: a
hold is granted only between complete responses, and while it is granted the
correlator starts no new response. A hold set before a stream ends is granted
at that end, ahead of a response that is already waiting for the macro. ``STATUS.hold_granted`` shows the grant.

Clocks
------

=========  ==========================  ==============================
clock      period                      domain
=========  ==========================  ==============================
clk_smp    12.019 ns (83.2 MHz)        front end, fold, lane macros, copy read
clk_sys    15.625 ns (64 MHz)          offset input, copy write, correlator,
                                       response, tap output, copy and
                                       response macros
clk_reg    62.5 ns (16 MHz at most)    registers
clk_shift  40 ns (25 MHz)              scan shift, and clk_reg's domain in
                                       capture
=========  ==========================  ==============================

The three functional clocks are asynchronous to each other. Setup uncertainty
is 3% of each period (0.361, 0.469, 1.875 and 1.2 ns) and hold uncertainty
50 ps.

Crossings
~~~~~~~~~

Every crossing uses one of these schemes: a synchronizer of two or three
flops for a level or a toggle, a toggle handshake with held data, the copy
FIFO, a reset synchronizer, which asserts asynchronously and releases
through two flops, or a flag that a reset pin sets, read through a
synchronizer.

==========================  ===============  ===============  ==================
crossing                    from             to               scheme
==========================  ===============  ===============  ==================
offset seed                 clk_sys          clk_smp          toggle, held data
front end configuration     clk_sys          clk_smp          with the seed
configuration               clk_reg          clk_sys          toggle, held data
configuration unsent flag   clk_reg          clk_sys          synchronizer
hold request                clk_reg          clk_sys          synchronizer
status bits                 clk_smp,         clk_reg          synchronizer
                            clk_sys
gap event                   clk_smp          clk_reg          toggle
results                     clk_sys          clk_reg          toggle, held data
response readback request   clk_reg          clk_sys          toggle, held data
response readback reply     clk_sys          clk_reg          toggle, held data
fold copy                   clk_smp          clk_sys          Gray-coded FIFO
front end ready             clk_smp          clk_sys          synchronizer
remote resets               each domain      the other two    synchronizer
remote clear in clk_reg     clk_reg          clk_sys          synchronizer
offset port reset           rst_smp_n,       clk_sys          reset synchronizer
                            rst_sys_n
remote reset flags          rst_smp_n,       clk_reg          pin flag,
                            rst_sys_n                         synchronizer
clock switch handover       clk_shift        clk_smp,         synchronizer,
                                             clk_sys          both ways
==========================  ===============  ===============  ==================

Each crossing is timed with ``set_max_delay -ignore_clock_latency`` at the
smaller of the two periods and ``set_false_path -hold``.

The sender of a toggle handshake changes its held word only with the request
toggle, after the previous word has been acknowledged and never while it is
in reset, so the word is stable whenever the receiver may take it.

The whole configuration crosses to ``clk_sys`` as one word whenever a
configuration register is written, except for a ``CTRL`` write that leaves
``enable`` as it is. ``clk_sys`` takes a word only while no frame is between
its seed and the start of its correlation. The front end's part (``SYMBOLS``,
``LOOP``, ``CHIP_RATIO``, the copy shift and the code) crosses to ``clk_smp``
with each seed, straight from ``clk_sys``'s copy, which cannot change while
the seed crosses. The correlator takes the code, the tap shift and
``FIRST_PATH`` when its correlation starts. A frame therefore uses the
configuration in force at its seed from its wait for the first chip to its
last tap. A flag synchronized into ``clk_sys`` shows a write that has not yet
been sent, and falls two ``clk_reg`` cycles after the send, when the request
toggle has reached ``clk_sys``. ``ofs_ready`` stays low while the flag is set
or a sent word waits, so a write waits for the frames seeded before it to
start their correlations and the next seed is taken under it. A reset of
``clk_sys`` sets the unsent flag again through the remote clear in
``clk_reg`` (section Resets), so the word is sent again.

Clock structure
~~~~~~~~~~~~~~~

Each fast clock runs from its pin along a leg to its clock controller, and
from the controller's gate through a root inverter, branches, taps and
leaves to every register and macro clock pin of its domain. The shift clock
reaches each controller along a second leg of the same build. The clock-tree
stage (``4_cts``) builds the whole structure on the placed database, the
inverting root and taps included, so the structure that the clock script
judges at that stage is the one that is routed and signed off. No ECO stage
changes it afterwards.

======================  ===============================  ======================================
level                   cell                             place and load
======================  ===============================  ======================================
leg                     clkbuf_16, one at the pin and    the path from the pin to the switch,
                        one per further 1,400 um         in equal segments
leg register buffer     clkbuf_16                        beside the controller's own registers
register inverter       clkinv_4                         controller, drives the clock pins of
                                                         its falling-edge registers
switch                  a22o_4 (clk_reg: mux2_2)         controller
gate                    sdlclkp_4                        beside the switch
root inverter           clkinv_16 (clk_smp, clk_sys)     beside the gate
branch                  chain of clkbuf_16, the same     from beside the root towards the middle
                        number of stages on every        of at most four taps, along the
                        branch of a domain               shortest way that clears the macros
tap                     clkinv_16 (clk_reg: clkbuf_16)   middle of a group of sinks, with
                                                         clkbuf_4 pads ahead of early taps
leaf                    clkbuf_16                        at most 24 free registers on at most
                                                         300 um of net
gate copy               sdlclkp_4                        at most 10 gated registers on at most
                                                         100 um of net
macro tap               clkinv_8                         beside the tap of the nearest free
                                                         register, on the same branch
macro clock buffer      clkbuf_8                         just outside the macro at its clock pin
======================  ===============================  ======================================

The clock script (``make check_clock``) judges the stage's database on
placement estimates at ss and ff. It does not measure the clock-pin slew at
tt, which was read for each trial run in an OpenSTA session at the typical
corner with the clock wire set to 1.3 times its placement estimate. That
factor is the margin for routed wire throughout this section.

Controllers and legs
^^^^^^^^^^^^^^^^^^^^

A leg is a chain of clkbuf_16 at equal spacing, the first at the pin. A
segment of 1,400 um leaves about 0.50 ns of slew at its far end at ss
(``clock_budget.py leg``), which is what the switch is budgeted for. Both
legs of a controller have the same number of buffers. The controller's own
registers on a leg (the synchronizers of the switch and the gate) get a
clkbuf_16 of their own beside them, because the long leg's edge gave them
up to 0.61 ns of clock-pin slew at tt on final-19. The switch stays on the
leg itself, so this buffer adds no stage to the insertion.

A controller is placed where its functional leg plus the reach of its tree
(the Manhattan distance to its farthest sink) is shortest, on a 10 um grid
at least 30 um clear of the macros. Each leg buffer counts as 400 um in that
sum (0.22 ns at 0.55 ns per mm). A place is allowed only if both legs take
the same number of buffers and their estimated delays differ by at most
0.2 ns. A leg is estimated at 0.55 ns per mm at ss, and every shift leg at
0.1 ns more, because the ``clk_shift`` pin drives the first buffers of three
legs while a functional pin drives one (runs cts-20t1 and cts-20t2). The other
0.1 ns of the 0.3 ns limit is kept for routing, which added 0.13 ns to the
difference of the clk_smp legs between the clock-tree stage and final-19.
For the test controller the longer of its two legs is taken, because in
capture ``clk_shift`` reaches the clk_reg registers along the shift leg.

=============  ==================  ==========  ==========  ==============
controller     switch at (um)      functional  shift leg   farthest sink
                                   leg
=============  ==================  ==========  ==========  ==============
u_smp_clock    870, 1,731          1,626 um    1,553 um    2,293 um
u_sys_clock    930, 2,291          1,015 um    945 um      1,212 um
u_test_clock   780, 2,281          1,376 um    1,094 um    1,050 um
=============  ==================  ==========  ==========  ==============

Most clk_smp sinks lie in the front end's west strip, next to the clk_smp
pin, but the shift pin lies on the north edge, 2,064 um above the clk_smp
pin and 1,160 um east of it. The leg rule therefore holds the clk_smp
controller in the channel above the third lane row, between lane 4 and the
response macro, and its tree must reach 2,293 um to the far corners of the
front end. Runs cts-20t1 to cts-20t3 allowed the legs to differ by 450 um of length.
The controller then stood in the channel between the second and third lane
rows and reached 2,117 um, but its legs differed by 0.263 to 0.388 ns.

Tree
^^^^

The sinks of a domain are halved across their wider spread into 64 groups
of equal size (16 for clk_reg), and each group has a tap at its middle. A
group whose tap net would be longer than 900 um (the spanning tree over
the tap and its leaves) is halved again, so a sparse group gets two taps
rather than one tap that drives its leaves across the die. The clk_reg tap
of the register unit's synchronizers drove ten leaves that way with 0.71 ns
of slew in run cts-20t4. The taps are taken in fours into branches, and a branch
with more than four taps, or with taps more than 600 um of net apart, is
halved as well. With 32 groups and eight branches clk_reg's gate drove 15
branches, its taps one or two leaves each, and its latest sink saw the
clock after 3.88 ns in run cts-21. With 16 groups and four branches the
same placement gave 3.61 ns (run cts-21b). On the placement of run
place-21 this gave the following trees (clk_reg as in cts-21b).

=======  =======  ========  ==============  ======  ===========  ==========  =====
domain   sinks    branches  branch stages   taps    macro taps   leaves      gate
                                                                             copies
=======  =======  ========  ==============  ======  ===========  ==========  =====
clk_smp  5,644    36        3               85      12           174         737
clk_sys  2,219    24        2               70      4            77          289
clk_reg  1,082    9         2               22      0            75          0
=======  =======  ========  ==============  ======  ===========  ==========  =====


A branch is a chain of clkbuf_16 from beside the root towards the middle of
its taps, with the stages evenly on the way, and its taps hang on the last
stage. Every branch of a domain has the same number of stages, enough that
no stage drives more than 1,000 um of wire on the way (three for clk_smp
and two for clk_sys and clk_reg in run cts-21). A far group is therefore reached by the same
cells as a near one, and only its wire is longer. Near groups come out
early and are padded.

The root inverter and the inverting taps keep the high phase at the
registers within the controller simulation's tolerance, as the ECO stage
``6_eco_duty`` did on final-18 and final-19. The gate drives one input, the
branches and pads carry the inverted clock, and each tap gives its sinks
their edge back. The module gates ``u_front_gate`` and ``u_back_gate`` are
taken out of the root, and at each tap their registers get copies of the
gate (sdlclkp_4 on the same GATE and SCE nets) in place of leaf buffers.

Leaves and gate copies
^^^^^^^^^^^^^^^^^^^^^^

The leaf limits hold the clock-pin slew within 150 ps at tt with the wire
at 1.3 times its placement estimate. ``clock_budget.py tree`` at tt with
0.208 fF/um (1.3 times 0.16 fF/um) gives these slews at the sinks.

==================  ==========  ==========  ==========  ==========
cell, sinks         120 um      180 um      240 um      300 um
==================  ==========  ==========  ==========  ==========
sdlclkp_4, 8        132 ps      164 ps      199 ps      234 ps
sdlclkp_4, 10       141 ps      175 ps      209 ps      244 ps
sdlclkp_4, 12       151 ps      185 ps      220 ps      254 ps
clkbuf_16, 24       .           105 ps      .           125 ps
==================  ==========  ==========  ==========  ==========

A gate copy gains about 35 ps for every 60 um of net and only 4.5 ps for
every sink, so its net length is limited as well as its count. The table
takes 0.16 fF/um as the leaf estimate, but leaf nets are estimated with the
signal wire of the flow (0.20 fF/um, run record Correlation-1), and at
1.3 times that, 0.26 fF/um, a copy with 10 sinks gives 165 ps on 130 um and
144 ps on 100 um (review C5). A gate copy therefore takes at most 10 sinks
on at most 100 um of net, measured as the rectilinear spanning tree of the
sinks. The gate copies of final-19 that missed at tt drove 9 to 11
registers, within the old count of 10, on up to 200 um of spread. A leaf
buffer takes at most 24 sinks on at most 300 um. A single sink is never
split, so an isolated register gets a leaf of its own.

Macro clock pins
^^^^^^^^^^^^^^^^

Each macro clock pin gets a clkbuf_8 just outside the macro at the pin,
driven by a macro tap (clkinv_8) beside the tap of the nearest free register
of its domain and on the same branch. The macro tap carries the wire to the
macro, up to 683 um for lane 5's ``clk1``. A buffer at the pin hung directly
on the register tap slowed its other leaves by 0.4 ns, and buffers left
beside the tap gave the SRAM clock pins up to 0.341 ns of slew at tt on
final-19. The macro path has as many stages as a register's (branch, tap,
leaf) and is balanced like a tap.

Balance
^^^^^^^

Every tap, macro taps included, is timed at its leaves' outputs at ss on
placement estimates. A tap that is early by at least 0.3 ns gets one
clkbuf_4 pad ahead of it, beside it, for every whole 0.3 ns. The latest
taps get no pad, and no pad or extra stage lies on the path to the latest
sink, so the insertion is that of the tree alone. A pad adds at most about
0.3 ns at ss, and less where it sharpens a slow branch edge into the tap.
Each round therefore adds only the pads that cannot overshoot, and the next
round times them. A pad driven by a slow branch edge can still add more,
and a tap that a pad made later than the latest tap without pads loses
that pad again and is not padded afterwards. In run cts-20t1, where a pad was
rounded up at 0.7 of a step and the rounds could only add, clk_smp's
latest sink rose from 4.171 to 4.376 ns, behind five pads.

The taps are timed in a session of their own (``cts_latency.tcl``) on the
database written at each round, with the slow corner alone, as the clock
script loads it, and with the flow's fitted wire model (``wire_rc.tcl``),
as the stage itself. Timed in the stage's own session, the balance of
runs cts-20t6 and cts-20t7 padded against latencies up to 0.27 ns later than the clock
script then read on the same database (run cts-20t7: clk_reg 3.446 against
3.180 ns, clk_smp 4.411 against 4.181 ns, the midway latency of
``report_insertion``). Two causes were found. The stage reads the fitted
model and the clock script the platform's, whose clock wire has a quarter
of the resistance. The leg nets that ``insert_buffer`` creates were signal
nets and took the fitted model's signal wire, which put 0.15 ns more on the
clk_smp leg alone. The stage now marks every leg net as a clock net.

Balance at global route
^^^^^^^^^^^^^^^^^^^^^^^

The balance above reads placement estimates, and on the global routes it
did not hold: in run route-22c clk_smp's sinks spread over 1.19 ns at ss
(0.50 ns at the clock-tree stage) and its latest sink sat behind a tap with
two pads. The routing stage therefore times every register tap again on
the global routes, in a session of its own at ss (``cts_latency.tcl`` on
global-route parasitics), and applies the same rule: a padded tap later
than the latest tap without pads loses a pad, an early tap gets the pads
that cannot overshoot, and a trimmed tap is not padded again. Each round's
pads are legalised and routed incrementally, and the next round times
them; four rounds at most, and a last one that only times
(``balance_global.tcl``). In run route-22d the taps' leaves then lay within
0.30 ns in clk_smp (4.708 to 5.008 ns), 0.26 ns in clk_sys and 0.28 ns in
clk_reg, and the clock script at global route read clk_smp's skew 0.619 ns
(1.193 ns before) and clk_sys's 0.431 ns at 3.492 ns of insertion. On the
placement that keeps none of timing-driven placement's changes (run
route-22j) it read clk_smp 4.466 ns with 0.531 ns of skew, clk_sys 3.393
ns with 0.418 ns, clk_reg 2.795 ns and 0.591 ns of clock-network slew: every
figure within its limit but clk_smp's insertion. A tap that leaves more
than 0.25 ns after every other tap without pads is taken to be late by its
own wire, as a detoured net made one in trial route-22h, and is not a
target. It is reported (FLW-0513), and its skew stays for the clock script.
The macro taps are timed and padded or trimmed with the register taps.
Left out (run route-23a), lane 0's macro tap kept two pads of the
clock-tree stage, its macro clock pin came 0.15 ns after every register,
and clk_smp's skew read 0.638 ns; with them, 0.505 ns (route-23b, run
record Closure-23).

Repair at global route
^^^^^^^^^^^^^^^^^^^^^^

After the balance the routing stage repairs slew and capacitance with the
global-route margins of the correlation record and then setup, both on the
global routes' parasitics and inside one incremental routing session, so
that only the changed nets are routed again. Buffer removal is left out,
since it took a long net's buffers out first in a trial and cost 2.1 ns
that the later moves never recovered. In run route-23a the repair took
setup at ss from -1.888 to -0.171 ns (TNS -142.75 to -0.61 ns).

Insertion budget
^^^^^^^^^^^^^^^^

The budget is at ss with the 5% derate. The planned figures come from
``scripts/clock_budget.py tree``, with each leg segment a clkbuf_16 on its
share of the leg, the farthest branch of each domain, four taps on 600 um,
twelve gate copies of ten sinks on 130 um, and the wire at 0.20 fF/um::

  $ scripts/clock_budget.py tree --leg 1626 --leg-segments 2 --switch a22o_4 \
      --stages "clkinv_16:60:1 clkbuf_16:960:16 clkbuf_16:1260:1 clkinv_16:600:4 sdlclkp_4:0:12" \
      --sinks 10 --leaf-wire 130
  $ scripts/clock_budget.py tree --leg 1015 --leg-segments 1 --switch a22o_4 \
      --stages "clkinv_16:60:1 clkbuf_16:530:16 clkbuf_16:830:1 clkinv_16:600:4 sdlclkp_4:0:12" \
      --sinks 10 --leaf-wire 130

Each planned figure is the stage's delay, with the slew at its output in
brackets. The figures as built are those of the latest sink of each domain
in run cts-20t9, read on placement estimates with the clock script's wire: the
cell's delay with the wire into the next stage, and the slew at the next
input. The latest sink of both domains lies behind a tap with one pad. With
the fitted wire, which the balance reads, those taps come 0.015 ns after
and 0.013 ns before the latest tap without pads, within the balance's
tolerance of 0.02 ns, and with the platform's wire they are the latest.

==========================  ==============  ==============  ==============  ==============
stage                       clk_smp         clk_smp         clk_sys         clk_sys
                            planned         run cts-20t9         planned         run cts-20t9
==========================  ==============  ==============  ==============  ==============
pin to the first buffer     .               0.050           .               0.049
leg, first buffer           0.413 (0.279)   0.487 (0.354)   0.454 (0.332)   0.498 (0.368)
leg, second buffer          0.507 (0.275)   0.521 (0.244)   .               .
switch (a22o_4)             0.361 (0.079)   0.335 (0.067)   0.384 (0.079)   0.388 (0.070)
gate (sdlclkp_4)            0.467 (0.244)   0.453 (0.226)   0.467 (0.244)   0.454 (0.226)
root inverter (clkinv_16)   0.242 (0.157)   0.340 (0.276)   0.242 (0.157)   0.286 (0.207)
branch, first stage         0.473 (0.223)   0.490 (0.237)   0.402 (0.145)   0.370 (0.098)
branch, last stage          0.649 (0.409)   0.484 (0.317)   0.546 (0.328)   0.316 (0.119)
pad (clkbuf_4)              .               0.422 (0.215)   .               0.361 (0.214)
tap (clkinv_16)             0.345 (0.214)   0.203 (0.160)   0.308 (0.201)   0.149 (0.094)
gate copy (sdlclkp_4)       0.491 (0.210)   0.462 (0.198)   0.486 (0.210)   0.432 (0.192)
total                       3.947           4.249           3.289           3.304
==========================  ==============  ==============  ==============  ==============

The root inverter drives 32 branches in clk_smp and 23 in clk_sys, where
the plan has 16, and takes 0.1 ns more. The clock script reads the
platform's wire. With the flow's fitted wire, the same latest sinks come to
4.286 ns (clk_smp) and 3.330 ns (clk_sys).

The macro path (macro tap and macro clock buffer) is padded up to the
latest tap and sets no budget of its own.

Limits not met
^^^^^^^^^^^^^^

clk_smp misses the insertion limit of 3.5 ns by about 0.75 ns at the
clock-tree stage (run cts-20t9), and the budget above plans 3.95 ns for it.
No stage is far over its plan. The cause is the reach: from the clk_smp pin
through the controller to the far corners of the front end the clock travels
about 3.9 mm, and the leg rule fixes the controller's place. clk_sys meets
its limit at this stage with 0.2 ns in hand, and clk_reg and ``clk_shift``
in capture with 0.16 ns, which routing may take. None of the figures here
were routed. The delivered database, run cpi-28 on the seventh freeze, reads
at ss with the extracted parasitics clk_smp 4.431 ns with 0.489 ns of skew,
clk_sys 3.368 ns, clk_reg 2.669 ns and clk_shift in capture 2.729 ns (run
record Closure-26). Three attempts at the causes of this miss were carried
to global routing without reaching the limit (runs route-21p, route-22d and
route-23b), so it stays in the pending list with this cause.

The front end (sample inputs to the derotator, the timing loop and the code
correlator) is placed by a region in the west strip beside the west lane
column, x 0 to 700 um and y 142 to 2,250 um of the core, in boxes of 1.33
mm2 that step down to the south-west so that every point lies within
2,000 um of the clk_smp controller. The placer holds a group only to the
bounding box of its boxes, so placement blockages close the corners
outside the steps (run record Closure-23). The back end
(copy write, correlator, response, tap output and the registers) is placed
in the north strip above the macros. The regions hold for global placement only.


Release 1.3 as built
^^^^^^^^^^^^^^^^^^^^

Release 1.3 (run final-19) was built by the earlier structure of the clock-tree
stage, one clkbuf_16 on each leg and clkbuf_16 taps, to which ECO stages on the
routed database added the root inverter, inverting taps, branch repeaters and
the pads. Those stages are no longer part of the flow.
Its stages are compared below with the budget of that structure, which
planned 3.26 ns for clk_smp and 2.77 ns for clk_sys with an a22o_2 switch.

On run final-19 at ss the
latest clk_smp sink (``u_front_end/u_timing_loop/increment_1[12]``, behind
tap 54 and a gate copy) sees the clock after 4.66 ns, and the latest
clk_sys sink (``u_back_end/u_response/absolute_q[2]``, behind the repeated
branch 0, tap 1 and a gate copy) after 3.93 ns. The table follows both
paths stage by stage. Each row is the time from the output of the cell
before to the output of its own cell, in ns, with the slew at that output
in parentheses (at the far end for a wire). The long wires have rows of
their own. The planned figures are those of ``clock_budget.py tree`` with
the a22o_4 switch, which is 0.08 ns faster in clk_smp than the a22o_2 of
the table above, plus 15 ps for each long wire. The last column names the
domains in which a stage is over its budget.

========================================  ============  ============  ============  ============  ========
stage                                     clk_smp plan  clk_smp       clk_sys plan  clk_sys       over
                                                        final-19                    final-19
========================================  ============  ============  ============  ============  ========
pin wire and leg buffer (clkbuf_16)       0.58          0.47 (0.56)   0.43          0.50 (0.42)   clk_sys
leg wire (1,984 and 1,239 um)             0.02 (0.50)   0.42 (0.96)   0.02 (0.30)   0.13 (0.48)   both
switch (a22o_4)                           0.45          0.57 (0.07)   0.37          0.43 (0.07)   both
gate (sdlclkp_4)                          0.49          0.47 (0.24)   0.44          0.45 (0.22)   clk_sys
root inverter (clkinv_16)                 none          0.25 (0.17)   none          0.24 (0.16)   both
root, pin to root inverter                1.54          2.17          1.25          1.75          both
branch (clkbuf_16)                        0.73          0.54 (0.37)   0.59          0.40 (0.14)
branch repeater (clkbuf_16)               none          none          none          0.54 (0.34)   clk_sys
wire into the pads (1,796 and 1,371 um)   0.02 (0.57)   0.09 (0.40)   0.02 (0.42)   0.05 (0.35)   both
tap pads (clkbuf_4, four and one)         none          1.20 (0.15)   none          0.48 (0.15)   both
tap (clkinv_16)                           0.52          0.18 (0.13)   0.46          0.27 (0.26)
gate copy (sdlclkp_4)                     0.46          0.47 (0.21)   0.46          0.44 (0.09)   clk_smp
tree, root inverter to sink               1.73          2.49          1.52          2.18          both
insertion                                 3.26          4.66          2.77          3.93          both
========================================  ============  ============  ============  ============  ========

The figures were read with ``scripts/clock_stages.tcl``, which loads the
database at ss with the func constraints and their 5% derate, follows the
late clock path to the latest and the earliest sink of each domain, and
prints each stage's cell, wire and cell delay, slew and routed wire
length::

    CLOCK_DB=build/cpi/6_final.odb CLOCK_SPEF=build/cpi/6_final_slow.spef \
    CLOCK_MODE=func SRAM_LIB=build/cpi/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
    openroad -exit -no_init -threads 2 scripts/clock_stages.tcl

Its latencies agree with the clock script on final-19 (4.662, 3.931 and
3.258 ns for clk_smp, clk_sys and clk_reg, skew 0.457 and 0.423 ns).

In clk_smp the root takes 0.64 ns more than planned, and the leg is the
cause. Its wire is 1,984 um long instead of 1,600 um, 700 um of it is on
met1 and met2, and the net has 1.7 kOhm of resistance in all and 0.38 pF
(0.19 fF/um, as budgeted). The resistance hides part of the load from the
leg buffer, which is 0.11 ns faster than planned, and puts 0.42 ns into the
wire instead of the 15 ps allowed. The slew at the switch input reaches
0.96 ns instead of 0.50 ns, so the a22o_4 takes 0.57 ns instead of
0.45 ns. The root inverter added by ``6_eco_duty`` takes 0.25 ns that the
budget does not have. The gate is within its budget. In clk_sys the root
takes 0.50 ns more than planned for the same reasons on a smaller scale:
the leg is 1,239 um instead of 900 um, which loads the leg buffer
(+0.07 ns) and the wire (+0.11 ns), the switch sees 0.48 ns of slew
(+0.06 ns), and the root inverter adds 0.24 ns.

Below the root, the cells are as fast as planned or faster. A clkinv_16 tap
takes 0.15 to 0.27 ns where the planned second-level buffer took 0.46 to
0.54 ns. The tree is late because of the far tap groups and the pads,
neither of which the budget has. The taps of five clk_smp branches and one
clk_sys branch lie 1.0 to 1.9 mm from the gate. Through their repeaters
these branches reach the first pad 1.02 to 1.10 ns after the root inverter
in clk_smp and about 0.98 ns after it in clk_sys, against 0.74 and 0.60 ns
planned for the first level. The tap balance then pads the nearer taps up
to them, and it keeps at least one pad ahead of every tap but one. The nearest
clk_smp taps are reached at 2.59 ns and get five or six pads (1.3 to
1.5 ns). Because the pads come in steps of 0.2 to 0.3 ns, the padded taps
overshoot the repeated ones: the taps behind the repeated branches put out
the clock at 3.87 to 4.14 ns, the others at 3.89 to 4.26 ns, and the latest
clk_smp sink sits behind tap 54 with four pads. In clk_sys the latest sink
sits behind the repeated branch itself, with one pad of 0.48 ns, and its tap
drives 1,117 um of net. The earliest sinks are at 4.205 ns (clk_smp, tap 31,
four pads) and 3.508 ns (clk_sys, tap 56, three pads).

Skew budget
^^^^^^^^^^^

Skew is the spread of the late latencies of the sinks behind one
controller's gate. The budget for clk_smp at ss, from the same runs of
``clock_budget.py``, is as follows.

===============================================  ========
source                                           skew
===============================================  ========
cloned gate against a buffer leaf                0.08 ns
leaf loading, 12 to 24 sinks                     0.05 ns
first-level branches within 200 um               0.07 ns
second-level nets within 100 um                  0.04 ns
wire capacitance, 0.20 against 0.24 fF/um        0.22 ns
total                                            0.46 ns
===============================================  ========

The last row allows one branch to route at the capacitance of run final-6
while another meets the budget. The total leaves 0.14 ns of the 0.6 ns limit
for the wire inside the leaf clusters and for placement, which the model
does not see. The two legs of a controller have the same structure and were
planned with lengths within 100 um, to keep them within 0.05 ns of each
other against the limit of 0.3 ns.

As built, the skew is set by the tap balance rather than by these sources,
because the pads absorb the differences between branches. On final-19 it is
0.457 ns in clk_smp (sinks from 4.205 to 4.662 ns) and 0.423 ns in clk_sys
(3.508 to 3.931 ns). The legs are routed over 1,984 and 1,841 um for
clk_smp and over 1,239 and 683 um for clk_sys, and they differ by 0.17 and
0.14 ns at the switch inputs.

Resets
------

Each domain has its own reset pin, ``rst_smp_n``, ``rst_sys_n`` and
``rst_reg_n``. A domain's own reset is asserted asynchronously and released
through a two-flop synchronizer. The flops of a crossing are also cleared by
the other domain's reset, which is synchronized into this domain in both its
assertion and its release and applied synchronously. Incoming toggles and
pointers pass one more flop than the remote reset, so the reset takes effect
first and no stray toggle is seen.

``clk_reg`` can be stopped through a reset of ``clk_smp`` or ``clk_sys``, and
a short reset can fall between two of its edges. Each of these two pins
therefore sets a flag in ``clk_reg`` at once, which falls at the first
``clk_reg`` edge after the release and is read only by a two-flop
synchronizer. The remote clear of ``clk_smp`` or ``clk_sys`` in ``clk_reg``
is raised by that synchronizer or by the synchronized domain reset, so a
reset that no ``clk_reg`` edge saw still clears the ``clk_reg`` ends of the
handshakes once ``clk_reg`` runs, ahead of the toggles. These ends take
``rst_reg_n`` alone and clear synchronously on the remote clear. Apart from
the two flags, every ``clk_reg`` flop changes only at ``clk_reg`` edges and on
``rst_reg_n``.

After its own reset, ``clk_sys`` holds its ends of the crossings with
``clk_reg`` clear until a two-flop synchronizer has shown it the remote clear
in ``clk_reg``, or ``rst_reg_n``, begin and end. With ``clk_reg`` stopped that
clear comes only when ``clk_reg`` runs again, long after ``clk_sys`` has left
reset, and ``clk_sys`` would otherwise take a stale request or send against a
stale acknowledge. Both ends then restart from 0.

The minimum length of each reset is four cycles of the slowest functional
clock in use, 250 ns at ``clk_reg``. Every synchronizer, pipeline and
handshake that the reset must clear does so within that time, with the
clocks running that the integration notes ask for in their section Resets.
The lane clear that follows a ``clk_smp`` or ``clk_sys`` reset takes 512
further ``clk_smp`` cycles, during which ``ofs_ready`` stays low.

=============  ===================================================
reset alone    effect
=============  ===================================================
rst_smp_n      The fold and copy in flight are abandoned, and so are a
               finished copy whose correlation has not started and a
               correlation in progress. The lanes are cleared. A
               response whose peak is known is kept with its
               first-path search and stream. The registers keep their
               values, and the front end takes its configuration with
               the next seed. A gap whose low ``smp_valid`` cycle
               comes less than two ``clk_smp`` cycles and one
               ``clk_reg`` cycle before the assertion may not set
               ``STATUS.gap``.
rst_sys_n      The offset handshake, the copy, the correlation, the
               response and the stream are abandoned, and the copy
               and response macros are free again. The front end
               abandons its frame and clears the lanes. Every
               assertion marks the configuration unsent in
               ``clk_reg``, also when ``clk_reg`` is stopped, so it is
               sent again once ``clk_reg`` runs, and ``ofs_ready``
               stays low until it has arrived. A host access to
               ``clk_sys`` that was pending is sent again once the
               reset has ended and ``clk_reg`` has cleared its ends,
               and acknowledged when it completes. The registers
               keep their values.
rst_reg_n      The registers return to their reset values and a
               pending access is dropped. ``ofs_ready`` falls within
               four ``clk_sys`` cycles of the assertion, and no seed
               is taken until the reset values have reached
               ``clk_sys`` and ``CTRL.enable`` has been written 1
               again. A frame's configuration is fixed at its seed,
               so a frame in flight at the assertion completes with
               the configuration of its seed in both domains. The
               reset values reach ``clk_sys`` once every frame in
               flight has started its correlation. A response
               completed during the reset, or before the release has
               reached ``clk_sys``, is not counted and does not update
               ``PEAK``, ``FIRST_INDEX`` or ``RESPONSE_CYCLES``. The
               reset lasts until the second ``clk_reg`` edge after
               the release of the pin.
=============  ===================================================

No port accepts a transfer while the logic behind it is in reset.
``ofs_ready`` is low until ``clk_sys`` and ``clk_smp`` are out of reset,
``clk_sys`` holds the configuration that ``clk_reg`` holds, the lanes are
clear and ``CTRL.enable`` is set.
The synchronized clk_smp reset reaches ``clk_sys`` up to three cycles late, so
``ofs_ready`` has a reset synchronizer of its own in ``clk_sys``. Its input is
the AND of ``rst_smp_n`` and ``rst_sys_n``, and its output clears
``ofs_ready`` asynchronously, so the port stops taking seeds as soon as
either pin is asserted. The release passes two ``clk_sys`` flops, and the
synchronized remote reset and the lane clear hold ``ofs_ready`` low after it.
Apart from the two remote reset flags in ``clk_reg``, ``ofs_ready`` and its
reset synchronizer are the only flops that a reset of another domain changes
asynchronously. If the
clear from ``rst_smp_n`` meets a ``clk_sys`` edge, the seed handshake can
start at that edge. Its far side is
already in reset and the remote reset clears its near side within three
cycles, so that seed is abandoned with the frame.
``tap_valid`` is low while ``clk_sys`` is in reset. ``reg_ack`` is low while
``clk_reg`` is in reset, and an access to a domain in reset waits until that
domain has left reset.

Modes
-----

=========  ===========  =========  ===============================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  ===============================================
func       0            0          clk_smp, clk_sys, clk_reg; clk_shift on the
                                   shift side of the switches and the test
                                   controller
shift      1            1          clk_shift on every register; clk_smp and
                                   clk_sys on the switch synchronizers only
capture    1            0          clk_smp and clk_sys at the functional period;
                                   clk_shift for clk_reg's domain and the switches
=========  ===========  =========  ===============================================

Each fast clock has its own clock controller: a glitch-free switch between the
functional clock and ``clk_shift``, followed by a clock gate on the switch's
output, so both paths pass the same gate. ``clk_reg``'s domain has a static
clock multiplexer on ``test_mode`` followed by its own gate.

In shift the switches select ``clk_shift``. All three gates open together, on
the same ``clk_shift`` edge, at a fixed count of ``clk_shift`` cycles after
``scan_en`` rises, which is longer than the slowest switch handover. In
capture the switches select the functional clocks, and the gate of the domain
that ``test_domain`` selects (01 ``clk_smp``, 10 ``clk_sys``) opens for
exactly two rising edges at the functional period once the switch reports the
selection. With ``test_domain`` 11 the ``clk_reg`` gate passes ``clk_shift``
pulses in capture. The handover counts are given in the integration notes.

Scan has eight chains of equal length (within 10%), stitched by placement,
with a lockup latch wherever a chain passes between clock domains.

Floorplan
---------

The core is 2300 um wide and 2989.28 um high (5000 sites by 1099 rows, 1.3:1,
the long edge on the west), and the die 2320.24 um by 3011.04 um
(6,986,335 um2). The outline is set by 45% utilization of cells, taps and
macros. With the frozen netlist, its scan flops and the placement's repair
buffers, they fill 45.4% of this core (run place-5: 0.774 mm2 of cells,
0.074 mm2 of taps and 2.276 mm2 of macros), so the outline stands at RTL
freeze. The eight macros cover 2.28 mm2, so the floorplan follows the data
flow and the macro pins.

=========================================  ==============================  ============
block                                      place (core, um, lower left)    orientation
=========================================  ==============================  ============
front end (sample input to derotator,      x 0 to 700, y 142 to 2250,      cells
timing loop, code correlator)              stepped at the south-west
lane macros 0, 2, 4                        x 720.36, y 146.08, 704.98      R0
lane macros 1, 3, 5                        x 1545.60, same rows            R0
response macro                             x 720.36, y 1822.78             R0
copy macro                                 x 1545.60, y 1822.78            R0
copy read and FIFO                         below the copy macro            cells
correlator, response, tap output           north strip above y 2381.68     cells
registers, test, clk_reg multiplexer       along the north edge            cells
=========================================  ==============================  ============

The macro rows are 558.9 um apart (81 rows of 6.9 um), which leaves 142 um
channels, and each macro's top edge sits 0.8 um above a multiple of 6.9 um in die
coordinates (the core is offset by 10.12 um in x and 10.88 um in y), the
global router's tile grid. The lane macros 0, 2 and 4 sit at y 146.08, 704.98
and 1263.88.
The columns stood at x 620.08 and 1,445.32 um until run place-22c. There the
front end's strip west of them was 600 um wide, the placer had to raise
its region's density to 0.58 (GPL-0302), and global routing overflowed in
the strip (route-21p: 6,174). With the columns 100.28 um further east the
strip is 700 um wide, the region holds the front end at the placement
density of 0.5, and global routing ends without overflow (route-22c). The
east column then stands 71.30 um from the east core edge, which carries
only its own port-1 pin routes; the channels between macros stay 142 um.
Every macro has a channel on all four sides. Signals route on met1 to met4,
and met5 carries the power straps, which are the block's supply pins.

Sizes
-----

==============================  ==========================================
figure                          plan
==============================  ==========================================
cells                           38,000 planned; 67,504 after the flow's first
                                synthesis at ``TAPS`` = 8 (run synth-1)
flip-flops                      eight scan chains of 1,022 each
                                (run place-2)
response                        8,141 ``clk_sys`` cycles at ``TAPS`` = 8
fold                            6 samples every ``clk_smp`` cycle
copy                            about 520 ``clk_sys`` cycles
clock insertion                 at most 3.5 ns through the controller
clock skew                      at most 0.6 ns per fast domain
controller legs                 within 0.3 ns
IR drop                         at most 3% on VDD and on VSS
==============================  ==========================================

The SRAM has a typical Liberty only, so every slow and fast corner figure that
involves a macro is an estimate, timed with a 10% derate.
