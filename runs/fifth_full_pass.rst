=================================================
Fifth full pass: clean-checkout sign-off, 2 misses
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 03a0575, with
the build folder of the machine linked in. The content stamps took
synthesis, floorplan, placement and scan stitching from the third pass, and
the clock stage, global and detailed routing from a run of the same scripts
in the main checkout (commit 82cc531 for those stages; later commits change
only the extraction and ECO stages, the GDS and the documents). The clean
checkout ran the extraction, the ECO, finish, GDS, the views, the sign-off
command at 8 jobs and the project's own checks. Fixes against the fourth
pass: lane and register trees in SLVT, leaves sized up for slew, the GDS
streamed from a segmented DEF, the extraction in a session of its own, and
a slew pass in the ECO.

Verdict::

    SIGNOFF FAIL pebble_ulfe (not signed off): 26 passed; failed: slack,
    clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them drc, lvs, routing, rtl, equiv,
gatesim, power, ir, electrical, parasitics and crossings. ``runs/signoff.csv``
holds this run's figures.

Stages
======

=====================================  ================  ================
figure                                 fourth pass       this pass
=====================================  ================  ================
clock stage setup WNS / TNS at SS      -57.6 / -15,238   -24.8 / -3,161
leaf size steps up for slew            --                9
global route setup WNS / TNS           -27.1 / -1,238    -18.0 / -1,071
global route hold WNS                  +4.9 ps           +4.7 ps
hold buffers at global route           329               345
detailed routing, violations           0                 0
detailed routing time, peak            1,805 s, 20.3 GB  1,713 s, 20.4 GB
routed setup / hold (flow extraction)  -24.0 / -1.6 ps   -16.7 / -5.7 ps
after the ECO                          +5.2 / +1.1 ps    +5.1 / -5.5 ps
ECO swaps                              384               395
=====================================  ================  ================

Sign-off figures
================

=============================================  ============================
item                                           this pass
=============================================  ============================
setup, func, SS                                +5.1 ps
hold, func and shift, FF                       -3.56 ps at 9 endpoints
DRC (104 of 520 windows), LVS, routing         pass
IR drop, VDD and VSS                           0.93%, 1.33%
power, workload at TT                          87.94 mW (macros 67.09 mW)
annotated pins                                 100% of 396,982
port skew, core_clk at SS                      15.6 ps (at most 44.4)
clock slew at TT                               91.9 ps at 13 of 14,677 pins
RTL against netlist                            14,881 registers; 20 of 45,824
                                               compare points rest on random
                                               cycles
=============================================  ============================

Project's own checks
====================

All passed::

    core_clk (SS): insertion 347.5 ps, earliest 277.5 ps, skew 69.9 ps
    core_clk (FF): insertion 250.3 ps, earliest 195.3 ps, skew 54.9 ps
    58 synchronized bits, total failure rate 2.86e-14 per second, MTBF 1.11e+06 years

=====  ==============  ==============  ============  =============
lane   insertion, SS   capture, SS     skew, SS      worst offset
=====  ==============  ==============  ============  =============
0      120.4 ps        39.9 ps         1.7 ps        -19.0 ps
1      128.4 ps        41.3 ps         1.1 ps        -21.0 ps
2      119.8 ps        40.8 ps         3.8 ps        -18.2 ps
3      139.4 ps        58.6 ps         0.9 ps        -22.2 ps
=====  ==============  ==============  ============  =============

The SLVT lane trees took lane 3 from 167.9 to 139.4 ps. The cell mix is
65.3% RVT, 22.2% LVT and 12.6% SLVT of 111,186 cells, at 54.6% utilization
without fill.

Misses
======

**Hold at FF.** The nine endpoints are the heads of scan chains 0 to 7 and
``u_axis_out.beat_credit``, behind ``scan_in[0..7]`` and ``m_axis_tready``.
Their budgets count from the tree's mean arrival, and the routed clock at
those registers came about 10 ps later against that reference than the
global route estimated (+4.7 ps there, -5.7 ps routed). Their hold buffers
are RVT already, so the ECO's swaps had nothing left to slow. The global
route stage now repairs the 283 registers behind those inputs to the same
23 ps of hold uncertainty as the macro inputs.

**Clock slew at TT.** ``core_clk_leaf_846`` drives 20 flops of
``u_farrow.history[1]`` over 25 x 17 um: six at x = 94 um and fourteen at
x = 118 um. The upsizing rule took it to a BUFx8, and it still read 97 ps at
SS after routing, because the wire sets its slew. The leaf groups were
split by count only. The clock stage now also splits a group wider than
24 um (width plus height) at its widest gap, which gave 1,080 leaves in
place of 958.

Both fixes change the clock and global route stages, so the next pass
starts at the clock stage.
