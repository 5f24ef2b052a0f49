=========================
Pebble-ULFE specification
=========================

Pebble-ULFE is the uplink front end for one 100 MHz carrier of a 4T4R radio
unit. Four antenna lanes of 122.88 Msps complex samples enter on the south
edge. A polyphase filterbank splits the carrier into four user sub-bands, a
cubic Farrow resampler and an NCO remove each user's Doppler, and one
AXI4-Stream beat per user instant, four antennas wide, leaves on the north
edge. A tracker measures each user's Doppler on its pilot symbols and closes
the loop onto the resampler ratio and the NCO frequency. The block is one flat
ASAP7 layout of about 50,000 standard cells and 22 SRAM macros, closed at
1.125 GHz.

Ports, registers and protocols are in the interface document. This document
is the plan behind them: what each unit computes, bit for bit, and when.

Rates and slots
===============

A lane brings four DDR bits per ``rx_fclkN`` cycle, eight bits per cycle, so a
32-bit word (I in bits 15:0, Q in bits 31:16) every four lane cycles. At
491.52 MHz that is 122.88 Msps per antenna and 491.52 Msps for the block.

The core clock period is 888.889 ps. Every core datapath unit works in slots of
two cycles and handles one antenna sample per slot, which is 562.5 Msps against
the 491.52 Msps of the four lanes, a load of 87.4%. The first cycle of a slot
is the even cycle. ``input_sched`` owns the slot parity (``slot_even``) and
every other core unit follows it.

After the filterbank each of the 16 streams (user, antenna) runs at
30.72 Msps. A user instant is one sample of that user on all four antennas.
The resampler spends four slots on an instant, so the stream port can carry
140.6 M beats/s against the 122.88 M beats/s produced at a ratio of one.

Fixed-point conventions
=======================

Samples are 16-bit two's complement, I and Q, with full scale at 1.0 (Q1.15).
The following operators are used throughout.

=================  ==========================================================
``a >>> n``        arithmetic right shift, rounding toward minus infinity
``rnd15(a)``       ``(a + 16384) >>> 15``
``sat16(a)``       ``a`` clamped to [-32768, 32767]
``satN(a)``        ``a`` clamped to the N-bit signed range
=================  ==========================================================

Intermediate values are wide enough never to wrap unless a width is stated.

Lane receiver
=============

Capture
-------

Each data and strobe pin has a rising-edge and a falling-edge capture
flip-flop placed together next to the pin. The falling-edge bit is retimed on
the next rising edge, so each lane clock cycle delivers two nibbles into the
rising-edge domain. The nibble stream of a lane is ``n0, n1, n2 ...`` where
``n(2i)`` is the nibble sampled at rising edge ``i`` and ``n(2i+1)`` the one
sampled at the falling edge that follows. A word is eight consecutive nibbles,
and its first nibble goes to bits 3:0::

    word = {n(j+7), n(j+6), ..., n(j+1), n(j)}

A word can start on either edge, so there are eight possible nibble offsets
relative to the four-cycle word rate.

Alignment
---------

The aligner keeps the last nine nibbles (36 bits), shifted in two at a time
with the newest at the top. In every cycle it compares two 32-bit windows with
the training word ``32'h1E2D_3C4B``: the window that ends with the newest
nibble and the one that ends a nibble earlier. Together with the two-bit
cycle counter of the word rate this covers all eight offsets. The eight
nibbles of the training word are all different, so only one offset can match.

Each offset has a match counter. It increments when that offset's window
matches at its word time and clears when it does not. The lane locks at the
offset whose counter reaches 8, so a lane that receives training words locks
within nine words. Once locked, a word is formed at the locked offset every
four cycles.

The strobe is sampled with the data. The converter holds ``rx_strobeN`` high
for the eight nibbles of the first word of a frame. A word's strobe bit is the
strobe of its first nibble. If the eight strobe samples of a formed word are
not all equal, the frame strobe has arrived at another word position and lock
is lost: the counters clear and the aligner searches again.

Lane FIFO
---------

A locked and enabled lane writes each word, with its strobe as bit 32, into
an 8-entry FIFO of 33-bit words held in flip-flops. The write side, the
storage and the Gray-coded write pointer are in the lane domain. The read side
in ``input_sched`` reads the storage directly, qualified by the synchronized
write pointer. A word that finds the FIFO full, as seen from the lane side, is
not written; the core treats the fill level that precedes this as a loss of
lockstep (below), so the drop is never seen as data.

Lane reset and clock monitor
============================

A lane clock can be absent at reset or stop in traffic, and a synchronous
reset does nothing without clock edges. Each lane has two resets in its
domain:

* the lane start reset, from ``core_rst_n`` through a reset synchronizer in
  the lane domain. It resets only the word-rate divider and its toggle.
* the lane logic reset, from the core's lane reset request through a
  synchronizer. It resets the rest of the lane: aligner, lock, FIFO write
  side.

The word-rate divider keeps running through the lane logic reset, so the core
always sees a running clock as a running clock. The lane toggles a bit once
per word (every four lane cycles), and the core synchronizes it. The core
calls the lane clock dead after 32 core cycles without a change of the
synchronized toggle, and alive again at the first change.

The core drives each lane's reset request as a level. It raises it while core
reset, the lane's ``CONTROL.lane_reset`` bit or a dead clock holds. It lowers
it only after two conditions: the cause has gone, and the lane has reported
through a synchronizer that its logic reset has been applied. The lane's
report follows its synchronized request, so the handshake is four-phase.
Until the report has fallen again the core side of that FIFO stays empty and
the lane counts as unlocked.

Input scheduler
===============

The scheduler reads the four lane FIFOs and hands one sample per slot to the
filterbank, antennas 0 to 3 in consecutive slots. Four such slots are a round,
and a round carries the words of equal index from the four lanes.

States
------

``idle``
  ``CONTROL.run`` is 0, or some lane is unlocked, disabled or in reset. Every
  lane FIFO is drained (read one word per cycle and discarded).

``search``
  Each lane whose head word has no strobe is drained. A lane whose head word
  has its strobe is held. When all four heads show a strobe, the scheduler
  starts: it enters ``run`` and marks the first sample of the first round
  with ``restart``.

``run``
  A round starts when all four FIFOs hold a word, and it always completes.
  Rounds need not be back to back.

Loss of lockstep
----------------

In ``search`` and ``run`` the scheduler returns to ``idle`` (and from there
to ``search`` in the next cycle, once the lanes allow it) when any of these
holds:

* a lane becomes unlocked, disabled or is in reset;
* a lane FIFO holds 6 or more words as seen from the core;
* in ``run``, one lane holds a word while another has been empty for 48
  consecutive core cycles;
* in ``run``, the strobe bits of the four words of a round are not all equal;
* in ``run``, a round with strobes arrives at a sample index that is not a
  multiple of four.

Each return sets ``EVENTS.lockstep``. Leaving ``run`` drains the FIFOs, and
the next start marks ``restart`` again, so the filterbank and the buffers
see a clean break (see below).

Filterbank
==========

Branches and blocks
-------------------

The filterbank is a four-channel critically sampled analysis filterbank with
odd channel stacking. Even stacking would put one channel on the folding
frequency (61.44 MHz), across the edge of the 100 MHz carrier, where it
carries little of the carrier. Odd stacking places the four channels at
+15.36, +46.08, -46.08 and -15.36 MHz for users 0 to 3, each 30.72 MHz wide.

Let ``m`` count the samples of one antenna from the last ``restart`` (``m = 0``
is the strobe sample). Sample ``m`` feeds branch ``b = m mod 4`` of block
``k = m div 4``. Block ``k`` completes with its branch 3 sample, and its frame
flag is the strobe of its branch 0 sample.

Odd stacking is done by rotating each input sample by ``-pi m / 4`` before the
filter. With ``r = m mod 8``, ``K = 23170`` and ``rk(a) = sat16((a * K +
16384) >>> 15)``:

===  ===========================  ===========================
r    rotated I                    rotated Q
===  ===========================  ===========================
0    I                            Q
1    rk(I + Q)                    rk(Q - I)
2    Q                            sat16(-I)
3    rk(Q - I)                    rk(-I - Q)
4    sat16(-I)                    sat16(-Q)
5    rk(-I - Q)                   rk(I - Q)
6    sat16(-Q)                    I
7    rk(I - Q)                    rk(I + Q)
===  ===========================  ===========================

Filter
------

With ``x'`` the rotated samples of one antenna, T taps per branch and the
prototype coefficients ``h[0 .. 4T-1]`` (16-bit signed, registers ``COEF``):

.. code-block:: text

    v_b[k] = sat16(rnd15( sum over t = 0 .. T-1 of h[4t + 3 - b] * x'[4(k - t) + b] ))

A sample from before the last ``restart`` counts as zero. The sum is exact
(16 x 16-bit products, added without rounding).

The four user outputs of the block come from a four-point DFT made of adders:

.. code-block:: text

    y_c[k] = sat16( sum over b = 0 .. 3 of j^(c (3 - b)) * v_b[k] )

where multiplying by ``j`` takes (I, Q) to (-Q, I). The sum is exact (18 bits)
and saturated once. ``y_c`` is user ``c``'s sample of block ``k`` on this
antenna.

The reset value of ``COEF`` is a 4T-tap Kaiser-windowed lowpass (beta 5,
cutoff at one eighth of the input rate, DC gain one), so the block passes data
without configuration. ``model/coefficients.py`` prints the table.

History memory
--------------

The history of (antenna ``a``, branch ``b``) is one word of the
``fakeram7_64x256`` at address ``4a + b``: eight 32-bit samples, the newest in
bits 31:0. In the even cycle of the slot the word is read; in the odd cycle
the new rotated sample is shifted in at the bottom, the oldest drops out of
the top, and the word is written back. The same (a, b) returns every 16 slots,
so a read never meets the write of its own word. Taps beyond eight (T > 8)
keep their samples in flip-flops. A valid bit per address, cleared at
``restart``, makes a word read as zero until it is written, so the old
history needs no clearing cycles.

One multiplier per tap computes the I products in one cycle and the Q
products in the next, so T moves area and never throughput.

Restart
-------

At ``restart`` the branch count restarts at ``m = 0``, the history reads as
zero, the partial block of every antenna is discarded, and the first block
after it carries ``gap``, which places a gap mark in all four users' buffers.

User buffers
============

Each (user ``c``, antenna ``a``) has a ``fakeram7_256x32`` holding the user's
samples on that antenna, I in bits 15:0 and Q in bits 31:16. Writes use even
cycles and reads odd cycles, so the single port never sees two requests.

Write pointer and full decision
-------------------------------

Each user has one 9-bit write pointer ``wp`` and one 9-bit read pointer
``rp`` for its four buffers. ``fill = wp - rp`` counts complete instants. The
four blocks of one ``k`` complete on antennas 0 to 3 in consecutive slots, and
the decision for the whole instant is taken at the antenna 0 block:

* the instant needs an event if its block carries the frame flag, carries
  ``gap``, or the user has a gap pending;
* it is accepted if ``fill < 256`` and, when it needs an event, the user's
  event queue has room;
* otherwise it is dropped whole: ``DROP_COUNT`` of the user increments
  (saturating at 65535), ``EVENTS.drop`` of the user is set, and the user's gap
  becomes pending.

An accepted instant is written at ``wp`` on each antenna in turn, and ``wp``
advances after the antenna 3 write. An instant that needs an event pushes
``{position, frame, gap}`` into the event queue, and its gap flag clears the
pending gap. ``gap`` from the filterbank makes the gap pending for all four
users before the decision.

Event queue
-----------

Each user has a four-entry queue of events, in position order. A gap mark and
a frame start are both events. A drop that is caused by a full queue leaves a
pending gap, so every break in the stored stream is marked and no frame start
is ever stored without its flag.

Reads
-----

The resampler asks for (user, antenna, offset) with offset 0 or 1, in an odd
cycle. The buffer reads address ``rp + offset`` of that macro, and the data,
after the 16-way select, are registered at the end of the next cycle,
together with the frame and gap flags of that position. After the instant the
resampler advances ``rp`` by the carry, and events behind the new ``rp`` leave
the queue.

Farrow resampler
================

Per user: a ratio ``r`` (unsigned Q2.30, input step per output instant), a
phase ``mu`` (unsigned Q0.30) and, per antenna, the last four input samples
``x0`` (oldest) to ``x3`` (newest), all zero after reset.

Instant
-------

At each output instant of a user, with ``r`` and ``f`` as held by the tracker
when the instant starts:

1. ``s = mu + r``; ``carry = s >> 30`` (0, 1 or 2); ``mu = s mod 2^30``.
2. On each antenna, ``carry`` new samples are shifted in (``x0 <= x1``,
   ``x1 <= x2``, ``x2 <= x3``, ``x3 <= new``). If a sample's position holds a
   gap mark, all four samples of that user's antennas are cleared to zero
   just before that sample shifts in.
3. Each antenna's output is interpolated between ``x1`` and ``x2`` at ``mu``
   by the cubic Lagrange polynomial through ``x0 .. x3``.

The instant's flags: ``frame`` if a shifted-in position holds a frame start,
``loss`` if one holds a gap mark.

Interpolation
-------------

Scaled by four so that the divisions by six become one constant multiply, with
``M = mu >> 14`` (16 bits, unsigned) and ``K6 = 21845``:

.. code-block:: text

    c3 = ((x3 - x0 + 3 (x1 - x2)) * K6) >>> 15
    c2 = 2 (x0 - 2 x1 + x2)
    c1 = ((6 x2 - 2 x0 - 3 x1 - x3) * K6) >>> 15
    t2 = c2 + ((c3 * M) >>> 16)
    t1 = c1 + ((t2 * M) >>> 16)
    y  = sat16((4 x1 + ((t1 * M) >>> 16) + 2) >>> 2)

I and Q are computed alike. Three multipliers serve the three Horner steps,
for I in one cycle and for Q in the next.

Schedule
--------

The resampler works on one user instant at a time: four slots, one antenna
per slot, with one buffer read per slot for a carry of 1. A carry of 2 needs
two reads per antenna, so that instant takes eight slots, which the spare
capacity covers. A user is ready when its fill covers its next carry (known
from ``mu + r``), it is not waiting for the tracker, and the stream output has
a free entry for its beat. Ready users are taken in round-robin order.

Pilot schedule
--------------

Each user counts its output instants from the last instant with ``frame``
(which is instant 0). Before the first such instant after reset, the count is
undefined and no window is open. With the user's registers ``PILOT_OFFSET``
(O), ``PILOT_LENGTH`` (L, 1 to 512) and ``PILOT_PERIOD`` (P, at least L + 32),
instant ``n`` lies in a window when ``PILOT_CONTROL.enable`` is set, ``n >= O``
and ``(n - O) mod P < L``. Its pilot index is ``(n - O) mod P``. The count has
20 bits, which covers a 10 ms frame.

After the last instant of a window (index L - 1) the resampler starts no
further instant of that user until the tracker reports that the window is
done, with or without an update. This holds the rule that an update lands
before that user's next sample, whatever the traffic.

NCO
===

Each user has a 32-bit phase ``phi`` (full circle at 2^32). At each instant
``phi = phi + f`` (modulo 2^32), and the instant's four samples are derotated
by ``exp(-j 2 pi phi / 2^32)`` with the new ``phi``.

The sine table in the ``fakeram7_256x32`` holds a quarter wave: word ``k``
(``k`` = 0 .. 255) holds ``C_k`` in bits 15:0 and ``S_k`` in bits 31:16. The
host loads it through the ``SINE`` window; the table to load is
``C_k = min(32767, round(32768 cos(2 pi k / 1024)))`` and
``S_k = round(32768 sin(2 pi k / 1024))``. With ``q = phi[31:30]`` and
``k = phi[29:22]`` the cosine and sine (17-bit) are:

===  ======  ======
q    cos     sin
===  ======  ======
0    C_k     S_k
1    -S_k    C_k
2    -C_k    -S_k
3    S_k     -C_k
===  ======  ======

and the derotated sample is::

    I' = sat16(rnd15(I cos + Q sin))
    Q' = sat16(rnd15(Q cos - I sin))

The table is read once per instant. The frequency word ``f`` is positive for
an approaching user, whose carrier arrives high.

Tracker
=======

Correlation
-----------

Pilot sequences of up to 512 complex samples per user are held in the user's
``fakeram_256x64``, two samples to a word (word ``w`` holds pilot samples
``2w`` in bits 31:0 and ``2w + 1`` in bits 63:32, I in the lower half of
each). Within a window, the derotated sample ``z`` of each antenna ``a`` at
pilot index ``i`` is correlated with the pilot ``p[i]``:

.. code-block:: text

    C_a = sum over the window of ( rnd15(zI pI + zQ pQ), rnd15(zQ pI - zI pQ) )

``C_a`` is exact in 26 bits per part. At the end of the window:

.. code-block:: text

    D = sum over a of C_a[k] * conj(C_a[k-1])        (exact, 55 bits per part)

Normalization and angle
-----------------------

Let ``u`` be the bitwise OR of ``|D_re|`` and ``|D_im|`` and ``s`` the position
of its leading one. If ``u = 0`` then ``theta = 0``. Otherwise both parts are
shifted by ``s - 17`` (right, arithmetic, if positive; left otherwise) to give
``x`` and ``y`` below 2^18 in magnitude.

The angle comes from a CORDIC in vectoring mode, in 22-bit ``x`` and ``y`` and
a 17-bit angle ``z`` where ``pi`` is 32768:

* if ``x < 0``: ``(x, y, z) = (y, -x, 16384)`` when ``y >= 0``, else
  ``(-y, x, -16384)``; otherwise ``z = 0``;
* for ``i = 0 .. 15``: if ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``,
  ``z += A_i``, else ``x -= y >>> i``, ``y += x >>> i``, ``z -= A_i`` (both
  updates use the ``x`` and ``y`` from before the step);
* ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``
  (``round(2^15 atan(2^-i) / pi)``);
* ``theta`` is the low 16 bits of ``z``, read as signed.

Loop filter and ratio
---------------------

The loop is proportional-integral. ``Kp`` and ``Ki`` (unsigned Q12.4),
``Ksum = Kp + Ki``, the scale ``S`` (24 bits unsigned, the sub-band sample
rate over the user's carrier frequency, divided by four, in units of 2^-24)
and ``SK = S * Ksum`` are registers or derived from them. With ``I`` the
integrator before the update:

.. code-block:: text

    I_new = sat32(I + ((theta * Ki) >>> 4))
    f_new = sat32(I + ((theta * Ksum) >>> 4))
    Rbase = 2^30 - ((S * I) >>> 24)
    r_new = clamp(Rbase - ((theta * SK) >>> 28), 2^29, 3 * 2^29)

An approaching user is compressed in time by ``beta = S f`` (in these units),
so the input step per output instant is ``r = 1 - S f``. ``Rbase`` and ``SK``
depend only on values from before the window end, so ``f`` and ``r`` each take
one multiply-add after ``theta``.

Window outcomes
---------------

Each user keeps ``prev_valid`` (``C[k-1]`` is usable) and ``hold`` (the pilot
count may be misaligned):

* an instant with ``loss`` sets ``hold`` and clears ``prev_valid``;
* an instant with ``frame`` clears ``hold`` and ``prev_valid`` (windows are
  counted from it, and a window of the previous frame is no reference);
* a window that ends while ``hold`` is set is ignored;
* a window that ends with ``prev_valid`` clear stores its ``C`` and sets
  ``prev_valid``;
* otherwise ``theta`` is computed and stored in ``THETA``; if
  ``PILOT_CONTROL.update`` is set, ``I``, ``f`` and ``r`` take their new
  values, and ``lock`` becomes ``|theta| <= LOCK_LIMIT``.

Every window end is reported to the resampler as done, whatever its outcome,
so the resampler never waits for an update that will not come. ``loss`` also
clears ``lock``.

Latency
-------

The count starts when the last pilot sample (antenna 3 of the window's last
instant) leaves the resampler, since the loop closes there. The correlator
stands next to the NCO, and pilot words are read ahead of the samples that use
them.

==========================================================  ===========
step after the last pilot sample leaves the resampler        core cycles
==========================================================  ===========
derotation in the NCO                                        2
register hop to the correlator                               1
final multiply-accumulate                                    2
differential product of antenna 3 and the sum                2
normalization of D                                           1
CORDIC, 16 iterations at two a cycle                         8
f and r, side by side                                        3
transfer to the NCO and resampler                            2
total, against the bound of 24                               21
==========================================================  ===========

The differential products of antennas 0 to 2 are formed while antenna 3 is
still arriving. An RTL assertion in the tracker holds the bound of 24.

Register writes and updates
---------------------------

A register write to ``FREQ`` sets ``I`` and ``f``; one to ``RATIO`` sets
``r``; one to ``MU`` sets ``mu``; one to ``PHASE`` sets ``phi``. When a write
and a tracker update reach the same word in the same cycle, the write wins
for that word and the update still sets the others. ``Rbase`` and ``SK``
follow ``I``, ``S``, ``Kp`` and ``Ki`` within eight cycles, so loop registers
are written while the user's windows are disabled.

Stream output
=============

Each beat is one user instant: antenna ``a`` in ``m_axis_tdata[32a+31:32a]``
(I in the lower half). ``m_axis_tuser``:

====  ==========  ============================================================
bit   name        meaning
====  ==========  ============================================================
1:0   user        the user number
2     frame       the instant shifted in a frame start (pilot count 0)
3     pilot       the instant lies in a pilot window
4     lock        the user's tracker lock when the instant started
5     saturation  a resampler or NCO output of the instant saturated
6     loss        the instant follows a gap mark (history cleared)
7     update      the first instant that uses words from a tracker update
====  ==========  ============================================================

``m_axis_tready`` goes straight into a flip-flop of a two-entry skid buffer
next to its pin. Two more entries ahead of it absorb the pipeline from the
resampler, and the resampler starts an instant only when its beat has one of
the four entries reserved (a credit), so a beat is never lost to
backpressure. Beats of one user stay in order; the order across users is
free and follows the round-robin of ready users.

Register port
=============

The host raises ``reg_req`` with address, direction and data held, the block
answers with ``reg_ack`` (and ``reg_rdata`` on a read), the host drops
``reg_req`` and the block drops ``reg_ack``.

The ``reg_clk`` side registers the request fields and forwards a request level
to the core through a synchronizer. The core acts on a rising edge of the
synchronized level only; its edge detector resets to "high", so a level that
is already high when the core leaves reset is never executed. The core
answers with an acknowledge level and holds ``rdata``; the ``reg_clk`` side
synchronizes it, raises ``reg_ack`` and withdraws the request. After
``reg_req`` falls, it drops ``reg_ack`` and waits for the core's acknowledge
to fall before it takes the next request.

The core's reset reaches the ``reg_clk`` side through a reset synchronizer.
While it holds, no new request is taken. A request that is waiting for the
core when its reset arrives is withdrawn and completed with ``reg_ack`` and
zero data, without being presented again, and ``BRIDGE_STATUS.aborted`` is
set. The core may or may not have executed it. Once ``reg_ack`` has risen it
stays high until ``reg_req`` falls, through a core reset too. ``reg_rst_n``
resets the ``reg_clk`` side alone; it leaves it waiting for the core's
acknowledge to fall, so a request that was in flight is never answered twice.

The sine table and the pilot memories are reached through indirect windows.
Such an access waits for a cycle in which the datapath does not use that
macro's port, so an access and a datapath read of one word happen in some
order, each seeing the word as it was then. ``reg_irq`` is the OR of
``EVENTS`` under ``IRQ_ENABLE``, synchronized into ``reg_clk``.

Resets
======

All flip-flops reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Each domain's reset comes from its own reset
synchronizer. No port accepts a transfer while the logic behind it is in
reset: the lanes ignore their pins, ``m_axis_tvalid`` is low, and ``reg_ack``
stays low until the core side is out of reset.

``core_rst_n``
  Resets the core and, through the lane start synchronizers and the lane
  reset requests, the four lanes. Configuration registers take their reset
  values; the SRAM contents (sine table, pilots) survive. The ``reg_clk`` side
  withdraws a waiting request as described above.

``reg_rst_n``
  Resets the ``reg_clk`` side only. Traffic continues.

``CONTROL.lane_reset[N]``
  Resets lane N and empties its FIFO on both sides; the scheduler loses
  lockstep and the four lanes realign.

Clock gating
============

Every core datapath unit has its own clock gate (ICG wrapper with its test
enable on ``scan_en``). Its enable is the unit's functional enable or the
unit's synchronized reset, so a gated unit is reset even when idle.

Unit interfaces
===============

The units talk over simple valid-qualified buses, one per boundary, all in
``core_clk`` unless stated.

``lane_rx`` to ``input_sched`` (per lane)
  ``fifo_word[8][32:0]`` (storage, lane domain), ``fifo_wptr_gray[3:0]`` (lane
  domain); back: ``fifo_rptr_gray[3:0]``. Status: ``lane_locked`` (lane
  domain), ``word_toggle`` (lane domain), ``lane_reset_ack`` (lane domain).
  Control: ``lane_reset_req`` (core domain). ``CONTROL.lane_enable`` acts in
  the scheduler alone, so it needs no crossing.

``input_sched`` to ``pfb``
  ``slot_even``; ``sample_valid`` (even cycle), ``sample_antenna[1:0]``,
  ``sample_i[15:0]``, ``sample_q[15:0]``, ``sample_strobe``,
  ``sample_restart``.

``pfb`` to ``ubuf``
  ``block_valid`` (even cycle), ``block_antenna[1:0]``,
  ``block_i[4][15:0]``, ``block_q[4][15:0]`` (users 0 to 3),
  ``block_frame``, ``block_gap``.

``ubuf`` and ``farrow``
  To ``ubuf``: ``read_valid`` (odd cycle), ``read_user[1:0]``,
  ``read_antenna[1:0]``, ``read_offset``; ``advance_valid``,
  ``advance_user[1:0]``, ``advance_count[1:0]``. To ``farrow``:
  ``read_data_valid``, ``read_i``, ``read_q``, ``read_frame``,
  ``read_gap`` (two cycles after the request); ``user_fill[4][8:0]``.

``farrow`` to ``nco``
  ``out_valid``, ``out_user[1:0]``, ``out_antenna[1:0]``, ``out_i``,
  ``out_q``, ``out_freq[31:0]`` (the ``f`` of the instant), ``out_frame``,
  ``out_loss``, ``out_saturation``, ``out_pilot``, ``out_pilot_index[8:0]``,
  ``out_pilot_last``, ``out_lock``, ``out_update``.

``nco`` to ``tracker`` and ``axis_out``
  The same bundle with the derotated sample, two cycles later.

``tracker`` to ``farrow`` and ``nco``
  ``user_ratio[4][31:0]``, ``user_freq[4][31:0]``, ``user_lock[3:0]``,
  ``window_done[3:0]`` (one-cycle pulses), ``window_updated[3:0]``.

``axis_out`` to ``farrow``
  ``beat_credit`` (a beat left the block; the resampler starts with four
  credits).

Register bus
  ``csr`` drives ``bus_valid``, ``bus_write``, ``bus_addr[15:0]``,
  ``bus_wdata[31:0]`` to every unit and holds them until the owning unit
  answers with a one-cycle ``bus_ready`` and ``bus_rdata`` (zero otherwise).
  ``csr`` answers unmapped addresses itself. A unit that owns an indirect
  window holds ``bus_ready`` low until its macro port is free. Owners:
  ``csr`` (ID, CONTROL, STATUS, EVENTS, IRQ_ENABLE), ``ubuf`` (DROP_COUNT),
  ``pfb`` (COEF), ``farrow`` (PILOT_CONTROL, PILOT_OFFSET, PILOT_LENGTH,
  PILOT_PERIOD, MU), ``nco`` (PHASE, SINE_ADDR, SINE_DATA), ``tracker`` (the
  other user registers and the PILOT window). The tracker also takes
  writes of PILOT_CONTROL when the resampler completes them.
