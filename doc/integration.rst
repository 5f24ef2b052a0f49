=============================
Pebble-ULFE integration notes
=============================

Pebble-ULFE is delivered as one flat ASAP7 hard block, a strip of 510.408 x
98.280 um (the frozen outline, 50,162.9 um2) with its 22 macros in a row
along the north edge. The lanes come in on the south edge from the converter
front end, the stream leaves on the north edge towards the uplink L1 block,
the clock, reset and register port are on the west edge and the scan pins on
the east edge. The chip carries two of them, one per carrier. Ports,
protocols and registers are in the interface document, and the derivations
behind the figures below are in the specification. The block is signed off
(SIGNOFF PASS), and the figures below come from the routed database of the
run that each table or paragraph names.

Placement
=========

Both copies are placed in R0, as drawn. The lanes must enter on the south
edge in lane order from west to east, so the block may be neither mirrored
nor rotated. MY would reverse the lane order, and MX or R180 would turn the
lanes towards the L1 block. A chip that needs the two copies facing each
other must ask for a block with its own pin order, not a mirrored instance.

The block's origin must lie on a placement grid of 0.048 um in x and in y,
counted from the origin of the chip's tracks, which the kit's
``make_tracks.tcl`` lays from the lower left corner of the die. Every signal
pin is centred on one of the block's own tracks, and on this grid it falls on
a chip track of the same layer:

=====  ====  ============  ====================  ===============
layer  pins  edges         kit's tracks (um)     origin step
=====  ====  ============  ====================  ===============
M4     115   west, east    y = 0.012 + 0.048 n   0.048 um in y
M5     162   south, north  x = 0.012 + 0.048 n   0.048 um in x
=====  ====  ============  ====================  ===============

OpenROAD's detailed router finds no access point to a pin that is off its
track by even 1 nm (DRT-0073), because an M4 or M5 wire must run on a track
along its layer, and the pin is exactly one wire wide inside the abstract's
obstruction. The block is 510.408 um wide, or 10,633.5 steps, so a second copy
placed a whole number of steps east of the first one's edge is half a step
off. Two copies side by side therefore stand an odd multiple of 0.024 um apart
(20.040 um in the routing trial of the read-back check). OpenROAD's
``place_macro`` snaps a block onto this grid by itself, but an origin from a
DEF or set on the instance is kept as it is.

Pins
====

Every signal pin is a single rectangle on M4 (west and east edges) or M5
(north and south edges), at the layer's minimum width and reaching into the
block along its layer.

.. table pins, written by scripts/doc_tables.tcl

The table comes from the LEF abstract of the build B run of release 1.6 at
713c28e (``make doc-tables``). Its 277 signal pins are each a single
rectangle, 0.024 um wide and 0.384 um long, and the span gives the first and
last pin centre of an edge from the block's west or south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 50 24

   * - edge
     - layer
     - pins
     - names
     - span (um)
   * - west
     - M4
     - 88
     - ``core_clk``, ``core_rst_n``, ``reg_ack``, ``reg_addr[15:0]``, ``reg_clk``, ``reg_irq``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_rst_n``, ``reg_wdata[31:0]``, ``reg_we``
     - y 3.420 to 45.900
   * - south
     - M5
     - 24
     - ``rx_data0[3:0]``, ``rx_data1[3:0]``, ``rx_data2[3:0]``, ``rx_data3[3:0]``, ``rx_fclk0``, ``rx_fclk1``, ``rx_fclk2``, ``rx_fclk3``, ``rx_strobe0``, ``rx_strobe1``, ``rx_strobe2``, ``rx_strobe3``
     - x 52.620 to 169.308
   * - north
     - M5
     - 138
     - ``m_axis_tdata[127:0]``, ``m_axis_tready``, ``m_axis_tuser[7:0]``, ``m_axis_tvalid``
     - x 145.884 to 302.556
   * - east
     - M4
     - 27
     - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - y 3.948 to 45.372

.. end of table pins

Each lane's six pins sit within 14.2 um, with the clock pin third, and the
lanes are 34.2 um apart. The supply pins VDD and VSS are the block's M8 and
M9 mesh. The block's own signals stay on M1 to M7, and the LEF abstract
covers the whole outline on M1 to M7 with obstructions, over the pins too.
The router reaches a pin from outside the block along the pin's layer.

Clocks
======

All clocks are mutually asynchronous. The block has no divided or generated
clock of its own.

==============  ============  ==================  =====  ========================
clock           function      edges used          edge   shift mode
==============  ============  ==================  =====  ========================
``core_clk``    1.125 GHz     rising              west   100 MHz
``rx_fclkN``    491.52 MHz    rising and falling  south  100 MHz
``reg_clk``     100 MHz       rising              west   100 MHz
==============  ============  ==================  =====  ========================

Each ``rx_fclkN`` is the converter's forwarded clock for lane N, and its data
must be center-aligned at the block's pins, valid from 200 ps before to 200 ps
after each edge. The four lanes' frame strobes may differ by up to three words
at the pins. The block allows a setup uncertainty of 27 ps on ``core_clk`` and
``reg_clk`` and of 41 ps on the lane clocks, and a hold uncertainty of 8 ps,
which must cover the jitter of the clocks that the chip delivers.

Insertion
---------

For the chip's clock balancing, the table gives the clock arrival at the
block's earliest and latest clock pin, over every flip-flop and macro (13,124
pins on ``core_clk``, 22 of them on macros), with extracted parasitics and
the constraints' derates. The earliest pin is timed with the early derate and
the latest with the late one. The clock gates' own clock pins are not
counted. ``core_clk`` and ``reg_clk`` are given for the rising edge, and each
lane for the edge that clocks each flop, which is the falling edge for the
lane's five falling-edge capture flops.

Note that the figures count from the clock edge at the input of the driving
cell that the constraints put ahead of every input (``BUFx4_ASAP7_75t_R``),
so they hold that driver's delay into the port net. As the read-back's test
top times it, the driver takes about 5 ps on ``core_clk``, 10 ps on
``reg_clk``, 14 to 15 ps on ``rx_fclk0`` to ``rx_fclk2`` and 24 ps on
``rx_fclk3`` at SS, where the port net is largest (12.8 fF). The timing
models' clock tree paths start at the pin instead, so a chip that times its
own clock up to the block's pin should add the tree path and not the table's
figure (see Timing models). In function the lane clocks need no balancing
against the chip, because each lane's data travel with its own clock.

.. table clock insertion, written by scripts/doc_tables.tcl

The figures come from the build B run of release 1.6 at 713c28e (``make
clock-report`` and ``make lane-offsets``), in ps.

============  ==========  ===========  =========  ===========  =========  ===========  =========
clock         clock pins  SS earliest  SS latest  TT earliest  TT latest  FF earliest  FF latest
============  ==========  ===========  =========  ===========  =========  ===========  =========
``core_clk``  13,144      244.9        363.5      199.0        290.8      175.4        254.0
``reg_clk``   95          50.9         64.0       38.2         47.9       31.7         39.8
``rx_fclk0``  370         27.8         120.3      20.4         91.4       16.7         76.6
``rx_fclk1``  370         27.7         121.0      20.2         92.0       16.5         77.1
``rx_fclk2``  370         28.1         119.6      20.6         90.7       16.8         75.9
``rx_fclk3``  370         37.1         133.6      27.5         101.4      23.1         85.3
============  ==========  ===========  =========  ===========  =========  ===========  =========

Without the derates, as the specification's limits are judged, ``core_clk``
reaches 346.2 ps at SS with a skew of 75.5 ps (276.9 and 57.6 ps at TT, 241.9
and 49.0 ps at FF).

.. end of table clock insertion

Lane offsets
------------

The lane check takes, for every data and strobe bit of a lane, the delay from
the pin to each of its two capture flops (rising and falling edge) less the
clock's delay from ``rx_fclkN`` to the same flop. Late data are set against
the early clock and early data against the late clock. The offset must stay
within 60 ps either way, the lane's insertion over all its clock pins must be
under 150 ps, and the skew over its ten capture flops under 20 ps. The
requirements and the specification give the same three limits. Insertion in
the table is that of the whole lane, "at capture" the latest arrival at its
capture flops.

.. table lane offsets, written by scripts/doc_tables.tcl

The figures come from the build B run of release 1.6 at 713c28e (``make
lane-offsets``). Every lane meets its limits at every corner.

======  ====  ==============  ===============  =========  =================  ====================
corner  lane  insertion (ps)  at capture (ps)  skew (ps)  worst offset (ps)  worst bit
======  ====  ==============  ===============  =========  =================  ====================
SS      0     120.3           36.4             2.1        -13.9              ``rx_data0[1]`` fall
SS      1     121.0           35.7             1.7        -14.3              ``rx_data1[1]`` fall
SS      2     119.6           36.6             2.1        -16.6              ``rx_data2[0]`` fall
SS      3     133.6           49.4             4.8        +12.1              ``rx_data3[1]`` fall
TT      0     91.4            26.8             2.1        -10.8              ``rx_data0[1]`` fall
TT      1     92.0            26.0             1.6        -10.5              ``rx_data1[1]`` fall
TT      2     90.7            26.9             2.0        -12.6              ``rx_data2[0]`` fall
TT      3     101.4           38.2             5.4        -11.7              ``rx_data3[3]`` fall
FF      0     76.6            21.4             1.5        -9.2               ``rx_data0[1]`` fall
FF      1     77.1            20.6             1.0        -8.6               ``rx_data1[2]`` fall
FF      2     75.9            21.5             1.5        -10.5              ``rx_data2[0]`` fall
FF      3     85.3            32.5             5.1        -12.4              ``rx_data3[3]`` fall
======  ====  ==============  ===============  =========  =================  ====================

.. end of table lane offsets

Port budgets
============

The chip must meet these external delays at the block's pins. Outside the
lanes they count from the mean arrival of the port's clock at the block's
flip-flops, and not from the clock pin. The chip should therefore time a port
against its clock at the pin delayed by the block's mean insertion, which
lies between the earliest and latest figures under Insertion. The timing
models need no such offset, since their arcs count from the clock pin and
hold the insertion. Every minimum delay outside the lanes is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - ports
     - mode
     - clock
     - external delay
   * - ``rx_dataN``, ``rx_strobeN`` (in)
     - both
     - ``rx_fclkN``, both edges, at its pin
     - valid 200 ps either side of each edge (817.25 ps maximum, 200 ps
       minimum)
   * - ``m_axis_tready`` (in)
     - func
     - ``core_clk``
     - 445 ps
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` (out)
     - func
     - ``core_clk``
     - 400 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - func
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq`` (out)
     - func
     - ``reg_clk``
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 7
     - func
     - ``core_clk``
     - 444.4 ps
   * - ``scan_in`` (from the falling edge), ``scan_out`` of chains 8 to 11
     - func
     - ``rx_fclk0`` to ``rx_fclk3``
     - 1017.3 ps
   * - ``scan_in``, ``scan_out`` of chain 12
     - func
     - ``reg_clk``
     - 5 ns
   * - every port except the lane data
     - shift
     - its own clock at 100 MHz (``core_clk`` for ``scan_en``)
     - 5 ns

``core_rst_n`` and ``reg_rst_n`` are asynchronous and only need their minimum
length (see Resets). The lane budget is the same in both modes, because the
capture flops keep their data paths in shift.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous to every
clock. Both are sampled like data by reset synchronizers, so a pulse counts
only if clock edges catch it.

=================  =========  ============================================
reset              minimum    resets
=================  =========  ============================================
``core_rst_n``     21 ns      the core and, through the lane start
                              synchronizers, the four lanes, but not the
                              SRAM contents
``reg_rst_n``      21 ns      the register port alone, while traffic
                              continues
=================  =========  ============================================

Both minimums are two ``reg_clk`` periods and a sampling window, rounded up,
because ``reg_clk`` is the slowest clock that samples either pin. A shorter
pulse can reach some domains and miss others, and the block does not handle
that.

At power-up the chip should follow this sequence:

#. Start ``core_clk`` and ``reg_clk``, and hold both resets low.
#. Keep both resets low for at least 21 ns with both clocks running.
#. Release them, in either order. The core runs again within 2.7 ns of the
   release of ``core_rst_n``, and the register port accepts transfers 10 to
   30 ns after the release of ``reg_rst_n``.
#. Load the sine table through ``SINE_ADDR`` and ``SINE_DATA``, the pilot
   memories and the user registers. The SRAMs have no reset, so their
   contents are unknown until they are written.
#. Set ``CONTROL.run``. The block starts at the first frame strobe seen on
   all four lanes once all four lanes are enabled and locked.

The lanes need their own clocks to leave reset. A lane whose clock starts
late, or stops during a reset, joins when its clock runs, because its divider
counts from any state. ``CONTROL.lane_reset`` needs no minimum, since the core
holds a lane's reset request until the lane acknowledges it.

Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 16-bit byte address and 32-bit data. ``reg_irq`` is a
level in the ``reg_clk`` domain. A transfer that a core reset interrupts
completes with zero data and sets ``BRIDGE_STATUS.aborted``, so software that
resets the core in traffic should read that bit after the reset.

Stream port
===========

The stream port is AXI4-Stream on ``core_clk`` with 128-bit ``TDATA`` and
8-bit ``TUSER``, and no ``TLAST`` or ``TKEEP``. The north neighbour must
accept about 122.88 M beats/s on average at a resampling ratio of one. While
it holds ``m_axis_tready`` low each user's buffer holds 256 instants, and
after that whole instants are dropped and counted.

Power
=====

The block's supply pins are VDD and VSS on its M8 and M9 mesh, 2.0 um straps
with a VDD and VSS pair every 5.6 um, horizontal on M8 and upright on M9.
Counted from the block's origin, the VSS straps are centred at 3.16 + 5.6n um
and the VDD straps at 5.96 + 5.6n um, in y on M8 and in x on M9. Every M8
strap ends on the west and east edges, and every M9 strap on the south and
north edges. The chip's grid feeds them at discrete points at its own pitch,
which the block's analysis takes as 50 um until the chip floorplan gives its
own. VDD is fed at the odd multiples of 25 um in x and y and VSS at the whole
multiples of 50 um, each point on the nearest M9 strap of its rail. On this
outline that is 20 VDD and 10 VSS points, which stand in the ``[power]``
table of the sign-off configuration (``make feed-points`` writes them from
the power grid).

A chip grid on M8 and M9 cannot cross the block, whose mesh fills both
layers, so it joins the mesh at the block's edges. Its stripes there have
the straps' width and lie level with them, and each is drawn on to the end
of a strap of its own net, as the routing trial of the read-back does on M8
(see Hand-off). pdngen keeps its stripes 2 um clear of a macro and makes no
such join itself, so the trial adds the last piece of each stripe as a
shape of its own. One grid at the block's pitch meets the M9 straps of two
copies only if their origins differ by a multiple of 16.8 um, the smallest
step that is a whole number both of the 5.6 um pitch and of the 0.048 um
placement grid. Joins at the edges do not by themselves feed the M9 straps
at the points that the drop analysis takes, so the chip's grid must still
reach those.

The static IR drop must stay under 2.5% per rail (17.5 mV at 0.7 V) from
those feed points to every cell and macro pin. The 2.5% is the block's own
share. The chip's drop from its bumps to the feed points adds to it, so the
chip budget must leave room for both.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - item
     - figure
     - source
   * - macros, at the power that the requirements give
     - 31.4 mW (17 x 1.2 mW, 4 x 2.0 mW and 3.0 mW)
     - requirements
   * - block total at the bench's ``workload`` activity, TT
     - 84.22 mW: the instance total of 52.82 mW and the macros' stated
       31.40 mW
     - sign-off ``power``, release 1.5 run, 7cc93ee
   * - instance total: every cell and macro by its Liberty view, by kind
       (internal, switching, leakage)
     - 52.82 mW (42.77, 6.96 and 3.09 mW): 35.69 mW in the 22 macros'
       Liberty views and 17.13 mW in the standard cells
     - sign-off ``power`` (``instances.tsv``), release 1.5 run, 7cc93ee
   * - macros as sign-off counts them
     - 67.09 mW: 35.69 mW by their Liberty views and 31.40 mW stated
     - sign-off ``power``, release 1.5 run, 7cc93ee
   * - standard cells by kind (internal, switching, leakage) and by group
     - 17.13 mW (10.03, 6.85 and 0.25 mW): clock network 3.94 mW, flops
       5.88 mW, combinational logic 7.31 mW (of it 2.06 mW in the flow's
       repair buffers)
     - sign-off ``power``, release 1.5 run, 7cc93ee; ``make power-report``
       (``runs/power.rst``)
   * - static IR drop, macros only, floorplan grid
     - VDD 2.6 mV (0.37%), VSS 6.0 mV (0.86%)
     - ``make ir``, 56dddb4
   * - static IR drop, routed block with the workload
     - VDD 6.63 mV (0.95%), VSS 9.25 mV (1.32%)
     - sign-off ``ir``, release 1.5 run, 7cc93ee

Sign-off's ``power_mw`` is the instance total plus the stated macro power,
which it adds to the macros on top of their Liberty views; its internal,
switching and leakage figures are those of the instance total, macros
included, and its clock, sequential and combinational figures those of the
standard cells alone. Unrounded, the release 1.5 run's standard cells,
macros by Liberty and stated macro power add up as 17.1279 + 35.6948 +
31.4000 = 84.2227 mW. Where the standard cells' power goes by unit is in
``runs/power.rst``.

The power run annotates every pin (100% of 392,914 in the release 1.5 run)
from the workload run, which has no cell delays, so glitch power is left
out. The kit's fakeram
models carry no power of their own, so the macro figures rest on their
Liberty views and the requirements' stated power, and the totals and the
drop are estimates.

Test
====

Scan is full, with 13 chains, and every chain shifts on its own clock. The
lane chains take their scan inputs on the falling edge of the lane clock.
Each scan flop passes its bit on from its ``QN`` output, so a bit leaves a
chain inverted once for every flop it passed.

.. table scan chains, written by scripts/doc_tables.tcl

The lengths come from the scan chain file of the build B run of release 1.6 at
713c28e (``scan_chains.txt``, 14,697 flops).

=======  ============================  =====  =================
chains   clock                         flops  ``scan_in`` taken
=======  ============================  =====  =================
0 to 6   ``core_clk``                  1,641  rising edge
7        ``core_clk``                  1,635  rising edge
8 to 11  ``rx_fclk0`` to ``rx_fclk3``  370    falling edge
12       ``reg_clk``                   95     rising edge
=======  ============================  =====  =================

A load takes 1,641 shifts, 16.4 us at 100 MHz, set by the longest chain, and
the shorter chains take leading filler bits.

.. end of table scan chains

To shift, the tester holds ``scan_en`` at 1 and runs every clock at 100 MHz.
The clock gates take ``scan_en`` as their test enable, so every flop sees its
clock. ``scan_in`` changes after the falling edge of its chain's clock and
``scan_out`` is sampled there, inside the 5 ns budget of every scan port.
The tester moves ``scan_en``, to 0 for capture and back to 1 for the next
load, only in a shift period in which no clock pulses, inside the first half
of that period; the capture pulses are timed as in function. ``scan_en`` is
therefore timed in shift, against ``core_clk`` into the scan enables of
every domain. The lanes' falling-edge capture flops take it at the falling
edge after the next (a multicycle of 2 in the shift constraints), because
half a period after it may change is too early for them; that is why no
clock may pulse in the period in which it moves. Both resets stay high
through the shift, as in the project's shift simulation, and ``scan_en`` is
held at 0 in function.

RTL testbench
-------------

The self-checking testbench drives the four lanes from the cases in
``tests/cases``, which the model's case generator writes, and compares every
beat bit for bit with the model's stream. It has twelve runs, which took
17.7 s of simulation together in the sign-off run of build B at 713c28e,
against the limit of 40 s. A run may hold several
tests in turn (``+test=realign,lane_reset_run``), with the DUT reset and the
testbench back at its start-of-run state between them, and an error names its
test. Each test stops with a failure when its watchdog (400 us of simulated
time) expires.

=================================  ==============================================================
run                                covers
=================================  ==============================================================
``workload``                       every beat of two frames with four tracked users, and the
                                   sustained input rate
``doppler``                        one user tracking a compression of 1e-5, with RATIO and FREQ
                                   read back against the true values
``pilot_step``                     a 40 dB drop of the signal, with the pilot windows of the four
                                   users one instant apart
``align``                          lock at all eight nibble offsets, and starts between the
                                   strobes of a leading lane
``carry2``                         a user whose first instant has a carry of 2
``wide_angle``                     pilots that turn by 176 to 178 degrees between windows, on
                                   both sides of pi, with the loop closed
``lane_clock`` (seed 5)            lane clocks that start late, stop in traffic and stay stopped
                                   through a core reset, a long lane reset, and a lane FIFO overrun
``reg_reset``                      reset values, the read-back of register fields, and a core
                                   reset at every core cycle of a register read and write
then ``ratio_clamp``               ``PILOT_CONTROL`` with the loop open (window beats, no update,
                                   ``RATIO`` unchanged) and closed, with ``Kp = Ki = 0`` so that
                                   ``RATIO`` must read exactly its clamp: one step outside and
                                   inside each bound, then far outside both (case ``loss_lock``,
                                   beats not compared)
then ``freq_write_update``         ``FREQ`` writes of users 0 and 2, with ``Kp = Ki = 0`` and
                                   ``S = 0xFFFFFF``, aimed at every core cycle of a span of 64
                                   around their window updates. ``RATIO`` must be ``r`` of the
                                   ``I`` before the write or of the written ``I``, and ``FREQ``
                                   and ``INTEGRATOR`` the written value (case ``loss_lock``, beats
                                   not compared)
``backpressure``                   a drain of the user buffers with the input stopped, and 10 us of
                                   ``m_axis_tready`` low with drops
then ``loss_lock``                 a locked user whose instant with ``loss``, after a restart in a
                                   stall, is followed 8 and 16 cycles later by instants that must
                                   show ``lock`` clear until the next update (case ``loss_lock``)
``resets`` (seeds 3 and 11)        each reset alone and together in traffic, at random moments
``realign`` (seed 2)               lane resets in traffic and the restart at a common frame strobe
then ``lane_reset_run``            112 lane resets in run, the reset lane a word behind and a word
                                   ahead, and for lane 3 fine steps where the reset lands on the
                                   round that completes a block; every beat before each restart is
                                   compared (case ``midpoint``, with ``COEF0`` 0x4000 and ``mu`` of
                                   one half, so that the newest block's branch 3 shows in a beat)
=================================  ==============================================================

Two checks need conditions that normal traffic never reaches. A lane FIFO
overruns only when the core stops reading it, so ``lane_clock`` holds
``core_clk`` and ``rx_fclk1`` to ``rx_fclk3`` low for 17.5 words of lane 0.
The FIFO must keep its eight words and drop the rest, and the core must then
set ``EVENTS.lockstep`` and restart at the next common frame strobe. A FIFO
that went on writing past full would wrap its 4-bit pointers after 16 words
and show a fill below 6, so the hold ends just past that point. A user buffer
passes 128
instants only under backpressure, so ``backpressure`` holds ``m_axis_tready``
low for 6 us, which leaves about 180 instants in each buffer, and then clears
``CONTROL.run``. Every buffer must drain to its last instant, so the first
beat of each user after the next start must be the restart.

Every other case keeps the angle between windows close to 0, so the
tracker's CORDIC never starts with its quarter turn. In ``wide_angle`` each
user's carrier is offset by 313 to 316 kHz, and with windows every 48
instants its pilots turn by 176 to 178 degrees (user 1 the other way). The
loop moves ``f`` by 0.15 of the angle and integrates 0.05 of it, with
``SCALE`` 0 so that ``RATIO`` stays 1, and pulls the angle in from near pi
to about 70 degrees over the two frames. A step of ``theta`` that the
CORDIC gets wrong in such a window moves ``f``, and with it the derotation
of that user's later beats.

The lowest bit of ``SK`` changes ``r_new`` only when ``theta * SK`` lies
within ``|theta|`` of a multiple of 2^28, which almost never happens with
arbitrary settings. In the workload case, user 1 therefore has ``SK = 3 *
2^28`` (``SCALE`` 49152, ``Kp`` 1638, ``Ki`` 14746) and user 3 has ``SK = 4 *
2^28 + 1`` (``SCALE`` 85865, ``Kp`` 1638, ``Ki`` 10867), both with windows of
32 instants every 64. Every window with a negative angle then depends on that
bit, and the error it leaves in ``mu`` reaches the beats of the user.

Five mutants survived the sign-off's mutation check of the frozen RTL (26
of 30 caught, and 19 of 20 in control logic). The run ``wide_angle`` now
catches one of them. ``make mutant-proofs`` proves that the other four
change no output of their unit. One of them, in the correlator, does change
the correlator's D, but only in windows that the tracker ignores, and its
proof follows that D through the tracker:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - outcome
   * - ``tracker_cordic``: bit 71 of ``first_x`` (bit 5 of ``x`` after the
       first stage, for angles between 135 and 180 degrees) stuck at 0
     - Caught by ``wide_angle``, where three beats of user 3 differ.
   * - ``lane_rx``: ``lock_window`` of lane 2 keeps its value through the
       lane logic reset
     - Proved equivalent in two steps. Every output of the lane is equal
       except FIFO entries written in the logic reset and not written since
       (``lane_rx.lock_window_reset``), and the scheduler never takes such an
       entry of lane 2 into a sample or a head strobe (``lane_drain``).
   * - ``pfb``: bit 10 of ``history_valid`` set by the core reset
     - Proved equivalent for the input scheduler and the filterbank together
       (``sched_pfb.history_valid_reset``). The first sample after a core
       reset is the scheduler's restart, which clears every valid bit.
   * - ``pfb``: bit 1 of ``(pre <<< 14) + (pre <<< 13)`` stuck at 0
     - Proved equivalent (``pfb.scale_high_bit1``). The bit is 0 for every
       value of ``pre``.
   * - ``tracker_correlator``: ``stage_valid`` not reset
     - Proved equivalent at the tracker's outputs in two steps. After the
       minimum reset the correlators differ only in the accumulators and
       what the pipeline fills from them, and D is equal wherever the CORDIC
       reads it for a window that the tracker keeps
       (``tracker_correlator.stage_valid_reset``). A window that did not
       start at pilot index 0 reads an accumulator that the reset left, so
       its D differs, from 12 cycles after the reset on. No such difference
       reaches an output of the tracker (``tracker.stage_valid_reset``).

``make mutant-proofs`` builds each proof in ``build/mutant_proofs``. It copies
the RTL file with the mutant's edit into that folder, places the original unit
and the copy side by side on shared inputs and gives both copies one arbitrary
state in the first cycle. Each clock gate becomes a load enable of the flops
behind it, and ``scan_en`` is 0. The history macro's read data are free
inputs that both copies share, which holds because the proof also requires
both copies to drive the macro alike. The reset is held for 23 cycles, the
synchronized core reset of a 21 ns pulse, and ABC's ``bmc3`` checks over all
of it that only the registers named for the mutant differ when it ends.
After the reset every output is compared in every cycle, and ABC must prove
them equal (signal correspondence, then ``pdr``, then ``dprove``). For the
filterbank a lemma is proved first: both copies keep the same history
whenever a sample is in stage 3, which is the only time the history is
loaded, so the mutant can then take that signal from the original.
``lane_drain`` is a property of the original design alone, and
``lane_drain_0``, ``lane_drain_1`` and ``lane_drain_3`` state it for the
other lanes with the same harness. An entry counts as written in the logic
reset when its clock gate is enabled while the reset is high. Each step is a
core cycle, and the lane's flops move at most every second step, which
491.52 MHz against 1.125 GHz allows. ``lane_drain`` and ``lane_drain_1``
have a check (the scheduler no longer drains in idle), and so does
``lane_drain_0_after_reset``.

=============================  ======================================  ==========================
proof                          method                                  result, three side by side
=============================  ======================================  ==========================
``lane_drain`` (lane 2)        ``dprove`` on the whole design          holds, 527 s
``lane_drain_3``               the same                                holds, 1,009 s
``lane_drain_1``               lemma, then the lane's lock search      holds, 223 s
                               left free
``lane_drain_0``               ``dprove`` on the whole design          fails in cycle 23
``lane_drain_0_after_reset``   the same, loads in core reset left out  holds, 1,284 s
=============================  ======================================  ==========================

On the whole design ``dprove`` reaches no verdict for lane 1 (16 minutes),
nor do ``pdr`` and a BMC of 63 frames. Its proof has two parts. A lemma on
the whole design shows that a lane does not lock within 16 lane edges of its
logic reset (a lock takes at least 29). The property is then proved with
that lemma as a rule and with the lane's lock search, word, strobes and full
flag as free inputs, which can do anything that the logic could.

``lane_drain_0`` fails and is a listed miss, so the target fails. The
scheduler's sample registers load lane 0's head word in every cycle of a core
reset, and the word that lane 0 writes at the lane edge where its logic reset
rises can be that head, because ``locked`` is still set until that edge
clears it. The word is not used: the core reset clears ``sample_valid`` and
the filterbank's ``stage_valid``, the filterbank takes a sample only with
``sample_valid``, and the first sample accepted after the reset replaces its
input registers before they reach the taps. ``lane_drain_0_after_reset``
proves the scheduler's part of that (no stale entry of lane 0 in a sample
load outside core reset or in a head strobe); the filterbank's part rests on
reading its RTL and has no proof.

The correlator's proof compares D and -D only in the cycle of ``d_valid``
and the next one, in which the CORDIC reads them, and only when
``window_valid`` of ``d_user`` is set, since the tracker ignores the outcome
of every other window (specification, Window outcomes). Every other output
is compared in every cycle. Plain equality of the outputs does not hold: BMC
finds a window that was entered late whose D differs 12 cycles after the
reset, so no engine can prove it. The script marks which accumulator entries
and pipeline stages hold data written since the reset
(``scripts/mutant_proofs/correlator_marks.sv``), and two lemmas follow, each
taken as a rule by the parts after it:

==========  ===================================================  ============
lemma       what it states                                       copies
==========  ===================================================  ============
windows     a window that the tracker keeps stores only marked    original
            data as its C and delivers only marked data as D
data        marked data, C, the running sums and every register  both
            that does not depend on the accumulators are equal
==========  ===================================================  ============

The differential products load only for the last instant of a window,
behind the correlator's window-end clock gate, so the data lemma compares
them only for that instant.

The mutant takes the original's next value of ``differential_sum`` and
``differential_carry`` whenever ``value`` and the Booth digits are equal in
both copies. The script checks that both copies compute them with the same
logic, so this changes nothing, and it spares the solver from showing that
two multipliers give the same product of the same operands. Without it,
the induction step over the multipliers gave no verdict within 15 minutes.

The parts of ``tracker_correlator.stage_valid_reset`` took, in the run of
``make mutant-proofs`` at 7499b91:

=============  ===================================  ================
part           engine                               time
=============  ===================================  ================
reset          ``bmc3`` over 25 cycles              35 s
windows lemma  ``pdr`` after signal correspondence  10 s
data lemma     ``pdr`` after signal correspondence  851 s
outputs        ``pdr`` after signal correspondence  6 s
=============  ===================================  ================

With building and 20 s of random simulation ahead of each part after the
reset, the proof took 1,009 s, with three other proofs running beside it. Its two check mutants fail: ``d_valid_reset``
leaves ``d_valid`` differing when the reset ends, and ``first_clear_im``, a
first instant that no longer clears the imaginary sum, breaks the data
lemma in the third cycle after the reset.

The correlator's inputs follow these rules:

================================================  ================================
rule                                              source
================================================  ================================
no sample after the first cycle of a core reset   specification, Resets
the four samples of an instant come for antennas  specification, Schedule of the
0 to 3 in turn and share the user and the pilot   Farrow resampler
flags
a pilot sample is followed by a cycle without     specification, Schedule and NCO
a sample
no sample of a user for six cycles after the      specification, Pilot schedule
last sample of its window
``store_enable`` only while the window is valid   ``tracker.sv``
``in_user`` holds between samples out of reset    ``nco_hold``, proved
================================================  ================================

The correlator takes ``d_user`` from its fifth stage in the cycle of
``d_valid``, which is the user on its input in the cycle after the window's
last sample. The NCO holds its output bundle between samples, and
``nco_hold`` proves that out of reset ``out_user`` changes only with
``out_valid``. The spacing rule is kept only after pilot samples, because
the tracker's clock gate may skip the idle cycle after any other sample,
while the correlator's stages keep it open after a pilot sample.

``tracker.stage_valid_reset`` takes the correlator's proof as given and
follows D through the rest of the tracker. Its first part runs the original
tracker and the mutant side by side through the minimum reset, with the
mutant's tracker taking ``d_valid``, ``d_user`` and ``busy`` from the
original's correlator and D free in each copy. ``bmc3`` checks over all of
the reset that every output is equal, that the mutant's own correlator
gives the same ``d_valid`` and ``d_user``, and that when the reset ends only
the correlator's registers named for its proof and the CORDIC's data
registers (``shift``, ``empty``, ``x``, ``y``, ``z``, ``zero``) differ.

Its second part is one copy of the tracker with taint logic beside it
(``taint_copy`` in the script). A taint bit beside a signal bit stands for
"the two copies may differ here"; a bit without taint is equal in both.
The correlator is cut out: D comes from free inputs and carries a taint in
every cycle but the two in which the correlator's proof gives it equal
(``scripts/mutant_proofs/tracker_taint.sv``), and the CORDIC's data
registers carry one when the reset ends. ``d_valid``, ``d_user`` and
``busy`` carry none, which the correlator's proof gives. The taint moves
with the data: a register keeps its taint while its enable is low and takes
its input's when it loads, a multiplexer passes the taint of the input that
its select picks where the select carries no taint, and any other cell
taints all of its outputs when any input carries one. A taint on a select or
an enable taints the whole output. Where a select depends on D and does not
choose between a register's own value and a new one, the multiplexer counts
as any other cell, which keeps the values of the data path out of the
proof. ABC must prove that no taint reaches, in any cycle after the reset,
an output of the tracker, the pins of its clock gates, an input of the
correlator or a pin of the pilot memory. By induction over the cycles, the
two copies then agree on all of these: the correlator's inputs agree, so the
correlator's proof holds for them, and each rule covers every way in which
the two copies can differ at its cell.

The taint logic covers the 66,581 signal bits that D and the CORDIC's data
registers can reach; the correlator, cut out, is 5,887 cells. For the
tracker's check mutant ``late_window_used``, a tracker that keeps the
outcome of a window entered late, ``pdr`` finds a taint reaching an output
86 cycles into the run, and for ``done_for_all``, a tracker that raises
``window_done`` for every user at the end of each window, a ``window_done``
that the rules do not wait for in 49 cycles. The tracker's inputs follow the
correlator's rules and one more: no sample of a user arrives from the last
sample of its window until the tracker's ``window_done`` for that user
(specification, Pilot schedule: the resampler starts no further instant of
that user until the tracker reports the window done). The proof needs it:
with the rule taken out of ``tracker_rules.sv`` (a run of the survivor at
6d91d93), ``pdr`` fails the taint part 62 cycles into the run, since the
tracker judges a window by ``window_valid`` when its result comes, and a new
window of the same user could change that flag first. ``farrow_wait``, a
property of the user buffers, the resampler and the NCO together, proves
that they keep the rule: from any state, through the minimum reset and
after it, no sample of a user leaves the NCO from its window's last sample
until ``window_done`` for that user. It takes one rule of the tracker in turn, that ``window_done`` comes
for a user only while the user waits for it, and the tracker's proof checks
that rule as well (its taint part also fails on a ``window_done`` that the
rules do not wait for). Each unit's outputs in a cycle depend only on the
other's in earlier cycles, so the two rules hold together. The slot parity
runs there as the input scheduler drives it, and the filterbank's blocks,
the buffers' read data and the register bus are free. Its check, a resampler
that does not wait, fails by ``bmc3`` in 56 cycles (a pilot window must
first be set up over the register bus, which ``pdr`` did not reach in 20
minutes).

An undecided proof or one past its time limit (40 minutes for each part)
fails the target. Each unit also has a mutant that does change an output,
and the target fails unless its proof finds the difference. The target runs
four proofs side by side. On a clean clone of 7499b91, the gated RTL of
release 1.3, it passed all 18 proofs in 22 minutes, 67 minutes of processor
time, beside a flow run: ``lane_drain`` took 14 minutes and its check 8, the
correlator's three proofs 24, the tracker's three 16 (for the survivor 6
minutes) and ``farrow_wait`` 3 with its check under a minute. The
target is not part of CI, which it would make later.

Release 1.3 puts second clock gates behind the unit gates of the
correlator, the tracker, the first pilot register of ``tracker_pilot``, the
Farrow resampler and the user buffers' event queues. ``make gating-proofs``
(``scripts/mutant_proofs/gating.py``) proves each of these units against the
same unit of release 1.2 (9115bab) with the harness and netlist steps of the
mutant proofs. Release 1.2's files are read from git into the work folder at
run time. Both copies take one arbitrary state in the first cycle, the same
in both register by register, then the minimum reset, and every output must
be equal in every cycle after it. Registers that a gate moved into a
generate block pair with release 1.2's by name (``g_entry[e].stored_re``
with ``accumulator_re[e]``), and release 1.2's event queue words are cut
into their entries. No rule of the environment is taken: every input but
``scan_en``, which is 0, is free in every cycle.

Because the start state is shared, the proofs show that every run of a gated
unit is also a run of release 1.2's unit. They do not show that the outputs
after the reset are independent of the power-up state, which the change
does not touch. Every part, the reset included, runs 20 s of random
simulation and then ABC's signal correspondence and ``dprove``, whose proofs
cover every cycle. ``bmc3`` over the 25 cycles of the reset did not finish
on the resampler in 10 minutes. Since nothing after the reset is judged in
that part, the gated copy is kept on release 1.2's state from then on, and
signal correspondence merges every register pair of the tracker's reset
part in seconds.

Where a register now keeps an older value in cycles that nothing reads,
a lemma compares it only in the cycles in which it is read. Each lemma is
proved first, and the parts after it take it as a rule:

==========  ==========================================================  ==========
lemma       what it states                                              unit
==========  ==========================================================  ==========
products    ``differential_sum`` and ``differential_carry`` are equal   correlator
            with ``stage_last[4]`` or ``stage_last[5]``
angle       ``shift`` and ``empty`` are equal with ``scaling``, and     tracker
            ``x``, ``y``, ``z`` and ``zero`` of a CORDIC stage with
            its ``valid`` bit
loop        ``user[n]`` is equal with ``step[n]``, the products with    tracker
            any of ``step[11:1]``, and ``current_select`` with
            ``step[10]``
==========  ==========================================================  ==========

The tracker's proof takes the correlator's as given. The gated tracker
reads the outputs of release 1.2's correlator, and through the reset the
part checks that the gated correlator's own outputs are the same. The
correlator's outputs are registers, so by induction over the cycles the two
proofs hold together. Each unit also has a check, a gate enable made wrong
on purpose, whose proof must find a difference.

The figures come from single runs of ``gating.py`` at 1 to 3 proofs side
by side. The script of 1165815, which ran ``dprove`` without signal
correspondence ahead of it, made the resampler's two and the buffers'
check, and the script as committed with this paragraph made the rest:

======================  ===============================================  =======  ======
proof                   outcome                                          time     result
======================  ===============================================  =======  ======
``tracker_correlator``  equal: reset 37 s, products lemma 38 s,          412 s    pass
                        outputs 338 s
its check               differ: with the window-end gate closed for      50 s     pass
                        ``stage_last[2]``, random simulation breaks the
                        products lemma at cycle 28
``tracker``             undecided: reset proved by signal                1,125 s  fail
                        correspondence in 102 s, angle lemma without a
                        verdict at its time limit (938 s)
its check               differ: with the window gate closed for          168 s    pass
                        ``loop_busy``, random simulation breaks the
                        angle lemma at cycle 379
``farrow``              equal: reset 196 s, outputs 156 s                352 s    pass
its check               differ: with the schedule gate open only in      188 s    pass
                        the reset, an output differs at cycle 54
``ubuf``                equal: reset 24 s, outputs 25 s, both by         49 s     pass
                        signal correspondence
its check               differ: with the queue gate closed for a push,   36 s     pass
                        an output differs at cycle 27
======================  ===============================================  =======  ======

The tracker is therefore not proved. Its loop lemma, run on its own beside
the angle lemma, had no verdict at its time limit either (939 s), and its
output part was stopped without a verdict after 18 minutes. ``pdr`` after
signal correspondence, run by hand on the two lemma miters, had none after
6 minutes each. Signal correspondence leaves 5,159 of the angle lemma
miter's registers unmerged. Because the tracker check breaks the angle
lemma rather than an output, no run has shown the tracker's output
comparison failing on a wrong gate. ``make gating-proofs`` as a whole has
not been run.

A first run left the gated correlator's ``scan_en`` unconnected, since
release 1.2's correlator has none. Synthesis took the open bit as 1, which
opened every clock gate, and the correlator's check passed as equal. The
script now ties it to 0 and stops if it cannot.

Netlist simulations
-------------------

Two Icarus Verilog runs check the stitched netlist. By default they read
``build/flow/results/6_final.v`` and ``build/flow/results/scan_chains.txt``,
and either path can be given on the command line. The kit ships Verilog
models for the ``_R`` cells only, so each run writes renamed ``_L`` and
``_SL`` copies into its work folder, together with the kit's fakeram models
and the testbench model of ``fakeram7_64x256``. The copies give every
sequential cell a 10 ps output delay. Without it the zero-delay clock
buffers, which differ in depth from flop to flop, let a flop capture its
neighbour's new value on the same edge. A run that cannot find its tools or
files, cannot parse the netlist or runs past its time-out (1800 s per tool)
fails like any other, with a non-zero exit.

The scan shift run (``scripts/scan_shift/run.py``) first traces every
``scan_out`` back to its ``scan_in`` through buffers and scan flops, and the
order must match the chain file flop by flop. It then enters shift by the
test protocol above (one capture pulse with ``scan_en`` at 0, a period
without pulses in which ``scan_en`` rises 2.5 ns after its start), holds
``scan_en`` at 1, runs every clock at the shift period and shifts a
pseudo-random pattern into all chains at once, each on its own clock, and
leaves shift the same way. Assertions check the protocol that the shift
constraints rest on: no clock rises within half a period after ``scan_en``
moves, no lane clock falls within a whole period after it (the multicycle
into the falling-edge capture flops) and every lane clock fell at least half
a period before it; ``scan_en`` must move twice.
``make scan-shift-selftest``, part of the own checks, moves ``scan_en``
while the clocks keep pulsing and must see the second assertion fail.
``scan_in`` changes 1 ns after the falling edge and ``scan_out`` is sampled
at the same point, so a bit leaves a chain after as many shifts as the chain
has flops, inverted once per flop. The pattern is 256 bits longer than the
longest chain and every bit that leaves a chain is compared. The run prints
the length, the bits checked and the errors of each chain. It takes 6 to 9
minutes on one core.

The four-state run (``scripts/four_state/run.py``) starts with every flop
and SRAM word at X, holds ``scan_en`` at 0 and runs the clocks at their
functional periods. ``m_axis_tready`` is held at 1 and every other input at
0, so no traffic flows. Both resets are asserted at 20 ns for the minimum
length and then released, and the control outputs below are sampled on every
falling edge of their clock for 400 ns. A sample that is X or Z is an error.

=================  ============  ======================================
output             sampled on    from
=================  ============  ======================================
``m_axis_tvalid``  ``core_clk``  release plus the core's recovery time
``m_axis_tuser``   ``core_clk``  release plus the core's recovery time
``reg_ack``        ``reg_clk``   release plus the register port's time
``reg_irq``        ``reg_clk``   release plus the register port's time
=================  ============  ======================================

The run is made twice from one compiled image. The second run forces the
``ENA`` pin of every ``ICGx*`` cell to 0 from time 0 until reset is
asserted, because a unit whose clock is gated off at power-up must still
leave reset with a known state. Both runs take under a minute together.

Hand-off
========

``make views`` builds the hand-off views from the routed database and puts
them into ``build/flow/views``. The chip times the block in both of its
modes. The function is timed at 1.125 GHz as the normal case. Shift is timed
too, because the chip's scan chains pass through the block's 13 ``scan_in``
and ``scan_out`` pairs, and the chip times its own shift mode with
every clock at 100 MHz. Its hold across the
block's edge (from a ``scan_out`` to the next block's scan input, and into
each ``scan_in``) is checked there, with the shift models and the shift
SDC. In release 1.3's views, which held ``scan_en`` in both modes, the shift
models came out within 0.1 ps of the function's on every arc but those of the
resets, which are single-cycle arcs and take the shift period (compared table
by table once, not by the read-back). The shift models now also carry the
arcs of ``scan_en``, which function holds at 0. The shift models are delivered under their own names all the same, so that
the chip's shift mode binds a library written from its own constraints.

=====================  ======================================  ==========  ===========
view                   files                                   corners     modes
=====================  ======================================  ==========  ===========
layout                 ``pebble_ulfe.gds``
abstract               ``pebble_ulfe.lef``
netlist                ``pebble_ulfe.v``
parasitics             ``pebble_ulfe_ss.spef`` and TT, FF      SS, TT, FF
timing models          ``pebble_ulfe_func_ss_late.lib``,       SS, TT, FF  func, shift
                       ``pebble_ulfe_func_ss_early.lib`` and
                       so on
constraints            ``pebble_ulfe_func.sdc``,                           func, shift
                       ``pebble_ulfe_shift.sdc``
=====================  ======================================  ==========  ===========

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The kit has one set of extraction
rules, so the three SPEF files are written from the same extraction and
differ only in their date line. Each corner still
has a file of its own, so that a chip flow can name one per corner.

The abstract has the block's outline (510.408 x 98.280 um) and every port as
a pin at the edge, on M4 on the west and east edges and on M5 on the north
and south edges. VDD and VSS are pins on the M8 and M9 mesh, where the chip's
grid joins them, and obstructions cover the whole outline on M1 to M7. M8 and
M9 carry nothing but the supply mesh, so the abstract leaves them free
outside the supply pins. The fakeram macros have no layout in the kit, so
they are empty cells in the GDS.

The netlist declares each bus as a vector (``output [127:0]
m_axis_tdata``), and the LEF and the Liberty name its bits with plain
brackets (``m_axis_tdata[0]``), which is how OpenROAD and OpenSTA match the
three views.

Timing models
-------------

Each mode has a late and an early timing model at each corner. The chip
loads them as a pair in the corner's scene, the late model for the maximum
delays and the early model for the minimum:

.. code-block:: tcl

   read_liberty -max pebble_ulfe_func_ss_late.lib
   read_liberty -min pebble_ulfe_func_ss_early.lib

Both files have the same pins and arcs, so OpenSTA and OpenROAD link the
block to the late model and take the early model's tables for every minimum
delay. The setup and hold arcs are the same in both files, so a check is
right whichever file it is taken from.

The models are not written by ``write_timing_model``. The model session
times the block itself from the routed database, the corner's libraries and
SPEF and the mode's SDC view, with its derates, exceptions and case
analysis. It sets the slew at every input and clock pin and the load at every
output to the index values of the tables and times the whole block once per
point, so every table entry is a figure of the block's own timing with its
5% early and late derates and the 10% on the macros. The values are taken
against the clock at the block's pin, with the clock insertion inside the
arcs, and they hold no clock uncertainty, which the chip applies itself.

======================================  ===================================  ===================================
arc                                     late model                           early model
======================================  ===================================  ===================================
``setup_rising``, ``setup_falling``     latest data against the earliest     the same
                                        capture clock
``hold_rising``, ``hold_falling``       earliest data against the latest     the same
                                        capture clock
``rising_edge``, ``falling_edge``       latest path to the output            earliest path to the output
``max_clock_tree_path``                 latest clock pin from the clock pin  the same
``min_clock_tree_path``                 earliest clock pin from the clock    the same
                                        pin, at the smallest clock slew
======================================  ===================================  ===================================

The constraint tables are indexed by the slew at the data pin (2 to 320 ps)
and at the clock pin (2 to 100 ps), and the clock-to-output tables by the
slew at the clock pin and the load on the output (1 to 128 fF, see below).
Outside these ranges the chip's timer extrapolates, which the models do not
cover, so the chip must keep its slews inside them. The rise and fall of
the data and of the output are kept apart. Input pins carry the port net's
total capacitance with its wire at the corner. Output pins carry none,
because the output tables already hold the port net's wire and OpenSTA adds
an output pin's capacitance to its load.

Between two index points the chip's timer interpolates linearly. The model
session also times the block midway between the index points, and each table
entry is moved towards the pessimistic side by the largest interpolation
error of the table cells around it. At SS the largest such margin was 1.3 ps
on setup, 0.7 ps on hold, 3.3 ps on late and 6.8 ps on early outputs.

The chip's timer drives a model pin as one lump of capacitance, while the
block's own timing drives the port net with its wire, and the slews beyond
the pin differ. Hold falls as the data slew grows and setup as the clock
slew grows, while early outputs and the earliest tree path grow with the
clock slew. Each of them turns optimistic along that axis, so each table
keeps its most pessimistic value from the smallest index up to its own.
Hold therefore depends on the clock slew alone and setup on the data slew
alone, and the early clock-to-output on the load alone. Since it grows with
the slew, the earliest tree path keeps its value at the smallest clock slew
(2 ps) over the whole table.

The tree paths give the clock arrival from the block's clock pin at its
latest and earliest flip-flop or macro clock pin, with the late and the
early derate, over the same pins as the insertion table (see Insertion).
They differ from that table in three ways. They start at the pin, without
the constraints' driving cell, they are indexed by the clock pin's slew, and
they take each edge at the pin over every pin, so that a lane's falling-edge
capture flops count on the rising edge too. The latest tree path also holds
its interpolation margin. OpenSTA reads both tree paths from the library
that it links, which is the late model, and the early model carries the
same tables.

Note that OpenSTA reads the clock tree paths differently with ideal clocks.
With ideal clocks at the chip it moves every arc of the block by the tree
path, as though the ideal clock reached the block's registers, while with
propagated clocks it uses the arcs as they stand. The chip should time the
block with propagated clocks.

A few ports have their own arcs:

* ``core_rst_n`` and ``reg_rst_n`` have ``set_max_delay 888.9
  -ignore_clock_latency`` from the port and no hold. Each gets a setup arc to
  every clock whose registers it reaches, with the value that gives the
  block's slack within one cycle of that clock, and no hold arc. In shift the
  same paths give values larger by the longer period.
* ``scan_en`` is held at 0 by case analysis in function, where it has no
  arc. In shift it has setup and hold arcs to every clock whose flops and
  clock gates it reaches.
* The lane pins ``rx_dataN`` and ``rx_strobeN`` have setup and hold arcs on
  both edges of ``rx_fclkN``.

The models are pessimistic for three reasons: the interpolation margins,
the slew envelope and a guard band of 5 ps on every check and
clock-to-output (below). In the read-back of the release's views the largest
pessimism was 10.5 ps on the lanes, 10.0 ps on the stream port, 9.4 ps on
the register port and 21.6 ps on the scan ports at SS, where the envelope is
widest on the scan inputs, and less at TT and FF. The resets are pessimistic
by 32 to 39 ps, because the block's ``set_max_delay`` check holds no clock
uncertainty and no clock latency, while the chip's single-cycle check on the
arc applies its own uncertainty. The closest figure was the hold of
``scan_in[9]`` at FF, 0.74 ps on the safe side.

The envelope does not cover every case. Without a further margin the
read-back of the release's views found the models optimistic by up to
4.3 ps, on the hold of the lane scan inputs (``scan_in[8]`` and
``scan_in[9]``) at TT and FF, 1.5 ps on the hold of ``scan_in[12]``, 0.75 ps
on lane setup and 0.56 ps on early scan outputs at FF, and 0.02 to 0.23 ps on
late outputs at SS. At these ports the test top's driver, into the pin
capacitance as one lump, gives a clock or data slew beyond the pin that the
tables do not bound. A Liberty pin cannot carry the port net's resistance, so
every setup, hold and clock-to-output entry carries a guard band of 5 ps
towards its pessimistic side. The run record *Timing models bounded by the
block's timing* gives the figures of every corner with and without it.

Each clock-to-output entry is the sum of two timed parts: the path from the
clock pin to the input of the output's port buffer, at the entry's clock
slew, and the port buffer with the port net, at the entry's load. The
second part is timed at each load with the output nets' parasitics read
again, because OpenSTA reduces a port net's parasitics once, with the load
it has then, and keeps that reduction when ``set_load`` changes the load.
This left the tables of release 1.1 nearly flat in the load (32 ps
optimistic on the late outputs at 20 fF and SS). The port buffer's part is
taken at the smallest and the largest index slew of the clock, and the
later (late model) or earlier (early model) of the two is kept.

The SDC of each mode is written by ``write_sdc`` after the mode's
constraints have been read on the routed database with both sign-off corners
and their parasitics loaded. It holds plain values in ps and fF: the clocks
(propagated), uncertainties, derates, drivers and loads, every exception with
the registers it names, and each port's budget against the clock pin of the
register nearest the mean clock arrival at both corners (``-reference_pin``).
The netlist, the SPEF and this SDC therefore time the block flat without the
project's scripts. Note that the SDC keeps ``set_driving_cell`` on the
inputs, which the timing models leave out.

``make views-check`` reads every view back, each in a fresh tool session,
and fails on a missing view, a parse error, an object that matches nothing
or a figure out of bounds:

* The GDS has one top cell, ``pebble_ulfe``, as large as the LEF outline.
* The LEF is placed as a macro in a test floorplan 20 um larger on each
  side. Its pins must match the netlist's ports by name and direction and
  reach the edge on M1 to M7, VDD and VSS must be supply pins, and the
  obstructions must cover M1 to M7 and nothing else.
* Two copies of the LEF are placed side by side in R0 on the placement grid,
  and every signal pin is routed to a pin of the test top on the same side,
  the facing edges round the other copy. Global and detailed routing run on
  M2 to M7 at 4 threads and must end with no pin-access error and no
  violation. Before routing, pdngen draws a grid of the test top on M8 and
  M9 at the straps' width and pitch (see Power), with its M8 stripes level
  with the copies' M8 straps, and each of these stripes is drawn on to the
  west and east end of its strap. ``check_power_grid`` must then find VDD
  and VSS of both copies on the top's grid.
* Each SDC is read against the netlist and the SPEF at each corner with no
  error and no warning, and ``check_setup`` must find no input or output
  without a delay and no unconstrained endpoint. The SDC may hold SDC
  commands only, with no variable or expression.
* Each model pair is placed in a test top, loaded with ``-max`` and
  ``-min``, with the SDC's clocks, uncertainties, drivers and loads. Every
  port of the netlist is timed through it in both modes and at every corner:
  setup and hold on each capture edge (both edges for the lanes), and the
  late and early clock-to-output. The block is timed from its netlist, SPEF
  and SDC as signed off. Each figure is taken from the clock at the block's
  clock pin and the data at the block's data pin, so the external delays drop
  out. A setup, hold or late figure of the model may not be smaller than the
  block's by more than 0.002 ps, and an early figure not larger, which is the
  rounding of the tables and of the printed figures. A port that is timed in
  the block and not through the model fails, and a port that neither times
  is printed. The outputs are timed again at 20 fF, between two index points
  of the load axis, with the block's output nets reduced again at that load.
  The check prints the largest pessimism of each port group.
* The clock tree paths are compared with the block's own clock arrivals,
  for every clock, both edges, both modes and every corner. The block's
  latest and earliest arrival over its flip-flop and macro clock pins, timed
  from its netlist, SPEF and SDC with the SDC's driver on the clock port, is
  set against the test top's latency through the model with the same
  driver, which OpenSTA gives as the latency to the block's pin plus the
  tree path at the pin's slew (``report_clock_latency
  -include_internal_latency``). The test top's driver sees the pin as one
  lump of capacitance, where the block's timing drives the port net with its
  wire, and that moves the latency by up to 0.75 ps to the optimistic side
  and 2.1 ps to the other (``rx_fclk3`` at FF). A latest tree path may
  therefore lie up to 1 ps below the block's figure and 3 ps above it, which
  also covers its interpolation margin, and an earliest one up to 1 ps above
  and 5 ps below, since it keeps its value at the smallest slew. The check
  also fails on a tree path missing in either model, a table that it cannot
  read, and a late and early model whose tree paths differ. It prints the
  largest difference of each clock.

The read-back does not compare the three SPEF files with each other, or the
GDS with the database beyond its top cell and outline. The models are timed
only with the SDC's drivers and at output loads of 4 and 20 fF, so their
tree paths are read at one slew per clock. The routing trial checks that
the supply pins are joined, and not the drop on the top's grid, and it joins
the copies' M8 straps alone.

The figures of the read-back are in the run records *Timing models bounded
by the block's timing* and *Routing trial of the LEF abstract*, and those of
each release in its release record.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - deliverable
     - status
   * - GDS, LEF, Liberty, SPEF, netlist
     - built by ``make views`` from the routed database of the release 1.5
       run (7cc93ee) and read back by ``make views-check``
   * - SDC for ``func`` and ``shift``
     - ``pebble_ulfe_func.sdc`` and ``pebble_ulfe_shift.sdc``, written out
       from ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - per-lane data-to-clock offset report, at SS, TT and FF
     - ``scripts/lane_offsets.tcl`` (``make lane-offsets``, also in ``make
       own-checks``); every lane meets its limits at every corner (Lanes
       above)
   * - MTBF calculation
     - derived in the specification, and ``scripts/mtbf.tcl`` repeats it with
       each synchronizer's resolution time from the layout's timing at SS
       (3.6e6 years on the routed database of the release 1.5 run, against
       over 1,000)

Open items
==========

The block is signed off. These are the open items that change what the chip
sees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - core clock insertion
     - 343.5 ps at SS without derates against the limit of 350 ps (release
       1.5 run). The straight trunk takes 192.4 ps of it, 2.4 ps over the
       specification's share of 190 ps, which is drawn at the resistance
       that the extraction gives the wide M6 (that of the minimum width).
       The second clock gate on the latest path, a correlator entry's gate
       with a 30.7 fF load, takes 48.7 ps against its share of 30 ps
       (``make clock-segments``). The insertion table above
       gives the block's figures with the constraints' driver, and the
       models' tree paths give them from the pin, which is what the chip's
       clock balancing should take.
   * - earliest clock tree path of the models
     - held at its value at the smallest clock slew (2 ps), so it lies up to
       4.0 ps below the block's earliest arrival with the constraints'
       driver at SS and further below at larger slews. It bounds the block
       on the early side and is no figure to balance to.
   * - supplies of the block
     - the routing trial joins both copies' M8 straps at their west and east
       edges and checks the connection, not the drop. The M9 straps are
       not joined in the trial, since the copies stand 530.448 um apart, not
       a multiple of 16.8 um (see Power).
