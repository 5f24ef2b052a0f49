=============================
Pebble-ULFE integration notes
=============================

Pebble-ULFE is delivered as one flat ASAP7 hard block, a strip of about 430 x
80 um at the first estimate, with its macros in a row along the north edge.
The lanes come in on the south edge from the converter front end, the stream
leaves on the north edge towards the uplink L1 block, the clock, reset and
register port are on the west edge and the scan pins on the east edge. The
chip carries two of them, one per carrier. Ports, protocols and registers are
in the interface document, and the derivations behind the figures below are
in the specification.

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

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous to every
clock. Each must be held low for at least 21 ns, and a shorter pulse may be
missed by some of the block's clock domains. ``core_rst_n`` resets the core
and the four lanes and leaves the SRAM contents. ``reg_rst_n`` resets the
register port alone while traffic continues. The core runs again within 2.7 ns
of the release and the register port within 30 ns. The lanes need their clocks
running to leave reset, and a lane whose clock starts late joins when it does.

Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 16-bit byte address and 32-bit data. At the pins the block
takes inputs that settle up to 4.0 ns after the ``reg_clk`` edge, and its
outputs are valid at least 4.5 ns before the next edge. ``reg_irq`` is a level in the
``reg_clk`` domain. A transfer that a core reset interrupts completes with zero
data and sets ``BRIDGE_STATUS.aborted``, so software that resets the core in
traffic should read that bit after the reset.

Stream port
===========

The stream port is AXI4-Stream on ``core_clk`` with 128-bit ``TDATA`` and
8-bit ``TUSER``, and no ``TLAST`` or ``TKEEP``. Its outputs are valid at
least 400 ps before the next edge, and ``m_axis_tready`` may settle up to 445 ps
after the edge, both counted from the mean clock arrival in the block. The
north neighbour must accept about 122.88 M beats/s on average at a resampling
ratio of one. While it holds
``m_axis_tready`` low each user's buffer holds 256 instants, and after that
whole instants are dropped and counted.

Power
=====

The block's supply pins are VDD and VSS on its M8 and M9 mesh, and the chip's
grid feeds them at discrete points at its own pitch. The block meets a static
IR drop of 2.5% per rail from those feed points, with each ``fakeram7_256x32``
at 1.2 mW, each ``fakeram_256x64`` at 2.0 mW and the ``fakeram7_64x256`` at
3.0 mW. The 2.5% is the block's own share. The chip's drop from its bumps to
the feed points adds to it, so the chip budget must leave room for both.
The block's signals stay on M1 to M7.

Test
====

Scan is full, with 13 chains: 0 to 7 on ``core_clk``, 8 to 11 on
``rx_fclk0`` to ``rx_fclk3`` and 12 on ``reg_clk``. ``scan_en`` is held at 0
in function and at 1 in shift, where every clock runs at 100 MHz. The lane
chains' scan inputs are launched on the falling edge of their lane clock.

RTL testbench
-------------

The self-checking testbench drives the four lanes from the cases in
``tests/cases``, which the model's case generator writes, and compares every
beat bit for bit with the model's stream. It has eleven runs, which take about
14 s of simulation together against the limit of 40 s. Each run stops with a
failure when its watchdog (400 us of simulated time) expires.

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
``lane_clock`` (seed 5)            lane clocks that start late, stop in traffic and stay stopped
                                   through a core reset, a long lane reset, and a lane FIFO overrun
``reg_reset``                      a core reset at every core cycle of a register read and write
``backpressure``                   a drain of the user buffers with the input stopped, and 10 us of
                                   ``m_axis_tready`` low with drops
``resets`` (seeds 3 and 11)        each reset alone and together in traffic, at random moments
``realign`` (seed 2)               lane resets in traffic and the restart at a common frame strobe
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

The lowest bit of ``SK`` changes ``r_new`` only when ``theta * SK`` lies
within ``|theta|`` of a multiple of 2^28, which almost never happens with
arbitrary settings. In the workload case, user 1 therefore has ``SK = 3 *
2^28`` (``SCALE`` 49152, ``Kp`` 1638, ``Ki`` 14746) and user 3 has ``SK = 4 *
2^28 + 1`` (``SCALE`` 85865, ``Kp`` 1638, ``Ki`` 10867), both with windows of
32 instants every 64. Every window with a negative angle then depends on that
bit, and the error it leaves in ``mu`` reaches the beats of the user.

The mutation check of the sign-off draws some mutants that change no output
of the block, and no test can catch them. Four of those drawn on the current
RTL are of this kind:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - why no output changes
   * - ``lane_rx``: ``lock_window`` keeps its value through the lane logic
       reset
     - The lane uses it only while locked, and a lock sets it first. The FIFO
       entries that the reset loads with it are drained unread.
   * - ``pfb``: bit 10 of ``history_valid`` set by the core reset
     - The first sample after a core reset is always a restart, which clears
       every valid bit.
   * - ``pfb``: bit 1 of ``(pre <<< 14) + (pre <<< 13)`` stuck at 0
     - The bit is 0 for every value of ``pre``.
   * - ``tracker_correlator``: ``stage_valid`` not reset
     - No pilot sample enters during reset, so the stages empty within five
       cycles, and every window overwrites its accumulators with its first
       instant.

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
order must match the chain file flop by flop. It then holds ``scan_en`` at 1,
runs every clock at the shift period and shifts a pseudo-random pattern into
all chains at once, each on its own clock. ``scan_in`` changes 1 ns after
the falling edge and ``scan_out`` is sampled at the same point, so a bit
leaves a chain after as many shifts as the chain has flops, inverted once per
flop. The pattern is 256 bits longer than the longest chain and every bit
that leaves a chain is compared. The run prints the length, the bits checked
and the errors of each chain. It takes 6 to 9 minutes on one core.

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
``scan_en`` held at 1 and every clock at 100 MHz. Its hold across the
block's edge (from a ``scan_out`` to the next block's scan input, and into
each ``scan_in``) is checked there, with the shift models and the shift
SDC. The shift models come out within 0.4 ps of the function's on every arc,
because holding ``scan_en`` changes no arc of the block in OpenSTA and a
model holds no clock period. They are delivered under their own names all
the same, so that the chip's shift mode binds a library written from its own
constraints.

=====================  ======================================  ==========  ===========
view                   files                                   corners     modes
=====================  ======================================  ==========  ===========
layout                 ``pebble_ulfe.gds``
abstract               ``pebble_ulfe.lef``
netlist                ``pebble_ulfe.v``
parasitics             ``pebble_ulfe_ss.spef`` and TT, FF      SS, TT, FF
timing models          ``pebble_ulfe_func_ss.lib`` and so on   SS, TT, FF  func, shift
constraints            ``pebble_ulfe_func.sdc``,                           func, shift
                       ``pebble_ulfe_shift.sdc``
=====================  ======================================  ==========  ===========

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics. Each corner still
has a file of its own, so that a chip flow can name one per corner.

The abstract has the block's outline (510.408 x 98.280 um) and every port as
a pin at the edge, on M4 on the west and east edges and on M5 on the north
and south edges. VDD and VSS are pins on the M8 and M9 mesh, where the chip's
grid joins them, and obstructions cover the whole outline on M1 to M7. M8 and
M9 carry nothing but the supply mesh, so the abstract leaves them free
outside the supply pins. The fakeram macros have no layout in the kit, so
they are empty cells in the GDS. Note that in a routing trial OpenROAD's
detailed router found no access to the pins of this abstract (DRT-0073),
which stays open until the trial passes on a routed database with the
redrawn pins (see the run record *Hand-off views read back*, section Pin
access).

The netlist keeps every bit of a bus as a port of its own, so
``m_axis_tdata[0]`` is an escaped name in the Verilog. The LEF writes it with
escaped brackets and the Liberty with plain ones, which is how OpenROAD and
OpenSTA match the three views.

Each timing model is written by ``write_timing_model`` in a session that has
only its own corner's libraries and the routed parasitics loaded. With
several corners loaded, the fast model would get the slow clock-to-output,
which hides hold misses at the top. The model is written from the mode's
constraints without the input drivers, because a driving cell on the clock
port would be counted into every arc (the BUFx4 of the constraints adds
about 40 ps at the ``core_clk`` port at SS). A model gives
each clock's insertion (the minimum and maximum clock tree path), each
input's setup and hold against the clock that captures it, and each
output's clock-to-output for loads of 1.44 to 92.16 fF. Its input arcs do
not depend on the slew at the pin, so a chip driver with a slow edge is not
seen. The fakeram macros have typical views only, so timing through them is
an estimate, which the constraints derate by 10%.

The models carry no derates, since ``write_timing_model`` leaves
``set_timing_derate`` out, and each output has a single arc, taken from its
latest path. Against the block's own timing the models are therefore
optimistic on both sides. The read-back check measured these differences on
four ports of each mode, on the views of the second full pass (routed at
56dddb4, views written by the scripts of 52e1dcf), as the model's figure less
the block's, in ps. A negative setup or late figure and a positive hold or
early figure are optimistic.

======  ======  ======  ============  =============
corner  setup   hold    late output   early output
======  ======  ======  ============  =============
SS      -55.3   +42.0   -47.6         +104.5
TT      -43.9   +31.6   -34.6         +77.1
FF      -36.0   +27.2   -28.0         +60.9
======  ======  ======  ============  =============

Without the derates, the models agree with the block's timing within 11 ps
on setup, hold and late outputs, so most of each difference is the 5% late
and early derate of the clock and data paths inside the block. The early
output figure also holds the spread between the fastest and the slowest path
to the port. At the top, hold to and from the block's ports must therefore be
timed flat, with the block's netlist, SPEF and SDC, or with the figures above
as margins. Setup through a model should be read with the same margins.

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
* Each SDC is read against the netlist and the SPEF at each corner with no
  error and no warning, and ``check_setup`` must find no input or output
  without a delay and no unconstrained endpoint. The SDC may hold SDC
  commands only, with no variable or expression.
* Each model is placed in a test top with the SDC's clocks, drivers and
  loads. Four ports of each mode (an input and an output on ``core_clk`` and
  on ``reg_clk``) are timed through it. Their setup, hold and late
  clock-to-output must lie within 15 ps of the block's own timing of the
  same path at the same corner with the derates taken out. The early
  clock-to-output is printed and not judged, since the model has one arc an
  output.

The figures of the last run are in the run record *Hand-off views read
back*.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - deliverable
     - status
   * - GDS, LEF, Liberty, SPEF, netlist
     - rebuilt from the routed database of the second full pass (flow of
       56dddb4) by the view scripts of 52e1dcf, and they pass the read-back check;
       that layout is not signed off, and its open items are in
       ``signoff/pending``
   * - SDC for ``func`` and ``shift``
     - ``pebble_ulfe_func.sdc`` and ``pebble_ulfe_shift.sdc``, written out
       from ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - per-lane data-to-clock offset report, at SS and FF
     - ``scripts/clock_report.tcl`` (``make own-checks``); on the routed
       database with extracted parasitics every lane meets its limits at both
       corners (worst offset 23.2 ps, insertion up to 61.2 ps at SS)
   * - MTBF calculation
     - derived in the specification, and ``scripts/mtbf.tcl`` repeats it with
       each synchronizer's resolution time from the layout's timing at SS
       (29.3 years on the routed database, against 1,000; lane 2's word
       toggle synchronizer has its stages on different clock leaves)
