Topminnow-RXFE specification
============================

Topminnow-RXFE is the receive front end of one optical channel of a CV-QKD
receiver. It takes two complex 8-bit samples per ``adc_dclk`` cycle from the
ADC, locks to the pilot tone, removes the pilot phase from delayed copies of
the samples, resamples them to two samples per symbol, applies a
root-raised-cosine matched filter, finds each 2,048-symbol frame by its
midamble and sends the frame's 16-bit symbols east on AXI4-Stream behind a
header. The block is one flat level, ``rxfe``, built in ASAP7 for 1.0 GHz at
the SS corner (0.63 V, 100 C).

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Every arithmetic step below is exact: the
model reproduces the RTL bit for bit. Shifts written ``>>`` on signed values
are arithmetic (rounding toward minus infinity), and ``sat16(x)`` clamps
``x`` to the range -32768 to 32767. Port and register details are in the
interface description, and the floorplan, clocking and budgets in the
implementation plan.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_core``
     - 1.000 ns
     - chip PLL
     - data path, FIFO read side, frame buffer, AXI4-Stream
   * - ``clk_cfg``
     - 2.000 ns
     - PLL divided by 2, rising edges aligned with ``clk_core``
     - AXI4-Lite and the register file
   * - ``adc_dclk``
     - 1.111 ns
     - forwarded by the ADC, asynchronous
     - capture registers, FIFO write side
   * - ``scan_clk``
     - 10.0 ns
     - test pin
     - every register in shift mode

``clk_cfg`` and ``clk_core`` are timed together with no synchroniser. Every
configuration value that the core uses is copied into a ``clk_core`` shadow
register, so no data path starts at a ``clk_cfg`` register. Status goes the
other way through a ``clk_core`` snapshot that changes only at ``clk_core``
edges that coincide with ``clk_cfg`` edges (see `Status snapshot`_).

``adc_dclk`` crosses into ``clk_core`` only inside the sample FIFO, through
Gray-coded pointers and single-bit handshake levels, each in a two-flop
synchroniser.

Beats
-----

A beat is one FIFO word: two complex samples. Beat ``b`` (counted from 0
after the last data-path clear) carries samples ``n = 2b`` and ``n = 2b + 1``.

The front half of the data path (pilot NCO, mixer, pilot filter, pilot loop
and the delay line) advances by one step on every beat and holds still
between beats. The back half (de-rotation, timing recovery, matched filter,
frame sync and the frame writer) works on tokens. Each delayed beat that the
delay line releases is one token, which moves through the back half by one
pipeline stage in every ``clk_core`` cycle, and every unit updates its state
exactly once per token. Every result therefore depends on the sample
sequence alone and never on the cycle pattern in which the FIFO delivers it.

The beat enable is decided two cycles before the word enters the data path,
from the FIFO's read request, and reaches each front-half unit through its
own register and clock gate. A back-half stage is clocked only in the cycles
in which a token enters it. While a unit's reset or clear is asserted, its
clock gates are forced open so that gated registers see the clock edges that
clear them.

Data path
---------

ADC capture
~~~~~~~~~~~

``adc_data`` and ``adc_valid`` are registered on the rising edge of
``adc_dclk``. Each word with ``adc_valid`` high is one beat of samples:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - I of sample 0 (the earlier), two's complement
   * - 15:8
     - Q of sample 0
   * - 23:16
     - I of sample 1
   * - 31:24
     - Q of sample 1

A 14-bit word sequence count, cleared by the write side's reset, counts every
word captured with ``adc_valid`` high. The word and its count are written
into the FIFO as one 46-bit entry (count in bits 45:32). A word that finds
the FIFO full is dropped, and its count is still consumed, so the core sees
the gap.

Sample FIFO
~~~~~~~~~~~

The FIFO is the 32 x 46 register-file macro (write port on ``adc_dclk``,
read port on ``clk_core``) with 6-bit binary pointers, Gray-coded across the
domains. The core reads at most one word per cycle, whenever the FIFO is not
empty, so it never fills in normal operation (0.9 words arrive per
``clk_core`` cycle).

The core checks each word's sequence count against the previous word's count
plus one (modulo 2^14). A difference ``d`` adds ``d`` to the ``LOST_WORDS``
counter in one step. When the sum would pass 0xFFFF, the counter takes
0xFFFF and keeps it until a ``clk_core`` reset. The first word after any FIFO
reset sets the expected count and counts nothing.

Because the sequence count is 14 bits, ``d`` is the number of words lost in
one gap modulo 2^14. An outage of 16,384 words adds nothing, and one of
18,000 words adds 1,616. The stop at 0xFFFF therefore shows that many
shorter gaps passed the counter's range, but a single outage of 16,384 words
or more can leave the counter small or unchanged.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Both sides of the FIFO restart together, and the read side stays empty until
the write side has been reset, so a stopped ``adc_dclk`` can never replay
stale words.

#. A ``clk_core`` reset sets ``flush_req`` on the read side. It is
   synchronised into ``adc_dclk``, where it holds the write side in reset.
#. The write side returns its state, ``wr_in_reset``, through a synchroniser.
   Once the read side sees it high, it clears ``flush_req``.
#. The write side leaves reset when it sees ``flush_req`` low, after at least
   8 ``adc_dclk`` cycles in reset, and the read side leaves its empty state
   when it sees ``wr_in_reset`` low.
#. An ``adc_dclk`` reset alone sets ``wr_in_reset`` directly, for at least
   8 ``adc_dclk`` cycles. The read side then resets its pointer and clears
   the data path (see `Resets`_).

The write side clears its Gray pointer late in its reset, so the read side
never reads past the last word written before it. When ``wr_in_reset``
rises, the pointer can still take the one step of a word written in the
cycle before. It then holds that value for at least 4 ``adc_dclk`` cycles,
with ``wr_in_reset`` high, and only then returns to 0 in one change. Both
signals cross through two-flop synchronisers and 4 ``adc_dclk`` cycles are
longer than 4 ``clk_core`` cycles, so the read side sees ``wr_in_reset`` at
least 4 ``clk_core`` cycles before the pointer clears, and has stopped
reading by then. The first word it reads after the reset is the first word
written after it.

While ``adc_dclk`` is stopped, ``flush_req`` stays high and the FIFO stays
empty. The FIFO restarts only with ``adc_dclk`` running.

Pilot NCO and mixer
~~~~~~~~~~~~~~~~~~~

The pilot NCO has a 32-bit phase accumulator ``P`` (units of 2^-32 turn) and
a frequency ``F = PILOT_FREQ + C`` (modulo 2^32), where ``C`` is the pilot
loop's control word. On beat ``b`` sample ``2b`` is mixed with phase
``P(b)`` and sample ``2b + 1`` with ``P(b) + F(b)``, and
``P(b + 1) = P(b) + 2 F(b)``. ``P`` and ``C`` are 0 after a clear. The
accumulator closes in one cycle. A ``PILOT_FREQ`` commit enters ``F`` at one
beat. While the words pause, that is the first beat after the commit. While
they flow, it is one of the first four, the fourth when the commit falls in
the cycle of a pilot loop update.

Sine and cosine come from a 12-bit phase ``t`` (bits 31:20 of the phase)
through ``S(t)``, a parabola with one correction term:

::

    sign = t[11]
    h    = t[10:0]                                 (0 to 2047)
    y    = (h * (2048 - h)) >> 9                   (0 to 2048)
    z    = (y * (1586 + ((461 * y) >> 11))) >> 11  (0 to 2047)
    S(t) = sign ? -z : z
    sin(t) = S(t)
    cos(t) = S((t + 1024) mod 4096)

``S`` is within 4.2 LSB of ``2047 sin(2 pi t / 4096)``. Each sample
``x = (I, Q)`` is mixed to ``m = x e^(-j phase)``:

::

    mI = (I * cos + Q * sin) >> 5       (16-bit signed)
    mQ = (Q * cos - I * sin) >> 5

Pilot filter
~~~~~~~~~~~~

The two mixed samples of a beat are added, ``u(b) = m(2b) + m(2b+1)``, per
component. A third-order CIC filter decimates by 32 beats. Its three
integrators run on every beat in 32-bit wrapping arithmetic:
``i1 += u``, ``i2 += i1``, ``i3 += i2``, each from the previous stage's new
value. Block ``k`` is beats ``32k`` to ``32k + 31``. On the last beat of each
block, after the integrators are updated, the three combs run with a
differential delay of one block:
``c1 = i3 - i3_prev``, ``c2 = c1 - c1_prev``, ``c3 = c2 - c2_prev``
(32-bit wrapping), and the block output is
``v(k) = sat16(c3 >> 15)``. All comb history starts at 0.

An 8-tap FIR filter runs on the block outputs with the coefficients
2, 5, 9, 16, 16, 9, 5, 2:
``f(k) = (sum over j of h(j) v(k - j)) >> 6``, with ``v`` of negative index
taken as 0. The result is 16-bit signed per component.

Phase discriminator and PI loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vectoring CORDIC gives the phase ``e(k)`` of ``f(k)`` in units of
2^-16 turn:

::

    if fI < 0:  x = -fI, y = -fQ, z = 0x8000
    else:       x =  fI, y =  fQ, z = 0
    for i in 0 .. 13:                     (x, y 19-bit signed, z 16-bit)
        if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A(i)
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A(i)
    e(k) = z  (16-bit, wrapping, read as signed)

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``.

The PI loop works in NCO units. With ``E = e(k) << 16`` (32-bit signed),
``ki = PILOT_GAIN.ki_shift`` and ``kp = PILOT_GAIN.kp_shift``:

::

    step  = E                               if ki == 0
            (E + 2^(ki-1)) >> ki            otherwise (sum not wrapped)
    integ = integ + step                    (32-bit wrapping)
    C     = integ + (E >> kp)               (32-bit wrapping)

The integral step is rounded to nearest because a ``ki`` above 16 would
otherwise drop bits of ``E`` and bias the integrator downward. Up to 16 the
rounding changes nothing, since the low 16 bits of ``E`` are 0.

The new ``C`` takes effect on beat ``32k + 56``, the 25th beat after block
``k`` ends. Until then the NCO uses the previous value. This latency is part
of the definition: the RTL and the model both hold to it.

Delay line
~~~~~~~~~~

The raw 32-bit beats wait in a 512 x 64 circular buffer made of the two
256 x 64 macros (word address bit 0 selects the macro). One word holds two
consecutive beats (the earlier in bits 31:0). Words are written on odd beats
and read on even beats, so a macro never sees a read and a write in one
cycle. ``DELAY`` sets the delay ``D`` in beats. ``D`` is ``DELAY`` with
bit 0 cleared, and 0 acts as 2, so every value is accepted and ``D`` is an
even number from 2 to 1,022 (``DELAY`` of 0 or 1 gives 2, 1,021 gives 1,020
and 1,023 gives 1,022). The register reads back as written. At 1,022 the
buffer holds 511 of its 512 words, and each word is read three beats before
it is overwritten. The sample of beat ``b`` leaves the delay line as beat
``b`` of the delayed stream, while beat ``b + D`` is entering.

The delayed stream is valid only once ``D`` beats have been written since the
last clear. Before that, the back half sees no tokens at all, so old or
random contents of the macros never reach it after a clear. After a
``DELAY`` commit without a clear, the delayed stream, old contents of the
macros included, is not defined until the next clear (an ADC reset). When beat ``b + D`` enters,
the sample of beat ``b`` and the ``theta`` in effect on beat ``b + D`` are
known, and they start the token of delayed beat ``b``. From then on the
token needs no further beat. It reaches timing recovery 9 ``clk_core``
cycles after the edge on which beat ``b + D`` enters. The frame writer
issues the write of a symbol that it determines 29 cycles after that edge,
and when that symbol completes a frame, the frame's unread flags are set
30 cycles after that edge and the reader starts to send it. A frame whose
last symbol comes from samples that have entered therefore leaves without
further input. ``TIMING_STEP`` shows the step that the next token will use,
which is that of the last token that has passed the timing NCO unless a loop
update takes effect on the next beat.

De-rotation
~~~~~~~~~~~

The samples carry the laser's phase noise, which the pilot shares. The
pilot's phase is the NCO phase plus the residual ``e(k)`` that the
discriminator measures. The signal has no nominal offset, so the nominal
ramp (``PILOT_FREQ`` per sample) is left out. The correction phase
``psi`` holds the NCO phase less that ramp:
``psi(b + 1) = psi(b) + 2 C(b)`` (32-bit wrapping, 0 after a clear).

``psi`` is sampled on the first beat of each block. The filter output of
block ``k`` is centred about four blocks earlier, so its de-rotation phase
is:

::

    theta(k) = psi(first beat of block k - 4) + (e(k) << 16)

with ``psi`` of a block before the clear taken as 0. ``theta`` takes effect
together with ``C``, on beat ``32k + 56``, and is 0 before the first block
has delivered one. A delayed sample that leaves on beat ``b + D`` is rotated
by the ``theta`` in effect on beat ``b + D``. With the default ``D = 200``,
``theta(k)`` rotates the 32 beats centred on the first beat of block
``k - 4``, which is where the filter output of block ``k`` is centred.
Keep ``DELAY`` at 200, which centres ``theta`` on its samples. Another value
applies ``theta`` ``D - 200`` beats away from them, so a frequency offset of
the pilot turns the symbols and a phase step of the laser reaches them at the
wrong time.

The block removes the pilot's phase only. The symbols keep the signal's
constant phase to the pilot, less the multiple of 90 degrees that the header
reports, and they turn at the difference between the true pilot-to-signal
spacing and ``PILOT_FREQ``. Frame sync's hard decisions need that phase
within about 34 degrees of a multiple of 90 degrees at a signal-to-noise
ratio of 20 dB.

With ``t = theta[31:20]``, ``c = cos(t)`` and ``s = sin(t)`` from ``S``, both
samples of the beat are rotated:

::

    zI = (I * c + Q * s) >> 4           (16-bit signed)
    zQ = (Q * c - I * s) >> 4

Timing recovery
~~~~~~~~~~~~~~~

Two cubic Farrow interpolators resample the de-rotated stream ``z(n)`` (three
samples per symbol) to two samples per symbol. The timing state is a position
``r`` (signed, 16 fraction bits, 0 after a clear) relative to the newest
beat, and the step ``W`` (input samples per interpolant, 16 fraction bits).
On each delayed beat ``j``, with samples up to ``z(2j + 1)`` present:

::

    r0 = r - 2.0                       (always negative)
    interpolant at r0
    r1 = r0 + W
    if r1 < 0:  interpolant at r1,  r = r1 + W
    else:       r = r1

So each beat gives one or two interpolants. An interpolant at position ``p``
uses ``m = 2j + floor(p)`` (``floor(p)`` is -2 or -1), the four samples
``x(-1) = z(m - 1)``, ``x(0) = z(m)``, ``x(1) = z(m + 1)``,
``x(2) = z(m + 2)``, and ``mu = (p mod 1.0) >> 4`` (12 bits). Samples before
the first delayed beat are 0. Per component, in the cubic convolution form
with ``a = -1/2``:

::

    a1 = x(1) - x(-1)
    a2 = 2 x(-1) - 5 x(0) + 4 x(1) - x(2)
    a3 = x(2) - x(-1) + 3 (x(0) - x(1))
    t3 = (a3 * mu) >> 12
    t2 = ((t3 + a2) * mu) >> 12
    t1 = ((t2 + a1) * mu) >> 13
    y  = sat16(x(0) + t1)

A packer groups the interpolants in pairs, ``(a(m), b(m))`` in time order,
and passes a pair on the beat on which its second interpolant is made.

Matched filter
~~~~~~~~~~~~~~

The matched filter is an FIR filter of ``MF_TAPS`` signed 16-bit coefficients
``h(0) .. h(MF_TAPS - 1)`` (register ``MF_COEF``) on the interpolant stream
``u = a(0), b(0), a(1), b(1), ...``. For each pair it gives two outputs, per
component:

::

    ya(m) = sat16((sum over k of h(k) u(2m - k)) >> 15)
    yb(m) = sat16((sum over k of h(k) u(2m + 1 - k)) >> 15)

``ya(m)`` is the symbol, and ``yb(m)`` the sample half a symbol later.
Interpolants before the first are 0. ``MF_TAPS`` is an odd parameter from 9
to 17. No symmetry is assumed, so any coefficient set can be loaded.

Gardner detector and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the outputs of pair ``m + 1`` are known, the Gardner detector gives

::

    g(m) = (ya(m).I - ya(m+1).I) * yb(m).I + (ya(m).Q - ya(m+1).Q) * yb(m).Q

(33-bit signed), and ``G = g(m) >> 8``. With ``ki = TIMING_GAIN.ki_shift``,
``kp = TIMING_GAIN.kp_shift`` and ``R = TIMING_RATE`` (18 bits, 16 fraction
bits), the PI loop filter and the step are

::

    step  = G                               if ki == 0
            (G + 2^(ki-1)) >> ki            otherwise
    integ = clamp(integ + step, 0x14000 - R, 0x1C000 - R)
    v     = integ + (G >> kp)               (32-bit wrapping)
    W     = clamp(R + v, 0x14000, 0x1C000)  (1.25 to 1.75)

The integral step is rounded to nearest so that the small errors near lock and
on noise do not drift the integrator, and the integrator is held where
``R + integ`` stays within 1.25 to 1.75, so the loop leaves the clamp as soon
as the detector pulls back.

The loop has a fixed latency of 20 beats. ``g(m)`` belongs to pair
``m + 1``, the pair that completes it: if that pair's second interpolant is
made on delayed beat ``j``, the new ``W`` is used from beat ``j + 20`` on.
The loop's arithmetic ends 19 ``clk_core`` cycles after the token of beat
``j`` enters timing recovery, and the new ``W`` is held until the token of
beat ``j + 20`` uses it. Tokens enter at most one per cycle, so that token
comes 20 cycles after the token of beat ``j`` at the earliest, and the
latency holds at every word rate. The ``W`` that a beat uses is the one in
effect on that beat, and ``W = TIMING_RATE`` until the first update after a
clear. A new ``TIMING_RATE`` reaches ``W`` at the loop's next update, or at
once before the first update after a clear.

Frame sync
~~~~~~~~~~

Each symbol ``s(m) = ya(m)`` gets a hard decision of two bits,
``d(m) = (sI < 0, sQ < 0)``. A frame is 2,048 symbols, and its midamble
takes positions 1,008 to 1,039. The midamble is the 32 QPSK symbols given by
the constant ``0x1B9E_4C27_D8A3_65F0``: symbol ``k`` (sent ``k``-th) has the
decision bits ``(bit 2k + 1, bit 2k)``.

After a clear the correlator's history holds the decision (0, 0). On each
symbol the correlator counts, for each of the four rotations by
multiples of 90 degrees, how many of the last 32 decisions equal the rotated
midamble (a rotation by +90 degrees maps ``(sI, sQ)`` to ``(not sQ, sI)``).
The metric is the largest count, and its rotation (0 to 3, the lowest one on
a tie) goes into the frame header.

* ``SEARCH``: a metric of at least ``SYNC.threshold`` at symbol ``m`` marks
  position 1,039 of a frame. That frame is not stored, since its start has
  passed. The next frame starts at symbol ``m + 1009``. Frame sync waits for
  it in ``WAIT`` and then tracks.
* ``TRACK``: symbols are numbered 0 to 2,047 in the frame and stored. At
  position 1,039 a metric below the threshold is a midamble miss, counted in
  ``MIDAMBLE_MISSES`` alone. The frame is not stored, the next frame goes to
  the same half of the buffer, and after ``SYNC.miss_limit`` misses in a row
  frame sync returns to ``SEARCH``. A frame already dropped for a full bank
  that also misses its midamble counts in both counters.

Frame buffer
~~~~~~~~~~~~

Sixteen 256 x 32 banks form a 4,096-symbol circular buffer (bank = address
bits 11:8). A frame always starts at address 0 or 2,048 and fills exactly
eight banks, so frames never straddle, and the writer alternates between the
two halves. Each bank has an unread flag, set for a frame's eight banks when
its last symbol is stored with a good midamble, and cleared when the reader
has read the bank's last word.

The writer never enters a bank whose unread flag is set. A frame that would
is dropped whole, at that point, and counted in ``FRAMES_DROPPED``. Its
symbols already written are never read, and the next frame goes to the same
half. A read and a write therefore never meet in one bank.

The reader sends complete frames in order, each as a header of two words
with ``m_axis_tuser`` high, then 2,048 symbol words with ``m_axis_tlast`` on
the last:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - header 0
     - bits 31:16 are ``0xF5A1``, bits 15:0 the frame's sequence number
   * - header 1
     - bits 17:16 the midamble rotation, bits 5:0 the midamble metric, other
       bits 0
   * - symbol
     - bits 31:16 are ``sQ``, bits 15:0 ``sI``

The sequence number counts stored frames since the last ``clk_core`` reset.
The first frame stored after that reset has sequence number 0.

Resets
------

Each domain has an active-low reset port, asynchronous at the pin. It enters
a two-flop synchroniser in its domain, and every other register uses the
synchroniser's output as a synchronous reset. The synchroniser asserts the
reset on its clock as well, so ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low after the second ``clk_cfg`` edge after
``cfg_rst_n`` falls, and ``m_axis_tvalid`` after the third ``clk_core`` edge
after ``core_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``clk_core`` cycles
     - Clears the FIFO read side, the data path, the frame buffer (stored
       frames are lost), the counters and the AXI4-Stream port, and starts
       the FIFO handshake. When it ends, the shadow registers load the
       register file's values.
   * - ``adc_rst_n``
     - 4 ``adc_dclk`` cycles, with ``adc_dclk`` running
     - Clears the capture registers and the FIFO write side and restarts the
       word count. The read side sees ``wr_in_reset`` and clears the data
       path up to the frame buffer's write side. A frame being written is
       dropped and counted in ``FRAMES_DROPPED``, unless it has already
       missed its midamble, which is not counted again. Frames already
       stored are still sent.
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - Restores the register file. The core keeps running on its shadow
       copies.

No port accepts a transfer while the logic behind it is in reset:
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready`` and
``m_axis_tvalid`` are low, and ``adc_valid`` is ignored.

While the synchronised core reset is high, the shadow registers load the
register file's values on every ``clk_core`` cycle, and they load once more
in the cycle after it falls, so a write made during the reset takes effect as
the core leaves it. The data path is cleared during the reset, and the only
shadow value that reaches a port there is ``TIMING_RATE``, which
``TIMING_STEP`` shows while the timing loop has made no update since the last
clear. What ``TIMING_STEP`` reads while the core reset is asserted is not
defined, and you must not rely on it.

The load in the first cycle of the reset can therefore be seen only by a
``TIMING_STEP`` read early in a core reset, after a ``TIMING_RATE`` write that
was not committed. Without that load, such a read returns the previous rate
for one more ``clk_core`` cycle, so the mutant that removes it (``reset``
stuck at 0 in the configuration shadow's load condition) is not equivalent.
Because the value in that window is not defined, no test judges it, and the
mutant remains a survivor.

Status snapshot
---------------

The status registers are read from a ``clk_core`` snapshot of the status
sources. A ``clk_cfg`` toggle register, sampled by ``clk_core``, tells the
core which of its cycles ends at a ``clk_cfg`` rising edge, and the snapshot
loads only at the end of those cycles. Its value therefore changes only at
coincident edges, and the ``clk_cfg`` register that reads it sees a path of
two ``clk_core`` periods. The snapshot and its phase registers have no reset
and no forced enable, so a ``clk_core`` reset changes them only through the
cleared status sources, at a coincident edge.

The loss counters ``LOST_WORDS``, ``FRAMES_DROPPED`` and
``MIDAMBLE_MISSES`` stop at 0xFFFF instead of wrapping, because a reader
that polls them less often than they could wrap would otherwise read a small
count after many losses. ``FRAMES_SENT`` is a running count and wraps from
0xFFFF to 0. A ``clk_core`` reset clears all four.

RTL freeze
----------

The RTL is frozen at the revision that splits the CIC block sum and the NCO
odd phase over earlier beats. From then on an RTL change needs a reason from
a sign-off or timing report, a review row or a failing test, and the commit
that makes it names that reason. Changes to synthesis settings, constraints
and the flow are not RTL changes.
