Second full pass
================

The second pass took the closed placement of the frozen RTL (commit
f005495, flow of 3cf9d6d) through the clock trees, global routing and
detailed routing, with timing repair after the clock trees and after global
routing, at 8 threads. Fill now goes in after detailed routing, as the kit's
own flow does it.

Stages
------

===================  ===========  ==========  ==========  ==========  ==============================
stage                cells        setup WNS   setup TNS   hold WNS    notes
===================  ===========  ==========  ==========  ==========  ==============================
placement            105,740      -2.8        -2.8        --          ideal clocks
clock trees          116,678      -27.9       -2,400      -12.5       497 hold buffers, 112 setup
global route                      -178.5      -7,359      +4.4        0 overflow, 1.19 m of wire
detailed route                                                        267 violations left
===================  ===========  ==========  ==========  ==========  ==============================

Slacks are in ps, setup at SS and hold at FF, from ``reports/3_place.txt``,
``4_cts.txt`` and ``5_1_grt.txt``, with parasitics estimated from placement
(clock trees) or from the global routes.

Clock trees
-----------

``scripts/clock_report.tcl`` on the clock-tree database, placement
parasitics::

    core_clk: 13126 clock pins
      insertion 822.0 ps at u_ubuf.user_bank[3].antenna_bank[3].u_sram.u_macro/clk  MISS (insertion over 350 ps)
      latest register 730.5 ps at u_ubuf.read_q[10]/CLK
      earliest  491.4 ps at u_farrow.context_freq[0][29]/CLK
      skew      330.6 ps  MISS (skew over 80 ps)

At FF the core tree has 572.5 ps of insertion and 256.4 ps of skew. The four
lanes pass at both corners (insertion 24 to 69 ps, capture-flop skew at most
2.2 ps, worst data-to-clock offset 27.5 ps at SS).

Setup after global routing
--------------------------

The clock stage left setup at -27.9 ps with placement parasitics. With the
global routes' parasitics it read -312.0 ps on 2,931 endpoints, and repair of
the worst fifth (20 minutes) brought it to -178.5 ps on 564. The worst path
starts at a user buffer macro at the east end of the macro row, whose clock
arrives 200 ps after the clock of the register that takes its read data::

    delaybuf_29_core_clk .. delaybuf_41_core_clk   13 buffers, 16.7 ps each   163.7 -> 366.8
    u_ubuf.u_gate.u_icg/GCLK                                                  468.1
    wire16916/Y (BUFx16f)                                                     608.4
    u_sram.u_macro.clock_buffer/Y (BUFx6f)              100.3 ps               708.7
    u_sram.u_macro/rd_out[23]                           239.8 ps               952.0
    u_ubuf.read_q[7]/CLK (capture)                                            504.4 + period

The macro's clock buffer is fed from the nearest leaf buffer of its branch,
126 um away for the macros at the ends of the row, and drives that wire
alone. The tree builder's latency balancing strings 13 delay buffers ahead
of the clock gate, and the gate's clock is then 460 ps earlier than the
registers that drive its enable (``u_farrow.u_gate`` in the clock stage's
worst path, -203 ps before repair). Both come from the tree, not from the
logic: a placed trunk with macro clock buffers at the leaves' level is the
next fix.

Detailed routing
----------------

Without the fill the router held 42 GB at 8 threads (peak 45.4 GB), against
45 GB at 14 threads with it. It took 134 minutes for 64 iterations, and the
violations fell quickly and then stopped::

    iteration      0       1      2     3     4     5 .. 63
    violations  29,003  3,825  2,301  329   270   267

    Viol/Layer          M4
    Rect Only          267

Every one of the 267 lies on a west pin on M4 (``reg_rdata[2]`` at
x = 0.024 to 0.048 um, and so on). The pins were drawn 0.048 um wide and
0.384 um tall, across M4's direction, so the wire that meets a pin makes a
T, which M4's rectangle-only rule forbids, and no iteration can mend it.
Commit b1d9d46 draws the east and west pins along their layer, and c997022
at the layer's minimum width.

Sign-off
--------

The steps of ``make signoff`` then ran on a clean checkout of 56dddb4
(``make views THREADS=8``, then ``signoff run -j 8 --record`` and
``make own-checks`` side by side), with
its build folder linked to this run's, so that the content stamps took every
stage up to detailed routing as built. It filled the rows and wrote the GDS
and the views in about six minutes, and the sign-off run took 34 minutes. The verdict::

    SIGNOFF FAIL pebble_ulfe (not signed off): 18 passed; failed: gatesim, rtl,
    routing, power, ir, drc, slack, clocks, electrical, sdc; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, size, structure, equivalence with the
synthesized netlist, crossings, placement, macros, grid, LVS, corners,
parasitics, constrained and exceptions passed, and the die area met the
outline's goal (50,162.9 um2). The failures and their causes:

===============  ==========================================================  ===========================
check            seen                                                        cause
===============  ==========================================================  ===========================
slack            setup -88.2 ps at SS (454 endpoints, TNS -7.41 ns); hold    core clock tree; scan
                 -8.9 ps at FF (126 scan inputs); scan_out[0] -238.4 ps      chain ends far from its pin
clocks           port skew 48.3 ps (limit 44.4); clock slew 202 ps at TT     core clock tree
                 on 32 pins (limit 60)
electrical       slew up to 12.7 ns at 109 pins                              one tie cell for the netlist
drc              M5.W.3, 92 markers                                          pins twice the minimum wide
routing          267 rectangle-only violations on M4                         west pins across M4
sdc              lane scan ports not against the mean clock arrival          constraint
gatesim          netlists lack the RTL's bus ports                           split ports in synthesis
power, ir        not run, for the same reason                                split ports in synthesis
rtl              4,911 registers not proved equal to the RTL                 register names, not
                                                                             yet diagnosed
===============  ==========================================================  ===========================

The signoff timing, with its own extraction, read setup 90 ps better than
the global routes' estimate (-88.2 against -178.5 ps). The project's own
checks on the routed database with extracted parasitics:

================  ====================================================  ======
check             figure                                                state
================  ====================================================  ======
clock, SS         core insertion 721.1 ps, skew 272.3 ps; lanes pass     miss
clock, FF         core insertion 464.5 ps, skew 190.6 ps; lanes pass     miss
MTBF              1.85 years, through the scan paths (29.3 years on      miss
                  the functional paths, see below)
cell mix          SLVT 11.4% of 118,533 cells; utilization 56.1%         pass
scan shift        13 chains, every scan_out bit                          pass
four-state        no control output unknown, plain and gated             pass
================  ====================================================  ======

The MTBF script took each first stage's worst path, which was the scan path
to the next chain flop's SI, strung with hold buffers. It now takes the path
to the second stage and leaves the SI pins out, which gives 29.3 years. The
worst synchronizer then is lane 2's word toggle, whose two stages sit on
different clock leaves with an INVx1 driving the wire between them (128 ps
of its 532 ps of resolution time).

The tie cell, pin and constraint faults are fixed in the floorplan and the
SDC (commits b1d9d46, c997022). Keeping bus ports in synthesis made
``gatesim`` able to bind the netlist, but the scan stitching and the
floorplan check still find ports by their split names, so that change is
not in the flow yet.

What failed or went unchecked
-----------------------------

* No timing repair ran on the routed database.
* The fixes above and the clock trunk (``clock_tree_trunk.rst``) have not
  been through routing.
* Power and static drop were not measured.
* The RTL comparison's failing registers were not traced beyond their
  names.
