==============================
Third full pass: closure fixes
==============================

The frozen RTL went through the whole flow again with the fixes found by the
sign-off run of 56dddb4: bus ports kept in the netlists, register arrays
mapped per entry before synthesis, the outline frozen in the floorplan, the
wire model fitted to the routes, synchronizer stages placed side by side,
scan chains that end beside their ports and are reordered by clock leaf, and
the rebuilt core clock tree. Flow of commit fd0c3cc (later commits change
only the stages after detailed routing), 8 threads. This record
covers the stages up to detailed routing and the routed timing from the
flow's own extraction; the ECO stage, the views and the sign-off run were
started on its result.

Synthesis
=========

Synthesis took 169 s. The netlist keeps its bus ports (``input [3:0]
rx_data0``), and the flops of a register array carry the RTL's entries. The
RTL's ``u_pfb.digit_negative`` (6 entries of 8 bits) is now named
``digit_negative[0..5][0..7]``, where it was ``[0..2][0..15]``: the generic
memory passes had merged neighbouring entries into 16-bit words before the
flops were named. Yosys's log shows the difference at the memory mapping::

    Mapping memory \digit_negative in module \pfb$pebble_ulfe.u_pfb:
      created 6 $dff cells and 0 static cells of width 8.

``signoff run --only gatesim`` on this synthesized netlist passed every run
(11 of 12 items; the twelfth is the final netlist, which was then still the
old one with split ports). Cell area 13,844.7 um2 against 13,795.8 um2 before.

Floorplan
=========

The first floorplan of this pass sized the core from the new cell area
(14,914.7 um2 after the scan swap against 14,865.9 at the freeze) and came to
507.060 x 93.960 um, a die of 50,258 um2, over the frozen outline's goal of
50,162.9 um2. The outline now comes from ``CORE_WIDTH`` and ``CORE_HEIGHT``
in ``flow/config.mk`` (506.088 x 93.960 um), and the report gives the
utilization that results (53.1%).

Placement and scan
==================

=====================================  ===============  ===============
figure                                 trunk pass       this pass
=====================================  ===============  ===============
placed setup WNS, core_clk, SS         -12.2 ps         -2.8 ps
placed setup TNS                       --               -7.4 ps
cells after placement                  --               107,739
synchronizers kept side by side        --               58 of 58
=====================================  ===============  ===============

The placement now times wires with 30 ohm/um and 0.195 fF/um for signals
(`wire model correlation <parasitics_correlation.rst>`_), where it had used
the platform's defaults. Global placement took 1,271 s on a machine loaded
to 15 to 23 with other runs.

The scan stitching could not move a scan input onto a net that placement had
marked do-not-touch between two synchronizer stages (ODB-0372); the mark is
lifted for the move and set again. All 13 chains start and end on the flop
nearest their ports, and the floorplan check passed.

Clock stage
===========

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement parasitics, the
clock wires timed as the trunk's M6)::

    core_clk: 13124 clock pins, latencies without derates      (SS)
      insertion 277.4 ps at u_farrow.history[1].ring[3][73]/CLK  ok
      earliest  212.4 ps at u_farrow.wake/CLK
      skew      65.0 ps  ok
      derated spread 96.9 ps (late 291.3, early 194.4), for information

    core_clk (FF): insertion 169.1 ps, earliest 129.3 ps, skew 39.8 ps

The tree has 16 trunk buffers, 16 taps, 65 gates in 171 clones, 238 pads and
958 leaves; 11 synchronizer second stages moved onto their first stage's
leaf, and the leaves were balanced to 280.2 ps with 933 size swaps. The scan
reorder moved 14,073 scan inputs and removed 119 buffers.

=====================================  ================  ================
figure                                 second pass       this pass
=====================================  ================  ================
hold buffers inserted at the stage     11,406            846
setup WNS / TNS at SS after repair     -51.8 / --        -56.3 / -22,975
hold WNS at FF after repair            -5.2 ps           +10.0 ps
hold and setup repair time             10 min            172 s
=====================================  ================  ================

Setup misses at 1,190 endpoints after the stage's repair, which works on
the worst fifth of them. Grouped by start point, 675 start at ``core_rst``:
the core reset's last synchronizer stage drives the synchronous resets of
the tracker (538 endpoints), its correlator (125) and a few gates through a
buffer tree across the strip, about 500 ps of buffers and wire from one flop.
``core_rst`` cannot be cloned in the flow, because it is the second stage of
the reset synchronizer and the crossing rule allows its first stage one
load. The fix at the cause is a registered copy of the reset in each large
unit, which is an RTL change, and is open. The rest are datapath groups of
the tracker (correlator value and differential sums, CORDIC stages, loop
operands), the filterbank's branch outputs and the NCO's cosine.

Global routing
==============

No overflow on any layer (25.1% of the resources used, 987,553 um of wire).

=====================================  ================  ================
figure (SS setup, FF hold)             trunk pass        this pass
=====================================  ================  ================
setup WNS before repair                -224.7 ps         -113.3 ps
endpoints failing before repair        2,898             1,414
setup WNS / TNS after repair           --                -35.8 / -1,317
endpoints failing after repair         --                162
hold WNS after repair                  --                +5.4 ps
buffers / resizes in setup repair      --                229 / 2,470
hold buffers at global route           --                28
=====================================  ================  ================

The worst endpoint after repair is ``u_tracker.u_loop.integrator_held[32]``.

Detailed routing
================

Detailed routing took 8,179 s at 8 threads and peaked at 42.3 GB. It fell from
25,354 violations after the first pass to 3,056 after the second and 69 by the
eighth, and ended with 6, all Rect Only::

    bbox = (0.3120, 45.8640) - (0.3360, 45.9120) on Layer M4
    bbox = (4.0800, 46.8240) - (4.1040, 46.8610) on Layer M5

All six sit at the ``core_clk`` pin (M4, 0 to 0.384 um at y = 45.9 um) and
the via stack above it. The port's net is a clock net, and the clock nets
keep to M6 and M7, so the router climbs from the M4 pin to M6 within a few
microns of the die edge. The 267 violations at the west pins of the second
pass are gone with the pins drawn along M4. The fix for the last six is to
route the port's own net on the signal layers, for the next pass.

.. image:: route_third_pass.png

The routed block (M2 to M7 coloured, the trunk on M6 in cyan).

The ECO stage's extraction of the routed database (the platform's rules,
both corners) reads::

    core_clk    setup WNS     -6.1 ps TNS        -8.2 ps  hold WNS     -5.7 ps TNS       -19.2 ps

against -88.2 ps of setup and -8.9 ps of hold read by sign-off at 56dddb4.
The setup misses left by global routing's repair (-35.8 ps at its estimate)
come to -6.1 ps once routed, so the estimate is still pessimistic by about
30 ps on the worst path.

ECO stage
=========

The first run of the ECO stage on this database stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_101535_/Y'
    and net '_015465_' at grid (150765, 47025): found route to 1 pins, expected 7

Buffering was already left out, but the buffer removal, gate cloning and pin
swap moves also rebuild a net from the global routes, whose guides on a
routed database do not join every pin. With those moves left out as well, a
run of the stage up to the end of its repair (its routing left out) gave:

=====================================  ================  ================
figure                                 routed            after repair
=====================================  ================  ================
setup WNS / TNS at SS                  -6.1 / -8.2 ps    +6.4 / 0 ps
hold WNS / TNS at FF                   -5.7 / -19.2 ps   +5.4 / 0 ps
cells changed                          --                33 resized, 19 added
=====================================  ================  ================

Of the 33 resized cells, 32 are threshold swaps, which keep their wires; the
19 added cells are hold buffers. The whole stage then ran with this fix. It
destroyed the wires of 42 nets and routed them again globally, but its
detailed routing started as if nothing were routed::

    eco: 19 cells added, 20 placed or moved, 42 nets to route
    Completing 40% with 1291250 violations.
    elapsed time = 00:07:51, memory = 46972.65 (MB).

With the machine's memory full and swapping, the run was stopped. The cause
is not found yet. Until it is, the stage stands outside the chain to the
final database (``make eco`` runs it alone), and the final database is the
routed one, with the misses above.

Sign-off run
============

``make signoff SIGNOFF_ARGS=--record`` ran on the routed database of this pass
in the main checkout, whose stages the content stamps had taken from fd0c3cc's
flow (finish, GDS and views by f1739ae's scripts, with the ECO stage outside
the chain). It took 36 minutes at 8 jobs and gave **SIGNOFF FAIL**::

    SIGNOFF FAIL pebble_ulfe (not signed off): 15 passed; failed: equiv, rtl,
    structure, crossings, routing, drc, parasitics, slack, clocks; open:
    gatesim, power, ir, electrical

It passed lock, size, design, bench, coverage, mutants, placement, grid, lvs,
macros, corners, sdc, constrained, exceptions and goals. ``runs/signoff.csv``
holds its figures (``--record``).

=======================================  ==================  ==================
item                                     56dddb4             this pass
=======================================  ==================  ==================
setup, func, SS                          -88.2 ps, 454 ends  -6.15 ps, 2 ends
scan_out[0] output budget, SS            -238.4 ps           met
hold, func and shift, FF                 -8.9 ps, 126 ends   -5.7 ps, 7 ends
port skew, core_clk                      48.3 ps (44.4)      met
clock slew at TT                         202 ps (60)         met
DRC, M5.W.3 at the pins                  92 markers          none
slew, electrical                         12.7 ns (tie cell)  0.37 ns at 24 SE pins
=======================================  ==================  ==================

Every failure of drc, clocks and three of slack is a pending row that nothing
fails under any more, which sign-off asks to remove (done). The worst setup
endpoint is ``u_farrow.first_sum1[19]`` from ``u_farrow.launch_q``, and the
worst hold endpoint the sine macro's ``wd_in[12]`` from ``u_nco.sram_data[12]``.
The slew misses are the scan enables of the cloned clock gates of
``u_farrow.history[1]``.

Most of the rest fails on one cause. The clock stage named each new net
after the cell that drives it (``core_clk_leaf_1`` is both), so the final
netlist has a cell and a wire of one name, which Yosys refuses::

    ERROR: Cannot add cell `\core_clk_leaf_1' because a signal with the same
    name was already created at .../layout/final.v:939.7-939.22!

The RTL comparison, equivalence, structure and crossing checks, gate-level
simulation of the final netlist, power and IR drop could not run, and 1,227
nets, the count of the tree's new nets, have no parasitics in sign-off's
extraction, so the slack figures above are read with part of the clock
tree's wire missing. The clock stage now names its nets with ``_net``; a
clock stage run with it gave the same figures as before (setup -56.3 ps, hold
+10.0 ps at its stage), and it has not been routed.

The routing check finds the router's six Rect Only violations, at the
``core_clk`` pin on M4 and on ``core_clk_trunk_1`` on M5 above it.

Not checked here
================

The checks that read the final netlist with Yosys could not run (above).
``make own-checks`` started after the sign-off command, but the clock stage's
script had changed by then (the net names), so make began to rebuild from the
clock stage and was stopped. The clock report and the MTBF script were then
run by hand on the routed database with the flow's SPEF::

    core_clk (SS): insertion 201.2 ps, earliest 143.6 ps, skew 57.6 ps
    core_clk (FF): insertion 124.0 ps, earliest 90.5 ps, skew 33.5 ps
    58 synchronized bits, total failure rate 2.49e-14 per second, MTBF 1.27e+06 years

The clock figures are not taken as the routed result. Reading the SPEF, the
timer could not find pins of the tree's nets whose names are also cell names
(``[WARNING STA-1652] ... pin core_clk_leaf_4:37 not found``), so part of the
tree has no wire load and the latencies read low. The MTBF rests on the data
wire between two stages on one leaf, whose nets have ordinary names, and is
taken: every core_clk first stage now keeps 698.0 to 753.2 ps of resolution
time against 532 ps for the worst at 56dddb4. The lane offsets, cell mix, scan
shift and four-state checks were not run on this pass.
