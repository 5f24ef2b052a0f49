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
ASAP7 layout of about 105,000 standard cells at synthesis (118,500 once placed,
clocked and routed) and 22 SRAM macros, closed at 1.125 GHz.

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

The capture flip-flops (``capture_rise`` and ``capture_fall`` in ``lane_rx``)
have no reset and no logic in front of them, because the constraints and the
clock tree script find them by name and time them against the pins.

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
four cycles. The counters are cleared at lock and stay at zero while the lane
is locked. The training word that completes the lock is not written, and the
first word written is the next one at the locked offset.

The strobe is sampled with the data. The converter holds ``rx_strobeN`` high
for the eight nibbles of the first word of a frame. A word's strobe bit is the
strobe of its first nibble. If the eight strobe samples of a formed word are
not all equal, the frame strobe has arrived at another word position and lock
is lost: the counters clear and the aligner searches again. The word that
fails the check is not written.

Lane FIFO
---------

A locked lane writes each word, with its strobe as bit 32, into an 8-entry
FIFO of 33-bit words held in flip-flops. The write side, the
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
  side. The FIFO entries are left as they are, because the core may still
  be reading the last round from them.

The word-rate divider keeps running through the lane logic reset, so the core
always sees a running clock as a running clock. The lane toggles a bit once
per word (every four lane cycles), and the core synchronizes it. The core
calls the lane clock dead after 32 core cycles without a change of the
synchronized toggle, and alive again at the first change. Dead is taken at the
end of the 32nd cycle in a row without a change, and ``clock_dead_event``
pulses for one cycle when a live lane goes dead. Every lane counts as dead
from core reset until its first change, so a lane that never ran raises no
event.

The core drives each lane's reset request as a level. It raises it while core
reset, the lane's ``CONTROL.lane_reset`` bit or a dead clock holds. It lowers
it only after two conditions: the cause has gone, and the lane has reported
through a synchronizer that its logic reset has been applied. The lane's
report follows its synchronized request, so the handshake is four-phase.
Until the report has fallen again the lane counts as unlocked, so the
scheduler stays in ``idle`` and drains that FIFO, and nothing the lane wrote
around its reset reaches the filterbank. The lane raises its report one lane
cycle after its logic reset, so the reset has acted on the lane once before
the core can see the report. ``STATUS.lane_in_reset`` is set while the request or the
synchronized report is high, and ``STATUS.locked`` shows the synchronized lock
only outside that time.

Input scheduler
===============

The scheduler reads the four lane FIFOs and hands one sample per slot to the
filterbank, antennas 0 to 3 in consecutive slots. Four such slots are a round,
and a round carries the words of equal index from the four lanes.

``slot_even`` is 1 in the first cycle after reset and toggles in every cycle.
A word is read in an odd cycle and presented in the even cycle that follows,
with ``sample_valid`` high for that one cycle. The head strobes of the four
FIFOs are sampled in the even cycle, when no read moves a pointer, and every
decision is taken in the odd cycle. A lane entry is read only once the
synchronized write pointer shows it written.

States
------

``idle``
  ``CONTROL.run`` is 0, or some lane is unlocked, disabled or in reset. Every
  lane FIFO is drained (read one word per cycle and discarded). All four
  lanes must be enabled for samples to flow.

``search``
  Each lane whose head word has no strobe is drained, one word per slot. A
  lane whose head word has its strobe is held. When all four heads show a strobe, the scheduler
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

A lane counts as holding a word while its synchronized write pointer differs
from the read pointer, which is compared in Gray code. The fill for the
overflow check uses the write pointer in binary from a register one cycle
behind the synchronizer, so it can miss the word written in that cycle. The
check may therefore fire one cycle late, but never early.

Each return sets ``EVENTS.lockstep``. Leaving ``run`` drains the FIFOs, and
the next start marks ``restart`` again, so the filterbank and the buffers
see a clean break (see below).

A condition found during a round takes effect when the round's last word has
been read, so the filterbank always receives whole rounds. The strobe checks
are made on the four head words before a round starts, and a round that fails
them is not started. The 48 cycles are counted while in ``run``, and the
condition is taken in the 48th empty cycle in a row. Clearing ``CONTROL.run``
also returns to ``idle`` after the current round, but it is not a loss of
lockstep and sets no event. A FIFO that is still at 6 words when ``search``
is entered again causes another return, so one overflow can set the event
more than once.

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
bits 31:0. When a sample arrives, its word holds taps 1 to 8 of the filter
and the sample itself is tap 0. The new rotated sample is shifted in at the
bottom, the oldest drops out of the top, and the word is written back. Taps 9
and up (T > 9) keep their samples in flip-flops, fed by the sample that drops
out of the word. Below T = 9 only the first T - 1 samples of a word are taps.
The register that captures the word keeps only those, and the rest of the word
is written back as zero (bits 255:192 at T = 6).

The port sees registers only. The word is read in the even cycle two cycles
after the sample arrives and captured in a register when it returns. It is
written back from that register in the odd cycle of the next slot, five
cycles after the sample arrived, so the late macro output never has to reach
the macro input in the same cycle. Reads therefore always fall in even cycles
and writes in odd ones. The same (a, b) returns every 16 slots, so a read
never meets the write of its own word.

A valid bit per address, cleared at ``restart``, makes a word read as zero
until it is written, so the old history needs no clearing cycles. The bits
are cleared in the cycle in which the read of the ``restart`` sample returns.
The write of the sample before it falls in the same cycle, and the clear
takes precedence, so no word from before the ``restart`` counts as written.

Pipeline
--------

A sample is taken into registers in the cycle of its ``sample_valid``
(cycle 0). From there its I and Q parts go through the same hardware one cycle
apart, so T moves area and never throughput.

=======================================================  ===  ===
step                                                     I    Q
=======================================================  ===  ===
rotation sum, ``+-I +-Q``                                1    2
products by ``K`` as two partial sums                    2    3
rounding shift and saturation, ``x'``                    3    4
Booth digits of the tap samples                          4    5
tap products, two carry-save rows per tap                5    6
all taps and the offset row, two carry-save rows         6    7
carry-propagate add, rounding and saturation, ``v_b``    7    8
stored terms of the antenna picked                       6    7
DFT terms                                                7    8
DFT outputs ``y_c``, or the stored terms of the antenna  8    9
=======================================================  ===  ===

The coefficients of the branch are taken once, in cycle 4, and serve both
parts.

The rotation uses ``K = 23170 = 2^14 + 2^13 - 2^11 + 2^9 + 2^7 + 2^1``. The
first three and the last three terms (with the rounding constant 16384) are
added and registered separately, and their sum is shifted and saturated in the
next cycle. An even position passes ``a * 2^15`` instead, which the shift
returns unchanged.

Each tap multiplies the coefficient by the sample in radix-4 Booth form. The
eight digits of the sample select 0, 1 or 2 times the coefficient, inverted
when the digit is negative. Each negated row still needs a one at its lowest
bit, which goes in the two free bits below the next row (the last one has a
row of its own). Every row enters with its sign bit inverted, which adds
``2^17`` per row, so the offsets of all rows, ``T x 21845 x 2^17``, are
subtracted once by a constant row that also holds the rounding constant 16384.
The rows of a tap are reduced to two in carry-save form, the two rows of every
tap and the constant row are reduced to two again, and one carry-propagate
adder of 35 bits per part then gives the exact sum of the filter equation
modulo ``2^35``, which holds it.

Each antenna keeps ``v1``, ``S = v0 + v2`` and ``N = v2 - v0`` (that is,
``-D``), and the four adders of the DFT build them. Every sample adds its
``v`` to four terms picked from its antenna a cycle before:

======  =========  =========  ==============  ==============
branch  ``t+``     ``t-``     ``tu``          ``td``
======  =========  =========  ==============  ==============
0       0          0          ``-X``          ``X``
2       ``S``      ``-S``     ``-X``          ``X``
3       ``v1+S``   ``v1-S``   ``-v1-X``       ``X-v1``
======  =========  =========  ==============  ==============

``X`` is the Q part of ``N`` for the I outputs and its I part for the Q
outputs. Branch 0 stores ``v + t+ = v0`` as ``S``, branch 1 stores its ``v``
as ``v1``, and branch 2 stores ``v + t+`` as ``S`` and ``v + t-`` as ``N``.
Branch 3 gives ``y0 = v + t+`` and ``y2 = v + t-``. For I, ``y1 = v + tu``
and ``y3 = v + td``, and for Q the two swap. For example, the Q part of
``y1 = M - jD`` is ``v3 - v1 - D_I = v3 - v1 + N_I``. The I outputs are
registered in cycle 8 and the Q outputs in cycle 9, and the stored terms of
an antenna are written in the same cycles.

Restart
-------

At ``restart`` the branch count restarts at ``m = 0``, the history reads as
zero, the partial block of every antenna is discarded, and the first block
after it carries ``gap``, which places a gap mark in all four users' buffers.
That block is the antenna 0 block, because ``restart`` always comes with the
antenna 0 sample of a round. Blocks that were complete before the ``restart``
still leave, without ``gap``.

Timing and registers
--------------------

A block leaves with ``block_valid`` exactly 10 cycles after the
``sample_valid`` of its branch 3 sample, so it is in an even cycle. A
``sample_valid`` in an odd cycle is ignored. ``saturation_event`` is high for
one cycle after each cycle in which a rotated sample, a branch output ``v_b``
or a user output ``y_c`` was clipped.

``COEFn`` holds ``h[n]`` for ``n = 0 .. 4T - 1``. The filterbank answers every
address from ``0x0100`` to ``0x0100 + 16T - 4``, and a write takes bits 15:0
of the data. A new value takes effect from the next sample that reaches
the multipliers, so coefficients are written while ``CONTROL.run`` is 0.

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

The flags of an instant are those of its antenna 0 block, and the flags of the
other three blocks are ignored. The decision is taken in the cycle of the
antenna 0 block, so every kept block is written in the even cycle in which it
arrives. Pushes come with antenna 0 blocks in even cycles and pops come with
the advance in odd cycles, so the room test never has to account for a pop of
the same cycle.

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
the queue. The advance comes with the last read request of the instant, and
that read still uses the old ``rp``.

Drop counters
-------------

``DROP_COUNTn`` reads without side effect and clears on any write. A write
that meets a drop of the same user in the same cycle wins, so that drop is not
counted. ``drop_event`` pulses once per dropped instant, one cycle after the
decision.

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

A ratio of 2.0 or more can only come from a register write. The resampler
takes it as ``2^31 - 1``, so the carry never exceeds 2.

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
for I in one cycle and for Q in the next. Each step takes two pipeline
cycles. In the first, the product with ``M`` is formed as nine radix-4 Booth
rows (``M`` is unsigned, so its top digit is never negative) and reduced by
full adders to a sum row and a carry row. In the second, these two rows and
the step's coefficient, shifted up by 16, are added. The sums are taken
modulo 2^37, which keeps every bit a step uses, so the split changes no
result. A multiplier therefore still accepts one operand per cycle.

The history of a user is kept as a ring of its four antennas in flip-flops,
with the antenna in process at the head. The ring turns once per antenna, so
it is back in order after every instant, and a user's history reads as zero
until its first instant has been written back (a reset needs no clearing of
the 2,048 history flops). Each ring and the register of the four taps in
process have their own clock gate behind the unit's gate, so they need no
enable mux.

Schedule
--------

The resampler works on one user instant at a time: four slots, one antenna
per slot, with one buffer read per slot for a carry of 1. A carry of 2 needs
two reads per antenna, so that instant takes eight slots, which the spare
capacity covers. A user is ready when its fill covers its next carry (known
from ``mu + r``) and is at least one, it is not waiting for the tracker, and
the stream output has a free entry for its beat. Ready users are taken in
round-robin order. The fill of at least one holds back an instant of carry 0
until the user has input, so nothing is produced for a user before its first
sample. It delays such an instant by at most one input instant and never
changes the output sequence.

We call the cycle in which the resampler picks a user the start of the
instant. It is an even cycle. The readiness, the carry and the new ``mu`` of
every user are formed in the odd cycle before and registered, and the start
only picks among the registered ready bits and copies the chosen user's
carry and ``mu``. The fill, the wait and the credits used in that odd cycle
must therefore be the ones the start cycle will see, and ``mu`` must not
change at its end. The rules are:

* the read-pointer advance of the previous instant lands at the end of that
  odd cycle, so its carry is subtracted from the user's fill;
* the write pointer moves only at the end of even cycles, so the fill of the
  odd cycle holds in the start cycle;
* a ``window_done`` pulse in that cycle ends the user's wait, and a credit
  returned in that cycle counts;
* a register write to ``MU`` in that cycle keeps its user from starting in
  the next cycle, because the step was formed from the old ``mu``, and the
  user can start one slot later;
* a start changes ``mu`` at its own end, and the same user's next start is
  at least eight cycles later, after the values have been formed again.

``user_ratio`` is thus sampled in the odd cycle before the start, and
``user_freq`` and ``user_lock`` in the start cycle. The tracker changes a
user's words only while the user waits, in the cycle before ``window_done``
rises, so the tracker must present new words no later than its
``window_done`` pulse. A ``RATIO`` write at another time takes effect from
the first instant whose odd cycle before the start follows the write, and
that instant's carry and ``mu`` both come from the new ``r``. A register
write to ``MU`` in the start cycle of the same user wins over the step.

The antenna samples leave in even cycles, antennas 0 to 3 two cycles apart,
and the instant's fields (flags, pilot index) are repeated on all four. The
instant's frequency goes to the NCO ahead of the samples, as described under
NCO.

==========================================  =======  =======
``out_valid`` after the start, in cycles    carry 1  carry 2
==========================================  =======  =======
antenna 0                                   14       16
antenna 3                                   20       28
==========================================  =======  =======

A carry of 0 has the timing of a carry of 1. Back-to-back instants start
eight cycles apart at a carry of 0 or 1 and sixteen at a carry of 2.

Pilot schedule
--------------

Each user counts its output instants from the last instant with ``frame``
(which is instant 0). Before the first such instant after reset, the count is
undefined and no window is open. With the user's registers ``PILOT_OFFSET``
(O), ``PILOT_LENGTH`` (L, 1 to 512) and ``PILOT_PERIOD`` (P, at least L + 32),
instant ``n`` lies in a window when ``PILOT_CONTROL.enable`` is set, ``n >= O``
and ``(n - O) mod P < L``. Its pilot index is ``(n - O) mod P``. The count has
20 bits, which covers a 10 ms frame, and wraps at ``2^20``. The window test
uses the wrapped count. A length of 0 never opens a window.

The resampler keeps ``(n - O) mod P`` as a counter that restarts when ``n``
reaches O, so there is no divider. A new ``PILOT_OFFSET`` or ``PILOT_PERIOD``
is therefore exact only from the next frame instant on, and the host writes
them while the user's windows are disabled, as for the loop registers.
``PILOT_CONTROL.enable`` gates only the window test, and the count runs
regardless.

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
an approaching user, whose carrier arrives high. ``C_k`` and ``S_k`` are read
as unsigned 16-bit numbers, which is why cos and sin need 17 bits.

The phase step and the table read of an instant do not depend on its
samples, so they are done before the samples arrive. The resampler announces
each instant four cycles before its antenna 0 sample leaves, with the user
and ``f`` (``next_valid``, ``next_user``, ``next_freq``), when the I of
antenna 0 leaves its fifth pipeline stage. The NCO adds the low halves of
``phi`` and ``f`` in the announcing cycle and the high halves with the carry
in the next, where it writes ``phi`` back and registers the table address.
The table word is registered two cycles later, with the quadrant applied as
a sign for cos and for sin, in the cycle before antenna 0 arrives. The last
sample of the previous instant has been multiplied by then.

=====================================  ======================================================
cycle after the announcement           step
=====================================  ======================================================
0                                      low half of ``phi + f``
1                                      high half, ``phi`` written, table address registered
2                                      table read
3                                      table word registered as cos and sin
4                                      antenna 0 arrives
=====================================  ======================================================

Each sample then spends one cycle on I and one on Q in the two multipliers
(one for cos, one for sin), and one on the final sums, so the NCO output
follows its input by three cycles (``in_valid`` to ``out_valid``). The
products stay in carry-save form. The I cycle forms ``I cos`` and ``I sin``,
and the Q cycle forms ``Q cos - I sin`` and ``Q sin + I cos`` with the
rounding constant, where the ``I sin`` rows enter inverted and a correction
of 2 completes their negation. The third cycle adds each row pair, rounds and
saturates. A sample must arrive at least two cycles after the previous one,
which the slot structure guarantees.

A ``PHASE`` write of a user in either cycle of its step leaves the written
value, and the table read of that instant still uses the stepped phase. A
``SINE_DATA`` access waits for a cycle in which no table address of an
instant is registered.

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

The sum starts afresh at pilot index 0, so a window that a frame start cuts
short never ends and is dropped. ``C_a`` is exact in 27 bits for the real part
and 26 bits for the imaginary part. The real part needs the extra bit only in
one corner: a 512-instant window whose samples and pilots are all
(-32768, -32768) sums to exactly 2^25. At the end of the window:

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

The normalization takes two cycles: the leading one of ``u`` is found and
registered in the first, and ``D`` is shifted in the second.

Iterations 14 and 15 only move ``z`` (their steps are 1 and 0), so the tracker
runs ``x`` and ``y`` through iteration 13 and adds the step of iteration 14
from the sign of the final ``y``. The angle is then ready seven cycles after
the normalization, and it equals the sixteen-step result exactly. The seven
cycles are separate pipeline stages, so every shift is fixed wiring. Each
stage sums every outcome of its two iterations straight from the stage inputs
and picks one with the signs of ``y`` and of the middle ``y``, so only the
middle sign waits for an adder. In stages 2 to 7, ``x1 >>> n`` is written as
``(x >>> n) + ((y >>> (n - 1)) >>> n)`` plus the carry out of the ``n`` low
bits that the shift drops (and likewise for ``y1``). Stage 1 does the same for
each quadrant. There ``x1 = a x + b y`` and ``y1 = c x + e y`` with signs
``a``, ``b``, ``c`` and ``e`` set by the quadrant, and ``y1 >>> 1`` is
``c (x >>> 1) + e (y >>> 1) + floor((c x[0] + e y[0]) / 2)``.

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

Two 25x18 multipliers do all the loop products of a window. From the second
cycle after the window end they form ``SK`` and ``S * I`` from the user's
registers of that moment. In the CORDIC's last cycle they multiply ``SK`` by the
registered angle ``z6``, which is known before iterations 12 to 14, and in the
next cycle they multiply the registered ``theta`` by ``Ki`` and ``Ksum``. The missing steps and the wrap at
pi are exact corrections:

.. code-block:: text

    theta * SK = z6 * SK + delta * SK - 65536 * w * SK

where ``delta`` (odd, -5 to 5) is the sum of the last three steps and ``w`` is
+1 or -1 when ``z6 + delta`` leaves the 16-bit range, else 0. For ``u = 0``
the angle stays 0 throughout, so ``delta = w = 0``. The sums for the new
``I``, ``f`` and ``r`` are registered in the loop, and they are saturated on
their way into the user's registers in the cycle after.

Window outcomes
---------------

Each user keeps ``prev_valid`` (``C[k-1]`` is usable) and ``hold`` (the pilot
count may be misaligned):

* an instant with ``loss`` sets ``hold`` and clears ``prev_valid``;
* an instant with ``frame`` clears ``hold`` and ``prev_valid`` (windows are
  counted from it, and a window of the previous frame is no reference);
* a window that ends while ``hold`` is set is ignored;
* a window that did not start at pilot index 0 is ignored (it was entered
  late, with ``PILOT_CONTROL.enable`` set inside it, so part of its sum and
  its read-ahead pilots are missing);
* a window that ends with ``prev_valid`` clear stores its ``C`` and sets
  ``prev_valid``;
* otherwise ``theta`` is computed and stored in ``THETA``; if
  ``PILOT_CONTROL.update`` is set, ``I``, ``f`` and ``r`` take their new
  values, and ``lock`` becomes ``|theta| <= LOCK_LIMIT``.

The rules apply in the order listed. An instant with both ``loss`` and
``frame`` therefore leaves ``hold`` clear, which is the case for the first
instant after every restart. A window that is not ignored keeps its ``C`` as
the ``C[k-1]`` of the next window, whether or not it computed ``theta``.

Every window end is reported to the resampler as done, whatever its outcome,
so the resampler never waits for an update that will not come. ``loss`` also
clears ``lock``, from the user's next instant on, so the beat of the instant
with ``loss`` still shows the lock it started with. The tracker takes the
loss only when the instant's antenna 0 sample reaches it, about 17 cycles
after the start, while the user's next instant can start 8 or 16 cycles
after it. The resampler therefore keeps a flag per user from the read that
finds the gap until the tracker takes that instant (``loss_taken``), and an
instant that starts while it is set starts with ``lock`` at 0. After a window that
updates ``I``, ``f`` and ``r``, the user's next instant carries ``update``,
even when the new words equal the old ones.

Latency
-------

The count starts in the cycle of the resampler's ``out_valid`` for the last
pilot sample (antenna 3 of the window's last instant), 20 cycles after the
start at a carry of 1, since the loop closes at the resampler. The correlator
stands next to the NCO, and pilot words are read ahead of the samples that use
them.

==========================================================  ===========
step after the last pilot sample leaves the resampler        core cycles
==========================================================  ===========
derotation in the NCO                                        3
register hop to the correlator, with the pilot selected      1
final multiply-accumulate, real part                         2
differential product of antenna 3 and the sum                3
normalization of D                                           2
CORDIC, iterations 0 to 13 at two a cycle                    7
f and r, side by side                                        3
update of the user's registers                               1
transfer to the NCO and resampler                            2
total, against the bound of 24                               24
==========================================================  ===========

The tracker takes 21 of these cycles. ``window_done`` rises 19 cycles after
the derotated last pilot sample reaches the tracker, for every window, and
with ``user_ratio``, ``user_freq`` and ``user_lock`` already updated. No cycle
is left to spare, so a longer NCO or tracker pipeline breaks the bound. The
differential products of antennas 0 to 2 are formed while antenna 3 is still
arriving. The product of antenna 3 takes three cycles because the real part
of ``C`` is ready one cycle before the imaginary part, and it is multiplied
first. An RTL assertion in the tracker
holds the bound of 24 cycles for every window. It takes the NCO delay from the
package constant ``NCO_LATENCY`` and adds the two transfer cycles to
``window_done``, so a change of either pipeline moves the check with it.

The pilot of an instant is selected when its antenna 0 sample reaches the
tracker, which is why the hop is needed: the user is not known before. Each
user has three pilot registers, filled from its pilot memory ahead of use:
the pilot its next instant is expected to need, the other half of that word,
and pilot 0. Inside a window this costs one read every two instants, and one
read of word 0 after each window. A window restarted by a frame start at
pilot index 0 takes pilot 0 from its own register, since the expected pilot
was the next one of the cut window. A ``PILOT_DATA_HI`` write updates these
registers when they hold the written word, and it waits until no read of the
memories is in flight.

Register writes and updates
---------------------------

A register write to ``FREQ`` sets ``I`` and ``f``; one to ``RATIO`` sets
``r``; one to ``MU`` sets ``mu``; one to ``PHASE`` sets ``phi``. When a write
and a tracker update reach the same word in the same cycle, the write wins
for that word and the update still sets the others. The loop reads ``I`` for
the new ``I`` and ``f`` one cycle before the update, so a ``FREQ`` write in
that cycle is treated as if it came with the update: it keeps its ``I`` and
``f``, and the update still sets ``r``. ``Rbase`` and ``SK`` are formed from
``I``, ``S``, ``Kp`` and ``Ki`` about ten cycles before the update, so
``LOOP_KP``, ``LOOP_KI`` and ``SCALE`` are written while the user's windows
are disabled.
The tracker takes ``frame`` and ``loss`` from the antenna 0 sample of an
instant; the resampler repeats them on all four samples.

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

The beat's flags are those of its antenna 3 sample, which carries the same
instant fields as the other three, and ``saturation`` is the OR over the four
samples. ``beat_credit`` pulses in the cycle after the transfer. With
``m_axis_tready`` high, a credit is back in time for a start 28 cycles after
the start of its own instant:

=============================================  =====
step after the start of the instant            cycle
=============================================  =====
antenna 3 leaves the resampler                 20
antenna 3 reaches the stream output (NCO)      23
beat in the queue                              24
beat on the pins, transfer                     25
``beat_credit``                                26
next start that can use the credit (even)      28
=============================================  =====

Four credits cover 32 cycles of instants at a carry of 1, so the pipeline
never holds the resampler back while the stream is accepted.

A beat is written antenna by antenna straight into the tail of the two-entry
queue. When antenna 0 arrives at a full queue, at most three beats are
stored, so the skid entry is free and the head leaves in that same cycle.
Each antenna slice of a queue entry has its own clock gate.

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

A few cases are settled as follows:

* If the core's acknowledge and its reset reach the ``reg_clk`` side in the
  same cycle, the reset wins and the request completes as aborted.
* ``BRIDGE_STATUS`` never reaches the core, but it is taken, like every other
  request, only while the core is out of reset.
* ``reg_rdata`` is zero when a write is acknowledged.
* The host is expected to lower ``reg_req`` while ``reg_rst_n`` is asserted. A
  request that is still raised when the reset ends counts as a new transfer.

On the core side a transfer that was withdrawn by ``reg_rst_n`` still runs to
its end on the register bus, but it is not acknowledged. A new request that
rises meanwhile is held until the bus is free and is then executed. We do this
because the bus cannot abandon an access that a unit has already started.

``csr`` takes the request fields in the cycle of ``req_valid`` and decodes
them in the next cycle, so every address bit it decodes comes from its own
flip-flops. The block registers and unmapped addresses are answered there,
with ``req_done`` two cycles after ``req_valid``. A unit's answer can come
from the far end of the strip, so ``csr`` takes ``bus_rdata`` in every cycle
of a bus access and relies on the units driving zero until they answer. Only
the fall of ``bus_valid`` and ``req_done`` depend on ``bus_ready``, each
through a single gate, and both follow in the next cycle. A bit of ``EVENTS`` that is
set by its event in the same cycle as a write clears it stays set, so no event
is lost. ``irq`` is taken from a flip-flop, because it feeds a synchronizer.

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
reset: the lanes ignore their pins, ``m_axis_tvalid`` is low, and the register
port takes no transfer until the core side is out of reset.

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

Both reset pins are sampled like data by their synchronizers, so a pulse only
counts if clock edges catch it. The slowest clock that samples either pin is
``reg_clk`` (10 ns). A pulse of 21 ns, the minimum derived under Reset
lengths, contains at least two rising edges of ``reg_clk`` clear of its two
transitions, so it is captured even if the edges at either end go metastable.
For ``core_rst_n`` this is what lets the ``reg_clk`` side see every core reset
and withdraw a waiting request. Note that a shorter core reset can pass unseen
there, and a request that was waiting for the core then gets no acknowledge
until ``reg_rst_n``. For ``reg_rst_n`` it holds the request level low for at
least two ``reg_clk`` cycles, far longer than the three core cycles the core
needs to see it fall. The core and lane clocks are faster, so the same figure
covers them.

Clock gating
============

Every core datapath unit has its own clock gate (ICG wrapper with its test
enable on ``scan_en``). Its enable is the unit's functional enable or the
unit's synchronized reset, so a gated unit is reset even when idle.

Register banks that load in only a few cycles of a window or an instant have
a second gate behind their unit's gate, also with its test enable on
``scan_en``. Its enable is the OR of the bank's load conditions, with the
reset added where the bank has a reset value. No gate sits behind a second
gate, so every clock pin stays at most two gates below its tap.

======================  ============================  ==============================================================================
unit                    second gate                   registers behind it, and enable
======================  ============================  ==============================================================================
``tracker``             ``u_window_gate``             CORDIC and loop (``d_valid`` or either busy)
``tracker``             ``u_register_gate``           user registers (a result or an owned bus write)
``tracker_correlator``  ``g_entry[e].u_gate``         accumulator pair of entry ``e`` (its stage 2 or stage 3 load)
``tracker_correlator``  ``u_previous_gate``           previous window's sums (``stage_last`` 3 or 4)
``tracker_correlator``  ``u_end_gate``                Booth parts, differential products, running sums and D (``stage_last`` 2 to 5)
``tracker_pilot``       ``u_first_gate``              pilot 0 of each user (a read or a window write of index 0)
``farrow``              ``u_settings_gate``           pilot settings (an owned bus write)
``farrow``              ``u_schedule_gate``           pilot schedule state (once an instant)
``farrow``              ``u_taps_gate``               taps (a sample in process)
``farrow``              ``history[c].u_gate``         history of user ``c`` (``process_last`` of that user)
``ubuf``                ``g_queue[c].u_gate``         event queue of user ``c`` (a push or a pop)
``axis_out``            ``entry[k].slice[a].u_gate``  antenna ``a`` of queue entry ``k`` (its sample)
======================  ============================  ==============================================================================

A second gate's clock input sits one gate and one leaf buffer above the
flops, about 40 to 65 ps earlier at SS, so its enable has that much less
time than the same condition at a data pin. Enables that come from the bus
address across the strip or from the NCO's outputs therefore stay out of
second gates (the NCO's phases, the drop counters and the pilot tags stay on
their units' gates).

Reset lengths
=============

Both reset pins are asynchronous, and each reset synchronizer samples its pin
like data. A low pulse of length ``L`` is sampled cleanly at no fewer than
``floor((L - w) / T)`` rising edges of a clock of period ``T``, where ``w`` is
the sampling window of the first stage. We allow 0.1 ns for ``w``, which covers
the setup and hold of the first stage (about 25 ps and 20 ps at SS), the clock
uncertainty and the difference between the rise and fall delays from the pin.

Every domain that must see a reset has to sample it at two edges, so that its
synchronized reset is asserted for two cycles. A gated flip-flop with a reset
value takes every edge at which its unit's synchronized reset is asserted,
because that reset is part of every gate's enable above it, so two cycles of
reset give it the two edges it needs. The second gates of the accumulators,
the previous window's sums, pilot 0 and the event queues have no reset in
their enables, and the flops behind them have no reset value.

==============  ==============================  ==========  ========  ============
reset           seen by                         clock       period    pulse needed
==============  ==============================  ==========  ========  ============
``core_rst_n``  the core's own synchronizer     core_clk    0.889 ns  1.9 ns
``core_rst_n``  the four lane start             rx_fclkN    2.035 ns  4.2 ns
                synchronizers
``core_rst_n``  the ``reg_clk`` side            reg_clk     10 ns     20.1 ns
``reg_rst_n``   the ``reg_clk`` side            reg_clk     10 ns     20.1 ns
==============  ==============================  ==========  ========  ============

Nothing else lengthens the pulse. Every flip-flop resets at the first edge at
which it samples its synchronized reset. The two handshakes that a core reset
interrupts do not depend on the pulse either. The core holds each lane reset
request until the lane has acknowledged it, and the register port completes a
waiting request by its abort rule. Both resets must therefore be held low for
at least 21 ns, which is two ``reg_clk`` periods and the window, rounded up to
a whole nanosecond. A shorter pulse can reach some domains and miss others, and
the block does not handle that. ``CONTROL.lane_reset`` needs no minimum,
because the core holds the lane's request until the lane acknowledges it.

After the pin rises, each synchronized reset releases at the second or third
edge of its clock. The core is running again within 2.7 ns and the
``reg_clk`` side 10 to 30 ns after the pin, so a register access that follows a
core reset always finds the core out of reset. A lane whose clock is stopped
during the pulse misses its start reset. That is harmless, because its divider
counts from any state.

The testbench's ``resets`` run applies each reset for exactly 21 ns, alone and
together, from a random start state and in every cycle of a transfer between
the clocks.

Crossings and synchronizers
===========================

Every crossing is either a level through a two-stage synchronizer
(``sync_cell``, or ``reset_sync`` for a reset pin) or data that are held still
and read only after a synchronized qualifier says so. The FIFO pointers are
Gray-coded and synchronized bit by bit, and one bit changes per word.
``CONTROL.lane_enable`` acts in the scheduler alone and does not cross.

The rate column gives an upper bound on the changes per second at the
synchronizer input, which is what the failure rate below depends on.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 30 8 18

   * - crossing
     - from
     - to
     - scheme
     - stages
     - rate at the input
   * - lane FIFO write pointer, 4 bits
     - rx_fclkN
     - core_clk
     - Gray code
     - 2
     - 122.88 M/s
   * - lane FIFO storage, 8 x 33 bits
     - rx_fclkN
     - core_clk
     - read as data, qualified by the synchronized write pointer
     - none
     - 122.88 M words/s
   * - lane FIFO read pointer, 4 bits
     - core_clk
     - rx_fclkN
     - Gray code
     - 2
     - 122.88 M/s on average
   * - ``lane_locked``
     - rx_fclkN
     - core_clk
     - level
     - 2
     - 13.7 M/s (one change per nine words)
   * - ``word_toggle``
     - rx_fclkN
     - core_clk
     - toggle, change detected after the synchronizer
     - 2
     - 122.88 M/s
   * - ``lane_reset_req``
     - core_clk
     - rx_fclkN
     - four-phase handshake
     - 2
     - 50 M/s
   * - ``lane_reset_ack``
     - rx_fclkN
     - core_clk
     - four-phase handshake
     - 2
     - 50 M/s
   * - register request
     - reg_clk
     - core_clk
     - four-phase handshake, rising edge acts
     - 2
     - 50 M/s
   * - register address, direction and write data
     - reg_clk
     - core_clk
     - held from the request until the acknowledge
     - none
     -
   * - register acknowledge
     - core_clk
     - reg_clk
     - four-phase handshake
     - 2
     - 50 M/s
   * - register read data
     - core_clk
     - reg_clk
     - held by the core, qualified by the synchronized acknowledge
     - none
     -
   * - ``reg_irq``
     - core_clk
     - reg_clk
     - level from a flip-flop
     - 2
     - 50 M/s
   * - ``core_rst_n`` to the core
     - pin
     - core_clk
     - reset synchronizer
     - 2
     - 50 M/s
   * - ``core_rst_n`` to each lane (start reset)
     - pin
     - rx_fclkN
     - reset synchronizer
     - 2
     - 50 M/s
   * - ``core_rst_n`` to the ``reg_clk`` side
     - pin
     - reg_clk
     - reset synchronizer
     - 2
     - 50 M/s
   * - ``reg_rst_n``
     - pin
     - reg_clk
     - reset synchronizer
     - 2
     - 50 M/s

The 50 M/s of the control levels is far above their real use. A register
transfer takes at least four ``reg_clk`` cycles and moves each handshake level
twice, and ``reg_irq`` changes at most twice per transfer. The lane reset
request changes only when a cause comes or goes (a register write, a core
reset, or a clock called dead after 32 core cycles). We take the same figure
for the reset pins.

Every crossing path, held data included, is bounded by a maximum delay of one
``core_clk`` period (0.889 ns) without clock latency. Held data are launched no
later than the qualifier that releases them, and the qualifier takes at least
one destination period to pass the second stage, so the data have settled when
they are used. The bits of a Gray pointer arrive within one ``core_clk`` period
of each other, far less than the four lane cycles between two changes.

Failure rate
------------

The synchronizers are sized with the failure-rate model of "Performance
Parameters Related to the Synchronization of Clocked Systems". A flip-flop is
marginally triggered when a data edge falls inside its glitch window of width
``w`` about the clock event (Section 2.2). For data edges that come at a rate
``lambda``, independently of the clock, this happens at a clock event with
probability ``P_M = lambda w``, and the flip-flop is then still unresolved after
a time ``t`` with probability ``exp(-(t - k) / tau)``. Section 5.5 gives the
failure probability of a system of fixed-period modules as the product of
these terms and the number of clock events, summed over the modules. We count
every synchronizer that is still unresolved when its second stage samples it
as a failure. Per second, a synchronizer clocked at ``f_c`` therefore fails at
the rate below, the rates of all synchronizers add, and the block's MTBF is the
inverse of the sum.

.. code-block:: text

    rate = f_c * lambda * w * exp(-(t - k) / tau)
    MTBF = 1 / (sum of the rates over every synchronizer of the block)

We take ``tau = 15 ps`` and ``w = 20 ps`` at the slow corner (SS, 0.63 V,
100 C), as the requirements ask. A first stage has one period of its clock to
resolve before the second stage samples it, less its own clock-to-output, the
wire between the stages and the setup of the second stage, which is the point
that Section 4.4 of the same paper makes about the logic between a flip-flop
and the place where its output is used. No resolution time is counted after
the second stage. ``lambda`` is the rate at which the one bit changes, so
each bit of a 4-bit Gray pointer that moves 122.88 M times a second sees a
quarter of that rate.

The plan took 130 ps for the clock-to-output and the setup (``DFFHQNx1`` at
SS) and no wire, which leaves ``t - k = 758.9 ps`` at ``core_clk``, and the
block came to 9.9e6 years. The routed block replaces that assumption with each
first stage's own figure. ``scripts/mtbf.tcl`` takes the setup slack at SS of
the timed path from each first stage to its second stage, with extracted
parasitics, as ``t - k``. That slack is the period less the clock-to-output,
the wire and the setup, corrected for the clock skew between the two stages.
It also loses the 27 ps setup uncertainty and the 5% derates, so it is
slightly pessimistic. The path from a first stage to the next flip-flop's scan
input is left out, because ``scan_en`` holds it off in function.

The synchronizers into ``core_clk`` decide the block's figure. Their 30 bits
see 1.34 G changes per second together, so the block stays above 1,000 years
as long as every first stage in ``core_clk`` keeps ``t - k`` of at least
621 ps:

.. code-block:: text

    1.125e9 /s x 1.338e9 /s x 20e-12 s x exp(-t / 15) < 1 / (1,000 x 3.156e7 s)
    exp(-t / 15) < 1.05e-18, so t > 621 ps

Every 15 ps that a synchronizer loses to skew or wire between its stages
multiplies its failure rate by e, so the two stages must sit next to each
other on one clock leaf. The lane and ``reg_clk`` domains keep far more than
1,000 ps and add nothing that shows in the sum.

.. table synchronizer failure rates, written by scripts/doc_tables.tcl

The figures come from the build B run of release 1.6 at 713c28e (``make
mtbf``, which writes ``reports/mtbf.txt``). The input rate is that of the
whole synchronizer, ``t - k`` is that of its worst bit, and the failure rate
is the sum over its bits.

======================================  ============  =========  ===========  ====  ==========  ==========
synchronizer                            into          f_c (MHz)  input (M/s)  bits  t - k (ps)  rate (1/s)
======================================  ============  =========  ===========  ====  ==========  ==========
lane 0 FIFO write pointer               ``core_clk``  1125       122.88       4     741.3       9.15e-16
lane 1 FIFO write pointer               ``core_clk``  1125       122.88       4     739.9       1.01e-15
lane 2 FIFO write pointer               ``core_clk``  1125       122.88       4     737.8       1.03e-15
lane 3 FIFO write pointer               ``core_clk``  1125       122.88       4     736.7       1.17e-15
lane 0 ``word_toggle``                  ``core_clk``  1125       122.88       1     753.9       4.11e-16
lane 1 ``word_toggle``                  ``core_clk``  1125       122.88       1     750.0       5.34e-16
lane 2 ``word_toggle``                  ``core_clk``  1125       122.88       1     752.7       4.45e-16
lane 3 ``word_toggle``                  ``core_clk``  1125       122.88       1     749.1       5.68e-16
lane 0 ``lane_locked``                  ``core_clk``  1125       13.70        1     744.6       8.55e-17
lane 1 ``lane_locked``                  ``core_clk``  1125       13.70        1     736.4       1.47e-16
lane 2 ``lane_locked``                  ``core_clk``  1125       13.70        1     741.7       1.03e-16
lane 3 ``lane_locked``                  ``core_clk``  1125       13.70        1     739.6       1.19e-16
lane 0 ``lane_reset_ack``               ``core_clk``  1125       50.00        1     745.0       3.03e-16
lane 1 ``lane_reset_ack``               ``core_clk``  1125       50.00        1     738.9       4.54e-16
lane 2 ``lane_reset_ack``               ``core_clk``  1125       50.00        1     740.9       3.97e-16
lane 3 ``lane_reset_ack``               ``core_clk``  1125       50.00        1     738.8       4.57e-16
register request                        ``core_clk``  1125       50.00        1     740.6       4.06e-16
``core_rst_n`` to the core              ``core_clk``  1125       50.00        1     749.6       2.23e-16
lane 0 FIFO read pointer                ``rx_fclk0``  491.52     122.88       4     1881.0      3.87e-49
lane 1 FIFO read pointer                ``rx_fclk1``  491.52     122.88       4     1875.9      4.25e-49
lane 2 FIFO read pointer                ``rx_fclk2``  491.52     122.88       4     1885.0      3.07e-49
lane 3 FIFO read pointer                ``rx_fclk3``  491.52     122.88       4     1873.3      4.24e-49
lane 0 ``lane_reset_req``               ``rx_fclk0``  491.52     50.00        1     1879.1      1.94e-49
lane 1 ``lane_reset_req``               ``rx_fclk1``  491.52     50.00        1     1885.4      1.27e-49
lane 2 ``lane_reset_req``               ``rx_fclk2``  491.52     50.00        1     1886.0      1.22e-49
lane 3 ``lane_reset_req``               ``rx_fclk3``  491.52     50.00        1     1884.2      1.37e-49
lane 0 start reset                      ``rx_fclk0``  491.52     50.00        1     1883.2      1.47e-49
lane 1 start reset                      ``rx_fclk1``  491.52     50.00        1     1882.0      1.59e-49
lane 2 start reset                      ``rx_fclk2``  491.52     50.00        1     1848.1      1.53e-48
lane 3 start reset                      ``rx_fclk3``  491.52     50.00        1     1884.3      1.37e-49
register acknowledge                    ``reg_clk``   100        50.00        1     9851.0      6.08e-281
``reg_irq``                             ``reg_clk``   100        50.00        1     9828.7      2.69e-280
``reg_rst_n``                           ``reg_clk``   100        50.00        1     9863.4      2.67e-281
``core_rst_n`` to the ``reg_clk`` side  ``reg_clk``   100        50.00        1     9864.7      2.44e-281
======================================  ============  =========  ===========  ====  ==========  ==========

The 58 bits in 34 synchronizers fail 8.78e-15 times per second together, an
MTBF of 3.61e6 years, which meets the specification's 1,000 years.

For example, the worst bit is
``u_lane_control.g_lane[3].u_toggle_sync.stage[0]``, the first stage of the
lane 3 ``word_toggle`` synchronizer. It sees 122.88 M changes per second,
samples them on ``core_clk`` at 1125 MHz and keeps ``t - k = 749.1 ps``. Its
rate is

.. code-block:: text

    1.125e9 /s x 1.2288e8 /s x 20e-12 s x exp(-749.1 / 15)
      = 2.76e6 /s x 2.05e-22
      = 5.68e-16 /s

which alone gives an MTBF of 5.58e7 years.

.. end of table synchronizer failure rates

Port budgets
============

Lanes
-----

Lane data are valid from 200 ps before to 200 ps after each edge of
``rx_fclkN`` at the pins, and a bit lasts half the 2034.505 ps period, which is
1017.25 ps. Counted from the edge before its capture edge, a bit settles at
most 817.25 ps later (1017.25 - 200), and the bit before it holds until at
least 200 ps later. These are the lane input delays, 817.25 ps maximum and 200
ps minimum, on both edges and against the forwarded clock at its pin. Data and
clock enter side by side, so the lane's insertion delay is common to both, and
only the difference of their paths inside the block counts.

With ``c`` the delay from the clock pin to a capture flip-flop and ``d`` the
delay from the data pin to the same flip-flop:

.. code-block:: text

    setup slack = 200 ps - (d - c) - t_setup - 41 ps
    hold slack  = 200 ps + (d - c) - t_hold  - 8 ps

The capture flip-flops are scan flip-flops (``SDFHx1`` and ``SDFLx1``), with
about 35 ps of setup and up to 35 ps of hold at SS. At the offset limit of 60
ps the setup margin is 64 ps (``d - c = +60 ps``) and the hold margin is 97 ps
(``d - c = -60 ps``). The offset is taken at each flip-flop against its own
clock arrival, so the skew between capture flip-flops is part of it.

Shift mode keeps the same figures. The D pins of the scan flip-flops keep their
setup checks while ``scan_en`` is high, and half a 10 ns period counted from
the rising edge would put the data exactly on the falling capture edge.

Other ports
-----------

The other budgets are counted from the mean arrival of the port's clock at the
flip-flops. The block may spend the period less the external delay and the
setup uncertainty, and an input also spends the setup of the capturing
flip-flop (about 35 ps).

The constraints take the flip-flop nearest the mean as the budgets'
reference when they are read, so the reference follows whatever
parasitics are loaded then. Sign-off reads the parasitics first. The
flow's global-route repair and its routed ECO therefore read the
constraints again once their own parasitics are in place, since a
reference chosen earlier can sit 10 ps or more off the mean and moves the
hold of every input port with it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 16 10 18

   * - ports
     - mode
     - period
     - external delay
     - uncertainty
     - left in the block
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` (out)
     - func
     - 888.9 ps
     - 400 ps
     - 27 ps
     - 462 ps
   * - ``m_axis_tready`` (in)
     - func
     - 888.9 ps
     - 445 ps
     - 27 ps
     - 382 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - func
     - 10 ns
     - 4.0 ns
     - 27 ps
     - 5.94 ns
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq`` (out)
     - func
     - 10 ns
     - 4.5 ns
     - 27 ps
     - 5.47 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 7 (core_clk)
     - func
     - 888.9 ps
     - 444.4 ps
     - 27 ps
     - 382 ps in, 417 ps out
   * - ``scan_in``, ``scan_out`` of chains 8 to 11 (lanes, inputs from the
       falling edge)
     - func
     - 2034.5 ps
     - 1017.3 ps
     - 41 ps
     - 941 ps in, 976 ps out
   * - ``scan_in``, ``scan_out`` of chain 12 (reg_clk)
     - func
     - 10 ns
     - 5 ns
     - 27 ps
     - 4.94 ns in, 4.97 ns out
   * - every timed port except the lane data
     - shift
     - 10 ns
     - 5 ns
     - 27 or 41 ps
     - at least 4.92 ns
   * - ``rx_data*``, ``rx_strobe*``
     - both
     - 1017.25 ps bit
     - 200 to 817.25 ps
     - 41 ps setup, 8 ps hold
     - 64 ps setup, 97 ps hold at a 60 ps offset

The stream outputs come from flip-flops next to their pins in the window. A
flip-flop and a buffer take about 150 ps at SS, so about 310 ps are left for
the route and for a launching flip-flop that is late against the mean.
``m_axis_tready`` goes straight into a flip-flop of the skid buffer by its pin,
and a buffer and the route take about 50 ps of its 382 ps. The register port
uses a few hundred picoseconds of its budgets, because ``reg_bridge`` sits at
its pins. The scan pins are on the east edge, so the stitching starts and ends
every core chain in the east part of the strip to keep the 382 ps and 417 ps
paths short. A core chain on a west slice reaches its slice through shift
paths between flip-flops, which have the whole shift period. The lane and
register chains start and end on their flip-flops nearest the pins, which lie
360 to 500 um away, well within budgets of 1017 ps and 5 ns. After the clock
trees, each chain is ordered again leaf by leaf, from the latest clock
arrival to the earliest, so that a shift path seldom captures on a later
clock than the one it was launched on and needs few hold buffers.

``scan_en`` is held at 0 in function and timed in shift. The tester moves it
only in a shift period in which no clock pulses, inside the first half of
that period, so its budget is half the shift period against ``core_clk``,
with a minimum of 0, into the scan enables of every domain. The lanes'
falling-edge capture flops then take it at the falling edge after the next
(a multicycle of 2, which the scan shift simulation asserts), and the
first-stage bound of the synchronizers covers their D pins only.
It reaches about 14,800 scan enable pins, which the placer's repair would
chain through some 50 buffers along the rows (6 ns). The placement stage
therefore builds its tree by location: a leaf buffer for each 12 x 12 um bin
of pins, two levels above them and the port buffer on top
(``flow/scan_enable_tree.tcl``). Before routing the flow repairs the tree's
hold with 10 ps more than sign-off asks, because the routed repair only
swaps thresholds and cannot slow its buffers. A budget of half the
functional period (444.4 ps) could not be met from the east edge: on a
placed design the tree took 725 ps at SS to the far end of the strip.

Every minimum delay outside the lanes is 0. An input flip-flop whose clock
arrives later than the mean then needs a path longer than that lateness plus
its hold and the 8 ps uncertainty, and the flow's hold repair adds the
buffers. Routing takes up to about 18 ps from the scan chain heads behind
``scan_in[0]`` to ``scan_in[7]``, which lie in the tracker's loop and take
the clock about 34 ps after the mean at FF, so global routing repairs them
with 30 ps of hold beyond sign-off's.

Floorplan and clocking
======================

Planned size
------------

The requirements estimate about 50,000 cells, and the plan before the first
synthesis came to about 48,000. The block has about 105,000 standard cells at
synthesis and about 118,500 after routing, with T = 6 taps per branch. The
first synthesis ("First synthesis of the full RTL" in the run records) found
the reason. ABC's delay mapping at the core period gives about 1,500 ASAP7
cells for a 16 x 16 multiplier, where the plan took a few hundred, and the
design has many of them. T moves the filterbank alone, by about 2,000 cells a
tap, so no T from 6 to 10 comes near 50,000. We use T = 6, the smallest that
the requirements allow, and nothing else is padded or cut to move the count.

``make unit-cells`` counts the cells of each unit. At synthesis they come
from the unit counts that synthesis writes before it flattens the block. On
the routed database every cell that synthesis named (registers and clock
gates) carries its unit in its name. The unnamed cells are numbered, and
yosys numbers them unit by unit in the order of the instance names, so each
unit holds one range of numbers, which the script derives from the
synthesized netlist and the unit counts. The flow's own cells are counted apart: the clock tree
(everything that the clock ports reach through buffers and gates), hold
buffers, repair buffers and port buffers.

.. table cells by unit, written by scripts/doc_tables.tcl

The counts come from the build B run of release 1.6 at 713c28e (``make
unit-cells``).

====================  =========  =======  ======
unit                  synthesis  routed   change
====================  =========  =======  ======
``u_tracker``         56,558     52,558   -4,000
``u_farrow``          17,043     16,241   -802
``u_pfb``             12,795     12,081   -714
``u_nco``             5,437      5,141    -296
``u_ubuf``            3,257      2,956    -301
``u_input_sched``     1,962      1,745    -217
``u_axis_out``        1,960      1,829    -131
``u_lane0``           1,075      1,044    -31
``u_lane1``           1,057      1,031    -26
``u_lane2``           1,057      1,031    -26
``u_lane3``           1,057      1,031    -26
``u_csr``             592        551      -41
``u_reg_bridge``      517        483      -34
``u_lane_control``    194        188      -6
top level             51         50       -1
cells from synthesis  104,612    97,960   -6,652
clock tree                       1,719
hold buffers                     1,461
repair buffers                   7,631
port buffers                     245
tie cells                        106
standard cells        104,612    109,122
macros                22         22
====================  =========  =======  ======

.. end of table cells by unit

The flow takes out about 6,800 of the synthesized cells, all of them
buffers, and adds the clock tree, hold buffers and repair buffers. Most hold
buffers lead to scan inputs (``SI``). A scan path runs straight from one flop
to the next, so wherever the next flop's clock arrives later, the path needs
delay at FF, and the core tree's skew makes that common. Repair buffers come
from the electrical and timing repair after placement and global routing.

The tracker has over half of the block's cells. Its size follows from the
24-cycle bound of the Tracker section and not from its average load. A window
ends at most once per user instant, but the arithmetic after its last pilot
sample has to finish within the tracker's 21 cycles, so every step runs at
full width in the cycles that the latency table gives it, and nothing can be
shared over more cycles. The tracker therefore holds:

* two 16 x 16 multipliers for the correlation, in radix-4 Booth form with
  carry-save trees;
* two 27 x 27 multipliers for the differential product, each a 15-row
  carry-save tree 55 bits wide, followed by the running sums of ``D`` and
  ``-D`` over the antennas;
* the normalization and a CORDIC unrolled into seven stages, where each stage
  sums every outcome of its two iterations and picks one, so it holds four
  candidate sums for each of ``x`` and ``y``;
* two 25 x 18 multipliers for the loop, each with one cycle for its product;
* the correlations ``C`` of the current and the previous window for 16
  (user, antenna) pairs, 1,696 flip-flops, and the user registers.

Each of these already does as much in sequence as the bound allows. The
correlator takes the real products in one cycle and the imaginary ones in the
next, and the loop's two multipliers serve the whole window one product after
another. A CORDIC that ran one iteration a cycle would need seven more cycles,
and the latency table has none to spare. ``reports/unit_cells.txt`` also
counts the tracker's named registers by part, and the correlator holds the
most.

Outline
-------

The block is a strip between the converter front end to the south and the
uplink L1 block to the north, and it must be at least five times as wide as it
is tall. Its size follows from the standard-cell area, which the trial
synthesis gives. Until then we used a first estimate. The frozen outline
takes the cell area after the scan swap at the floorplan of the frozen RTL
(``reports/2_1_floorplan.txt`` of 56dddb4) and keeps the aspect of 5.4 : 1.

==========================================  ===============  ==============
item                                        first estimate   frozen outline
==========================================  ===============  ==============
standard cells after scan, ``A_c``          8,000 um2        14,865.9 um2
macros, ``A_m``                             10,334 um2       10,334.1 um2
utilization, ``U``                          53%              53%
core area, ``(A_c + A_m) / U``              34,600 um2       47,552.0 um2
height, ``H``                               80 um            93.96 um
width, core area / ``H``                    430 um           506.09 um
aspect                                      5.4 : 1          5.39 : 1
==========================================  ===============  ==============

The height holds the macro row (46.8 um at the history macro) and a logic band
under it, about 30 um at the first estimate. The synthesized area at the same
aspect gives a height of 94 um, so the band below the history macro is about
47 um tall in the frozen outline.

======================  =====  ===============  ===========
macro                   count  size (um)        area (um2)
======================  =====  ===============  ===========
``fakeram7_64x256``     1      33.25 x 46.8     1,556
``fakeram7_256x32``     17     8.36 x 42.0      5,969
``fakeram_256x64``      4      16.72 x 42.0     2,809
total                   22                      10,334
======================  =====  ===============  ===========

Macro row
---------

The macros stand in one row along the north edge. From west to east:

#. the filterbank history, with its pins facing east (``MY``)
#. eight user buffers
#. the window for the stream pins, in the middle of the edge
#. the sine table
#. eight user buffers
#. the four pilot memories

Every kit macro has its signal pins on M4 along one side edge (the west edge in
``R0``), with the clock pin at the top corner. Apart from the history macro,
neighbours stand back to back in pairs, one in ``R0`` and one in ``MY``, so
that each channel between two pairs faces the pins of two macros. A channel of
about 5 um brings them down to the band. Macros and channels take about 300 um
of the row, which leaves about 130 um for the window at a width of 430 um
(163.8 um in the frozen outline).

Logic band
----------

Under the row runs the logic band, and each unit sits by the pins and macros
it talks to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - place
   * - ``reg_bridge``, ``csr``
     - west end, under the history macro, by the register port pins
   * - ``lane_rx`` 0 to 3
     - south edge, between about 0.08 and 0.35 of the width, each at its own
       pins
   * - ``input_sched``, ``pfb``
     - above the lanes, against the pin side of the history macro
   * - ``ubuf``
     - under its two groups of buffers, with the read select beside ``farrow``
   * - ``farrow``, ``nco``, ``axis_out``
     - under the window, ``axis_out`` at the stream pins
   * - ``tracker``
     - the correlator beside ``nco``, the rest to the east under the pilot
       memories

The filterbank reads a history word and writes it back in every slot, so it
needs the macro's pins close. At about 10,000 cells it takes about 3,000 um2 at
the local density, while the band under the history macro offers 33 x 33 um,
about 1,100 um2. It therefore sits east of the macro, against its pins and
above the lanes that feed it. The pilot memories are far from the correlator,
which is acceptable because their words are read ahead of the samples that use
them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 75 15

   * - edge
     - pins
     - count
   * - west
     - ``core_clk``, ``core_rst_n`` and the register port (``reg_clk``,
       ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``),
       on the band below the history macro
     - 88
   * - north
     - ``m_axis_tdata[127:0]``, ``m_axis_tuser[7:0]``, ``m_axis_tvalid``,
       ``m_axis_tready``, in the window
     - 138
   * - south
     - ``rx_fclkN``, ``rx_dataN[3:0]``, ``rx_strobeN`` for lanes 0 to 3, in
       lane order from west to east, each lane's six pins together
     - 24
   * - east
     - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - 27

Layers
------

Macros block M1 to M4 only, so signals on M5 to M7 cross the row. Signals are
routed on M1 to M7, the specification's top routing layer. The power grid has
M1 rails, straps on the middle layers, a macro grid on M5 over the macros' M4
power stripes, and a top mesh on M8 and M9 that carries the block's supply
pins.

Core clock
----------

The insertion delay of ``core_clk`` is the propagated latency from the
``core_clk`` pin to the clock pin of a register or macro, at one corner. The
skew is the largest less the smallest of these latencies over every
``core_clk`` clock pin, gated ones included. Both are taken without the OCV
derates, because the setup and hold analysis applies those itself and
removes their pessimism on the common part of the tree (CRPR). The insertion
delay must be at most 350 ps and the skew at most 80 ps, at SS and at FF.
The project's clock report gives both, and the derated spread for
information.

``core_clk`` enters on the west edge. A trunk of repeaters runs east along
the band at y = 48.6 um and splits as an H-tree into the middles of eight
bins, each 63 um wide and as tall as the core, so every bin is 474 um of
trunk from the pin. The feed from the pin to the middle of the strip runs
at the pin's own height (45.9 um), below the trunk's line. On that line it
took the track next to the left branch for 126 um, and the coupling made
the left half about 5 ps later than the right at both corners. The trunk and tap nets are routed on M6 and M7 under a
non-default rule of triple width and double spacing. The deck forbids an
even multiple of the minimum width on M4 to M7 (rule M6.W.3), so a double
width cannot be drawn. At triple width M6 has about 4.0 ohm/um. We keep the
layer's 0.176 fF/um for the capacitance. Every stage times the clock nets
with these two figures, but the extraction rules, which sign-off uses as
well, give M6 and M7 one resistance per micron whatever the drawn width
(11.9 and 12.5 ohm/um). The routed trunk is therefore extracted at three
times the planned resistance (1,709 ohm over the 127 um of its first stage,
vias included, in the release 1.1 run).

We keep the triple width. In the extraction it buys nothing, since the
resistance per micron is the layer's whatever the width, and a wider wire
has more capacitance to the layers above and below, not less. On the drawn
wire it still gives about a third of the minimum-width resistance and three
times the cross-section for the clock's current, which is margin against
electromigration. The rule also makes the router reserve the tracks that
the wide wire and its double spacing cover, which keeps other wires further
off and lowers the trunk's coupling. The extraction
models neither the lower resistance nor the current density, and no run of
the project has measured electromigration.

Chains of repeaters on M6 at double width (5.9 ohm/um, the first form of
this rule) gave at SS:

==================  ========  ==========  ==========
repeater (SLVT)     spacing   delay       slew
==================  ========  ==========  ==========
``BUFx12f``         60 um     0.40 ps/um  19 ps
``BUFx12f``         100 um    0.31 ps/um  31 ps
``BUFx12f``         130 um    0.29 ps/um  41 ps
``BUFx12f``         160 um    0.27 ps/um  54 ps
``BUFx16f``         130 um    0.29 ps/um  38 ps
``BUFx24``          130 um    0.32 ps/um  37 ps
==================  ========  ==========  ==========

The trunk therefore has a ``BUFx12f`` about every 126 um. Its branches are
253, 126, 63 and 32 um long, which gives one repeater each and two on the
first. At the chains' 0.29 to 0.31 ps/um the 474 um from the pin to a tap
take about 145 ps at SS, but those chains had half the extracted
resistance.

Below its tap every clock pin is exactly three cells down: a first gate
level, a second gate level and a leaf buffer. Every unit has one clock
gate, and the banks listed under Clock gating have a second one behind it.
Where a branch has fewer gates, a ``BUFx4f`` pad takes the place of each
missing one. All gates are ``ICGx4`` (SLVT), whose delay the
``BUFx4f`` follows within 3 ps from 5 to 30 fF at both corners. Each gate is
cloned for every bin that holds its loads, and again so that a clone drives
at most four cells of the next level or six leaf buffers. The first level
sits at the tap, and a bin with more than ten first-level cells gets several
taps side by side, so that every tap drives about the same load. The second
level sits a few microns from the tap towards its leaves. A leaf buffer
drives at most 20 flip-flops of one gate branch and is sized by their number
(``BUFx2`` up to 4, ``BUFx4f`` up to 10, ``BUFx6f`` above). A branch of fewer
than five flip-flops in a bin joins the same branch in the next bin, because
a leaf with one or two flip-flops runs early.

The insertion budget at SS shares the limit of 350 ps out between the
segments of the path from the pin to a clock pin. The trunk's share is drawn
as the repeater table was, from the delay per micron of a straight chain of
``BUFx12f`` about 126 um apart, times the 474 um from the pin to a tap, but
at the extracted 11.9 ohm/um. The straight trunk of the release 1.2 run is
such a chain, and it reached the taps 188.0 ps after the pin at SS, or
0.40 ps/um. The trunk's share is therefore 474 um x 0.40 ps/um, about
190 ps. A first-order Elmore estimate puts most of that rise in the wire. A
126 um stage that ends on a ``BUFx12f`` input (2.34 fF at SS) takes
r x 126 um x (0.176 fF/um x 63 um + 2.34 fF), which is 10.0 ps at 5.9 ohm/um
and 20.1 ps at 11.9 ohm/um. Over the 3.76 stage lengths of 474 um that is
38 ps more, of the 43 ps between the chains' 145 ps and the routed trunk.
The shares below the tap keep their figures, so the budget comes to 320 ps,
30 ps under the limit.

The project's segment report (``make clock-segments``) gives each segment
of the latest and the earliest clock pin against this budget. In the
release 1.2 run (9115bab), without derates, it read:

============  ===========  ===========  ===========
segment       budget (ps)  SS latest    SS earliest
============  ===========  ===========  ===========
trunk         190          188.0        188.0
tap           25           26.9         26.9
gate 1        30           26.7         19.2
gate 2        30           30.2         18.8
leaf          25           34.1         16.8
wire below    20           19.1         2.5
total         320          325.1        272.3
============  ===========  ===========  ===========

With the feed off its line the straight trunk read 186.7 to 188.0 ps at SS
in trials D and E of the run record *Core clock trunk: where the insertion
goes, and a corridor for the trunk* and in the release 1.2 run, within its
share. The leaf of the latest pin, ``core_clk_leaf_219`` (a ``BUFx4f`` at
10.3 fF behind ``core_clk_pad_61``), is 9.1 ps over its share, so that pin
ends 5.1 ps over the budget and 24.9 ps under the limit.

Every branch has the same cells, but a small branch drives lighter loads
and arrives early. Once the placement is legal, each leaf buffer is
therefore swapped for the slowest size that keeps
its flip-flops no later than the latest leaf, in SLVT and no weaker than
``BUFx2`` for up to four flip-flops, ``BUFx3`` up to ten and ``BUFx4f``
above, to hold the clock slew. The tree has no delay buffers for balance.
A leaf on a second-level net of more than 75 um (width plus height of the
net's pins) is a ``BUFx4f`` at least and is not slowed: on such nets the
clock stage's estimate, which times every clock net as the trunk's wide M6,
has the slew at the leaf too low, and in candidate A of release 1.3 the
``BUFx2`` and ``BUFx3`` leaves there arrived 12 ps later on average after
routing than the other leaves did against the estimate, and up to 34 ps;
they set the tree's latest pin at SS and at FF.

The router detoured the trunk where M6 over the right half of the strip is
full of user buffer read data: in the release 1.1 run
``core_clk_trunk_10_net`` ran 171 um for its 126 um, ``core_clk_trunk_7_net``
113 um for 64 um, and the taps came out up to 20 ps apart at SS. Global
routing therefore keeps a corridor for the trunk (``TRUNK_CORRIDOR = 1``).
The trunk and tap nets are routed first and alone, which puts them on
their planned track, and every global-routing cell that their M6 guides
pass is closed on M6 to the other nets (``CORRIDOR_ADJUSTMENT = 1.0``),
which are routed next with the trunk hidden. The detailed router follows
the trunk's own guides. The corridor takes 225 cells of M6 along the strip.
On the clock-tree database of release 1.1, global routing with it left
978,354 um of wire for the other nets against 981,416 um without it, and no
overflow either way, and every trunk net came out of detailed routing
within 3% of its planned length.

The eight bins hold from 3 to 37 first-level cells, so a bin's last trunk
stage drives one to four taps and a tap three to ten cells. Even on a
straight trunk the light taps run ahead of the heavy ones. Global routing
therefore balances the taps once the trunk is routed and before the other
nets (``TAP_BALANCE = 1``), by threshold swaps that keep every footprint:
the last trunk buffer of each early bin, and then each early tap, goes to
LVT and then RVT as long as no tap below it passes the latest tap at SS or
FF by more than 1 ps. The estimate behind this step gives M6 and M7 the
extraction's resistance, and the report ``5_1_taps.txt`` gives the taps before and
after. With the feed off the trunk's line, the taps lay 4.0 ps apart at SS
and 3.5 ps at FF once routed and extracted (trial D of
``runs/clock_trunk_corridor.rst``), against 6.2 and 8.0 ps with the feed
beside the left branch. A threshold swap moves a tap about 2.6 times as
much at SS as at FF, so it cannot make up for a difference in wire.

The routed repair (ECO) therefore balances the trunk on the extracted
parasitics: the trunk and tap buffers of the
early branches move to a slower threshold flavour (LVT, then RVT), from the
top of the tree down, as long as no tap then passes the latest tap at SS or
FF and the worst hold at FF and worst setup at SS keep their margins or get
no worse. The same stage may slow the leaf buffer of a short hold path's
launching flip-flop by one flavour, under the same conditions. The ECO's
report ``5_3_eco_trunk.txt`` gives every tap's arrival before and after.

The same stage holds the insertion at SS under ``ECO_INSERTION_LIMIT``
(328 ps): while the latest register
clock pin, without the derates, lies over it, the clock cells above that pin
are tried one flavour faster from its leaf up to its tap, and a move stays
when the pin comes earlier, setup at SS keeps its margin and hold at FF
stays at 0 ps or more or gets no worse. It comes before
the hold repair, which restores the hold margin it may take, and the launch
moves after it may not take the insertion past the larger of the limit and
its figure at their start. The ECO judges hold as sign-off does, without
the extra hold that the flow gives ``scan_en`` before routing. The hold pass
also moves a failing path's capturing flip-flop, whose scan input's hold
time differs between flavours.

Each macro's clock pin has a leaf of its own, a ``BUFx12f`` next to the pin,
fed from the second level of its gate like the registers' leaves. The stream
port registers (the ``m_axis_*`` outputs and the ``m_axis_tready`` input in
``u_axis_out``) stay together in the bin of their centroid, on leaves of
their own, so that they see nearly the same clock. The two stages of every
synchronizer share one leaf, so that only wire lies between their clock
pins.

Lane clocks
-----------

Each lane has its own small tree from its ``rx_fclkN`` pin. Its insertion
delay must be under 150 ps, the skew between its capture flip-flops under 20
ps, and every data and strobe path within 60 ps of the clock's insertion at
its flip-flops.

The ten capture flip-flops of a lane, a rising-edge and a falling-edge one for
each of its five data and strobe pins, are placed in a cluster next to the
pins, with nothing between a pin and its flip-flops. The tree builder builds
the rest of the lane, about 1,300 cells: it takes the lane's eight FIFO entry
gates for macros with a tree of their own, and delays the register tree to
match by a chain of delay buffers, the first of which sits by the capture
cluster. The capture flip-flops are clocked from that first buffer, one
buffer from the pin like their data, so that clock and data reach them with
nearly the same delay.

Two rules of the clock stage follow from lane 3, whose logic the placer puts
some 45 um from its pin (candidate A of release 1.3 in the run records).
The builder's root buffer, which it places among the lane's sinks, moves
into the first row under the pin, so that it, and not the pin, drives the
wire to the lane; in candidate A the pin drove 12.8 fF (at FF) over 54 um, the lane
reached 150.1 ps of insertion at SS, and the early timing model of its
clock came out 1.19 ps optimistic at FF, since the chip's timer sees the pin
as one lump of capacitance. And while a lane's register branch arrives more
than 3 ps after its gated branches on the stage's estimate, the delay buffer
nearest the register root comes out. On candidate A's placement the two
rules took lane 3's estimate at SS from 145.9 to 128.6 ps.

The project's offset report gives, for each lane at SS and FF, the offset of
every data and strobe path, the insertion delay and the capture-flop skew.

Power grid
----------

The macros alone draw 31.4 mW (17 x 1.2 mW, 4 x 2.0 mW and 3.0 mW), about
3 W/mm2 over their 10,334 um2. The macro grid and the M8 and M9 straps over the
row are sized for that density from the first floorplan. The power of the
logic comes from the activity of the workload run.

The drop solver hangs each macro's whole current on one node of one of its M4
supply stripes, so the vias near that node set the macro's local drop. The
macro grid therefore has M5 straps 0.216 um wide every 1.152 um across the M4
stripes, and M6 and M7 straps 0.544 um wide every 2.16 um over each macro, up
to the M8 mesh. The M8 and M9 straps are 2.0 um wide, the widest the layers
allow, with a VDD and VSS pair every 5.6 um over the whole block. Under the
logic the grid has M1 rails doubled on M2, M5 straps of 0.12 um and M6 straps
of 0.288 um every 5.4 um, and M7 straps of 0.544 um every 10.8 um.

The static IR drop is computed with a feed model of the chip's grid. The chip
feeds the block's M8 and M9 mesh at discrete points at the chip grid's pitch
(taken as 50 um until the chip floorplan gives its own), not along the whole
length of every strap, and the analysis places its sources at those points
only. VDD is fed at the odd multiples of half the pitch in x and y, and VSS at
the whole multiples, each point on the nearest M9 strap of its rail where an
M8 strap of that rail crosses it. Each macro counts at its stated power (1.2 mW for ``fakeram7_256x32``,
2.0 mW for ``fakeram_256x64`` and 3.0 mW for ``fakeram7_64x256``). The limit is
2.5% of the supply on each rail, VDD and VSS, from the feed points to every
cell and macro pin. The block is flat, so the whole 2.5% is its own share. In a
hierarchy the limit is shared out between the levels, because their drops add,
and the chip's grid from its bumps to the block's feed points needs a share of
its own.

===============================================  ==========  ==========
worst static IR drop                             VDD         VSS
===============================================  ==========  ==========
estimate on the floorplan grid, before routing   2.6 mV      6.0 mV
signoff's ir check, seventh pass, workload       6.33 mV     9.30 mV
===============================================  ==========  ==========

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
  ``next_valid``, ``next_user[1:0]``, ``next_freq[31:0]`` (the ``f`` of the
  instant, four cycles before its antenna 0 sample); ``out_valid``,
  ``out_user[1:0]``, ``out_antenna[1:0]``, ``out_i``, ``out_q``,
  ``out_frame``, ``out_loss``, ``out_saturation``, ``out_pilot``,
  ``out_pilot_index[8:0]``, ``out_pilot_last``, ``out_lock``,
  ``out_update``.

``nco`` to ``tracker`` and ``axis_out``
  The same bundle with the derotated sample, three cycles later.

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
  ``csr`` answers unmapped addresses itself and forwards only the addresses
  of the register map, so every forwarded address must have exactly one
  owner, because the bus has no timeout. An address with bits 1:0 not zero
  is unmapped, as are the user offsets 0x38 and 0x3C. A unit that owns an indirect
  window holds ``bus_ready`` low until its macro port is free. Owners:
  ``csr`` (ID, CONTROL, STATUS, EVENTS, IRQ_ENABLE), ``ubuf`` (DROP_COUNT),
  ``pfb`` (COEF), ``farrow`` (PILOT_CONTROL, PILOT_OFFSET, PILOT_LENGTH,
  PILOT_PERIOD, MU), ``nco`` (PHASE, SINE_ADDR, SINE_DATA), ``tracker`` (the
  other user registers and the PILOT window). The tracker also copies
  PILOT_CONTROL from a write while the write is presented, because it sees
  no ``bus_ready`` of another unit. The copy is written on the edge at which
  ``csr`` takes the resampler's ``bus_ready``, and only the tracker reads it. The tracker sits at the far end of the strip from ``csr``, so it
  registers the bus on arrival and answers one cycle later than the other
  units. Its copy of the request then stays high for a cycle after its own
  ``bus_ready``, so it takes an access once and waits for the request to
  fall before it takes the next.
