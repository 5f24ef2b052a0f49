=======================
Pebble-ULFE interface
=======================

This document gives what is seen at the ports and registers of the block,
enough to verify it from the outside. How the block computes its outputs is
in the specification.

Ports
=====

==================  =====  ==========  ============  ===========================================
port                dir    width       clock         use
==================  =====  ==========  ============  ===========================================
``core_clk``        in     1                         core clock, 1.125 GHz, west edge
``core_rst_n``      in     1           async         core reset, active low
``rx_fclkN``        in     1                         lane N forwarded clock, 491.52 MHz
``rx_dataN``        in     4           ``rx_fclkN``  lane N data, DDR
``rx_strobeN``      in     1           ``rx_fclkN``  lane N frame strobe, DDR
``m_axis_tdata``    out    128         core_clk      beat, antenna a in bits 32a+31:32a
``m_axis_tuser``    out    8           core_clk      beat flags
``m_axis_tvalid``   out    1           core_clk      beat valid
``m_axis_tready``   in     1           core_clk      beat accepted
``reg_clk``         in     1                         register port clock, 100 MHz
``reg_rst_n``       in     1           async         register port reset, active low
``reg_req``         in     1           reg_clk       request
``reg_we``          in     1           reg_clk       1 for a write
``reg_addr``        in     16          reg_clk       byte address, 4-aligned
``reg_wdata``       in     32          reg_clk       write data
``reg_ack``         out    1           reg_clk       acknowledge
``reg_rdata``       out    32          reg_clk       read data, valid with ``reg_ack``
``reg_irq``         out    1           reg_clk       interrupt, level
``scan_en``         in     1                         scan shift enable, 0 in function
``scan_in``         in     13          chain clock   scan chain inputs
``scan_out``        out    13          chain clock   scan chain outputs
==================  =====  ==========  ============  ===========================================

Scan chain 0 to 7 are on ``core_clk``, 8 to 11 on ``rx_fclk0`` to
``rx_fclk3`` and 12 on ``reg_clk``.

Lane protocol
=============

Each lane carries one antenna. Data are center-aligned DDR: each nibble is
valid from 200 ps before to 200 ps after its edge of ``rx_fclkN`` at the
pins. The nibble at a rising edge comes before the nibble at the following
falling edge. A 32-bit word is eight consecutive nibbles, the first in bits
3:0. I is in bits 15:0 and Q in bits 31:16, both two's complement.

After reset or a lane reset, and after any loss of lock, the converter sends
the training word ``32'h1E2D_3C4B`` at least nine times; the lane locks
within nine training words, at any of the eight nibble offsets. Words that a
lane receives before the write that sets its ``CONTROL.lane_reset`` bit is
acknowledged count as data, so the converter starts its training words after
that ``reg_ack``. ``rx_strobeN``
is high for exactly the eight nibbles of the first word of each frame and low
otherwise. A frame holds a multiple of four words and at least 2,048 words.
The four lanes carry the same frame structure; their strobes may be skewed by
up to three words at the pins.

The block starts taking samples at the first frame strobe seen on all four
lanes after ``CONTROL.run`` is set, once all four lanes are enabled and
locked. A frame strobe that is not aligned with the word the lane has locked
to clears lock.

Stream protocol
===============

AXI4-Stream with ``TDATA``, ``TUSER``, ``TVALID`` and ``TREADY``. A beat is
one instant of one user on all four antennas. ``m_axis_tvalid`` stays high
until the beat is taken. ``m_axis_tuser``:

====  ==========  ============================================================
bit   name        meaning
====  ==========  ============================================================
1:0   user        the user number (channel at +15.36, +46.08, -46.08, -15.36 MHz)
2     frame       the first instant of a frame
3     pilot       the instant lies in a pilot window
4     lock        the user's tracker is locked
5     saturation  a sample of the instant was clipped in the resampler or NCO
6     loss        samples of this user were lost before this instant
7     update      the first instant resampled and derotated with new tracker words
====  ==========  ============================================================

Beats of one user are in order. The order of beats across users is free.
After a core reset ``m_axis_tvalid`` and ``m_axis_tuser`` are 0 until the
first beat. ``m_axis_tdata`` is not reset and holds no meaning without
``m_axis_tvalid``.
While ``m_axis_tready`` is low the block keeps buffering; a user's buffer
holds 256 instants. When it is full, whole instants of that user are dropped,
counted in ``DROP_COUNTn`` and flagged in ``EVENTS``; the next beat of that
user has ``loss`` set and its resampler history restarts from zero. Frame
starts are never passed on without ``frame``; a dropped frame start is
reported by ``loss`` on a later beat.

Register protocol
=================

A transfer is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack``; on a read ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again in any
   later cycle.

Each transfer is executed at most once. While the core is in reset no
transfer is taken. A transfer that is waiting for the core when the core is
reset completes with ``reg_ack`` and zero read data and sets
``BRIDGE_STATUS.aborted``; it may or may not have taken effect. Once
``reg_ack`` is high it stays high until ``reg_req`` falls. Unmapped
addresses read as zero and ignore writes.

Register map
============

Registers are 32 bits at 4-aligned byte addresses. Unused bits read as zero.
RW registers read back what was written unless stated. Reset values apply at
``core_rst_n``, except ``BRIDGE_STATUS``, which resets with ``reg_rst_n``.

Block registers
---------------

==========  ===============  ====  ===========  ==================================================
address     name             type  reset        fields
==========  ===============  ====  ===========  ==================================================
0x0000      ID               RO    0x554C4645   identification
0x0004      CONTROL          RW    0            [0] run, [7:4] lane_enable, [11:8] lane_reset
0x0008      STATUS           RO                 [3:0] locked, [7:4] clock_alive,
                                                [11:8] lane_in_reset, [12] running, [13] searching
0x000C      EVENTS           W1C   0            [0] lockstep, [4:1] drop (user 0 to 3),
                                                [5] filterbank saturation, [9:6] clock_dead (lane)
0x0010      IRQ_ENABLE       RW    0            [9:0] mask for EVENTS
0x0014      DROP_COUNT0      WC    0            [15:0] instants of user 0 dropped; a write clears
0x0018      DROP_COUNT1      WC    0            user 1
0x001C      DROP_COUNT2      WC    0            user 2
0x0020      DROP_COUNT3      WC    0            user 3
0x0100+4n   COEFn            RW    prototype    [15:0] filterbank coefficient h[n], n = 0 to 4T-1
==========  ===============  ====  ===========  ==================================================

User registers
--------------

User ``u`` (0 to 3) has its registers at ``0x0200 + 0x40 u``.

======  ===============  ====  ==========  ======================================================
offset  name             type  reset       fields
======  ===============  ====  ==========  ======================================================
0x00    PILOT_CONTROL    RW    0           [0] enable (windows open), [1] update (loop closed)
0x04    PILOT_OFFSET     RW    0           [15:0] O, instants from the frame start to the first window
0x08    PILOT_LENGTH     RW    1           [9:0] L, 1 to 512 instants
0x0C    PILOT_PERIOD     RW    2048        [15:0] P, at least L + 32
0x10    LOOP_KP          RW    0           [15:0] Kp, unsigned Q12.4
0x14    LOOP_KI          RW    0           [15:0] Ki, unsigned Q12.4
0x18    SCALE            RW    0           [23:0] S, unsigned, units of 2^-24
0x1C    FREQ             RW    0           [31:0] f, signed, units of 2^-32 cycle per instant;
                                           a write sets f and the integrator
0x20    RATIO            RW    0x40000000  [31:0] r, unsigned Q2.30
0x24    MU               RW    0           [29:0] mu, unsigned Q0.30
0x28    THETA            RO    0           [15:0] last angle, signed, pi = 32768
0x2C    LOCK_LIMIT       RW    0           [15:0] lock when abs(theta) is at most this
0x30    INTEGRATOR       RO    0           [31:0] loop integrator I, signed
0x34    PHASE            RW    0           [31:0] NCO phase phi
======  ===============  ====  ==========  ======================================================

FREQ, RATIO, MU, THETA, INTEGRATOR and PHASE read the live values, which the
tracker and the datapath change. A write to one of them and a tracker update
of the same word in the same cycle leave the written value.

Indirect windows
----------------

==========  ===============  ====  =====  ======================================================
address     name             type  reset  fields
==========  ===============  ====  =====  ======================================================
0x0400      SINE_ADDR        RW    0      [7:0] word address in the sine table
0x0404      SINE_DATA        RW           a write stores the word at SINE_ADDR, a read returns it;
                                          either then increments SINE_ADDR
0x0410      PILOT_ADDR       RW    0      [9:8] user, [7:0] word address
0x0414      PILOT_DATA_LO    RW           a write holds bits 31:0 of a word; a read fetches the word
                                          at PILOT_ADDR, returns bits 31:0 and holds bits 63:32
0x0418      PILOT_DATA_HI    RW           a write stores {this value, held bits 31:0} at PILOT_ADDR;
                                          a read returns the held bits 63:32; either then
                                          increments PILOT_ADDR[7:0]
==========  ===============  ====  =====  ======================================================

Sine word ``k``: cosine in bits 15:0, sine in bits 31:16. Pilot word ``w`` of
a user: pilot sample ``2w`` in bits 31:0 and ``2w + 1`` in bits 63:32, I in
the lower half of each. The memories have no reset and keep their contents
through every reset. An indirect access waits for a free cycle of the macro's
port; against a datapath read of the same word its order is free.

Register port status
--------------------

==========  ===============  ====  =====  ==================================================
address     name             type  reset  fields
==========  ===============  ====  =====  ==================================================
0xFF00      BRIDGE_STATUS    W1C   0      [0] aborted: a transfer was cut short by a core reset
==========  ===============  ====  =====  ==================================================

Reset lengths
=============

==============  ========  ====================================================
reset           minimum   reason
==============  ========  ====================================================
``core_rst_n``  21 ns     two ``reg_clk`` edges, so the register side sees it
``reg_rst_n``   21 ns     two ``reg_clk`` edges at its synchronizer
==============  ========  ====================================================

A shorter pulse may be missed by some clock domains.

The specification derives both figures.
